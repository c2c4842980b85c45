# Occupancy sampler, timing views, release 1.3
# Leave out the port drivers, because the timing model would count their delay into every arc.
set mode func
set hold_test_pins 1
set drive_ports 0
source [file join [file dirname [info script]] occupancy_sampler_750.sdc]
