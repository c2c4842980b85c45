# Sketch row constraints

set core_period [expr {$mode eq "func" ? 800 : 5000}]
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells fakeregfile_128x64]

# Drivers and loads
if {$drive_ports} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# Port shares
# In func mode each share is the worst copy's use outside the row in flat timing of the routed top, plus 48 ps
# for a rebuild of either level, rounded up to a whole percent. In shift mode every port takes half the period,
# except the scan ports.
set shift_share 0.50

# Broadcast
# The broadcast leaves the top's launch register south of the sensor and crosses the spine to the row input
# register at this corner. Flat timing gave it 334 to 371 ps outside the row, so the top takes 53% of the period
# and the row keeps 47% for its pin-to-register hop.
set broadcast_share [expr {$mode eq "func" ? 0.53 : $shift_share}]
set broadcast_inputs [get_ports bcast_*]
set_input_delay {*}$core_edge -max [expr {$broadcast_share * $core_period}] $broadcast_inputs
set_input_delay {*}$core_edge -min 0 $broadcast_inputs

# Results
# The row result register stands at this corner and the spine's minimum tree input register north of the
# sensor. Flat timing gave the path across the spine 194 to 285 ps outside the row, the longest from the east
# copies, so the top takes 42% of the period.
set result_share [expr {$mode eq "func" ? 0.42 : $shift_share}]
set_output_delay {*}$core_edge -max [expr {$result_share * $core_period}] [get_ports result_*]
set_output_delay {*}$core_edge -min 0 [get_ports result_*]

# Ready
# The ready flag comes from the clear state, which also reaches every bank, and feeds only a status register
# of the top. Flat timing gave it at most 116 ps outside the row, so the top keeps 21% of the period and the
# flag's register may sit among the banks.
set ready_share [expr {$mode eq "func" ? 0.21 : $shift_share}]
set_output_delay {*}$core_edge -max [expr {$ready_share * $core_period}] [get_ports row_ready]
set_output_delay {*}$core_edge -min 0 [get_ports row_ready]

# Ring
set ring_share 0.50
set_input_delay {*}$ring_edge -max [expr {$ring_share * $ring_period}] [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max [expr {$ring_share * $ring_period}] [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]

# Scan chains: [0] core, [1] ring
# In func mode scan_en holds every flop on its functional input, so no register captures a scan input and nothing
# outside captures a scan output, yet both levels time them. Each share is the worst use in flat timing plus 6% of
# the period, rounded up: in func mode 54.0% at the inputs and 64.1% at the outputs, in shift mode 59.0% at any
# scan port. The core chain's input is the exception, since the top reached it at up to 103% of the period. The
# row meets the input share there alone, and the top drops that path's setup in func mode.
set scan_in_share [expr {$mode eq "func" ? 0.60 : 0.65}]
set scan_out_share [expr {$mode eq "func" ? 0.71 : 0.65}]
set_input_delay {*}$core_edge -max [expr {$scan_in_share * $core_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_edge -max [expr {$scan_out_share * $core_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring_edge -max [expr {$scan_in_share * $ring_period}] [get_ports {scan_in[1]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring_edge -max [expr {$scan_out_share * $ring_period}] [get_ports {scan_out[1]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[1]}]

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

# The ring reset also clears ring_out_valid through one gate, and the port's output delay would be taken out of
# the reset's bound. Add it back, so that the bound from pin to pin is the same 4 ns.
set_max_delay [expr {$reset_bound + $ring_share * $ring_period}] -ignore_clock_latency \
    -from [get_ports ring_rst_n] -to [get_ports ring_out_valid]

# Where the flow leaves test_mode free, it reaches the same gate through the synchroniser's bypass. Add the port's
# output delay to its bound too, since the pin changes only between shift and capture.
if {!$hold_test_pins} {
    set_max_delay [expr {$shift_period + $ring_share * $ring_period}] \
        -from [get_ports test_mode] -to [get_ports ring_out_valid]
}

# Ring and core crossings
# The clocks are asynchronous. Writes and status cross by toggle handshakes that hold address and data still
# while the toggle passes two synchronising flops, so each way is bounded to one period of the capturing clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
