foreach name {SCRIPTS_DIR BASELINE_ODB BASELINE_SDC BASELINE_SPEF} {
    if {![info exists ::env($name)]} { error "baseline.tcl runs under the start's ORFS configuration (make run), with $name set" }
}
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
set started [clock milliseconds]

# LOAD
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BASELINE_ODB)
read_sdc $::env(BASELINE_SDC)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
source_env_var_if_exists FASTROUTE_TCL
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(BASELINE_SPEF) }
eco_step load $started

report_worst_slack -max
report_worst_slack -min
report_tns
if {"fast" in $::env(CORNERS)} { report_power -scene fast }

# SNAPSHOT
proc pin_shapes {master} {
    lsort [lmap term [$master getMTerms] {
        list [$term getName] [lmap pin [$term getMPins] {
            lmap box [$pin getGeometry] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
        }]
    }]
}

proc connections {} {
    set found [dict create]
    foreach net [eco_signal_nets] {
        set pins [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]
        dict set found [$net getName] [lsort [concat $pins [lmap port [$net getBTerms] { $port getName }]]]
    }
    return $found
}

set block [ord::get_db_block]
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}
set wired [connections]

# POWER RECOVERY
set step [clock milliseconds]
global_route -start_incremental
set arguments {-recover_power 100 -verbose}
append_env_var arguments MATCH_CELL_FOOTPRINT -match_cell_footprint 0
repair_timing {*}$arguments
eco_step recover_power $step

# LEGALIZE
# Cells that kept their footprint are LOCKED, so only resized and new cells move.
set step [clock milliseconds]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    set master [lindex [dict get $placed $name] 0]
    if {[$master getWidth] == [[$inst getMaster] getWidth] && [$master getHeight] == [[$inst getMaster] getHeight]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
eco_step legalize $step

# CHANGED NETS
set changed {}
set swapped 0
set resized 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        incr added
        set moved 1
    } else {
        lassign [dict get $placed $name] master location orient
        set moved [expr {$location ne [$inst getLocation] || $orient ne [$inst getOrient]}]
        if {$master ne [$inst getMaster]} {
            if {[pin_shapes $master] eq [pin_shapes [$inst getMaster]]} { incr swapped } else { incr resized; set moved 1 }
        }
    }
    if {!$moved} continue
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} { dict set changed [[$term getNet] getName] 1 }
    }
}
dict for {name pins} [connections] {
    if {![dict exists $wired $name] || [dict get $wired $name] ne $pins} { dict set changed $name 1 }
}
set removed [expr {[dict size $placed] - [llength [$block getInsts]] + $added}]
puts "baseline: $swapped cells swapped in place, $resized resized, $added added, $removed removed, [dict size $changed] nets changed"

# REROUTE
# The end of incremental global routing also strips the wires of every net that it heard change, swaps included.
set step [clock milliseconds]
dict for {name -} $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
foreach name [eco_unrouted] { dict set changed $name 1 }
eco_step global_route $step
puts "baseline: [dict size $changed] nets to route"
set step [clock milliseconds]
if {[dict size $changed]} {
    eco_detailed_route $::env(LOG_DIR)/baseline_route.log
    eco_step detailed_route $step
}
eco_check_routed

set changes [open $::env(RESULTS_DIR)/rerouted_nets.txt w]
puts $changes [join [lsort [dict keys $changed]] \n]
close $changes
eco_finish
eco_step baseline $started
