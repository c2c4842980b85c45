# Occupancy sampler timing repair on the routed layout and fill, release 1.3

set stage_input $env(RESULTS_DIR)/6_2_route.odb
set tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] session.tcl]

# Time the routed wires at both corners
constrain_on_wires [list read_spef_corners $results/6_2_route.spef $corners]
puts "eco: as routed"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup, then hold, on the extracted wires. The setup margin covers the change in the wires that the
# repaired nets get when they are routed again, and the few ps that flat timing reads worse than the top alone.
set routed_setup_margin 12
global_route -start_incremental

# Delay the clock of each register that takes the link response within that margin. The walker's registers stand
# on early leaves south of the spine, about 30 ps ahead of the mean clock arrival that the port budgets count
# from, and their paths into the link response logic are all SLVT already. A buffer ahead of the clock pin of a
# register whose own paths keep room moves its capture later.
set skew_cell BUFx2_ASAP7_75t_R
set skew_room 30
set skewed {}
foreach path [find_timing_paths -from [get_ports lnk_rsp_*] -path_delay max -scenes slow \
                  -slack_max $routed_setup_margin -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set flop [get_cells -of_objects [get_property $path endpoint]]
    set name [get_full_name $flop]
    if {$name in $skewed} {
        continue
    }
    set out [find_timing_paths -from $flop -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
    set room [expr {[llength $out] ? [get_property [lindex $out 0] slack] : 1e6}]
    if {$room < $skew_room + $routed_setup_margin} {
        puts [format "eco: %s keeps its clock, with %.1f ps on its own paths" $name $room]
        continue
    }
    insert_buffer -buffer_cell $skew_cell -load_pins [get_pins $name/CLK] -buffer_name skew -net_name skew
    puts [format "eco: %s clocked through a %s, at %.1f ps and %.1f ps on its own paths" $name $skew_cell \
        [get_property $path slack] $room]
    lappend skewed $name
}
puts "eco: [llength $skewed] link response registers clocked later"

repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize the new and resized cells, and route the nets that they touch
detailed_placement
check_placement
connect_supplies
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations violations left"
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
puts "eco: $antennas antenna violations"
save_stage 6_2_eco

# Report timing on the wires extracted again
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_2_eco.spef
constrain_on_wires [list read_spef_corners $results/6_2_eco.spef $corners]
puts "eco: repaired and routed again"
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/eco_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -digits 1 > $reports/eco_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

# Fill every gap in the rows as the released fill stage does, which reads the routed stage's database by name
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
check_placement
connect_supplies
set filled 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fillers} {
        incr filled
    }
}
puts "fill: $filled fillers placed"
save_stage 6_3_fill
