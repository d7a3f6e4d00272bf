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

# FIGURES
# Each stage's figures are timed in this session, on the start's parasitics and with no wire on a changed net, and
# go to baseline_figures.tsv. The judge measures the routed baseline itself.
proc violators {kind} {
    tee -variable text -quiet [list report_check_types $kind -violators]
    regexp -all -line {\(VIOLATED\)\s*$} $text
}

proc stage_figures {stage} {
    set leakage NaN
    if {"fast" in $::env(CORNERS)} {
        tee -variable power -quiet { report_power -scene fast -digits 6 }
        regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $power -> leakage
        set leakage [expr {$leakage * 1e6}]
    }
    set figures [dict create \
        setup_wns_ps [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e12}] \
        setup_tns_ps [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        setup_failing [sta::endpoint_violation_count max] \
        hold_wns_ps [expr {min(0.0, [sta::worst_slack_cmd min]) * 1e12}] \
        hold_failing [sta::endpoint_violation_count min] \
        max_slew [violators -max_slew] \
        max_capacitance [violators -max_capacitance] \
        max_fanout [violators -max_fanout] \
        leakage_fast_uw $leakage]
    dict for {name value} $figures {
        puts [format "baseline: %-10s %-16s %s" $stage $name $value]
        lappend ::figures [join [list $stage $name $value] \t]
    }
}
set figures [list "stage\tfigure\tvalue"]
stage_figures start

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
stage_figures recovered

# LEGALIZE
# Cells that kept their footprint are LOCKED, so only resized and new cells move.
proc legalize {} {
    global block placed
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
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    eco_step legalize $step
}
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
legalize

# REPAIR
# The flow's own repair steps follow the recovery, with the flow's settings: the design rules first, then setup and
# hold. BASELINE_REPAIR=0 leaves them out, for the figures of the recovery alone. The resizer reads the global routes
# of the nets that it changes, so the recovery's nets are routed globally first: a route older than the recovery's
# edit stops repair_design (RSZ-0074).
if {![info exists ::env(BASELINE_REPAIR)] || $::env(BASELINE_REPAIR)} {
    set step [clock milliseconds]
    est::set_parasitics_src placement
    repair_design_helper
    # Buffer removal is the one move of repair_timing that merges two nets' global routes, and on a routed start those
    # routes do not reach every pin: the full-size start's repair stopped with GRT-0703 when it removed a buffer. Run on
    # a global route of every net, as the flow's global-route stage runs it, the repair stopped with RSZ-0074 instead.
    # So the baseline's repair skips buffer removal and keeps every other move.
    set ::env(SKIP_BUFFER_REMOVAL) 1
    repair_timing_helper
    unset ::env(SKIP_BUFFER_REMOVAL)
    eco_step repair $step
    stage_figures repaired
    legalize
}
set stream [open $::env(RESULTS_DIR)/baseline_figures.tsv w]
puts $stream [join $figures \n]
close $stream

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
