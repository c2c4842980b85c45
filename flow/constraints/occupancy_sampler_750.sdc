# Occupancy sampler constraints, release 1.3: release 1.2's function at a 750 ps core period

set core_period [expr {$mode eq "func" ? 750 : 5000}]
set ring_period [expr {$mode eq "func" ? 10000 : 5000}]

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test pins
if {$hold_test_pins} {
    set test_value [expr {$mode eq "func" ? 0 : 1}]
    # Hold the test pins at the mode's value, so that shift paths are timed only in shift mode and function only in func
    set_case_analysis $test_value [get_ports test_mode]
    set_case_analysis $test_value [get_ports scan_en]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells fakeram7_64x256]

# Derate the sensor like a typical view, because its views give the data sheet's one set of figures at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells pvt_sensor]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells pvt_sensor]

# Drivers and loads
if {$drive_ports} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# South edge: events, congestion flags and the link port, half the period each way in shift mode
set events [get_ports {enq_* deq_* cng_*}]
set responses [get_ports lnk_rsp_*]
set requests [get_ports {lnk_req_* rpt_*}]
set south_in [expr {$mode eq "func" ? 337.5 : $core_period / 2}]
set link_in [expr {$mode eq "func" ? 375 : $core_period / 2}]
set south_out [expr {$mode eq "func" ? 300 : $core_period / 2}]
set_input_delay {*}$core_edge -max $south_in $events
set_input_delay {*}$core_edge -min 0 $events
set_input_delay {*}$core_edge -max $link_in $responses
set_input_delay {*}$core_edge -min 0 $responses
set_output_delay {*}$core_edge -max $south_out $requests
set_output_delay {*}$core_edge -min 0 $requests

# Ring
set ring_budget [expr {$mode eq "func" ? 4500 : $ring_period / 2}]
set_input_delay {*}$ring_edge -max $ring_budget [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max $ring_budget [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]

# Scan chains: even ones on the core clock, odd ones on the ring clock
foreach chain {0 1 2 3 4 5 6 7 8 9} {
    if {$chain % 2 == 0} {
        set edge $core_edge
        set half [expr {$core_period / 2}]
    } else {
        set edge $ring_edge
        set half [expr {$ring_period / 2}]
    }
    set_input_delay {*}$edge -max $half [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$edge -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$edge -max $half [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$edge -min 0 [get_ports "scan_out\[$chain\]"]
}

# Partitions' core chains
if {$mode eq "func"} {
    set row_scan_in [get_ports {scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
    # These chains run from the north-edge ports to partition pins in the middle of the die, which takes more
    # than a core period. Drop their setup in func mode, because scan_en is 0 there and no flop takes its scan
    # input, which the partition's timing view cannot see. The scan input check of the routed netlists proves
    # that these ports reach only scan inputs of partition flops whose scan enable follows scan_en. Where the
    # flow leaves scan_en free they are shift paths alone, which sign-off times in shift mode. Hold is kept.
    set_false_path -setup -from $row_scan_in
}

# Test pins, where the flow leaves them free
if {!$hold_test_pins} {
    set shift_period 5000
    set_input_delay {*}$core_edge 0 [get_ports {scan_en test_mode}]
    # Bound the test pins to one shift period, because they change only between shift and capture, which the
    # tester keeps at least that far apart; their trees are still built and the shift paths behind them repaired
    set_max_delay $shift_period -from [get_ports {scan_en test_mode}]
}

# Resets
# Both resets arrive raw and assert asynchronously into the synchronisers of both domains. Bound them to
# 4 ns, a fifth of the shortest reset of two ring cycles (20 ns), so that every synchroniser sees the reset for most
# of its length,
# and drop hold, which has no meaning for them.
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set reset_bound 4000
set_max_delay $reset_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Ring and core crossings
# The clocks are asynchronous. Writes and status cross by toggle handshakes that hold address and data still
# while the toggle passes two synchronising flops, so each way is bounded to one period of the capturing clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
