# Occupancy sampler, synthesis and layout, release 1.3
# Leave the test pins free, so that placement and repair see the shift paths as well as the functional ones.
set mode func
set hold_test_pins 0
set drive_ports 1
source [file join [file dirname [info script]] occupancy_sampler_750.sdc]
