# Occupancy sampler fill

set stage_input $env(RESULTS_DIR)/6_2_route.odb
set tree_built 1
set corners {slow}
source [file join [file dirname [info script]] session.tcl]

# Fill every gap in the rows with fillers of each flavour, which the placer matches to the implant beside them
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
check_placement
connect_supplies
set filled 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fillers} {
        incr filled
    }
}
puts "fill: $filled fillers placed"

save_stage 6_3_fill
