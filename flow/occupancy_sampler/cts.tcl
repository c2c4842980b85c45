# Occupancy sampler clock trees

set stage_input $env(RESULTS_DIR)/4_1_scan.odb
set tree_built 0
set corners {slow fast}
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] .. common clock.tcl]

# Take the SRAMs' clock pins off the clock, because the tree builder would give them a macro tree of their own,
# clocked well ahead of the registers that they talk to. The partitions stay on the trees, which are balanced
# against the clock insertion that their timing views give.
set ram_pins [detach_macro_clocks $ram_master {clk}]
puts "cts: [expr {[llength $ram_pins] / 2}] SRAM clock pins taken off the clock"

# Build both trees from their pins at the south end of the spine, in LVT and SLVT buffers
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
    BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer BUFx16f_ASAP7_75t_SL
estimate_parasitics -placement
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer {*}$tree_options

# Hang the SRAM clock pins on the register tree beside the registers that they talk to. Clocked earlier, their
# address and enable paths, which are the long ones, lose what the 50 ps of hold on their inputs would gain.
set macro_buffer BUFx12f_ASAP7_75t_SL
hang_on_register_tree $ram_pins $macro_buffer $ram_clock_levels

# Legalize the tree and join its supplies
detailed_placement
check_placement
connect_supplies

# Report the trees and the clock arrival at the macros' pins
estimate_parasitics -placement
puts "cts: trees built"
report_cts -out_file $reports/cts.rpt
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
set ::clock_tree_built 1
foreach clock {core_clk ring_clk} {
    puts [format "cts: %s mean arrival at the registers %.1f ps at the slow corner" $clock [mean_clock_arrival $clock slow]]
}
foreach inst [concat [instances_of $partition_master] [instances_of $ram_master]] {
    foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == input"] {
        if {![sta::is_clock $pin]} {
            continue
        }
        with_output_to_variable text {report_arrival -scene slow -digits 1 $pin}
        if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            puts "cts: [get_full_name $pin] arrives at $early to $late ps at the slow corner"
        }
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

save_stage 5_1_cts
