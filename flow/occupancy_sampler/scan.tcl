# Occupancy sampler scan chains

set stage_input $env(RESULTS_DIR)/4_place.odb
set tree_built 0
set corners {slow fast}
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] .. common stitch.tcl]
set block [ord::get_db_block]

# Sort the top's scan flops by clock, and count the flops that stay off the chains
set domains [dict create]
set unchained [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master]} {
        set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
        set clock [expr {[llength $clocks] == 1 ? [get_name [lindex $clocks 0]] : "none"}]
        if {![dict exists $chain_clocks $clock]} {
            error "scan: [$inst getName] is clocked by '$clock', which has no chain"
        }
        if {[regexp {^SDFL} $master]} {
            error "scan: [$inst getName] is a falling-edge flop, which would need a lockup latch"
        }
        dict lappend domains $clock $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        dict lappend unchained $master [$inst getName]
    }
}

# Stitch the top's own chains, one a clock, in place order, with no synchroniser's first stage at an end
set receivers [synchroniser_first_stages {core_clk ring_clk ring_clk core_clk}]
set chain_file [open $reports/scan_chains.txt w]
dict for {clock index} $chain_clocks {
    set flops [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : {}}]
    set order {}
    if {[llength $flops]} {
        set order [end_off_first_stages [order_by_place $flops $scan_band $scan_strip] $receivers]
    }
    set first_stages [llength [lmap inst $order {expr {[dict exists $receivers [$inst getName]] ? 1 : [continue]}}]]
    stitch_chain $order "scan_in\[$index\]" "scan_out\[$index\]"
    set length [write_chain $chain_file $index "scan_in\[$index\]" "scan_out\[$index\]" $order]
    set last [expr {[llength $order] ? [[lindex $order end] getName] : "none"}]
    puts [format "scan: chain %d on %s, %d flops, %.0f um from flop to flop, %d synchroniser first stages inside, last %s" \
        $index $clock [llength $order] $length $first_stages $last]
}
close $chain_file

# Pass the partitions' chains through to their own ports, two a partition: the core chain first, then the ring
set index [dict size $chain_clocks]
foreach row [lsort -dictionary [dict keys $partition_orient]] {
    foreach bit {0 1} {
        pass_chain "scan_out\[$index\]" $row "scan_out\[$bit\]"
        puts "scan: chain $index passes through $row scan_out\[$bit\]"
        incr index
    }
}

# List the flops without a scan twin, which keep an asynchronous reset
set left 0
set plan [open $reports/scan_unchained.txt w]
dict for {master names} $unchained {
    puts "scan: [llength $names] $master left off the chains"
    foreach name [lsort -dictionary $names] {
        puts $plan "$master $name"
    }
    incr left [llength $names]
}
close $plan
puts "scan: $left flops without a scan twin left off the chains, listed in $reports/scan_unchained.txt"

# Buffer every port, since sign-off asks for one between each switching port and the logic
buffer_ports -inputs -outputs

# Buffer the scan enable and the long chain links, and win back what the scan loads cost
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legalize and join the supplies of the new cells
detailed_placement
check_placement
connect_supplies

# Report timing and the scan enable tree
estimate_parasitics -placement
puts "scan: stitched and legal"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/scan_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/scan_limits.rpt
report_design_area

save_stage 4_1_scan
