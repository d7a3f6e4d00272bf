foreach name {PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS RCX_RULES RECOVER_START RECOVER_MODES RECOVER_OUT} {
    if {![info exists ::env($name)]} { error "recover.tcl runs under the block's ORFS configuration (make run), with $name set" }
}
source [file join [file dirname [file normalize [info script]]] .. tcl tympanum.tcl]
set started [clock milliseconds]

proc setting {name fallback} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $fallback}
}

# INPUTS
# The start is the stock flow's final database and netlist, timed with the
# flow's own Liberty lists and dont-use patterns.
set start $::env(RECOVER_START)
set options [list -odb $start/6_final.odb -verilog $start/6_final.v \
    -corner [list slow slow {*}$::env(SLOW_LIB_FILES)] -corner [list fast fast {*}$::env(FAST_LIB_FILES)] \
    -rcx_rules $::env(RCX_RULES) -dont_use $::env(DONT_USE_CELLS) -platform_dir $::env(PLATFORM_DIR) \
    -threads [setting RECOVER_THREADS 8] -passes [setting RECOVER_PASSES 1] -rounds [setting RECOVER_ROUNDS 2] \
    -out $::env(RECOVER_OUT)]
foreach {mode sdc} $::env(RECOVER_MODES) {
    lappend options -mode [list $mode $sdc]
}
if {[setting RECOVER_ACTIVITY ""] ne ""} {
    lappend options -activity $::env(RECOVER_ACTIVITY) -activity_scope [setting RECOVER_ACTIVITY_SCOPE ""]
}
# On this platform the flow's deck flags every V5, whatever its shape
# (V5.M6.AUX.2 looks for the via's flush edges on the vertical sides of the
# horizontal M6), so a repair routes the nets of such markers again on M5 and
# below, where a new via is flagged only when it breaks a rule.
if {[setting RECOVER_TOP_LAYER ""] ne ""} {
    lappend options -repair_top_layer $::env(RECOVER_TOP_LAYER)
}
if {[setting RECOVER_ENGINE ""] ne ""} {
    lappend options -engine $::env(RECOVER_ENGINE)
}
if {[setting RECOVER_REPLAY ""] ne ""} {
    lappend options -replay $::env(RECOVER_REPLAY)
}

# RUN
puts "recover: start $start, modes {$::env(RECOVER_MODES)}, activity [setting RECOVER_ACTIVITY none], rounds [setting RECOVER_ROUNDS 2], replay [setting RECOVER_REPLAY none], out $::env(RECOVER_OUT)"
set status [catch {tympanum::recover {*}$options} message]
puts [format "recover: wall %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
if {$status} {
    puts "recover: $message"
    puts $::errorInfo
    exit 1
}
