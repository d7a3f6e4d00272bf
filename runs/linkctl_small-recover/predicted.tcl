#!/usr/bin/env tclsh
# usage: predicted.tcl RUN_FOLDER (a tympanum::recover output folder with one pass and a routed round)
namespace eval tympanum {}
set repo [file normalize [file join [file dirname [info script]] .. ..]]
foreach part {util physical export recover} { source [file join $repo tcl $part.tcl] }
set run [file normalize [lindex $argv 0]]

proc percentile {sorted fraction} {
  lindex $sorted [expr {min([llength $sorted] - 1, int(floor($fraction * ([llength $sorted] - 1) + 0.5)))}]
}

proc distribution {values} {
  if {![llength $values]} { return "no checks" }
  set sorted [lsort -real $values]
  set cells {}
  foreach fraction {0 0.001 0.01 0.5 0.99 0.999 1} {
    lappend cells [format %+.2f [percentile $sorted $fraction]]
  }
  join $cells " | "
}

# Checks whose slack moved in the engine or in OpenSTA, by more than 0.01 ps
proc compare {engine export} {
  set names [tympanum::pin_names $export]
  puts "| scene | checks moved | min | 0.1% | 1% | median | 99% | 99.9% | max |"
  puts "|---|---|---|---|---|---|---|---|---|"
  foreach path [lsort [glob -directory $engine predicted_*.tsv]] {
    regexp {predicted_(.*)\.tsv$} $path -> scene
    set actual [tympanum::load_checks $export $scene $names]
    set errors {}
    foreach row [tympanum::table_read_any $path] {
      set key [list [dict get $row pin] [dict get $row kind] [dict get $row el] [dict get $row rf] [dict get $row tag]]
      if {![dict exists $actual $key]} continue
      set start [dict get $row start]
      set predicted [dict get $row predicted]
      set now [dict get $actual $key]
      if {abs($predicted - $start) < 0.01 && abs($now - $start) < 0.01} continue
      lappend errors [expr {$predicted - $now}]
    }
    puts "| $scene | [llength $errors] | [distribution $errors] |"
  }
}

puts "Swap round: engine_pass1_swap against pass1_swap1, predicted minus actual (ps)\n"
compare $run/engine_pass1_swap $run/pass1_swap1/export
puts "\nRouted round: engine_pass1_physical against pass1_round1, predicted minus actual (ps)\n"
compare $run/engine_pass1_physical $run/pass1_round1/export

puts "\nClock-pin arrivals after the reroute minus the start (ps)\n"
puts "| scene | clock pins | min | 0.1% | 1% | median | 99% | 99.9% | max |"
puts "|---|---|---|---|---|---|---|---|---|"
set before_names [tympanum::pin_names $run/export_pass1_e0]
set after_names [tympanum::pin_names $run/pass1_round1/export]
foreach scene [dict keys [tympanum::export_figures $run/export_pass1_e0]] {
  set before [tympanum::clock_arrivals $run/export_pass1_e0 $scene $before_names]
  set moves {}
  dict for {key value} [tympanum::clock_arrivals $run/pass1_round1/export $scene $after_names] {
    if {[dict exists $before $key]} { lappend moves [expr {$value - [dict get $before $key]}] }
  }
  puts "| $scene | [llength $moves] | [distribution $moves] |"
}
