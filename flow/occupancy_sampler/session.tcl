# Occupancy sampler session at several corners

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] geometry.tcl]
set_thread_count $threads

# Read each corner's cell libraries and macro views, then the stage before
define_corners {*}$corners
foreach corner $corners {
    set upper [string toupper $corner]
    foreach lib [concat $env(${upper}_LIB_FILES) $env(${upper}_MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_db $stage_input

# Read constraints and wire values. Behind the tree, the constraints count port budgets from the mean clock
# arrival at the registers, and every clock is propagated.
set ::clock_tree_built $tree_built
read_sdc $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero
foreach {layer resistance} $supply_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}

# Bar cells, and behind the tree free the hold cells
set_dont_use $dont_use
if {$tree_built} {
    unset_dont_use [get_lib_cells HB*_ASAP7_75t_*]
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# Run the tool's own session settings, and those of the back end, where hooks give them
set tree_options {}
foreach hook {SESSION_HOOK BACKEND_HOOK} {
    if {[info exists env($hook)] && $env($hook) ne ""} {
        source $env($hook)
    }
}
