set test_name victim_noise
source [file join [file dirname [info script]] harness.tcl]
source [file join [file dirname [info script]] fixture_support.tcl]
source [file join [file dirname [info script]] victim_support.tcl]
require_tiny

# A VICTIM WITHIN THE NOISE BOUND
# The dout ports get a 20 ps slew limit, under the 22 ps or so that they
# show at the start, so each is an existing violation, as error_count[13]
# was in the release run. The first routed round's export gets 1 ps more
# than the start at one of them whose net and buffer the round left alone,
# within the coupling noise bound of 2 ps given to the run. That growth is
# reroute noise: the round must be kept with its physical changes, and the
# report must list the growth.
# REUSE keeps the output of an earlier run, to check it again.
set folder [file join $test_dir victim_noise]
if {![info exists ::env(REUSE)]} {
  set folder [fresh_dir victim_noise]
}
file mkdir $folder
set start [start_def $folder/start.def]
expect {[file exists $start]} "the start's DEF is written"
set limits {set_max_transition 20 [get_ports {dout[*]}]}
set modes [fixture_sdc $folder dout [dict create func [list $limits] lowrate [list $limits]]]
set options [fixture_options -mode $modes -rounds 2]

# START VALUES
# The start exported as the run exports it.
if {[info exists ::env(REUSE)] && [file exists $folder/start/export]} {
  lassign {0 reused} status message
} else {
  lassign [run_command export [concat $options [list -out $folder/start]]] status message
}
expect {$status == 0} "the start is exported ($message)"
set start_values {}
set over {}
set ports {}
if {!$status} {
  dict for {pin entry} [electrical_entries $folder/start/export func_slow slew] {
    if {![string match {dout\[*\]} $pin]} continue
    dict set start_values $pin [lindex $entry 1]
    lappend ports $pin
    if {[lindex $entry 1] > [lindex $entry 0]} { lappend over $pin }
  }
}
expect {[llength $over] > 0 && [llength $over] == [llength $ports]} "[llength $over] of [llength $ports] dout ports are over their limit at the start"
if {![llength $over]} { finish_test }

set record $folder/hook.txt
set plan [dict create kind growth round pass1_round1 growth 1.0 start_def $start record $record ports $ports \
  start_values $start_values]
lassign [hooked_recover run [concat $options {-coupling_slew 2 -coupling_cap 0.5}] [list plant_victim $plan]] out status message
expect {$status == 0} "the run ends ($message)"

set calls [expr {[file exists $record] ? [tympanum::read_file $record] : {}}]
expect {[dict exists $calls pass1_round1]} "the round hook is called on the first routed round ([dict keys $calls])"
if {![dict exists $calls pass1_round1] || [dict exists $calls pass1_round1 error] || ![dict size [dict get $calls pass1_round1]]} {
  expect 0 "a victim is planted ([expr {[dict exists $calls pass1_round1] ? [dict get $calls pass1_round1] : {}}])"
  finish_test
}
set victim [dict get $calls pass1_round1]
set pin [dict get $victim pin]
set was [dict get $victim start_value]
set planted [dict get $victim planted]
puts "$test_name: planted $planted ps at $pin (limit [dict get $victim limit], $was at the start, [dict get $victim round_value] in the round)"

# KEPT AND REPORTED
expect {[dict keys $calls] eq {pass1_round1}} "one routed round is made ([dict keys $calls])"
set report [expr {[file exists $out/report.txt] ? [tympanum::read_file $out/report.txt] : ""}]
set first [lindex [regexp -inline -line {^\s*pass1_round1:.*$} $report] 0]
expect {[regexp {\mkept\M} $first] && ![regexp {not kept} $first]} "the round is kept ([string trim $first])"
set counts [lindex [regexp -inline -line {^\s*pass1_round1 victims:.*$} $report] 0]
expect {[regexp {\m([1-9][0-9]*) noise\M} $counts]} "the round counts the growth as noise ([string trim $counts])"
set line [lindex [report_lines $out [list pass1_round1 $pin noise]] 0]
expect {$line ne ""} "the report lists the growth at $pin as noise in pass1_round1 ($line)"
set numbers [regexp -all -inline {[-0-9]+\.[0-9]+} $line]
set shown [lmap value [list $was $planted] {
  set hit 0
  foreach number $numbers { if {abs($number - $value) < 0.006} { set hit 1 } }
  set hit
}]
expect {$shown eq {1 1}} "the line gives the start value $was and the value $planted ($numbers)"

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

# FIGURES
set figures {}
if {[file exists $out/figures.tsv]} {
  foreach row [plain_rows $out/figures.tsv] {
    if {[dict get $row scene] eq "func_slow"} { dict set figures [dict get $row figure] [dict get $row result] }
  }
}
expect {[dict exists $figures slew_growth_kept] && [dict get $figures slew_growth_kept] <= 2.0} \
  "figures.tsv gives the largest slew growth kept at func_slow, within the bound ([expr {[dict exists $figures slew_growth_kept] ? [dict get $figures slew_growth_kept] : {none}}])"
expect {[dict exists $figures slew_growth_pins]} "figures.tsv counts the pins with slew growth kept"

finish_test
