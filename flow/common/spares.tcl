# Spare island procs

# Create the planned islands at their planned sites, each gate input and flop data pin on the island's tie-low cell.
# Returns the new instances; the flops' clock, scan enable and scan input are left for the chain.
proc spare_create {plan_file} {
    source $plan_file
    set block [ord::get_db_block]
    set db [ord::get_db]
    set created {}
    set ties [dict create]
    foreach cell $spare_cells {
        lassign $cell name island kind master_name x y orient
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend created $inst
        if {$kind eq "tielo"} {
            set net [odb::dbNet_create $block "${name}_net"]
            [$inst findITerm L] connect $net
            dict set ties $island $net
        }
    }
    foreach inst $created {
        regexp {^spare_([^_]+)_} [$inst getName] -> island
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $pin in {CLK SE SI}} {
                continue
            }
            $iterm connect [dict get $ties $island]
        }
    }
    puts "spares: [llength $created] cells in [dict size $ties] islands"
    return $created
}

# Registers of a clock and the leaf nets of its tree: nets below the clock port, through buffers and inverters but
# not through clock gates, that drive register clock pins. Returns a dict of leaf net to its registers, and a dict
# of every register of the clock, gated ones too.
proc spare_clock_leaves {clock_port} {
    set block [ord::get_db_block]
    set leaves [dict create]
    set registers [dict create]
    set queue [list [list [[$block findBTerm $clock_port] getNet] 0]]
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net gated
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                dict set registers [$inst getName] 1
                if {!$gated} {
                    dict lappend leaves [$net getName] $inst
                }
                continue
            }
            if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
                set through $gated
            } elseif {[regexp {^ICG} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                set through 1
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $through]
                }
            }
        }
    }
    return [list $leaves $registers]
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Put a spare flop's clock pin on the leaf net of the register nearest to it
proc spare_clock {flop leaves} {
    set here [spare_centre $flop]
    set best ""
    dict for {net_name sinks} $leaves {
        foreach sink $sinks {
            set distance [spare_distance $here [spare_centre $sink]]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net_name [$sink getName]]
            }
        }
    }
    lassign $best distance net_name sink
    [$flop findITerm CLK] connect [[ord::get_db_block] findNet $net_name]
    puts [format "spares: %s clocked from %s, beside %s at %.1f um" [$flop getName] $net_name $sink \
        [expr {$distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
    return $net_name
}

# Read a chain order file: a list of chains, each {header {name ...}}
proc spare_read_chains {path} {
    set chains {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match "chain *" $line]} {
            lappend chains [list $line {}]
        } elseif {[string trim $line] ne ""} {
            set last [lindex $chains end]
            lset chains end 1 [concat [lindex $last 1] [list [lindex [regexp -all -inline {\S+} $line] 0]]]
        }
    }
    close $file
    return $chains
}

# Link a spare flop into the chain that holds its clock's registers, between the two neighbouring flops that it
# lengthens least, neither of them a spare, and take the scan enable of the second. Returns the chains with the
# flop in its place, and the nets whose pins changed.
proc spare_link {flop chains sinks} {
    set block [ord::get_db_block]
    set here [spare_centre $flop]
    set best ""
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set names [lindex $chains $index 1]
        if {![dict exists $sinks [lindex $names 0]]} {
            continue
        }
        set previous ""
        for {set at 0} {$at < [llength $names]} {incr at} {
            set inst [$block findInst [lindex $names $at]]
            set place [spare_centre $inst]
            if {$previous ne "" && ![string match spare_* [lindex $names $at]] &&
                ![string match spare_* [lindex $names [expr {$at - 1}]]]} {
                set detour [expr {[spare_distance $previous $here] + [spare_distance $here $place] \
                    - [spare_distance $previous $place]}]
                if {$best eq "" || $detour < [lindex $best 0]} {
                    set best [list $detour $index $at]
                }
            }
            set previous $place
        }
    }
    if {$best eq ""} {
        error "spares: no chain of the clock of [$flop getName]"
    }
    lassign $best detour index at
    set names [lindex $chains $index 1]
    set after [$block findInst [lindex $names $at]]
    set before [lindex $names [expr {$at - 1}]]

    # Take the second flop's scan input, and give it the spare's output
    set scan_in [$after findITerm SI]
    set in_net [$scan_in getNet]
    $scan_in disconnect
    [$flop findITerm SI] connect $in_net
    set out_net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    [$flop findITerm QN] connect $out_net
    $scan_in connect $out_net
    set enable [[$after findITerm SE] getNet]
    [$flop findITerm SE] connect $enable
    lset chains $index 1 [linsert $names $at [$flop getName]]
    puts [format "spares: %s linked between %s and %s, %.1f um longer" [$flop getName] $before [$after getName] \
        [expr {$detour / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
    return [list $chains [list [$in_net getName] [$out_net getName] [$enable getName]]]
}

# Write the chain order in the stitching's format, each flop at its place
proc spare_write_chains {path chains} {
    set block [ord::get_db_block]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set file [open $path w]
    foreach chain $chains {
        lassign $chain header names
        regsub {, \d+ flops$} $header ", [llength $names] flops" header
        puts $file $header
        set inversions 0
        foreach name $names {
            set box [[$block findInst $name] getBBox]
            puts $file [format "  %s %d %.3f %.3f" $name $inversions [expr {double([$box xMin]) / $unit}] \
                [expr {double([$box yMin]) / $unit}]]
            incr inversions
        }
    }
    close $file
}

# Free spans of the rows at y between two x values, from the placed cells other than those given. Returns a list of
# {start end} spans with the orientation, site width and origin of the row that holds each.
proc spare_free_spans {y x_min x_max ignored} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMax] > $x_min && [$box xMin] < $x_max} {
            lappend rows $row
        }
    }
    if {![llength $rows]} {
        return {}
    }
    set top [expr {$y + [[[lindex $rows 0] getBBox] getDY]}]
    set taken {}
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$inst getPlacementStatus] eq "NONE" || [$cell yMax] <= $y || [$cell yMin] >= $top ||
            [$cell xMax] <= $x_min || [$cell xMin] >= $x_max || [lsearch -exact $ignored $inst] >= 0} {
            continue
        }
        lappend taken [list [$cell xMin] [$cell xMax]]
    }
    set taken [lsort -integer -index 0 $taken]
    set spans {}
    foreach row $rows {
        set box [$row getBBox]
        set x [expr {max($x_min, [$box xMin])}]
        set row_max [expr {min($x_max, [$box xMax])}]
        foreach span $taken {
            lassign $span start end
            if {$start > $x && $x < $row_max} {
                lappend spans [list $x [expr {min($start, $row_max)}] [$row getOrient] [$row getSpacing] [$box xMin]]
            }
            set x [expr {max($x, $end)}]
        }
        if {$x < $row_max} {
            lappend spans [list $x $row_max [$row getOrient] [$row getSpacing] [$box xMin]]
        }
    }
    return $spans
}

# Place two cells side by side in the free span nearest a point, searching the rows out from it
proc spare_place_pair {first second x y} {
    set width [expr {[[$first getMaster] getWidth] + [[$second getMaster] getWidth]}]
    set height [[$first getMaster] getHeight]
    set block [ord::get_db_block]
    set window [expr {10 * $width}]
    set best ""
    for {set offset 0} {$offset <= 10} {incr offset} {
        foreach row_y [lsort -unique [list [expr {$y + $offset * $height}] [expr {$y - $offset * $height}]]] {
            foreach span [spare_free_spans $row_y [expr {$x - $window}] [expr {$x + $window}] [list $first $second]] {
                lassign $span start end orient step origin
                set place [expr {$origin + int(ceil(double($start - $origin) / $step)) * $step}]
                set want [expr {$origin + (($x - $width / 2 - $origin) / $step) * $step}]
                set place [expr {max($place, min($want, $end - $width))}]
                if {$place + $width > $end || $place < $start} {
                    continue
                }
                set cost [expr {abs($place - $x) + abs($row_y - $y)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $place $row_y $orient]
                }
            }
        }
        if {$best ne ""} {
            break
        }
    }
    if {$best eq ""} {
        error "spares: no room for [$first getName] and [$second getName]"
    }
    lassign $best cost place row_y orient
    foreach inst [list $first $second] {
        $inst setOrient $orient
        $inst setLocation $place $row_y
        $inst setPlacementStatus PLACED
        incr place [[$inst getMaster] getWidth]
    }
}

# Pad hold with hold cells, one at a time before the load, until it meets the margin: at a spare flop's scan input,
# given by pin name, or at the loads of a net, given by net name
proc spare_pad_hold {ends margin cell} {
    set added 0
    foreach end $ends {
        lassign $end kind name
        if {$kind eq "pin"} {
            set pins [get_pins $name]
        } else {
            set pins [get_pins -of_objects [get_nets $name] -filter "direction == input"]
        }
        for {set round 1} {$round <= 4} {incr round} {
            set path [lindex [find_timing_paths -to $pins -path_delay min -sort_by_slack] 0]
            if {$path eq "" || [get_property $path slack] >= $margin} {
                break
            }
            puts [format "spares: hold slack %.1f ps at %s, adding %s" [get_property $path slack] \
                [get_full_name [get_property $path endpoint]] $cell]
            insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name scan_hold -net_name scan_hold
            estimate_parasitics -placement
            incr added
        }
    }
    return $added
}

# Print the worst setup and hold slack of each corner
proc spare_slacks {stage corners} {
    foreach corner $corners {
        set setup [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0]
        set hold [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0]
        puts [format "%s: %s setup %.1f ps, hold %.1f ps" $stage $corner [get_property $setup slack] \
            [get_property $hold slack]]
    }
}
