# Scan chain stitching

# Walk placed entries {inst x y} in bands of band microns across the given axis (1 for x, 2 for y), the bands in
# the given order and each band along the other axis, turning back at each band's end
proc walk_bands {entries axis band descending first_reversed} {
    set along [expr {3 - $axis}]
    set bands [dict create]
    foreach entry $entries {
        dict lappend bands [expr {int(floor([lindex $entry $axis] / $band))}] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$descending} {
        set keys [lreverse $keys]
    }
    set order {}
    set reversed $first_reversed
    foreach key $keys {
        set line [lsort -real -index $along [dict get $bands $key]]
        if {$reversed} {
            set line [lreverse $line]
        }
        lappend order {*}[lmap entry $line {lindex $entry 0}]
        set reversed [expr {!$reversed}]
    }
    return $order
}

# Order the scan flops of one clock by place, as a loop that starts and ends in the north-east corner, where the
# partition pins are: down the east half, up the west half, then east along a strip at the north edge
proc order_by_place {insts band strip} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set placed {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
    }
    set xs [lmap entry $placed {lindex $entry 1}]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set north [expr {[tcl::mathfunc::max {*}[lmap entry $placed {lindex $entry 2}]] - $strip}]
    set east {}
    set west {}
    set top {}
    foreach entry $placed {
        if {[lindex $entry 2] > $north} {
            lappend top $entry
        } elseif {[lindex $entry 1] >= $middle} {
            lappend east $entry
        } else {
            lappend west $entry
        }
    }
    concat [walk_bands $east 2 $band 1 1] [walk_bands $west 2 $band 0 0] [walk_bands $top 1 $band 0 0]
}

# Stitch one chain: the scan input port into the first flop's SI, each QN into the next SI, and the last QN into
# the driver of the scan output port. SDFH flops have QN alone, so the chain inverts at every stage.
proc stitch_chain {insts scan_in scan_out} {
    set block [ord::get_db_block]
    set in_net [[$block findBTerm $scan_in] getNet]
    set out_net [[$block findBTerm $scan_out] getNet]

    # Find the driver of the output port, which synthesis left on a tie cell
    set out_driver NULL
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set out_driver [$iterm getInst]
        }
    }
    if {$out_driver eq "NULL" || ![regexp {^BUF} [[$out_driver getMaster] getName]]} {
        error "stitch: $scan_out is not driven by a buffer"
    }
    set out_input [$out_driver findITerm A]
    set tie_net [$out_input getNet]
    $out_input disconnect

    # Chain the flops
    set previous $in_net
    foreach inst $insts {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            error "stitch: [$inst getName]/SI is already connected"
        }
        $si connect $previous
        set qn [[$inst findITerm QN] getNet]
        if {$qn eq "NULL"} {
            set qn [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $qn
        }
        set previous $qn
    }
    $out_input connect $previous

    # Remove the tie cell once nothing else reads it
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    return [llength $insts]
}

# Write a chain's order, first flop first, with the inversions ahead of each flop's SI, and return the chain's
# length from flop to flop in microns
proc write_chain {file name scan_in scan_out insts} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    puts $file "chain $name: $scan_in -> $scan_out, [llength $insts] flops"
    set inversions 0
    set length 0.0
    set previous {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {double([$box xMin]) / $unit}]
        set y [expr {double([$box yMin]) / $unit}]
        puts $file [format "  %s %d %.3f %.3f" [$inst getName] $inversions $x $y]
        if {[llength $previous]} {
            set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
        incr inversions
    }
    return $length
}

# Find the registers that take data from another clock, the first stages of the synchronisers, as a dict of
# instance name to launching clock
proc synchroniser_first_stages {clock_pairs} {
    set receivers [dict create]
    foreach {from to} $clock_pairs {
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 \
                          -endpoint_path_count 1] {
            dict set receivers [get_name [[get_property $path endpoint] instance]] $from
        }
    }
    return $receivers
}

# Move the last flop of a chain that is no synchroniser's first stage to the end, so that no first stage drives
# the scan output port in every mode
proc end_off_first_stages {order receivers} {
    set last [expr {[llength $order] - 1}]
    set at $last
    while {$at > 0 && [dict exists $receivers [[lindex $order $at] getName]]} {
        incr at -1
    }
    if {$at == $last} {
        return $order
    }
    set moved [lindex $order $at]
    return [concat [lreplace $order $at $at] [list $moved]]
}

# Pass a block's own scan output to a scan output port: the port's buffer, left on a tie cell by synthesis,
# takes the block's pin instead
proc pass_chain {scan_out inst_name pin_name} {
    set block [ord::get_db_block]
    set out_net [[$block findBTerm $scan_out] getNet]
    set out_driver NULL
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set out_driver [$iterm getInst]
        }
    }
    if {$out_driver eq "NULL" || ![regexp {^BUF} [[$out_driver getMaster] getName]]} {
        error "stitch: $scan_out is not driven by a buffer"
    }
    set source [[$block findInst $inst_name] findITerm $pin_name]
    set source_net [$source getNet]
    if {$source_net eq "NULL"} {
        set source_net [odb::dbNet_create $block "${inst_name}_${pin_name}_scan"]
        $source connect $source_net
    }
    set out_input [$out_driver findITerm A]
    set tie_net [$out_input getNet]
    $out_input disconnect
    $out_input connect $source_net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}
