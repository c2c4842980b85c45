# Occupancy sampler, shift mode, release 1.3
set mode shift
set hold_test_pins 1
set drive_ports 1
source [file join [file dirname [info script]] occupancy_sampler_750.sdc]
