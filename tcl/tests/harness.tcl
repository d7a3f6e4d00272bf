source [file join [file dirname [info script]] .. tympanum.tcl]
source [file join [file dirname [info script]] tiny_inputs.tcl]

set test_failures 0
if {![info exists test_name]} {
  set test_name tcl_test
}
set test_dir [file join $repo build tcl tests]
file mkdir $test_dir

proc expect {condition message} {
  global test_failures test_name
  if {[uplevel 1 [list expr $condition]]} {
    puts "$test_name: ok: $message"
  } else {
    puts "$test_name: FAILED: $message"
    incr test_failures
  }
}

# Runs a tympanum command in a fresh OpenROAD process, since a session holds
# one block, and returns {status message}.
proc run_command {command arguments} {
  global repo test_dir
  set script [file join $test_dir run_[pid]_[clock clicks].tcl]
  set result $script.result
  tympanum::write_file $script [string map [list @REPO@ $repo @COMMAND@ $command @ARGUMENTS@ [list $arguments] @RESULT@ $result] {
source @REPO@/tcl/tympanum.tcl
set status [catch {tympanum::@COMMAND@ {*}@ARGUMENTS@} message]
set channel [open @RESULT@ w]
puts $channel [list $status $message]
close $channel
}]
  catch {exec openroad -no_init -no_splash -exit $script >& $script.log}
  if {![file exists $result]} {
    return [list 2 "the command crashed, see $script.log"]
  }
  set outcome [string trim [tympanum::read_file $result]]
  file delete $script $result
  return $outcome
}

proc fresh_dir {name} {
  global test_dir
  set path [file join $test_dir $name]
  file delete -force $path
  return $path
}

proc engine_path {} {
  global repo
  foreach path [list [file join $repo build engine tympanum-engine] [file join $repo build tcl engine tympanum-engine]] {
    if {[file executable $path]} { return $path }
  }
  return ""
}

proc require_tiny {} {
  global tiny_results
  if {![file exists $tiny_results/6_final.odb]} {
    puts "tiny block not built: run make tiny"
    exit 1
  }
}

proc finish_test {} {
  global test_failures test_name
  if {$test_failures} {
    puts "$test_name: $test_failures expectations failed"
    exit 1
  }
  puts "$test_name: passed"
  exit 0
}

# Sets a pin's value in an export's electrical table and the table's sum in
# the manifest, as a victim planted after a routed round.
proc plant_electrical {folder scene pin kind value} {
  set names [tympanum::pin_names $folder]
  set ids {}
  dict for {id name} $names { dict set ids $name $id }
  if {![dict exists $ids $pin]} { error "plant_electrical: $folder has no pin $pin" }
  set path [file join $folder electrical_$scene.tsv]
  set lines [split [string trimright [tympanum::read_file $path] \n] \n]
  set found 0
  for {set i 2} {$i < [llength $lines]} {incr i} {
    set row [split [lindex $lines $i] \t]
    if {[lindex $row 0] eq [dict get $ids $pin] && [lindex $row 1] eq $kind} {
      lset lines $i [join [lreplace $row 3 3 $value] \t]
      set found 1
    }
  }
  if {!$found} { error "plant_electrical: $path has no $kind entry for $pin" }
  tympanum::write_file $path "[join $lines \n]\n"
  set manifest [file join $folder manifest.tsv]
  set rows [split [string trimright [tympanum::read_file $manifest] \n] \n]
  set rows [lmap line $rows {
    set row [split $line \t]
    if {[lindex $row 0] eq "file" && [lindex $row 1] eq "electrical_$scene.tsv"} {
      set line [join [list file electrical_$scene.tsv [tympanum::sha256 $path]] \t]
    }
    set line
  }]
  tympanum::write_file $manifest "[join $rows \n]\n"
}
