set test_name victim_port_buffer
source [file join [file dirname [info script]] harness.tcl]
source [file join [file dirname [info script]] fixture_support.tcl]
source [file join [file dirname [info script]] victim_support.tcl]
require_tiny

# A PORT BUFFER'S SLEW VICTIM
# Every output port gets a 250 ps slew limit, as the full-size block's ports
# have. The first routed round's export gets a slew 1 ps over that limit at
# a port whose own buffer (RVT or LVT) and net the round left as they were,
# as coupling raised error_count[13] in the release run. A Vt lowering of the
# port's buffer meets it, so the round must be kept, and the swap round must
# lower that buffer as a repair named after the victim. The buffer itself is
# never removed.
# REUSE keeps the output of an earlier run, to check it again.
set folder [file join $test_dir victim_port_buffer]
if {![info exists ::env(REUSE)]} {
  set folder [fresh_dir victim_port_buffer]
}
file mkdir $folder
set start [start_def $folder/start.def]
expect {[file exists $start]} "the start's DEF is written"
set limits {set_max_transition 250 [all_outputs]}
set modes [fixture_sdc $folder ports [dict create func [list $limits] lowrate [list $limits]]]
set record $folder/hook.txt
set plan [dict create kind port round pass1_round1 over 1.0 start_def $start record $record ports {}]
lassign [hooked_recover run [fixture_options -mode $modes -rounds 2] [list plant_victim $plan]] out status message
expect {$status == 0} "the run ends ($message)"

set calls [expr {[file exists $record] ? [tympanum::read_file $record] : {}}]
expect {[dict exists $calls pass1_round1]} "the round hook is called on the first routed round ([dict keys $calls])"
if {![dict exists $calls pass1_round1] || [dict exists $calls pass1_round1 error] || ![dict size [dict get $calls pass1_round1]]} {
  expect 0 "a victim is planted ([expr {[dict exists $calls pass1_round1] ? [dict get $calls pass1_round1] : {}}])"
  finish_test
}
set victim [dict get $calls pass1_round1]
set pin [dict get $victim pin]
set buffer [dict get $victim driver]
set master [dict get $victim master]
puts "$test_name: planted [dict get $victim planted] ps at $pin (limit [dict get $victim limit], [dict get $victim round_value] in the round), its buffer $buffer $master"

# THE ROUND IS KEPT
expect {[dict keys $calls] eq {pass1_round1}} "one routed round is made ([dict keys $calls])"
set report [expr {[file exists $out/report.txt] ? [tympanum::read_file $out/report.txt] : ""}]
set line [lindex [report_lines $out [list pass1_round1 $pin swap]] 0]
expect {$line ne ""} "the report lists $pin as a victim of class swap in pass1_round1 ($line)"
set first [lindex [regexp -inline -line {^\s*pass1_round1:.*$} $report] 0]
expect {[regexp {\mkept\M} $first] && ![regexp {not kept} $first]} "the round is kept ([string trim $first])"
set counts [lindex [regexp -inline -line {^\s*pass1_round1 victims:.*$} $report] 0]
expect {[regexp {\m([1-9][0-9]*) swap\M} $counts] && [regexp {\m0 coupling\M} $counts]} "the round counts the victim as swap and none as coupling ([string trim $counts])"

# THE REPAIR
set lowered {}
set removed {}
set physical 0
if {[file exists $out/changes.tcl]} {
  foreach change [change_lines $out/changes.tcl] {
    if {[dict get $change inst] eq $buffer && [dict get $change kind] eq "vt_lower"} { lappend lowered $change }
    if {[dict get $change inst] eq $buffer && [dict get $change kind] in {remove_buffer remove_pair}} { lappend removed $change }
    if {[dict get $change kind] in {resize remove_buffer remove_pair}} { incr physical }
  }
}
expect {[llength $lowered] == 1} "the change list lowers the Vt of $buffer once ($lowered)"
if {[llength $lowered] == 1} {
  set change [lindex $lowered 0]
  lassign [dict get $change words] - - from to
  lassign [tympanum::name_parts $from] family drive vt
  lassign [tympanum::name_parts $to] to_family to_drive to_vt
  set order {R 0 L 1 SL 2}
  expect {$from eq $master && $to_family eq $family && $to_drive eq $drive && [dict exists $order $to_vt]
          && [dict get $order $to_vt] > [dict get $order $vt]} "the lowering keeps the family and drive of $from ($to)"
  set check [expr {[dict exists $change options -check] ? [dict get $change options -check] : ""}]
  expect {[lsearch -exact $check $pin] >= 0 && [lsearch -exact $check slew] >= 0} "the lowering names the obligation at $pin ($check)"
}
expect {![llength $removed]} "$buffer is never removed ($removed)"
if {[file exists $out/final.def]} {
  expect {[dict exists [def_components $out/final.def] $buffer]} "$buffer is in the result"
}
expect {$physical > 0} "the result keeps $physical resizes and removals"
set given_up {}
if {[file exists $out/left_alone.tsv]} {
  foreach row [plain_rows $out/left_alone.tsv] {
    if {[dict get $row reason] eq "given_up"} { lappend given_up [dict get $row inst] }
  }
}
expect {![llength $given_up]} "no change is given up ([lrange $given_up 0 3])"
set export [final_export $out]
expect {$export ne ""} "the result's export is found"
if {$export ne ""} {
  set slews [electrical_entries $export func_slow slew]
  set entry [expr {[dict exists $slews $pin] ? [dict get $slews $pin] : {}}]
  expect {[llength $entry] == 2 && [lindex $entry 1] <= [lindex $entry 0]} "$pin is within its limit in the result ($entry)"
}

finish_test
