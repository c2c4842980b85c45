# Sketch row spare islands on the placement, release 1.3

set stage_input $env(SPARE_START)/4_place.odb
set tree_built 0
set corners {slow}
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] .. common spare_islands.tcl]

set spares [spare_islands $env(SPARE_PLAN)]
check_placement
connect_supplies
report_design_area
save_stage 4_place
