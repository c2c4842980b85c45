# Flat timing export

set out $env(FLAT_OUT)
set name $env(FLAT_NAME)
file mkdir $out
set_thread_count $env(FLAT_THREADS)

# Read the layout with the slow libraries, the partition's view among them
read_db $env(FLAT_DATABASE)
foreach lib $env(FLAT_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built $env(FLAT_TREE)
read_sdc $env(FLAT_SDC)

# Write the netlist
write_verilog $out/$name.v

# Extract a routed layout by the kit's rules. A placed one has only estimates, from the platform's wire values with
# the clock on M5 as the flow sets it.
if {$env(FLAT_PARASITICS) eq "extract"} {
    extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/$name.spef
} else {
    source $env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $out/$name.spef
}
puts "flat: $name.v and $name.spef ($env(FLAT_PARASITICS)) written to $out"
