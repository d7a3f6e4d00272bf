set test_name fallback
source [file join [file dirname [info script]] harness.tcl]
require_tiny

# A CHECKPOINT WITH AN UNMET OBLIGATION
# The checkpoint is a routed round of the engine's physical set on the tiny
# block, with Vt raises on the worst setup path of func_slow routed in the
# same round but left out of its change record, as if coupling had moved
# that check. The check is the checkpoint's obligation, and the cells on its
# path are dont_touch in the checkpoint's export, so no swap can meet it.
# The run must give up the checkpoint, end on the start with swaps chosen
# again, and report the physical set as given up with the failing check.
set engine [engine_path]
expect {$engine ne ""} "the engine is built"
# REUSE keeps the output of an earlier run, to check it again.
set out [file join $test_dir fallback]
if {![info exists ::env(REUSE)]} {
  set out [fresh_dir fallback]
}
set script $test_dir/fallback_run.tcl
tympanum::write_file $script [string map [list @REPO@ $repo @OPTIONS@ [list [concat $tiny_options [list -engine $engine -threads 4 -out $out]]]] {
source @REPO@/tcl/tympanum.tcl
namespace eval tympanum {
  set state [start_state recover @OPTIONS@]
  set out [dict get $state out]
  set clock_nets [run_check $state]
  set start_def [file join [dict get $state work] start.def]
  write_def $start_def
  set e0 [file join $out export_pass1_e0]
  export_folder $state [dict get $state odb] {} $e0 $clock_nets
  set start [dict create odb [dict get $state odb] def $start_def export $e0]

  # THE TIGHTEST SETUP PATH
  set names [pin_names $e0]
  set worst ""
  foreach row [table_read [file join $e0 checks_func_slow.tsv]] {
    if {[dict get $row kind] ne "setup"} continue
    if {$worst eq "" || [dict get $row slack] < [lindex $worst 6]} {
      set worst [list func_slow [dict get $names [dict get $row pin]] setup late [dict get $row rf] [dict get $row tag] \
        [dict get $row slack] [dict get $row slack]]
    }
  }
  set traced [lindex [trace_paths $state trace_pick [dict get $state odb] [export_spefs $state $e0] [list $worst]] 0]
  set masters {}
  set flags {}
  foreach row [table_read [file join $e0 instances.tsv]] {
    dict set masters [dict get $row name] [dict get $row master]
    dict set flags [dict get $row name] [dict get $row flags]
  }
  set hidden {}
  set order 1000
  foreach inst [lindex $traced 1] {
    if {![dict exists $masters $inst] || [dict get $flags $inst] ne "-"} continue
    set master [dict get $masters $inst]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem]} continue
    lappend hidden [dict create order [incr order] kind resize inst $inst from $master to ${stem}R other - inst2 -]
  }

  # THE CHECKPOINT
  set physical [run_engine $state physical $e0 [file join $out engine_pass1_physical] $e0]
  set path_instances [lindex $traced 1]
  set visible [lmap change $physical { expr {[dict get $change inst] in $path_instances ? [continue] : $change} }]
  # The path's cells may not be swapped on the checkpoint, so the obligation stays unmet.
  dict set state dont_touch [lmap change $hidden { dict get $change inst }]
  set round [routed_round $state pass1_round1 $start [concat $visible $hidden] $clock_nets]
  set applied [lmap entry [dict get $round applied] {
    expr {[dict get $entry status] eq "applied" && [dict get $entry order] < 1000 ? $entry : [continue]}
  }]
  set checkpoint [dict create odb [dict get $round odb] def [dict get $round def] export [dict get $round export] \
    folder [dict get $round folder] applied $applied rerouted [file join [dict get $round folder] rerouted_nets.txt]]
  set comparison [compare_checks $state $e0 [dict get $round export] $start_def [dict get $round def]]
  set obligations [concat [dict get $comparison broken] [dict get $comparison banded]]

  dict set entry name pass1_round1
  foreach key {kept clean} { dict set entry $key 1 }
  foreach key {broken noise figures electrical blamed clock_wiring clock_arrivals} { dict set entry $key 0 }
  dict set entry unexplained [llength $obligations]
  set rounds [dict create checkpoint $checkpoint reverted {} obligations $obligations rounds [list $entry]]
  set final [swap_pass $state 1 $start $rounds $e0 $clock_nets]
  dict set state dont_touch {}
  write_outputs $state $e0 [dict get $final result] [list [dict create pass 1 physical $physical rounds $rounds swaps $final]]
  write_file [file join $out fixture.txt] [list worst $worst hidden $hidden visible [llength $applied] \
    applied [lmap change $applied { list [dict get $change inst] [dict get $change kind] [dict get $change to] }] \
    obligations $obligations result [dict get $final result folder] physical [dict get $final result physical]]
}
}]
set message reused
if {![info exists ::env(REUSE)]} {
  set started [clock seconds]
  catch {exec openroad -no_init -no_splash -exit $script >& $script.log} message
  puts "fallback: run took [expr {[clock seconds] - $started}] s"
}
if {![file exists $out/fixture.txt]} {
  expect 0 "the run ends (see $script.log: [string range $message 0 200])"
  finish_test
}
set fixture [tympanum::read_file $out/fixture.txt]
set worst [dict get $fixture worst]
set pin [lindex $worst 1]
expect {[llength [dict get $fixture hidden]] > 0} "fixture: [llength [dict get $fixture hidden]] cells on the path to $pin are raised unrecorded"
set broken_pins [lsort -unique [lmap check [dict get $fixture obligations] { lindex $check 1 }]]
expect {$pin in $broken_pins} "fixture: the raises break $pin, [lindex $worst 6] ps at the start, left as an obligation with [expr {[llength $broken_pins] - 1}] more ([lrange [dict get $fixture obligations] 0 2])"
expect {[dict get $fixture visible] > 0} "fixture: the checkpoint holds [dict get $fixture visible] physical changes"

# T2: THE RUN ENDS ON THE START
expect {[string match *1_start_final* [dict get $fixture result]] && ![llength [dict get $fixture physical]]} \
  "the result is the start with its own swaps ([file tail [dict get $fixture result]]), with no physical change"
set masters {}
foreach row [tympanum::table_read [dict get $fixture result]/export/instances.tsv] {
  dict set masters [dict get $row name] [dict get $row master]
}
# The start's swaps may raise a cell of the path again, but no physical
# change of the checkpoint may be in the result.
set kept {}
foreach change [dict get $fixture applied] {
  lassign $change inst kind to
  if {$kind eq "resize" && [dict exists $masters $inst]
      && [lindex [tympanum::name_parts [dict get $masters $inst]] 1] eq [lindex [tympanum::name_parts $to] 1]} {
    lappend kept $inst
  }
  if {$kind ne "resize" && ![dict exists $masters $inst]} {
    lappend kept $inst
  }
}
expect {![llength $kept]} "no resize or removal of the checkpoint is in the result ([lrange $kept 0 3])"
set names [tympanum::pin_names [dict get $fixture result]/export]
set slack ""
foreach row [tympanum::table_read [dict get $fixture result]/export/checks_func_slow.tsv] {
  set key [list func_slow [dict get $names [dict get $row pin]] [dict get $row kind] [dict get $row el] [dict get $row rf] [dict get $row tag]]
  if {$key eq [lrange $worst 0 5]} { set slack [dict get $row slack] }
}
expect {$slack ne "" && $slack >= min([lindex $worst 6], 0.0)} "$pin holds in the result ($slack ps, [lindex $worst 6] ps at the start)"
expect {[file exists $out/final.odb]} "the result is written"

# T5: THE REASON OF THE CHANGES GIVEN UP
set given 0
set other {}
set lines [split [string trim [tympanum::read_file $out/left_alone.tsv]] \n]
set columns [split [lindex $lines 0] \t]
foreach line [lrange $lines 1 end] {
  set row {}
  foreach column $columns value [split $line \t] { dict set row $column $value }
  if {![string match "resize to *" [dict get $row detail]] && ![string match "remove_*" [dict get $row detail]]} continue
  if {[dict get $row reason] eq "given_up" && [regexp {path with no swap: \S+ at (\S+) in } [dict get $row detail] -> named]
      && $named in $broken_pins} {
    incr given
  } else {
    lappend other "[dict get $row inst] [dict get $row reason]"
  }
}
# A cell that the start's swaps change again has no row.
expect {$given > 0 && ![llength $other]} \
  "the physical changes are given_up with a broken check named ($given of [dict get $fixture visible], others: [lrange $other 0 3])"
set report [tympanum::read_file $out/report.txt]
set named ""
regexp {gave up its checkpoint[^\n]*path with no swap: \S+ at (\S+) in } $report -> named
expect {$named in $broken_pins} "the report names the check that gave up the checkpoint ($named)"

finish_test
