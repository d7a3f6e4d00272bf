#!/usr/bin/env tclsh
# Compares the endpoint slacks of two layouts with the same cells, scene by scene.
set usage "usage: noise.tcl FIRST_ENDPOINTS SECOND_ENDPOINTS"
if {[llength $argv] != 2} {
    puts stderr $usage
    exit 2
}
lassign $argv first second

proc refuse {message} {
    puts "noise: $message"
    exit 2
}

proc read_dump {path} {
    if {![file isfile $path]} { refuse "$path does not exist" }
    set stream [open $path]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    if {![string match "#judge-endpoints*time=ps*" [lindex $lines 0]] || [lindex $lines 1] ne "side\tpin\tslack\trole\tperiod"} {
        refuse "$path is not an endpoint dump"
    }
    set slacks [dict create]
    foreach line [lrange $lines 2 end] {
        lassign [split $line \t] side pin slack
        if {![string is double -strict $slack]} { refuse "$path: slack is not a number in '$line'" }
        dict set slacks $side|$pin $slack
    }
    if {![dict size $slacks]} { refuse "$path holds no endpoint" }
    return $slacks
}

# SCENES
set scenes [lsort [lmap path [glob -nocomplain -directory $first *.tsv] { file rootname [file tail $path] }]]
if {![llength $scenes]} { refuse "$first holds no endpoint dump" }
puts [format "%-14s %-6s %8s %10s %10s %10s %8s %8s" scene side common max_ps p99.9_ps mean_ps flipped missing]
foreach scene $scenes {
    set one [read_dump [file join $first $scene.tsv]]
    set two [read_dump [file join $second $scene.tsv]]
    foreach side {setup hold} {
        set differences {}
        set flipped 0
        set missing 0
        dict for {key slack} $one {
            if {![string match $side|* $key]} continue
            if {![dict exists $two $key]} { incr missing; continue }
            set other [dict get $two $key]
            lappend differences [expr {abs($other - $slack)}]
            if {($slack < 0) != ($other < 0)} { incr flipped }
        }
        if {![llength $differences]} { refuse "$scene has no $side endpoint common to both runs" }
        set sorted [lsort -real $differences]
        set count [llength $sorted]
        set high [lindex $sorted [expr {min($count - 1, int(ceil(0.999 * $count)) - 1)}]]
        set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
        puts [format "%-14s %-6s %8d %10.2f %10.2f %10.3f %8d %8d" $scene $side $count [lindex $sorted end] $high $mean $flipped $missing]
    }
}
