# Clock tree procs

# Take the clock pins of every instance of a macro off their nets, and return the {iterm net} pairs to put back
proc detach_macro_clocks {master pins} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                $iterm disconnect
                lappend detached $iterm $net
            }
        }
    }
    return $detached
}

# Tell whether a tree buffer hangs behind a clock gate, by walking its inputs up to the clock port
proc behind_gate {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return 0
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {![regexp {^(BUF|CKBUF|CKINV|INV)} [[$driver getMaster] getName]]} {
            return 1
        }
        set inst $driver
    }
}

# Find the leaf buffers of the trees that no clock gate feeds, which drive the clock pins of registers and clock
# gates
proc leaf_buffers {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(BUF|CKBUF|CKINV|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF|ICG)} [[[$load getInst] getMaster] getName]]} {
                if {![behind_gate $inst]} {
                    lappend leaves $inst
                }
                break
            }
        }
    }
    return $leaves
}

# Hang each macro's clock pins on the register tree: a new buffer at the pins, fed from the branch of the nearest
# leaf buffer of their clock, the given number of buffer levels above the registers. At one level the macro is
# clocked about as its neighbours are, and each level more takes about a buffer's delay off.
proc hang_on_register_tree {detached buffer_cell levels} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set leaves [leaf_buffers]
    set groups [dict create]
    foreach {iterm net} $detached {
        dict lappend groups [list [[$iterm getInst] getName] [$net getName]] $iterm
    }
    set hung 0
    dict for {key iterms} $groups {
        lassign $key inst_name net_name
        set inst [[ord::get_db_block] findInst $inst_name]
        set root [[ord::get_db_block] findNet $net_name]
        lassign [[lindex $iterms 0] getAvgXY] found x y

        # Pick the nearest leaf on the same clock, by the clock of its first register
        set best ""
        set best_distance 1e30
        foreach leaf $leaves {
            set clocks [get_property [get_pins [$leaf getName]/Y] clocks]
            if {[lsearch -exact [lmap clock $clocks {get_name $clock}] [clock_of_net $root]] < 0} {
                continue
            }
            set box [$leaf getBBox]
            set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "clock: no leaf buffer of [clock_of_net $root] for $inst_name"
        }

        # Join the pins to the net the given levels up, then buffer them off it beside the pins
        set parent [[$best findITerm A] getNet]
        for {set level 1} {$level < $levels} {incr level} {
            set driver ""
            foreach iterm [$parent getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
                break
            }
            set parent [[$driver findITerm A] getNet]
        }
        set pins {}
        foreach iterm $iterms {
            $iterm connect $parent
            lappend pins [get_pins "$inst_name/[[$iterm getMTerm] getName]"]
        }
        set location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
        insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
            -buffer_name macro_clock_buf -net_name macro_clock_net
        puts [format "clock: %s hung on %s, above %s, %.1f um away" $inst_name [$parent getName] [$best getName] \
            [expr {double($best_distance) / $unit}]]
        incr hung
    }
    return $hung
}

# Find the clock whose source port drives a net
proc clock_of_net {net} {
    foreach bterm [$net getBTerms] {
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                if {[get_name $source] eq [$bterm getName]} {
                    return [get_name $clock]
                }
            }
        }
    }
    error "clock: net [$net getName] is not driven by a clock port"
}

