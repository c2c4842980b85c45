# Sketch row metal-only ECO on the spare base

set stage_input $env(ECO_START)/6_final.odb
set tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] .. common metal_eco.tcl]
