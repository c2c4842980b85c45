# Spare islands on a placed layout, ahead of the scan chains and the clock tree

# Create the planned islands on the free sites of the placement, clock each spare flop from its domain's root net
# so that the tree builder balances it with the other registers, and give it the scan enable, so that the
# stitching links it into its domain's chain by place like any other flop. Put each metal revision bit's tie-high
# cell against its tie-low cell. Keep the spare gates, their tie cells and the revision cells through every later
# repair; the flops stay free, since the tree builder cannot clock a dont_touch flop.
proc spare_islands {plan_file} {
    set block [ord::get_db_block]
    set spares [spare_create $plan_file]
    set scan_enable [[$block findBTerm scan_en] getNet]
    if {$scan_enable eq "NULL"} {
        error "spares: scan_en has no net"
    }
    set clocked [dict create core_clk 0 ring_clk 0]
    foreach inst $spares {
        set name [$inst getName]
        if {[regexp {^spare_[a-z0-9]+_ringff_[0-9]+$} $name]} {
            set port ring_clk
        } elseif {[regexp {^spare_[a-z0-9]+_ff_[0-9]+$} $name]} {
            set port core_clk
        } else {
            $inst setDoNotTouch 1
            continue
        }
        set clock_net [[$block findBTerm $port] getNet]
        if {$clock_net eq "NULL"} {
            error "spares: $port has no net"
        }
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
        dict incr clocked $port
    }
    dict for {port count} $clocked {
        puts "spares: $count spare flops on $port"
    }

    set pairs 0
    foreach low [$block getInsts] {
        if {![string match *.u_revision.g_bit*.u_low [$low getName]]} {
            continue
        }
        set high [$block findInst [string map {u_low u_high} [$low getName]]]
        if {$high eq "NULL"} {
            error "spares: [$low getName] has no tie-high beside it"
        }
        lassign [$low getLocation] x y
        spare_place_pair $low $high $x $y
        $low setDoNotTouch 1
        $high setDoNotTouch 1
        incr pairs
    }
    puts "spares: $pairs revision bits with their tie cells side by side"
    if {$pairs == 0} {
        error "spares: no revision bit found"
    }

    # Check that the islands stand on their planned sites
    source $plan_file
    foreach cell $spare_cells {
        lassign $cell name island kind master x y orient
        if {[[$block findInst $name] getLocation] ne [list $x $y]} {
            error "spares: $name left its planned site"
        }
    }
    return $spares
}
