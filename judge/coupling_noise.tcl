#!/usr/bin/env tclsh
# Compares the electrical entries of two exports of one netlist, pin by pin, at the pins whose nets were not rerouted.
set usage "usage: coupling_noise.tcl START_EXPORT NOEDIT_EXPORT REROUTED_NETS"
if {[llength $argv] != 3} {
    puts stderr $usage
    exit 2
}
lassign $argv start noedit rerouted_file

proc refuse {message} {
    puts "coupling_noise: $message"
    exit 2
}

# Rows of an export table, with the header's netlist hash.
proc read_table {path columns} {
    if {![file isfile $path]} { refuse "$path does not exist" }
    set stream [open $path]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    if {![regexp {^#tympanum-export\tversion=1\t.*\tnetlist=([0-9a-f]+)} [lindex $lines 0] -> netlist]} {
        refuse "$path has no export header of version 1"
    }
    if {[lindex $lines 1] ne [join $columns \t]} {
        refuse "$path has the columns '[lindex $lines 1]', not '[join $columns \t]'"
    }
    set rows {}
    foreach line [lrange $lines 2 end] {
        set values [split $line \t]
        if {[llength $values] != [llength $columns]} { refuse "$path: cannot read '$line'" }
        lappend rows $values
    }
    list $netlist $rows
}

# Each pin's name and net name, by pin id.
proc read_pins {folder} {
    lassign [read_table [file join $folder nets.tsv] {net name driver clock special}] netlist nets
    set net_names {}
    foreach row $nets { dict set net_names [lindex $row 0] [string map {\\ {}} [lindex $row 1]] }
    lassign [read_table [file join $folder pins.tsv] {pin inst name dir net}] hash pins
    if {$hash ne $netlist} { refuse "$folder: pins.tsv and nets.tsv carry different netlists" }
    set found {}
    foreach row $pins {
        lassign $row pin inst name dir net
        dict set found $pin [list [string map {\\ {}} $name] [expr {[dict exists $net_names $net] ? [dict get $net_names $net] : ""}]]
    }
    list $netlist $found
}

# Value by pin name and kind, with the limit.
proc read_limits {folder scene pins netlist} {
    lassign [read_table [file join $folder electrical_$scene.tsv] {pin kind limit value}] hash rows
    if {$hash ne $netlist} { refuse "$folder/electrical_$scene.tsv belongs to another netlist" }
    set limits {}
    foreach row $rows {
        lassign $row pin kind limit value
        if {![dict exists $pins $pin]} { refuse "$folder/electrical_$scene.tsv names pin $pin, which pins.tsv lacks" }
        if {$kind ni {slew cap fanout}} { refuse "$folder/electrical_$scene.tsv: unknown kind '$kind'" }
        if {![string is double -strict $limit] || ![string is double -strict $value]} {
            refuse "$folder/electrical_$scene.tsv: not a number in '[join $row \t]'"
        }
        dict set limits [list [lindex [dict get $pins $pin] 0] $kind] [list $limit $value [lindex [dict get $pins $pin] 1]]
    }
    if {![dict size $limits]} { refuse "$folder/electrical_$scene.tsv holds no entry" }
    return $limits
}

# INPUTS
lassign [read_pins $start] netlist start_pins
# The no-edit run places fillers again, so the netlist hashes may differ and
# the pins are matched by name.
lassign [read_pins $noedit] other noedit_pins
lassign [read_table [file join $start scenes.tsv] {scene mode corner sdc}] - scene_rows
set scenes [lmap row $scene_rows { lindex $row 0 }]
if {![llength $scenes]} { refuse "$start/scenes.tsv lists no scene" }
if {![file isfile $rerouted_file]} { refuse "$rerouted_file does not exist" }
set stream [open $rerouted_file]
set rerouted {}
foreach line [split [read $stream] \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name ne ""} { dict set rerouted $name 1 }
}
close $stream
if {![dict size $rerouted]} { refuse "$rerouted_file lists no net, so there is no reroute to measure" }

# GROWTH AT UNTOUCHED PINS
puts [format "%-14s %-6s %8s %8s %10s %10s %10s %8s  %s" scene kind pins grown max p99.9 max_fall over worst_pin]
set bound {slew 0.0 cap 0.0 fanout 0.0}
set where {slew - cap - fanout -}
foreach scene $scenes {
    set before [read_limits $start $scene $start_pins $netlist]
    set after [read_limits $noedit $scene $noedit_pins $other]
    if {[dict size $before] != [dict size $after]} {
        refuse "$scene: the exports have [dict size $before] and [dict size $after] electrical entries"
    }
    foreach kind {slew cap fanout} {
        set growths {}
        set fall 0.0
        set grown 0
        set over 0
        set worst ""
        set largest 0.0
        dict for {key entry} $before {
            lassign $key pin entry_kind
            if {$entry_kind ne $kind} continue
            lassign $entry limit value net
            if {![dict exists $after $key]} { refuse "$scene: $kind at $pin is in the start's export only" }
            if {$net eq "" || [dict exists $rerouted $net]} continue
            set growth [expr {[lindex [dict get $after $key] 1] - $value}]
            lappend growths $growth
            set fall [expr {min($fall, $growth)}]
            if {$growth > 0.01} { incr grown }
            if {$value > $limit} { incr over }
            if {$growth > $largest} {
                set largest $growth
                set worst $pin
            }
        }
        if {![llength $growths]} continue
        set sorted [lsort -real $growths]
        set count [llength $sorted]
        set high [lindex $sorted [expr {min($count - 1, int(ceil(0.999 * $count)) - 1)}]]
        puts [format "%-14s %-6s %8d %8d %10.3f %10.3f %10.3f %8d  %s" $scene $kind $count $grown $largest $high $fall $over \
            [expr {$worst eq "" ? "-" : $worst}]]
        if {$largest > [dict get $bound $kind]} {
            dict set bound $kind $largest
            dict set where $kind "$worst in $scene"
        }
    }
}
puts "rerouted nets: [dict size $rerouted]"
foreach kind {slew cap fanout} {
    puts [format "bound %s %.3f (%s)" $kind [dict get $bound $kind] [dict get $where $kind]]
}
