namespace eval tympanum {
  variable walls {}
  variable header_fields {}
}

# MESSAGES
proc tympanum::fail {message} {
  return -code error -errorcode {TYMPANUM INPUT} "tympanum: $message"
}

proc tympanum::say {message} {
  puts "tympanum: $message"
  flush stdout
}

proc tympanum::timed {name script} {
  variable walls
  set started [clock milliseconds]
  set code [catch {uplevel 1 $script} result options]
  set wall [expr {([clock milliseconds] - $started) / 1000.0}]
  lappend walls [list $name $wall]
  say [format "step %s wall %.1f s" $name $wall]
  return -options $options $result
}

# A dictionary value, or the fallback where the key is missing. Names and
# signatures must never pass through expr, whose ternary hands back 077 as
# 63 and 1234567890e12345 as Inf.
proc tympanum::value_or {dictionary key fallback} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $fallback
}

# OPTIONS
# spec is a list of {option kind default}; kind is value, repeat or flag.
proc tympanum::parse_options {command arguments spec} {
  set kinds {}
  set found {}
  foreach entry $spec {
    lassign $entry option kind default
    dict set kinds $option $kind
    dict set found $option $default
  }
  set repeated {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set option [lindex $arguments $i]
    if {![dict exists $kinds $option]} {
      fail "$command: unknown option $option"
    }
    set kind [dict get $kinds $option]
    if {$kind eq "flag"} {
      dict set found $option 1
      continue
    }
    if {$i + 1 >= [llength $arguments]} {
      fail "$command: $option needs a value"
    }
    set value [lindex $arguments [incr i]]
    if {$kind eq "repeat"} {
      if {$option ni $repeated} {
        dict set found $option {}
        lappend repeated $option
      }
      dict lappend found $option $value
    } else {
      dict set found $option $value
    }
  }
  return $found
}

proc tympanum::require_options {command options names} {
  foreach name $names {
    if {[dict get $options $name] eq ""} {
      fail "$command: $name is required"
    }
  }
}

# UNITS
proc tympanum::ps {seconds} {
  format %.4f [expr {$seconds * 1e12}]
}

proc tympanum::ff {farads} {
  format %.5f [expr {$farads * 1e15}]
}

proc tympanum::um {dbu units} {
  format %.4f [expr {double($dbu) / $units}]
}

# HASHES
proc tympanum::fnv1a64 {text} {
  set hash 0xcbf29ce484222325
  set mask 0xffffffffffffffff
  set data [encoding convertto utf-8 $text]
  set size [string length $data]
  # Scanned in slices to bound the memory of the byte list.
  for {set start 0} {$start < $size} {incr start 65536} {
    binary scan [string range $data $start [expr {$start + 65535}]] cu* bytes
    foreach byte $bytes {
      set hash [expr {(($hash ^ $byte) * 0x100000001b3) & $mask}]
    }
  }
  format %016llx $hash
}

proc tympanum::sha256 {path} {
  lindex [exec sha256sum $path] 0
}

# TABLES
proc tympanum::set_header {design netlist} {
  variable header_fields
  set header_fields [list design $design netlist $netlist]
}

proc tympanum::header_line {name} {
  variable header_fields
  set fields [list #tympanum-export version=1 file=$name time=ps cap=fF power=pW length=um res=kohm]
  foreach {key value} $header_fields {
    lappend fields $key=$value
  }
  join $fields \t
}

proc tympanum::table_open {folder name columns} {
  set channel [open [file join $folder $name] w]
  puts $channel [header_line $name]
  puts $channel [join $columns \t]
  return $channel
}

proc tympanum::row {channel args} {
  puts $channel [join $args \t]
}

# Rows of a table written by table_open, as a list of dicts keyed by column.
proc tympanum::table_read {path} {
  set channel [open $path]
  set header [gets $channel]
  if {![string match "#tympanum-export*" $header]} {
    close $channel
    fail "$path has no #tympanum-export header"
  }
  if {![regexp {\tversion=1(\t|$)} $header]} {
    close $channel
    regexp {version=(\S*)} $header -> version
    fail "$path is export version [expr {[info exists version] ? $version : {unknown}}], and this tool reads version 1"
  }
  set columns [split [gets $channel] \t]
  set rows {}
  while {[gets $channel line] >= 0} {
    if {$line eq ""} continue
    set row {}
    foreach column $columns value [split $line \t] {
      lappend row $column $value
    }
    lappend rows $row
  }
  close $channel
  return $rows
}

proc tympanum::read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc tympanum::write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# WORKERS
# Each job is a dict with at least name and kind. It runs in a fresh OpenROAD
# process, which reads the job from a file and writes TYMPANUM DONE at its end.
proc tympanum::run_workers {folder jobs {parallel 4} {timeout 7200}} {
  variable root
  file mkdir $folder
  set pending $jobs
  set running {}
  set failed {}
  set binary [info nameofexecutable]
  while {[llength $pending] || [dict size $running]} {
    while {[llength $pending] && [dict size $running] < $parallel} {
      set job [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set name [dict get $job name]
      set job_file [file join $folder $name.job]
      set log [file join $folder $name.log]
      set status [file join $folder $name.rc]
      file delete -force $status
      write_file $job_file "set ::tympanum_job [list $job]\n"
      set program $binary
      if {[dict exists $job binary]} {
        set program [lindex [auto_execok [dict get $job binary]] 0]
        if {$program eq ""} {
          fail "$name needs [dict get $job binary], which is not installed"
        }
      }
      set threads [expr {[dict exists $job threads] ? [dict get $job threads] : 1}]
      set command [format {TYMPANUM_JOB=%s timeout %d %s -no_init -no_splash -threads %d -exit %s > %s 2>&1; echo $? > %s} \
        [list $job_file] $timeout [list $program] $threads [list [file join $root worker.tcl]] [list $log] [list $status]]
      set pid [exec setsid sh -c $command &]
      dict set running $name [list $log $status $pid]
    }
    after 200
    dict for {name files} $running {
      lassign $files log status pid
      if {![file exists $status]} continue
      set code [string trim [read_file $status]]
      if {$code eq ""} continue
      dict unset running $name
      set text [read_file $log]
      if {$code != 0 || [string first "TYMPANUM DONE" $text] < 0} {
        lappend failed [list $name $code $log [worker_error $text]]
      }
    }
    # After a failure the other workers are stopped, by their own process
    # groups, before the error is raised.
    if {[llength $failed] && [dict size $running]} {
      dict for {name files} $running {
        catch {exec kill -TERM -- -[lindex $files 2]}
      }
      set deadline [expr {[clock seconds] + 20}]
      while {[clock seconds] < $deadline} {
        set left 0
        dict for {name files} $running {
          if {![file exists [lindex $files 1]]} { incr left }
        }
        if {!$left} break
        after 200
      }
      set running {}
      set pending {}
    }
  }
  if {[llength $failed]} {
    lassign [lindex $failed 0] name code log message
    if {$code == 124} {
      set message "timed out after $timeout s"
    }
    # A worker's own input error is reported as bad input; anything else is
    # an internal failure, and its log is kept.
    if {[regsub {^.*tympanum: } $message {} text]} {
      fail $text
    }
    return -code error -errorcode {TYMPANUM INTERNAL} "tympanum: $name failed: $message (log $log)"
  }
}

proc tympanum::worker_error {text} {
  foreach line [lreverse [split $text \n]] {
    if {[regexp {tympanum: |\[ERROR |^Error: } $line]} {
      return [string trim $line]
    }
  }
  set lines [lsearch -all -inline -not [split [string trim $text] \n] {}]
  return [lindex $lines end]
}
