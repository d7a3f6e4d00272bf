set test_name recover_tiny
source [file join [file dirname [info script]] harness.tcl]
require_tiny

set engine [engine_path]
expect {$engine ne ""} "the engine is built"
set odb_sum [tympanum::sha256 $tiny_results/6_final.odb]
set out [file join $test_dir recover_tiny]
# REUSE keeps the output of an earlier run, to check it again.
if {![info exists ::env(REUSE)]} {
  set out [fresh_dir recover_tiny]
  set started [clock seconds]
  lassign [run_command recover [concat $tiny_options [list -engine $engine -rounds 2 -out $out]]] status message
  puts "recover_tiny: run took [expr {[clock seconds] - $started}] s"
} else {
  lassign {0 reused} status message
}
expect {$status == 0} "the run ends ($message)"

foreach file {final.odb final.def final.v final.gds spef/slow.spef spef/fast.spef changes.tcl report.txt left_alone.tsv figures.tsv rerouted_nets.txt} {
  expect {[file size $out/$file] > 0} "$file is written"
}
expect {[tympanum::sha256 $tiny_results/6_final.odb] eq $odb_sum} "the start database is unchanged"

# ROUTE
# The router heard every edit: each changed net of the kept round was
# rerouted, with no marker and no open net. A round with a new marker of the
# deck is not kept, so the kept round may be the second.
set round ""
foreach {line name} [regexp -all -inline -line {^\s*(pass1_round\d+): .*, kept,} [tympanum::read_file $out/report.txt]] {
  set round [file join $out $name]
}
expect {$round ne ""} "a routed round was kept"
if {$round ne ""} {
  set route [tympanum::read_file $round/route.txt]
  expect {[dict get $route changed_nets] > 0 && [dict get $route rerouted_nets] == [dict get $route changed_nets]} \
    "all [dict get $route changed_nets] changed nets were rerouted ([dict get $route rerouted_nets])"
  expect {[dict get $route markers] == 0 && [dict get $route open] == 0} "the ECO route left no marker and no open net"
}

# LAYOUT, READ AFRESH
# The written database keeps the router's wiring: the final DEF wires every
# net as the routed round wrote it, and a fresh DRC finds no more markers
# than at the start.
# A bare check_drc also reports false markers where its tiles' edges part a
# via from its wire. As in sign-off, only markers found at three tile sizes
# count.
proc fresh_drc {name odb} {
  global test_dir repo
  set script $test_dir/recover_tiny_drc_$name.tcl
  tympanum::write_file $script [string map [list @REPO@ $repo @ODB@ $odb @REPORT@ $test_dir/recover_tiny_drc_$name] {
source @REPO@/tcl/tympanum.tcl
read_db @ODB@
set block [ord::get_db_block]
if {[$block getGCellGrid] eq "NULL"} { odb::dbGCellGrid_create $block }
set grid [$block getGCellGrid]
set die [$block getDieArea]
foreach tile {17 21.3 13.1} {
  set step [expr {min(int($tile * [$block getDbUnitsPerMicron] / 7), [$die dx] / 2, [$die dy] / 2)}]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  drt::check_drc -output_file @REPORT@_$tile.rpt
}
puts "OPEN [llength [tympanum::unrouted_nets]]"
}]
  catch {exec openroad -no_init -no_splash -exit $script 2>@1} text
  set kept {}
  set first 1
  foreach tile {17 21.3 13.1} {
    set path $test_dir/recover_tiny_drc_${name}_$tile.rpt
    if {![file exists $path]} { return [list -1 -1] }
    set found {}
    foreach {match rule box} [regexp -all -inline {violation type: ([^\n]+)\n[^\n]*\n\s*bbox = ([^\n]+)} [tympanum::read_file $path]] {
      dict set found "$rule $box" 1
    }
    if {$first} {
      set kept $found
      set first 0
    } else {
      dict for {key -} $kept {
        if {![dict exists $found $key]} { dict unset kept $key }
      }
    }
  }
  set open -1
  regexp {OPEN ([0-9]+)} $text -> open
  list [dict size $kept] $open
}
lassign [fresh_drc start $tiny_results/6_final.odb] start_markers start_open
lassign [fresh_drc final $out/final.odb] final_markers final_open
expect {$start_markers >= 0 && $final_markers >= 0} "check_drc ran on the start and the result"
expect {$final_markers <= $start_markers} "check_drc finds $final_markers markers on the result against $start_markers at the start"
expect {$final_open == 0} "the result has no unrouted net ($final_open)"
if {$round ne ""} {
  set routed [tympanum::def_nets $round/block.def]
  set final [tympanum::def_nets $out/final.def]
  set same 1
  dict for {name entry} $routed {
    if {![dict exists $final $name] || [dict get $final $name] ne $entry} { set same 0 }
  }
  expect {$same} "the final DEF keeps every net's wiring from the routed round"
}

# TIMING AND POWER
set start_export [lindex [glob -directory $out -type d export_pass1_e0] 0]
set final_export [lindex [glob -nocomplain -directory $out -type d pass1_final*] end]/export
set state [dict create noise 2]
set comparison [tympanum::compare_with_start $state $start_export $final_export $out/work/start.def $out/final.def]
expect {![llength [dict get $comparison broken]]} "no check is broken at the end ([lrange [dict get $comparison broken] 0 1])"
expect {![llength [dict get $comparison electrical]]} "no new electrical violation"
expect {[dict get $comparison area] <= [dict get $comparison area_start]} "the area is no larger ([dict get $comparison area] against [dict get $comparison area_start] um2)"
set figures {}
foreach line [lrange [split [string trim [tympanum::read_file $out/figures.tsv]] \n] 1 end] {
  lassign [split $line \t] figure scene before after
  dict set figures $figure,$scene [list $before $after]
}
lassign [dict get $figures leakage_pw,func_fast] before after
expect {$after < $before} "leakage falls from $before to $after pW"
set report [tympanum::read_file $out/report.txt]
expect {[regexp {clock nets rewired, [0-9]+ clock arrivals moved} $report]} "the report gives the clock comparison of each round"
expect {[regexp {step wall times} $report]} "the report gives every step's wall time"

finish_test
