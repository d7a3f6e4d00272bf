set test_name unclocked
source [file join [file dirname [info script]] harness.tcl]
require_tiny

# RESET BOUNDED FROM THE PORT
# In unclocked.sdc rst_n has no input delay and only a set_max_delay from the
# port, so the paths to the reset pins have no launch clock.
proc reset_export {name sdc} {
  global tiny_results tiny_libraries platform_dir
  set out [fresh_dir $name]
  set options [list -odb $tiny_results/6_final.odb -verilog $tiny_results/6_final.v \
    -mode [list reset $sdc] \
    -corner [list slow slow {*}[tiny_libraries SS]] -corner [list fast fast {*}[tiny_libraries FF]] \
    -platform_dir $platform_dir -threads 4 -out $out]
  lassign [run_command export $options] status message
  expect {$status == 0} "$name: the export runs ($message)"
  return $out/export
}

set start [reset_export unclocked_start $tiny_cases/unclocked.sdc]
if {![file exists $start/checks_reset_slow.tsv]} { finish_test }
set names [tympanum::pin_names $start]
set rows [lmap row [tympanum::table_read $start/checks_reset_slow.tsv] {
  expr {[string match unclocked* [dict get $row tag]] ? $row : [continue]}
}]
set kinds [lsort -unique [lmap row $rows { list [dict get $row kind] [dict get $row el] [dict get $row tag] }]]
expect {[llength $rows] > 0 && $kinds eq {{max_delay late unclocked@1}}} \
  "reset_slow: [llength $rows] unclocked max_delay checks under the first set_max_delay ($kinds)"
set least 1e9
foreach row $rows { set least [expr {min($least, [dict get $row slack])}] }
expect {$least > 0} "the reset paths meet their bound at the start ($least ps)"
set port ""
foreach row [tympanum::table_read $start/pins.tsv] {
  if {[dict get $row name] eq "rst_n"} { set port [dict get $row pin] }
}
set tags [lsort -unique [lmap row [tympanum::table_read $start/timing_reset_slow.tsv] {
  expr {[dict get $row pin] eq $port ? [dict get $row tag] : [continue]}
}]]
expect {$tags eq {unclocked@1}} "rst_n carries the unclocked tag in the timing table ($tags)"

# A TIGHTER BOUND
# The same block under a bound 5 ps short of the worst reset path: the
# comparison must find the unclocked checks that met and now fail.
set text [tympanum::read_file $tiny_cases/unclocked.sdc]
regexp {set reset_bound (\S+)} $text -> loose
set bound [format %.4f [expr {$loose - $least - 5.0}]]
set tight $test_dir/unclocked_tight.sdc
tympanum::write_file $tight [regsub {set reset_bound \S+} $text "set reset_bound $bound"]
set after [reset_export unclocked_tight $tight]
if {![file exists $after/checks_reset_slow.tsv]} { finish_test }
tympanum::write_file $test_dir/unclocked.def "NETS 0 ;\nEND NETS\n"
set comparison [tympanum::compare_checks [dict create noise 3] $start $after $test_dir/unclocked.def $test_dir/unclocked.def]
set broken [lmap check [dict get $comparison broken] {
  expr {[lindex $check 0] eq "reset_slow" && [lindex $check 5] eq "unclocked@1" ? $check : [continue]}
}]
expect {[llength $broken] > 0} "the comparison finds [llength $broken] unclocked checks broken by the tighter bound (worst start slack $least ps, bound $bound ps)"
set figures [lmap entry [dict get $comparison figures] { lrange $entry 0 1 }]
expect {{reset_slow setup_wns} in $figures} "reset_slow WNS falls with the unclocked checks ($figures)"

finish_test
