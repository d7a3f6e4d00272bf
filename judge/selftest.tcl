#!/usr/bin/env tclsh
lassign $argv cases work
if {$work eq ""} {
    puts stderr "usage: selftest.tcl CASES WORK"
    exit 2
}
set judge [file join [file dirname [file normalize [info script]]] judge.tcl]
set started [clock milliseconds]

proc overlay {from to} {
    if {![file isdirectory $from]} return
    foreach path [glob -nocomplain -directory $from *] {
        if {[file isdirectory $path]} {
            overlay $path [file join $to [file tail $path]]
        } else {
            file mkdir $to
            file copy -force $path $to
        }
    }
}

proc lines {path} {
    if {![file exists $path]} { return {} }
    set stream [open $path]
    set text [read $stream]
    close $stream
    lsearch -all -inline -not [split $text \n] {}
}

# CASES
# Every run of a case is the base run, overlaid by runs/RUN and then by the case's own RUN folder. The case's expect
# file gives the exit status and every bar that must fail, and no other bar may fail.
set failed 0
foreach case [lsort [glob -type d -directory [file join $cases cases] *]] {
    set name [file tail $case]
    set root [file join $work $name]
    file delete -force $root
    set arguments {}
    foreach run {start result noedit baseline} {
        overlay [file join $cases base] [file join $root $run]
        overlay [file join $cases runs $run] [file join $root $run]
        overlay [file join $case $run] [file join $root $run]
    }
    foreach path [lines [file join $case remove]] { file delete [file join $root $path] }

    # The judge refuses a dump older than its signoff report, and a copy may land in any order.
    foreach dump [glob -nocomplain [file join $root * endpoints *.tsv]] { file mtime $dump [expr {[clock seconds] + 1}] }
    foreach run {start result noedit baseline} {
        if {$run in [lines [file join $case omit]]} continue
        lappend arguments -$run [file join $root $run signoff] -${run}_endpoints [file join $root $run endpoints]
    }

    lappend arguments -drc_windows [file join $root result drc_windows]
    if {"noedit" ni [lines [file join $case omit]]} { lappend arguments -drc_noedit [file join $root noedit drc_windows] }
    if {[file exists [file join $case pending]]} { lappend arguments -pending [file join $case pending] -block case }

    set status [catch {exec tclsh $judge {*}$arguments} output options]
    set code [expr {$status ? [lindex [dict get $options -errorcode] 2] : 0}]
    set expected [lindex [lsearch -inline [lines [file join $case expect]] {exit *}] 1]
    set wanted [lsort [lmap line [lines [file join $case expect]] { if {![regexp {^fail (\S+)} $line -> bar]} continue; set bar }]]
    set seen [lsort [lmap line [split $output \n] { if {![regexp {^FAIL  (\S+)} $line -> bar] || $bar eq "input:"} continue; set bar }]]
    if {$code eq $expected && $seen eq $wanted} {
        puts [format "PASS  %-16s exit %s%s" $name $code [expr {[llength $seen] ? ", failed [join $seen {, }]" : ""}]]
    } else {
        incr failed
        puts [format "FAIL  %-16s exit %s (expected %s), failed {%s} (expected {%s})" $name $code $expected $seen $wanted]
        puts $output
    }
}
puts [format "selftest: wall %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
if {$failed} {
    puts "SELFTEST FAIL: $failed cases"
    exit 1
}
puts "SELFTEST PASS"
