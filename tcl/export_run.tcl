foreach name {PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS RCX_RULES EXPORT_ODB EXPORT_MODES EXPORT_OUT} {
    if {![info exists ::env($name)]} { error "export_run.tcl runs under the block's ORFS configuration (make run), with $name set" }
}
source [file join [file dirname [file normalize [info script]]] tympanum.tcl]

# The layout is exported as the tool exports its start: extracted by OpenRCX
# with the same rules, and timed with the same Liberty, modes and dont-use list.
set options [list -odb $::env(EXPORT_ODB) \
    -corner [list slow slow {*}$::env(SLOW_LIB_FILES)] -corner [list fast fast {*}$::env(FAST_LIB_FILES)] \
    -rcx_rules $::env(RCX_RULES) -dont_use $::env(DONT_USE_CELLS) -platform_dir $::env(PLATFORM_DIR) \
    -threads [expr {[info exists ::env(EXPORT_THREADS)] ? $::env(EXPORT_THREADS) : 4}] -out $::env(EXPORT_OUT)]
foreach {mode sdc} $::env(EXPORT_MODES) {
    lappend options -mode [list $mode $sdc]
}
if {[catch {tympanum::export {*}$options} message]} {
    puts "export_run: $message"
    exit 1
}
