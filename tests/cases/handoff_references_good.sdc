set_input_delay 487.5 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_core_mean/CLK}] [get_ports {bcast_valid}]
set_output_delay 300 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_mean/CLK}] [get_ports {ring_out}]
