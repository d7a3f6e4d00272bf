# FIXTURE RUNS
# A fixture is the tiny start with one thing changed: an SDC line or a
# routing blockage. These procs export it, ask the engine for its physical
# set and run the whole tool on it, each in a fresh process.
set fixture_threads 3

# A run with a fault keeps its outputs apart from the clean runs.
if {[info exists ::env(FIXTURE_FAULT)]} {
  set test_dir [file join $repo build tcl faults [file rootname [file tail $::env(FIXTURE_FAULT)]]]
  file mkdir $test_dir
}

# The tiny block's SDC of each mode with the lines given for that mode.
proc fixture_sdc {folder name lines} {
  global tiny_cases
  set modes {}
  foreach mode {func lowrate} {
    set path [file join $folder ${name}_$mode.sdc]
    set added [expr {[dict exists $lines $mode] ? [dict get $lines $mode] : {}}]
    tympanum::write_file $path "[tympanum::read_file $tiny_cases/$mode.sdc]\n# FIXTURE\n[join $added \n]\n"
    lappend modes [list $mode $path]
  }
  return $modes
}

# The tiny options with another database or other modes.
proc fixture_options {args} {
  global tiny_options fixture_threads
  set options {}
  set replaced [dict keys $args]
  for {set i 0} {$i < [llength $tiny_options]} {incr i 2} {
    set option [lindex $tiny_options $i]
    if {$option in $replaced} continue
    lappend options $option [lindex $tiny_options [expr {$i + 1}]]
  }
  dict for {option value} $args {
    if {$option eq "-mode"} {
      foreach mode $value { lappend options -mode $mode }
    } else {
      lappend options $option $value
    }
  }
  lappend options -threads $fixture_threads -engine [engine_path]
  return $options
}

# REUSE keeps the output of an earlier run, to check it again.
proc reused_run {out} {
  if {![info exists ::env(REUSE)] || ![file exists $out/report.txt]} { return "" }
  if {[file exists $out/final.odb]} { return [list $out 0 reused] }
  return [list $out 1 [string trim [tympanum::read_file $out/report.txt]]]
}

proc fixture_recover {name options} {
  forced_recover $name $options {}
}

# The engine's physical set on an export, with the tool's own margins.
proc fixture_physical_set {export out {electrical_margin 0.10}} {
  global fixture_threads
  file delete -force $out
  set status [catch {exec [engine_path] optimize --export $export --out $out --phase physical --threads $fixture_threads \
    --swap-margin 6.5 --route-margin-setup 10 --route-margin-hold 5 --electrical-margin $electrical_margin \
    >& $out.log} message]
  if {$status} {
    puts "engine failed on $export: $message"
    return {}
  }
  tympanum::table_read_any [file join $out changes.tsv]
}

# LAYOUT CHECKS
# Markers that a fresh check_drc finds at three tile sizes, since a bare
# check_drc reports false markers where a tile edge parts a via from its wire,
# and the number of unrouted signal nets.
proc fresh_drc {name odb} {
  global test_dir repo
  set script $test_dir/drc_$name.tcl
  tympanum::write_file $script [string map [list @REPO@ $repo @ODB@ $odb @REPORT@ $test_dir/drc_$name] {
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
    set path $test_dir/drc_${name}_$tile.rpt
    if {![file exists $path]} { return [list -1 -1 {}] }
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
  list [dict size $kept] $open [dict keys $kept]
}

# Electrical figures of an export by pin name: {limit value} for one kind.
proc export_limits {export scene kind} {
  set names [tympanum::pin_names $export]
  set found {}
  foreach row [tympanum::table_read [file join $export electrical_$scene.tsv]] {
    if {[dict get $row kind] ne $kind} continue
    dict set found [dict get $names [dict get $row pin]] [list [dict get $row limit] [dict get $row value]]
  }
  return $found
}

# The export of the state that a finished run wrote as its result.
proc final_export {out} {
  if {![file exists $out/final.odb]} { return "" }
  set sum [tympanum::sha256 $out/final.odb]
  foreach folder [glob -nocomplain -directory $out -type d pass*_final*] {
    if {[file exists $folder/block.odb] && [tympanum::sha256 $folder/block.odb] eq $sum} {
      return $folder/export
    }
  }
  return ""
}

# FORCED PHYSICAL SET
# The run's own physical set with extra rows appended, as though the engine's
# estimate had let them through. Everything after the engine is the tool's own.
# FIXTURE_FAULT names a Tcl file that the run sources after the tool, to show
# that a fixture fails when one of the tool's checks is switched off.
proc forced_recover {name options rows} {
  global test_name test_dir repo
  set reused [reused_run [file join $test_dir ${test_name}_$name]]
  if {$reused ne ""} { return $reused }
  set out [fresh_dir ${test_name}_$name]
  set script [file join $test_dir forced_[pid]_$name.tcl]
  set result $script.result
  set fault [expr {[info exists ::env(FIXTURE_FAULT)] ? [file normalize $::env(FIXTURE_FAULT)] : ""}]
  tympanum::write_file $script [string map [list @REPO@ $repo @ARGUMENTS@ [list [concat $options [list -rounds 2 -out $out]]] \
                                             @ROWS@ [list $rows] @RESULT@ $result @FAULT@ [list $fault]] {
source @REPO@/tcl/tympanum.tcl
set fault @FAULT@
if {$fault ne ""} { source $fault }
rename tympanum::run_engine tympanum::engine_choice
proc tympanum::run_engine {state phase export out args} {
  set changes [tympanum::engine_choice $state $phase $export $out {*}$args]
  if {$phase ne "physical"} { return $changes }
  set order [llength $changes]
  foreach row @ROWS@ {
    dict set row order [incr order]
    lappend changes $row
  }
  return $changes
}
set status [catch {tympanum::recover {*}@ARGUMENTS@} message]
set channel [open @RESULT@ w]
puts $channel [list $status $message]
close $channel
}]
  set started [clock seconds]
  catch {exec openroad -no_init -no_splash -exit $script >& $script.log}
  set outcome [list 2 "the run crashed, see $script.log"]
  if {[file exists $result]} { set outcome [string trim [tympanum::read_file $result]] }
  lassign $outcome status message
  puts "$test_name: $name run took [expr {[clock seconds] - $started}] s, status $status: $message"
  list $out $status $message
}

proc signatures {export out} {
  set found {}
  if {[catch {exec [engine_path] signatures --export $export --out $out >& $out.log}]} { return {} }
  foreach row [tympanum::table_read_any $out] {
    dict set found [dict get $row name] [dict get $row signature]
  }
  return $found
}

# Rows of a run's own table, whose first line names the columns.
proc run_rows {path} {
  set lines [split [string trim [tympanum::read_file $path]] \n]
  set columns [split [lindex $lines 0] \t]
  lmap line [lrange $lines 1 end] {
    set row {}
    foreach column $columns value [split $line \t] { lappend row $column $value }
    set row
  }
}
