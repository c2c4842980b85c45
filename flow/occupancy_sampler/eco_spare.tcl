# Occupancy sampler spare base on the release 1.1 layout

set stage_input $env(ECO_START)/6_final.odb
set tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
set block [ord::get_db_block]

# Time the released layout on its own extracted wires
constrain_on_wires [list read_spef_corners $env(ECO_START)/6_final.spef $corners]
spare_slacks "eco_spare: released" $corners
set released_hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]

# Aim the repair of the patched paths at the released worst setup slack, since the top's own repair sets no margin
# and the new paths would otherwise end just above zero, below every released one
set released_setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0] slack]
set released_setup [expr {max(0.0, $released_setup)}]

# Take the fill out, and let the global router follow the nets that change
remove_fillers
global_route -start_incremental

# Place the islands on the sites planned for them, ahead of the patch, which then finds them taken
set spares [spare_create $env(SPARE_PLAN)]

# Add the revision register's logic, and place its cells beside the cells they join
lassign [eco_apply_patch $env(ECO_PATCH)] new_insts touched
set revision {}
set lows {}
set logic {}
foreach inst $new_insts {
    if {[string match *.u_revision.* [$inst getName]]} {
        lappend revision $inst
        if {[string match *.u_low [$inst getName]]} {
            lappend lows $inst
        }
    } else {
        lappend logic $inst
    }
}
eco_place [concat $logic $lows]

# Size and buffer the patched logic, whose synthesis cells drive the address decode across the partition. Every
# other cell is held by dont_touch and locked in place meanwhile, and checked after, so that no released cell is
# resized or moved.
set patched [dict create]
foreach inst $new_insts {
    dict set patched [$inst getName] 1
}
foreach inst $revision {
    $inst setDoNotTouch 1
}
set held {}
set locked {}
set released [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $patched [$inst getName]]} {
        dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
estimate_parasitics -placement
spare_slacks "eco_spare: patch placed" $corners
repair_design
repair_timing -setup -setup_margin $released_setup -skip_cell_moves -skip_placing_again -skip_remap
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set logic {}
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} {
        if {![string match *.u_revision.* $name]} {
            lappend logic $inst
        }
    } elseif {[dict get $released $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        error "eco_spare: repair changed the released cell $name, [dict get $released $name] to\
            [list [[$inst getMaster] getName] [$inst getLocation]]"
    } else {
        incr kept
    }
}
if {$kept != [dict size $released]} {
    error "eco_spare: repair removed [expr {[dict size $released] - $kept}] released cells"
}
puts "eco_spare: [llength $logic] cells in the patched logic after its repair"
eco_legalize $logic
spare_slacks "eco_spare: patch repaired" $corners

# Put each revision bit's tie-high cell against its tie-low cell, which synthesis placed nowhere since its output
# is open in this revision
foreach low $lows {
    set high [eco_find_inst [string map {u_low u_high} [$low getName]]]
    lassign [$low getLocation] x y
    spare_place_pair $low $high $x $y
}

# Clock each spare flop from a leaf of its clock's tree beside it, and link it into that clock's chain
set chains [spare_read_chains $env(SPARE_CHAINS)]
set hold_ends {}
foreach {port kind} {core_clk ff ring_clk ringff} {
    lassign [spare_clock_leaves $port] leaves registers
    foreach flop $spares {
        if {![regexp "^spare_\[a-z0-9\]+_${kind}_\[0-9\]+\$" [$flop getName]]} {
            continue
        }
        lappend touched [spare_clock $flop $leaves]
        lassign [spare_link $flop $chains $registers] chains nets
        lappend touched {*}$nets
        lappend hold_ends [list pin [$flop getName]/SI] [list net [lindex $nets 1]]
    }
}

# Pad shift-mode hold on the new links, which join flops on different leaves. Pad them to 1 ps over the released
# worst hold slack, or the hold margin if that is more, so that no spare sets the worst hold: the estimates before
# routing read these short links up to a picosecond better than the routed wires.
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
estimate_parasitics -placement
spare_pad_hold $hold_ends [expr {max($hold_margin, $released_hold) + 1.0}] HB1xp67_ASAP7_75t_R
set repaired {}
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        lappend repaired $inst
    }
}
puts "eco_spare: [llength $repaired] hold cells added on the scan links"
eco_legalize $repaired
check_placement
connect_supplies

# Check that the islands and the revision pairs kept their places
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
source $env(SPARE_PLAN)
foreach cell $spare_cells {
    lassign $cell name island kind master x y orient
    if {[[$block findInst $name] getLocation] ne [list $x $y]} {
        error "eco_spare: legalizing moved $name from its planned site"
    }
}
foreach low $lows {
    set high [eco_find_inst [string map {u_low u_high} [$low getName]]]
    set low_box [$low getBBox]
    set high_box [$high getBBox]
    set beside [expr {[$low_box xMax] == [$high_box xMin] || [$high_box xMax] == [$low_box xMin]}]
    if {[$low_box yMin] != [$high_box yMin] || !$beside} {
        error "eco_spare: [$low getName] and [$high getName] are not side by side"
    }
    puts [format "eco_spare: %s and its tie-high at (%.3f, %.3f)" [$low getName] \
        [expr {double([$low_box xMin]) / $unit}] [expr {double([$low_box yMin]) / $unit}]]
}

# Keep the spares and the revision cells through every later repair
foreach inst [concat $spares $revision] {
    $inst setDoNotTouch 1
}
spare_write_chains $reports/scan_chains.txt $chains

# Route the changed nets again: globally on the released guides, then in detail
foreach inst [concat $logic $revision $spares $repaired] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [[$iterm getNet] getName]
        }
    }
}
set touched [lsort -unique $touched]
puts "eco_spare: [llength $touched] nets to route again"
eco_unroute $touched
global_route -end_incremental
detailed_route -output_drc $reports/eco_spare_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "eco_spare: $violations violations left"
set antennas [check_antennas -report_file $reports/eco_spare_antenna.rpt]
puts "eco_spare: $antennas antenna violations"
save_stage 6_2_route

# Report timing on the wires extracted again
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_2_route.spef
constrain_on_wires [list read_spef_corners $results/6_2_route.spef $corners]
spare_slacks "eco_spare: routed" $corners
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/eco_spare_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -digits 1 > $reports/eco_spare_hold.rpt
report_tns -digits 1
report_design_area
