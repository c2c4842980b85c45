# Sketch row, func mode, release 1.3
set mode func
set hold_test_pins 1
set drive_ports 1
source [file join [file dirname [info script]] sketch_row_750.sdc]
