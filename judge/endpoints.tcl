foreach name {JUDGE_SIGNOFF JUDGE_MODE JUDGE_CORNER JUDGE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "endpoints.tcl: $name is not set" }
}
set started [clock milliseconds]
set signoff [file normalize $::env(JUDGE_SIGNOFF)]
set scene $::env(JUDGE_MODE)_$::env(JUDGE_CORNER)

# SIGNOFF'S INPUTS
# The Liberty files, SPEF, SDC and variables are the ones that signoff's own session for this scene read. Only its
# set lines are evaluated, in a safe interpreter.
set session [file join $signoff timing $::env(JUDGE_MODE) $::env(JUDGE_CORNER) sta.tcl]
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set stream [open $session]
foreach line [split [read $stream] \n] {
    if {[regexp {^set ::so::(libs|spef|sdc|vars|root|helper) } $line]} { $reader eval $line }
}
close $stream
foreach name {libs spef sdc vars root helper} {
    if {![$reader eval [list info exists ::so::$name]]} { error "endpoints.tcl: $session does not set ::so::$name" }
    set so($name) [$reader eval [list set ::so::$name]]
}
interp delete $reader

set netlist [file join $signoff layout final.v]
set stream [open $netlist]
if {![regexp -line {^\s*module\s+(\S+?)\s*\(} [read $stream] -> top]} { error "endpoints.tcl: $netlist holds no module" }
close $stream

# sdc.tcl finds macros through the OpenROAD database, which sta lacks. They are named here from signoff's survey of the
# layout, so that the mean clock arrival of the port budgets leaves their clock pins out as it does under signoff.
set macros {}
set stream [open [file join $signoff placement survey.tsv]]
foreach line [split [read $stream] \n] {
    lassign [split $line \t] kind master type
    if {$kind eq "master" && [string match BLOCK* $type]} { lappend macros $master }
}
close $stream
if {[llength $macros]} {
    namespace eval ::ord {}
    proc ::ord::get_db {} { return ::judge::db }
    namespace eval ::judge {
        proc db {method} { return ::judge::library }
        proc library {method} { lmap name $::macros { set name ::judge::macro::$name } }
        namespace eval macro {}
        foreach name $::macros {
            proc macro::$name {method} [list if {$method eq "getName"} [list return $name] else {return 1}]
        }
    }
}

# DESIGN
suppress_msg 1212
foreach lib $so(libs) { read_liberty $lib }
read_verilog $netlist
link_design $top

proc read_parasitics {} {
    set divider [lindex [exec grep -m1 DIVIDER $::so(spef)] 1]
    sta::set_path_divider $divider
    read_spef $::so(spef)
    sta::set_path_divider /
}
read_parasitics

# CONSTRAINTS
# Read as signoff reads them: its variables set, the tree built, clocks propagated and on-chip variation.
foreach {name value} $so(vars) {
    set ::$name $value
    set ::env($name) $value
}
source $so(helper)
set ::clock_tree_built 1
set here [pwd]
cd $so(root)
foreach file $so(sdc) { source $file }
cd $here
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# An SDC that asked for an arrival leaves reduced nets behind, which a second read replaces.
read_parasitics

# ENDPOINTS
set worst [dict create setup {} hold {}]
foreach {side delay} {setup max hold min} {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
        set pin [get_full_name [$end pin]]
        set slack [expr {[$end slack] * 1e12}]
        set clock [$end target_clk]
        set period [expr {$clock eq "NULL" ? "-" : [format %.3f [expr {[$clock period] * 1e12}]]}]
        if {![dict exists $worst $side $pin] || $slack < [lindex [dict get $worst $side $pin] 0]} {
            dict set worst $side $pin [list $slack [$end check_role] $period]
        }
    }
}

set scratch $::env(JUDGE_OUT).partial
set out [open $scratch w]
puts $out "#judge-endpoints\tscene=$scene\tsignoff=$signoff\ttime=ps"
puts $out "side\tpin\tslack\trole\tperiod"
dict for {side pins} $worst {
    dict for {pin entry} $pins { puts $out [format "%s\t%s\t%.3f\t%s\t%s" $side $pin {*}$entry] }
}
close $out
file rename -force $scratch $::env(JUDGE_OUT)
puts [format "endpoints: %s, %d setup and %d hold endpoints, wall %.1f s" $scene [dict size [dict get $worst setup]] \
    [dict size [dict get $worst hold]] [expr {([clock milliseconds] - $started) / 1000.0}]]
