# Occupancy sampler floorplan

set stage_input netlist
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the partitions, the sensor and the candidate SRAMs
set partitions [instances_of $partition_master]
if {[lsort [dict keys $partition_orient]] ne [lsort $partitions]} {
    error "floorplan: expected partitions [dict keys $partition_orient], found $partitions"
}
set sensor [instances_of $sensor_master]
if {[llength $sensor] != 1} {
    error "floorplan: expected one $sensor_master, found [llength $sensor]"
}
set rams [instances_of $ram_master]
set ram_roles {}
foreach role {key_low key_high count} {
    set found [lsearch -all -inline $rams [set ram_$role]]
    if {[llength $found] != 1} {
        error "floorplan: expected one $ram_master matching [set ram_$role], found [llength $found]"
    }
    dict set ram_roles $role [lindex $found 0]
}
lassign [master_size $partition_master] partition_width partition_height
lassign [master_size $sensor_master] sensor_width sensor_height
lassign [master_size $ram_master] ram_width ram_height
puts [format "floorplan: partition %s %.3f x %.3f um, sensor %.3f x %.3f um, SRAM %.3f x %.3f um" \
    $partition_master $partition_width $partition_height $sensor_width $sensor_height $ram_width $ram_height]

# Stack the near pair on the south edge and the mirrored far pair above it. The partition's pins lie on its own
# M4 tracks, which follow the top's pattern, so the near pair sits a whole number of pitches up and the far pair's
# top edge twice the pin offset above a whole number. The channel is then narrowed from its limit until the far
# pair's M6 supply pairs fall in step with the near pair's, so that M8 straps can run between them over all four.
set m4_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $unit}]
set pin_offset [expr {fmod([lindex [pin_centre $partition_master M4] 1], $m4_pitch)}]
lassign [supply_pairs $partition_master $partition_supply_layer] supply_pitch pair_centre
set near_y [snap_up $margin_y $m4_pitch]
set far_top [snap_phase [expr {$near_y + 2 * $partition_height + $channel_max}] $m4_pitch [expr {2 * $pin_offset}]]
while {abs([wrap [expr {$far_top - 2 * $pair_centre - $near_y}] $supply_pitch]) > $supply_step_tolerance} {
    set far_top [expr {$far_top - $m4_pitch}]
    if {$far_top - $near_y - 2 * $partition_height < 0} {
        error "floorplan: no channel puts the far pair's supply pins in step with the near pair's"
    }
}
set far_y [expr {$far_top - $partition_height}]
set channel [expr {$far_y - $near_y - $partition_height}]

# Make the core a whole number of rows high over the stack
set core_y0 $margin_y
set core_y1 [expr {$core_y0 + [snap_up [expr {$far_top - $core_y0}] $row_height]}]
set die_height [expr {$core_y1 + $margin_y}]

# Widen the spine beyond its least width where the outline would fall short of the aspect
set spine [expr {max($spine_width, $aspect * $die_height - 2 * ($partition_width + $margin_x))}]
set die_width [snap_up [expr {2 * ($partition_width + $margin_x) + $spine}] $width_step]
set core_x0 $margin_x
set core_x1 [expr {$die_width - $margin_x}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the partitions
set west_x $core_x0
set east_x [expr {$core_x1 - $partition_width}]
set spine_x0 [expr {$west_x + $partition_width}]
set spine_x1 $east_x
dict for {name orient} $partition_orient {
    set x [expr {$orient in {R0 MX} ? $west_x : $east_x}]
    set y [expr {$orient in {R0 MY} ? $near_y : $far_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.3f, %.3f) %s" $name $x $y $orient]
}
puts [format "floorplan: die %.3f x %.3f um (aspect %.3f), spine %.3f um wide, channels %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] [expr {$spine_x1 - $spine_x0}] $channel]

# Place the sensor at the die centre, its north-edge pins on the top's M5 tracks
lassign [track_pattern $sensor_pin_layer] m5_offset m5_pitch
set sensor_pin_x [lindex [pin_centre $sensor_master $sensor_pin_layer] 0]
set sensor_x [snap_phase [expr {($die_width - $sensor_width) / 2}] $m5_pitch [expr {$m5_offset - $sensor_pin_x}]]
set sensor_y [expr {$core_y0 + [snap_down [expr {($die_height - $sensor_height) / 2 - $core_y0}] $row_height]}]
place_macro -macro_name $sensor -location [list $sensor_x $sensor_y] -orientation R0 -exact
[$block findInst $sensor] setPlacementStatus FIRM
set keep_out [list [expr {$sensor_x - $sensor_halo}] [expr {$sensor_y - $sensor_halo}] \
    [expr {$sensor_x + $sensor_width + $sensor_halo}] [expr {$sensor_y + $sensor_height + $sensor_halo}]]
puts [format "floorplan: %s at (%.3f, %.3f), keep-out (%.3f, %.3f) to (%.3f, %.3f)" $sensor $sensor_x $sensor_y {*}$keep_out]

# Stack the SRAMs on the north side of the sensor's keep-out, above a strip for the minimum tree: the count SRAM
# at the bottom on the east, the key pair above it with the west one mirrored, so that all pin edges face one
# channel. Kept low, the stack holds the candidate unit's logic close to the probes from the minimum tree.
set count_y [snap_up [expr {$sensor_y + $sensor_height + $sensor_halo + $min_tree_strip}] $macro_grid_y]
set key_y [snap_up [expr {$count_y + $ram_height + $ram_stack_gap}] $macro_grid_y]
set low_x [expr {$core_x0 + [snap_up [expr {$spine_x0 + $ram_wall_gap - $core_x0}] $site_width]}]
set high_x [expr {$core_x0 + [snap_down [expr {$spine_x1 - $ram_wall_gap - $ram_width - $core_x0}] $site_width]}]
set ram_places [list key_low [list $low_x $key_y MY] key_high [list $high_x $key_y R0] \
    count [list $high_x $count_y R0]]
dict for {role place} $ram_places {
    lassign $place x y orient
    set name [dict get $ram_roles $role]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "floorplan: %s SRAM %s at (%.3f, %.3f) %s" $role $name $x $y $orient]
}
if {$key_y + $ram_height > $core_y1} {
    error "floorplan: the SRAM stack ends [expr {$key_y + $ram_height - $core_y1}] um above the core"
}
set ram_channel [expr {$high_x - $low_x - $ram_width}]
puts [format "floorplan: SRAM pin channel %.3f um wide" $ram_channel]

# Check that the SRAMs' pins are on M4 tracks, which the 2.16 um steps give
lassign [track_pattern M4] m4_offset m4_pitch
set ram_pin_y [lindex [pin_centre $ram_master M4] 1]
foreach y [list $key_y $count_y] {
    set off_track [expr {fmod($y + $ram_pin_y - $m4_offset + 1e-6, $m4_pitch)}]
    if {$off_track > 2e-6} {
        error "floorplan: SRAM pins at y = $y are off the M4 tracks by $off_track um"
    }
}

# Clear the rows in a box, keeping the row pieces either side of it
proc clear_rows {box} {
    global site_width
    set block [ord::get_db_block]
    lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
    set site_step [dbu $site_width]
    set count 0
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= $y0 || [$bounds yMin] >= $y1 || [$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set left_sites [expr {($x0 - [$bounds xMin]) / $site_step}]
        set right_start [expr {[$bounds xMin] + (($x1 - [$bounds xMin] + $site_step - 1) / $site_step) * $site_step}]
        set right_sites [expr {([$bounds xMax] - $right_start) / $site_step}]
        odb::dbRow_destroy $row
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site [$bounds xMin] [$bounds yMin] $orient HORIZONTAL \
                $left_sites $site_step
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_start [$bounds yMin] $orient HORIZONTAL \
                $right_sites $site_step
        }
        incr count
    }
    return $count
}

# Keep rows in the spine only, clear of the partitions' pin edges, and none in the sensor's keep-out, which makes
# the keep-out a hard halo without a placement blockage. (OpenROAD's placer counts a blockage's whole area into
# every placement region, wherever the blockage lies.)
clear_rows [list $core_x0 $core_y0 [expr {$spine_x0 + $halo_x}] $core_y1]
clear_rows [list [expr {$spine_x1 - $halo_x}] $core_y0 $core_x1 $core_y1]
set cleared [clear_rows $keep_out]
puts "floorplan: $cleared rows cut at the sensor's keep-out"

# Block routing below M7 over the sensor and its halo. Over the sensor its own obstructions cover M1 to M6. On
# the pin layer and the one above, the halo north of the pin row stays open, with a margin either side, so that
# the sensor's nets come down to their pins there and their vias to M6 land clear of the blockage.
set pin_xs {}
set sensor_master_object [[ord::get_db] findMaster $sensor_master]
foreach mterm [$sensor_master_object getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pin_xs [expr {$sensor_x + double([$box xMin]) / $unit}] [expr {$sensor_x + double([$box xMax]) / $unit}]
            }
        }
    }
}
set window_x0 [expr {[tcl::mathfunc::min {*}$pin_xs] - $sensor_window_margin}]
set window_x1 [expr {[tcl::mathfunc::max {*}$pin_xs] + $sensor_window_margin}]
lassign $keep_out keep_x0 keep_y0 keep_x1 keep_y1
set sensor_top [expr {$sensor_y + $sensor_height}]
set sensor_x1 [expr {$sensor_x + $sensor_width}]
foreach layer_name $sensor_blocked_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer_name in $sensor_window_layers} {
        set boxes [list [list $keep_x0 $keep_y0 $keep_x1 $sensor_y] \
            [list $keep_x0 $sensor_y $sensor_x $keep_y1] [list $sensor_x1 $sensor_y $keep_x1 $keep_y1] \
            [list $sensor_x $sensor_top $window_x0 $keep_y1] [list $window_x1 $sensor_top $sensor_x1 $keep_y1]]
    } else {
        set boxes [list $keep_out]
    }
    foreach box $boxes {
        odb::dbObstruction_create $block $layer {*}[lmap value $box {dbu $value}]
    }
}
puts [format "floorplan: routing blocked on %s over the keep-out, %s open from %.3f to %.3f um above the pins" \
    $sensor_blocked_layers $sensor_window_layers $window_x0 $window_x1]

# Cut the rows around the SRAMs with halos, and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Swap the flops for their scan twins before the grid and placement see them
swap_scan_flops scan_en $reports/scan_plan.txt

save_stage 2_floorplan
