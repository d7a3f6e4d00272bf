#!/usr/bin/env tclsh

set usage {usage: tclsh tests/faults/run.tcl [-table FILE] [-out DIR] [-jobs 3] [-timeout 1800]
                                  [-clean copy|checkout] [-passed {CHECK ...}]
                                  [-rows {ID ...}] [-require {engine tcl constraints}] [-minimum 3]}

set here [file dirname [file normalize [info script]]]
source [file join $here table.tcl]
set root [file normalize [file join $here ../..]]
cd $root

set options [dict create -table tests/faults/table.tsv -out build/faults -jobs 3 -timeout 1800 \
                 -clean copy -passed {} -rows all -require {engine tcl constraints} -minimum 3]
if {[llength $argv] % 2 != 0} {
  puts stderr $usage
  exit 2
}
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts stderr $usage
    exit 2
  }
  dict set options $name $value
}
set table [file normalize [dict get $options -table]]
set out [file normalize [dict get $options -out]]
set jobs [dict get $options -jobs]
set timeout [dict get $options -timeout]

# CHECKS
# For each check: the make target that builds what it tests, and the folders
# of build/ that it reads from the checkout instead of building them again.
# Those folders are copied, never linked, because a flow started in a copy
# writes through a link into the checkout's own results.
set checks {
  unit      {build engine reuse {}}
  tcl-test  {build {} reuse {tcl/tiny}}
  sdc-check {build {} reuse {linkctl_small/results}}
}

proc check_entry {check key} {
  global checks
  if {[dict exists $checks $check $key]} {
    return [dict get $checks $check $key]
  }
  return {}
}

# ENVIRONMENT
# A copy is made by its own make, so the jobserver of a calling make is not passed on.
foreach name {MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES} {
  unset -nocomplain ::env($name)
}
file mkdir $out
if {[auto_execok ccache] ne "" && ![info exists ::env(CMAKE_CXX_COMPILER_LAUNCHER)]} {
  set ::env(CMAKE_CXX_COMPILER_LAUNCHER) ccache
  set ::env(CCACHE_DIR) $out/ccache
  set ::env(CCACHE_BASEDIR) [exec realpath $out]
  set ::env(CCACHE_NOHASHDIR) 1
}
foreach tool {git tar make timeout} {
  if {[auto_execok $tool] eq ""} {
    puts "faults: $tool not found"
    exit 1
  }
}

# COPIES
proc make_copy {folder reuse} {
  global root
  file delete -force $folder
  file mkdir $folder
  exec sh -c {git ls-files -z --cached --others --exclude-standard \
                | tar --null --ignore-failed-read -T - -cf - 2>/dev/null | tar -xf - -C "$1"} sh $folder
  file mkdir $folder/build
  foreach name $reuse {
    set built [file normalize $root/build/$name]
    if {![file isdirectory $built]} {
      error "build/$name is not built in the checkout"
    }
    file mkdir [file dirname $folder/build/$name]
    exec cp -a $built $folder/build/$name
  }
}

# Size and time of every file in the reused folders, to show that a check
# read them and rebuilt nothing.
proc fingerprint {folder reuse} {
  set listing {}
  foreach name $reuse {
    lappend listing [exec find $folder/build/$name -type f -printf "%P %s %T@\n"]
  }
  return $listing
}

# Returns {status seconds}: status is the exit code, or "timeout".
proc run_make {folder target log} {
  global jobs timeout
  set started [clock milliseconds]
  set status 0
  if {[catch {exec timeout --kill-after=10 $timeout make -C $folder --no-print-directory JOBS=$jobs $target >& $log} \
           result details]} {
    set code [dict get $details -errorcode]
    switch [lindex $code 0] {
      CHILDSTATUS {set status [lindex $code 2]}
      CHILDKILLED {set status "signal [lindex $code 2]"}
      default {error "make $target could not be run: $result"}
    }
    if {$status in {124 137}} {
      set status timeout
    }
  }
  return [list $status [expr {([clock milliseconds] - $started) / 1000.0}]]
}

proc log_lines {log pattern count} {
  set handle [open $log r]
  set found {}
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {[regexp $pattern $line] && $line ni $found} {
      lappend found [string range $line 0 119]
      if {[llength $found] >= $count} break
    }
  }
  close $handle
  return [join $found " | "]
}

proc read_lines {path} {
  set handle [open $path r]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  return $lines
}

proc write_lines {path lines} {
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
}

# ROWS
if {[catch {faults::load $table} rows] || [llength $rows] == 0} {
  puts "faults: no table to run: [expr {[llength $rows] == 0 ? "$table has no rows" : $rows}]"
  exit 1
}
set selected [dict get $options -rows]
set open_rows {}
foreach row $rows {
  if {[dict get $row status] ne "open"} continue
  if {$selected ne "all" && [dict get $row id] ni $selected} continue
  lappend open_rows $row
}
if {[llength $open_rows] == 0} {
  puts "faults: $table has no open row to run"
  exit 1
}

set failed 0
set results {}

# CLEAN RUN
# Every check must pass without the fault, or its failure with one means nothing.
# With -clean checkout, make has just run the checks named by -passed on the
# checkout itself, as prerequisites of the target that calls this script.
set used_checks [lsort -unique [lmap row $open_rows {dict get $row check}]]
if {[dict get $options -clean] eq "checkout"} {
  foreach check $used_checks {
    if {$check ni [dict get $options -passed]} {
      puts "faults: check $check has not been run on the checkout"
      exit 1
    }
  }
  puts "faults: [join $used_checks {, }] passed on the checkout"
  set used_checks {}
} elseif {[dict get $options -clean] ne "copy"} {
  puts stderr $usage
  exit 2
}
if {[llength $used_checks] > 0} {
  set started [clock milliseconds]
  set reuse [lsort -unique [concat {*}[lmap check $used_checks {check_entry $check reuse}]]]
  if {[catch {make_copy $out/clean $reuse} message]} {
    puts "faults: clean copy: $message"
    exit 1
  }
  foreach check $used_checks {
    set build [check_entry $check build]
    if {$build ne ""} {
      lassign [run_make $out/clean $build $out/clean/build.$build.log] status seconds
      puts [format "faults: clean build %s: status %s, %.1f s" $build $status $seconds]
      if {$status ne "0"} {
        puts "faults: the unchanged copy does not build ($out/clean/build.$build.log)"
        exit 1
      }
    }
    set before [fingerprint $out/clean [check_entry $check reuse]]
    lassign [run_make $out/clean $check $out/clean/check.$check.log] status seconds
    if {[fingerprint $out/clean [check_entry $check reuse]] ne $before} {
      puts "faults: clean copy: make $check rebuilt what it should reuse"
      exit 1
    }
    puts [format "faults: clean check %s: status %s, %.1f s" $check $status $seconds]
    if {$status ne "0"} {
      puts "faults: check $check fails on the unchanged copy ($out/clean/check.$check.log)"
      exit 1
    }
  }
  puts [format "faults: clean copy %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# FAULTS
foreach row $open_rows {
  dict with row {}
  set started [clock milliseconds]
  set folder $out/$id
  set build [check_entry $check build]
  if {[catch {make_copy $folder [check_entry $check reuse]} message]} {
    puts "faults: row $id: $message"
    exit 1
  }

  # Plant
  set path $folder/$file
  set at -1
  set note ""
  if {![file exists $path]} {
    set gone "$file no longer exists"
  } else {
    set lines [read_lines $path]
    if {[lindex $lines [expr {$line - 1}]] eq $original} {
      set at [expr {$line - 1}]
    } else {
      set matches [lsearch -all -exact $lines $original]
      if {[llength $matches] == 1} {
        set at [lindex $matches 0]
        set note "moved to line [expr {$at + 1}]"
      } else {
        set gone "line $line no longer reads as drawn, and the text is found [llength $matches] times"
      }
    }
  }
  if {$at < 0} {
    faults::mark $table $id gone $gone
    puts "faults: row $id is gone: $gone"
    lappend results [list $id $group $check gone 0 $gone]
    continue
  }
  write_lines $path [lreplace $lines $at $at [expr {$faulted eq $faults::deleted ? "" : $faulted}]]

  # Build
  set build_seconds 0
  if {$build ne ""} {
    lassign [run_make $folder $build $folder/build.log] status build_seconds
    if {$status eq "timeout"} {
      puts "faults: row $id: build $build timed out"
      exit 1
    }
    if {$status ne "0"} {
      regsub -all {(\.\./)+} [log_lines $folder/build.log {error} 1] "" reason
      if {$reason eq ""} {
        set reason "make $build exited with $status"
      }
      faults::mark $table $id no-build $reason
      puts "faults: row $id does not build: $reason"
      lappend results [list $id $group $check no-build $build_seconds $reason]
      continue
    }
  }

  # Check
  set before [fingerprint $folder [check_entry $check reuse]]
  lassign [run_make $folder $check $folder/check.log] status check_seconds
  if {[fingerprint $folder [check_entry $check reuse]] ne $before} {
    puts "faults: row $id: make $check rebuilt what it should reuse ([join [check_entry $check reuse] {, }]),\
          so its result says nothing about the fault"
    exit 1
  }
  set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
  # A check cut off by the time-out neither passed nor caught anything.
  if {$status eq "0"} {
    set result "not caught"
    set detail "make $check passed with the fault planted"
    incr failed
  } elseif {$status eq "timeout"} {
    set result "timed out"
    set detail "make $check did not finish in $timeout s"
    incr failed
  } else {
    set result caught
    set detail [log_lines $folder/check.log {(?i)fail|error|timed out|mismatch} 2]
    if {[log_lines $folder/check.log "No rule to make target '$check'" 1] ne ""} {
      puts "faults: row $id: the copy has no make target $check"
      exit 1
    }
  }
  if {$note ne ""} {
    set detail "$note; $detail"
  }
  puts [format "faults: row %s %s %s:%s %s, %s by %s in %.1f s (build %.1f s, check %.1f s)" \
            $id $group $file [expr {$at + 1}] $operator $result $check $seconds $build_seconds $check_seconds]
  puts "        $detail"
  lappend results [list $id $group $check $result $seconds $detail]
}

# SUMMARY
set handle [open $out/results.tsv w]
puts $handle [join {id group check result seconds detail} \t]
foreach result $results {
  puts $handle [join $result \t]
}
close $handle

set caught {}
foreach result $results {
  lassign $result id group check outcome
  if {$outcome eq "caught"} {
    dict incr caught $group
  }
}
set total [tcl::mathop::+ 0 {*}[dict values $caught]]
if {$selected eq "all"} {
  foreach group [dict get $options -require] {
    if {![dict exists $caught $group]} {
      puts "faults: no fault in group $group was planted and caught"
      incr failed
    }
  }
  if {$total < [dict get $options -minimum]} {
    puts "faults: $total faults caught, at least [dict get $options -minimum] needed"
    incr failed
  }
} else {
  puts "faults: rows [join $selected {, }] only, so the groups and the minimum count are not judged"
}
foreach result $results {
  if {[lindex $result 3] in {gone no-build}} {
    puts "faults: the table has changed and must be committed, and another row drawn"
    break
  }
}
puts "faults: $total caught, $failed failures, results in $out/results.tsv"
exit [expr {$failed > 0}]
