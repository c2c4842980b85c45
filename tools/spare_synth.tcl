# Patch synthesis onto spare cells

foreach lib $env(SPARE_SYNTH_LIBS) {
    read_liberty $lib
}

# Bar every cell but the spare masters
set_dont_use *
unset_dont_use $env(SPARE_SYNTH_CELLS)

# Write ports that carry the same signal as assigns, since every cell must come from a spare
set_port_buffer -none
set_layout_estimate -no_port_buffers

read_rtl -top metal_patch $env(SPARE_SYNTH_SOURCE)
synthesize -effort high -goal area
write_netlist -noattr $env(SPARE_SYNTH_OUT)
report_cell_usage -flat
