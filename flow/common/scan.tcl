# Scan flop swap

# Find a net that a tie-low cell drives
proc driven_by_tie_low {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Replace each plain flop that has a scan twin by that twin, in place and under its own name, with its enable on
# the scan enable port. The scan inputs stay open until the chains are stitched by location after placement.
proc swap_scan_flops {enable_port plan_file} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped [dict create]
    set kept [dict create]

    # Find the flops and their clock domains while the timing graph is whole
    set swaps {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
            set twin SDFHx${drive}_ASAP7_75t_$flavour
        } elseif {[regexp {^DFFLQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
            set twin SDFLx${drive}_ASAP7_75t_$flavour
        } else {
            if {[regexp {^(DFF|DHL|DLL)} $master]} {
                dict lappend kept $master [$inst getName]
            }
            continue
        }
        set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
        set domain [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : "no clock"}]
        dict lappend swapped $domain [$inst getName]
        lappend swaps $inst $twin
    }

    # Put each twin in its flop's place, on the flop's nets
    foreach {inst twin} $swaps {
        set nets [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
    }

    # Put the test pin of every clock gate that synthesis added on the scan enable. Synthesis ties it low, which
    # would stop the registers behind such a gate in shift whenever their own enable is low.
    set opened 0
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICGx* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set tie_nets [dict create]
    foreach inst $gates {
        set test_pin [$inst findITerm SE]
        set tie_net [$test_pin getNet]
        if {$tie_net ne "NULL" && ![driven_by_tie_low $tie_net]} {
            continue
        }
        $test_pin disconnect
        $test_pin connect $enable
        incr opened
        if {$tie_net ne "NULL"} {
            dict set tie_nets [$tie_net getName] $tie_net
        }
    }

    # Remove the ties left without a load
    dict for {name tie_net} $tie_nets {
        set pins [$tie_net getITerms]
        if {[llength $pins] == 1 && [llength [$tie_net getBTerms]] == 0} {
            odb::dbInst_destroy [[lindex $pins 0] getInst]
            odb::dbNet_destroy $tie_net
        }
    }

    # Write the chain plan
    set plan [open $plan_file w]
    set total 0
    dict for {domain names} $swapped {
        puts $plan "scan flops on $domain: [llength $names]"
        incr total [llength $names]
    }
    dict for {master names} $kept {
        puts $plan "left without scan, $master: [llength $names]"
        foreach name $names {
            puts $plan "  $name"
        }
    }
    puts $plan "clock gates with their test pin moved from a tie to the scan enable: $opened"
    close $plan
    puts "scan: $total flops swapped to their scan twins, $opened clock gates opened by the scan enable, plan in $plan_file"
    return $total
}
