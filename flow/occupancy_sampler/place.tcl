# Occupancy sampler global placement

set stage_input $env(RESULTS_DIR)/3_pdn.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr {double([$core yMin]) / $unit}]

# Find the spine and the sensor
lassign [spine_extent $partition_master] spine_x0 spine_x1
lassign [outline [instances_of $sensor_master]] sensor_x0 sensor_y0 sensor_x1 sensor_y1

# Give the standard cells whose names match a pattern and their area in square microns
proc matching_cells {pattern} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set insts {}
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lappend insts $inst
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        }
    }
    list $insts $area
}

# Keep a group of cells in a box, which other cells may share
proc guide_cells {name insts box} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "place: %d cells of %s kept in (%.3f, %.3f) to (%.3f, %.3f)" [llength $insts] $name {*}$box]
}

# Hold the broadcast launch registers just south of the sensor's keep-out, across its width. From there the
# near pair is reached south of the sensor and the far pair over it, in the same cycle.
lassign [matching_cells $launch_registers] insts area
set launch_top [expr {$sensor_y0 - $sensor_halo}]
set launch_height [snap_up [expr {$area / $guide_density / ($sensor_x1 - $sensor_x0 + 2 * $sensor_halo)}] $row_height]
guide_cells broadcast_launch $insts [list [expr {$sensor_x0 - $sensor_halo}] [expr {$launch_top - $launch_height}] \
    [expr {$sensor_x1 + $sensor_halo}] $launch_top]

# Hold the report FIFO over the report pins on the south edge. Its write port then carries the one long haul
# from the candidate unit on a registered path, and the output registers with their hold loops stay at the pins.
lassign [matching_cells $report_fifo] insts area
set pin_xs {}
foreach term [$block getBTerms] {
    if {[string match $report_pins [$term getName]]} {
        set box [$term getBBox]
        lappend pin_xs [expr {double([$box xMin] + [$box xMax]) / 2 / $unit}]
    }
}
set fifo_x0 [expr {max($spine_x0, [tcl::mathfunc::min {*}$pin_xs])}]
set fifo_x1 [expr {min($spine_x1, [tcl::mathfunc::max {*}$pin_xs])}]
set fifo_height [snap_up [expr {$area / $guide_density / ($fifo_x1 - $fifo_x0)}] $row_height]
guide_cells report_fifo $insts [list $fifo_x0 $core_y0 $fifo_x1 [expr {$core_y0 + $fifo_height}]]

# Place for timing
global_placement -timing_driven -density $place_density

# Repair slew, load and fan-out on the placed wires, then setup under ideal clocks, so that what stays late
# after this is the logic's own
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legalize, because buffers that the timing-driven passes and the repairs add can stand over the sensor and its
# halo
detailed_placement
check_placement
connect_supplies

# Report timing and limits on estimated wires
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
report_design_area

# Run the tool's own placement reports, where a hook gives them
if {[info exists env(PLACE_REPORT_HOOK)] && $env(PLACE_REPORT_HOOK) ne ""} {
    source $env(PLACE_REPORT_HOOK)
}

# Report the spine's utilization: standard cells over the rows, which lie in the spine only
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $unit / $unit}]
}
set cell_area [lindex [matching_cells *] 1]
puts [format "place: spine rows %.0f um2, standard cells %.0f um2, utilization %.1f%%" \
    $row_area $cell_area [expr {100.0 * $cell_area / $row_area}]]

save_stage 4_place
