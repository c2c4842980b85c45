# Sketch row, func mode with most of the core period taken as setup uncertainty
set mode func
set hold_test_pins 1
set drive_ports 1
source [file join [file dirname [info script]] .. .. flow constraints sketch_row.sdc]

# Leave 300 ps of the 800 ps period, which most register paths of the partition miss
set_clock_uncertainty -setup 500 [get_clocks core_clk]
