# Sketch row, shift mode, release 1.3
set mode shift
set hold_test_pins 1
set drive_ports 1
source [file join [file dirname [info script]] sketch_row_750.sdc]

# Leave 60% of the shift period outside the ring outputs. In u_row3 they drive the top's ring outputs, which the
# top must leave half the period outside, so the top's wire to its ports needs the other tenth.
set ring_out_share 0.6
set_output_delay {*}$ring_edge -max [expr {$ring_out_share * $ring_period}] [get_ports ring_out_*]
