proc eco_step {name started} {
    puts [format "eco: %s, wall %.1f s" $name [expr {([clock milliseconds] - $started) / 1000.0}]]
}

proc eco_signal_nets {} {
    lmap net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set net
    }
}

# DRT-1231 stops the router on a pin with no access point, often on a net that was not touched. Those nets lose their
# wires as well and the route is run once more.
proc eco_detailed_route {log} {
    set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
    append_env_var arguments dbProcessNode -db_process_node 1
    append_env_var arguments OR_SEED -or_seed 1
    append_env_var arguments OR_K -or_k 1
    append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {tee -file $log.$attempt [list detailed_route {*}$arguments]} message]} { return }
        set stream [open $log.$attempt]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
        close $stream
        if {$attempt > 1 || ![llength $pins]} { error "detailed_route failed: $message" }
        set block [ord::get_db_block]
        foreach {- name} $pins {
            set split [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} { error "DRT-1231 names $name, which is not in the block" }
            set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                puts "eco: DRT-1231 on [$net getName], its wires are destroyed and the route repeated"
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}

proc eco_unrouted {} {
    lmap net [eco_signal_nets] {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] ne "NULL"} continue
        $net getName
    }
}

proc eco_check_routed {} {
    set open [eco_unrouted]
    if {[llength $open]} { error "[llength $open] nets are left without wires, for example [lrange $open 0 4]" }
}

# Fillers go back and supplies are connected before anything is written. Nothing extracts in this session, since
# extract_parasitics drops the router's patches from the database it runs in.
proc eco_finish {} {
    if {[info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne ""} { filler_placement $::env(FILL_CELLS) }
    global_connect
    check_placement
    write_db $::env(RESULTS_DIR)/6_final.odb
    write_def $::env(RESULTS_DIR)/6_final.def
    write_verilog $::env(RESULTS_DIR)/6_final.v
}
