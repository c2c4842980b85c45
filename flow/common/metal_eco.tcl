# Metal-only ECO on spare cells

# Find an instance or a net by its netlist name, with or without escaped brackets
proc metal_find {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "metal_eco: no [string tolower $kind] $name"
}

# Patch commands: each records the nets whose pins it changes
set ::metal_touched [dict create]

proc metal_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
    dict set ::metal_touched $name 1
}

# Spares and their tie nets are dont_touch, so the mark is lifted around each change and then put back
proc metal_connect {inst_name pin net_name} {
    set inst [metal_find Inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal_eco: no pin $pin on $inst_name"
    }
    set net [metal_find Net $net_name]
    set previous [$iterm getNet]
    set held {}
    foreach object [list $inst $net $previous] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$previous ne "NULL"} {
        dict set ::metal_touched [$previous getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::metal_touched [$net getName] 1
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# Note every cell's master, place and orientation, fill included
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "metal_eco: [dict size $cells_before] cells in the spare base"

# Time the spare base on its own extracted wires
constrain_on_wires [list read_spef_corners $env(ECO_START)/6_final.spef $corners]
puts "metal_eco: spare base"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Rewire the spares and the moved loads
global_route -start_incremental
source $env(ECO_PATCH)
set touched [lsort [dict keys $::metal_touched]]
puts "metal_eco: [llength $touched] nets touched: $touched"

# Remove the touched nets' wires, so that both routers route them again
set unrouted 0
foreach name $touched {
    set wire [[metal_find Net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "metal_eco: wires of $unrouted nets removed"

# Route them on the base's guides, then in detail
global_route -end_incremental
detailed_route -output_drc $reports/eco_metal_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "metal_eco: $violations violations left"
set antennas [check_antennas -report_file $reports/eco_metal_antenna.rpt]
puts "metal_eco: $antennas antenna violations"
if {$violations} {
    error "metal_eco: $violations routing violations, listed in $reports/eco_metal_drc.rpt"
}

# Stop if any cell was added, removed, resized or moved
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name]} {
        lappend changed "$name added"
    } elseif {[dict get $cells_before $name] ne $now} {
        lappend changed "$name changed from [dict get $cells_before $name] to $now"
    }
    dict unset cells_before $name
}
foreach name [dict keys $cells_before] {
    lappend changed "$name removed"
}
if {[llength $changed]} {
    error "metal_eco: [llength $changed] cells differ from the spare base, as [lrange $changed 0 2]"
}
puts "metal_eco: every cell of the spare base kept as it was"

# Save under the fill stage's name, which the release's final stage reads. The base's fill stays as it is.
save_stage 6_3_fill
