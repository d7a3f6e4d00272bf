set test_name victim_register
source [file join [file dirname [info script]] harness.tcl]
source [file join [file dirname [info script]] fixture_support.tcl]
source [file join [file dirname [info script]] victim_support.tcl]
require_tiny

# A VICTIM DRIVEN BY A REGISTER
# The first routed round's export gets a slew 5 ps over the limit at the
# output of a register whose net the round left as it was, the way coupling
# from rerouted neighbours raised the slew at an untouched port in the
# release run. No swap can help a register's output, so the victim must go
# to the coupling fix: a second routed round with the victim's wires held,
# which meets it (nothing is planted there), and that round is kept with its
# physical changes.
# REUSE keeps the output of an earlier run, to check it again.
set folder [file join $test_dir victim_register]
if {![info exists ::env(REUSE)]} {
  set folder [fresh_dir victim_register]
}
file mkdir $folder
set start [start_def $folder/start.def]
expect {[file exists $start]} "the start's DEF is written"
set record $folder/hook.txt
set plan [dict create kind register round pass1_round1 over 5.0 start_def $start record $record ports {}]
lassign [hooked_recover run [fixture_options -rounds 2] [list plant_victim $plan]] out status message
expect {$status == 0} "the run ends ($message)"

set calls [expr {[file exists $record] ? [tympanum::read_file $record] : {}}]
expect {[dict exists $calls pass1_round1]} "the round hook is called on the first routed round ([dict keys $calls])"
if {![dict exists $calls pass1_round1] || [dict exists $calls pass1_round1 error] || ![dict size [dict get $calls pass1_round1]]} {
  expect 0 "a victim is planted ([expr {[dict exists $calls pass1_round1] ? [dict get $calls pass1_round1] : {}}])"
  finish_test
}
set victim [dict get $calls pass1_round1]
set pin [dict get $victim pin]
set net [dict get $victim net]
puts "$test_name: planted [dict get $victim planted] ps at $pin (limit [dict get $victim limit], [dict get $victim round_value] in the round), driven by [dict get $victim driver] [dict get $victim master], rerouted neighbours [dict get $victim neighbours]"

# TWO ROUTED ROUNDS
expect {[dict keys $calls] eq {pass1_round1 pass1_round2}} "the pass makes exactly two routed rounds ([dict keys $calls])"
set report [expr {[file exists $out/report.txt] ? [tympanum::read_file $out/report.txt] : ""}]
set line [lindex [report_lines $out [list pass1_round1 $pin coupling driver_register]] 0]
expect {$line ne ""} "the report lists $pin as a coupling victim of pass1_round1 with the reason driver_register ($line)"
set first [lindex [regexp -inline -line {^\s*pass1_round1:.*$} $report] 0]
set second [lindex [regexp -inline -line {^\s*pass1_round2:.*$} $report] 0]
expect {[regexp {not kept} $first]} "the first round is not kept ([string trim $first])"
expect {[regexp {\mkept\M} $second] && ![regexp {not kept} $second]} "the second round is kept ([string trim $second])"
set counts [lindex [regexp -inline -line {^\s*pass1_round1 victims:.*$} $report] 0]
expect {[regexp {\m([1-9][0-9]*) coupling\M} $counts]} "the first round counts a coupling victim ([string trim $counts])"
set counts [lindex [regexp -inline -line {^\s*pass1_round2 victims:.*$} $report] 0]
expect {[regexp {\m([0-9]+) victim nets? held\M} $counts -> held] && $held >= 1} "the second round holds the victim's wires ([string trim $counts])"

# AGGRESSORS
# The line's last column lists the aggressors. Each must be a net that the
# first round rerouted, and the test's own reading of the layout, which
# leaves vias out, must find some where the search finds some.
set round_def $out/pass1_round1/block.def
if {$line ne "" && [file exists $round_def]} {
  set rerouted [differing_nets $start $round_def]
  set named [expr {[lindex $line end] in {- none} ? {} : [split [lindex $line end] ,]}]
  set stray [lmap name $named { expr {$name in $rerouted ? [continue] : $name} }]
  set own [dict get $victim neighbours]
  expect {([llength $named] || ![llength $own]) && ![llength $stray]} \
    "the report names [llength $named] aggressors, each rerouted in the first round ($named, not rerouted: $stray)"
  puts "$test_name: aggressors by the test's own reading: $own; named by the report only: [lmap name $named { expr {$name in $own ? [continue] : $name} }]; found by the test only: [lmap name $own { expr {$name in $named ? [continue] : $name} }]"
}

# HELD WIRES
# Where the victim's wires are held, no rerouted net may add a wire on the
# victim's layer within one track of them, alongside. The first round shows
# what the reroute does without the hold.
read_db $tiny_results/6_final.odb
proc alongside {start_def round_def net} {
  set tech [ord::get_db_tech]
  set before [def_segments $start_def]
  set after [def_segments $round_def]
  set found {}
  foreach other [differing_nets $start_def $round_def] {
    if {$other eq $net || ![dict exists $after $other] || ![dict exists $after $net]} continue
    set old [expr {[dict exists $before $other] ? [dict get $before $other] : {}}]
    foreach piece [dict get $after $other] {
      if {$piece in $old} continue
      lassign $piece layer a0 b0 a1 b1
      foreach wire [dict get $after $net] {
        lassign $wire wire_layer x0 y0 x1 y1
        if {$wire_layer ne $layer} continue
        set pitch [[$tech findLayer $layer] getPitch]
        if {$y0 == $y1 && $b0 == $b1 && min($x1, $a1) > max($x0, $a0) && abs($y0 - $b0) <= $pitch
            || $x0 == $x1 && $a0 == $a1 && min($y1, $b1) > max($y0, $b0) && abs($x0 - $a0) <= $pitch} {
          lappend found [list $other $piece]
        }
      }
    }
  }
  return $found
}
foreach round {pass1_round1 pass1_round2} {
  set near($round) [expr {[file exists $out/$round/block.def] ? [alongside $start $out/$round/block.def $net] : {missing}}]
}
puts "$test_name: rerouted wires one track from $net in the first round: $near(pass1_round1)"
expect {$near(pass1_round2) eq {}} "with its wires held, no rerouted wire runs one track from $net ($near(pass1_round2))"

# THE RESULT
set export [final_export $out]
expect {$export ne ""} "the result's export is found"
if {$export ne ""} {
  set slews [electrical_entries $export func_slow slew]
  set entry [expr {[dict exists $slews $pin] ? [dict get $slews $pin] : {}}]
  expect {[llength $entry] == 2 && [lindex $entry 1] <= [lindex $entry 0]} "$pin is within its limit in the result ($entry)"
}
set physical 0
if {[file exists $out/changes.tcl]} {
  foreach change [change_lines $out/changes.tcl] {
    if {[dict get $change kind] in {resize remove_buffer remove_pair}} { incr physical }
  }
}
expect {$physical > 0} "the result keeps $physical resizes and removals"
set given_up {}
if {[file exists $out/left_alone.tsv]} {
  foreach row [plain_rows $out/left_alone.tsv] {
    if {[dict get $row reason] eq "given_up"} { lappend given_up [dict get $row inst] }
  }
}
expect {![llength $given_up]} "no change is given up ([lrange $given_up 0 3])"
if {[file exists $out/final.def]} {
  set before [tympanum::def_nets $start]
  set after [tympanum::def_nets $out/final.def]
  expect {[dict get $before $net] eq [dict get $after $net]} "the wires of $net are the start's in the result"
}

finish_test
