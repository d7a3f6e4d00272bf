# SETUP
lassign $argv engine work_dir
foreach name {TYMPANUM_CASES TYMPANUM_LIB_DIR} {
  if {![info exists ::env($name)] || ![file isdirectory $::env($name)]} {
    puts "FAIL: $name is not set or is not a directory"
    exit 1
  }
}
set cases_dir [file normalize $::env(TYMPANUM_CASES)]
set lib_dir [file normalize $::env(TYMPANUM_LIB_DIR)]
if {![file executable $engine]} {
  puts "FAIL: engine $engine is not built"
  exit 1
}
file delete -force $work_dir
file mkdir $work_dir

# CHECKS
set passed 0
set failed 0

proc check {condition message} {
  global passed failed
  if {$condition} {
    incr passed
    puts "ok: $message"
  } else {
    incr failed
    puts "FAIL: $message"
  }
}

proc is_number {value} {
  string is double -strict $value
}

proc near {actual expected tolerance message} {
  if {![is_number $actual]} {
    check 0 "$message: got '$actual', expected $expected"
    return
  }
  check [expr {abs($actual - $expected) <= $tolerance}] \
    "$message: [format %.4f $actual] against [format %.4f $expected] (tolerance $tolerance)"
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# ENGINE
# Returns a dict with status, stdout and stderr. A run is cut off after
# 60 s so that a hung engine fails the test with a message.
proc run_engine {args} {
  global engine work_dir
  set error_file $work_dir/stderr.txt
  set status 0
  if {[catch {exec timeout --kill-after=5 60 $engine {*}$args 2> $error_file} output options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      set status [lindex $code 2]
      regsub {\n?child process exited abnormally$} $output {} output
    } else {
      set status -1
    }
  }
  set channel [open $error_file]
  set errors [read $channel]
  close $channel
  puts "run: tympanum-engine [join $args { }] -> status $status"
  foreach line [split [string trim "$output\n$errors"] \n] {
    puts "  | $line"
  }
  return [dict create status $status stdout $output stderr $errors]
}

# The last line of every command gives wall time, peak memory and threads.
proc check_wall_line {result message} {
  set lines [split [string trim "[dict get $result stdout]\n[dict get $result stderr]"] \n]
  set found 0
  foreach line $lines {
    if {[regexp {^tympanum-engine: wall [0-9.]+ s, peak [0-9.]+ MB, threads [0-9]+$} $line]} {
      set found 1
    }
  }
  check $found "$message prints its wall time line"
}

# The first number that follows WORD on a line of the output.
proc output_value {result word} {
  foreach line [split [dict get $result stdout] \n] {
    if {[regexp -nocase "(?:^|\\s)$word\\s+(\[-+0-9.eE\]+)" $line -> value] && [is_number $value]} {
      return $value
    }
  }
  return ""
}

# TABLES
# Reads an export or engine table into a list of dicts keyed by column.
proc read_table {path} {
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[string match #* [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set columns [split [lindex $lines 0] \t]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set row {}
    foreach column $columns value [split $line \t] {
      dict set row $column $value
    }
    lappend rows $row
  }
  return $rows
}

proc id_map {path} {
  set map {}
  foreach row [read_table $path] {
    set values [dict values $row]
    dict set map [lindex $values 0] [dict get $row name]
  }
  return $map
}

# Engine outputs may name pins and instances by id or by name.
proc resolve {map value} {
  if {[dict exists $map $value]} {
    return [dict get $map $value]
  }
  return $value
}

proc slack_of {rows pin_map pin kind el rf tag column} {
  foreach row $rows {
    if {[resolve $pin_map [dict get $row pin]] eq $pin && [dict get $row kind] eq $kind
        && [dict get $row el] eq $el && [dict get $row rf] eq $rf && [dict get $row tag] eq $tag} {
      return [dict get $row $column]
    }
  }
  return ""
}

# One column of an export's timing table for the worst tag, as a dict
# of pin name and transition.
proc timing_values {export scene el column} {
  set pin_map [id_map $export/pins.tsv]
  set values {}
  foreach row [read_table $export/timing_$scene.tsv] {
    if {[dict get $row el] eq $el && [dict get $row worst]} {
      dict set values [resolve $pin_map [dict get $row pin]] [dict get $row rf] [dict get $row $column]
    }
  }
  return $values
}

proc left_alone_reason {out_dir inst_map inst} {
  foreach row [rows_written $out_dir/left_alone.tsv] {
    if {[resolve $inst_map [dict get $row inst]] eq $inst} {
      return [dict get $row reason]
    }
  }
  return ""
}

# Instances named in changes.tsv, with their kind and target master.
proc changed_instances {out_dir inst_map} {
  set changes {}
  foreach row [rows_written $out_dir/changes.tsv] {
    dict set changes [resolve $inst_map [dict get $row inst]] [list [dict get $row kind] [dict get $row to]]
  }
  return $changes
}

# EXPORT FOLDERS
proc fnv1a64 {text} {
  set hash 0xcbf29ce484222325
  foreach byte [split [encoding convertto utf-8 $text] {}] {
    scan $byte %c code
    set hash [expr {(($hash ^ $code) * 0x100000001b3) & 0xffffffffffffffff}]
  }
  return [format %016llx $hash]
}

# One line per instance and one per net with its sorted pins, all lines
# sorted and joined by newlines.
proc netlist_hash {dir} {
  set lines {}
  foreach row [read_table $dir/instances.tsv] {
    lappend lines "[dict get $row name] [dict get $row master]"
  }
  set net_pins {}
  foreach row [read_table $dir/pins.tsv] {
    if {[dict get $row net] >= 0} {
      dict lappend net_pins [dict get $row net] [dict get $row name]
    }
  }
  foreach row [read_table $dir/nets.tsv] {
    set pins {}
    if {[dict exists $net_pins [dict get $row net]]} {
      set pins [lsort [dict get $net_pins [dict get $row net]]]
    }
    lappend lines [join [concat [list [dict get $row name]] $pins] " "]
  }
  return [fnv1a64 [join [lsort $lines] \n]]
}

proc sha256 {path} {
  lindex [exec sha256sum $path] 0
}

proc header_line {name design hash {version 1} {units {time=ps cap=fF power=pW length=um res=kohm}}} {
  join [concat #tympanum-export version=$version file=$name $units design=$design netlist=$hash] \t
}

# Builds an export folder from a case's tables: adds the header lines,
# puts in the local paths, copies the SPEF for each corner and writes the
# manifest with the SHA-256 of every file.
proc assemble {case out_dir} {
  global cases_dir lib_dir
  set source $cases_dir/$case
  file delete -force $out_dir
  file mkdir $out_dir/spef
  set meta {}
  foreach line [split [string trim [read [set channel [open $source/tables/meta.tsv]]]] \n] {
    dict set meta {*}[split $line \t]
  }
  close $channel
  foreach path [glob $source/tables/*.tsv] {
    set name [file tail $path]
    if {$name eq "meta.tsv"} continue
    set channel [open $path]
    set text [string map [list @LIB@ $lib_dir @CASE@ $source] [read $channel]]
    close $channel
    set channel [open $out_dir/$name w]
    puts -nonewline $channel $text
    close $channel
  }
  set spef $source/star.spef
  if {[file exists $source/wires.spef]} {
    set spef $source/wires.spef
  }
  foreach corner {slow fast} {
    file copy $spef $out_dir/spef/$corner.spef
  }
  set hash [netlist_hash $out_dir]
  foreach path [glob $out_dir/*.tsv] {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set channel [open $path w]
    puts $channel [header_line [file tail $path] [dict get $meta design] $hash]
    puts -nonewline $channel $text
    close $channel
  }
  set channel [open $out_dir/manifest.tsv w]
  puts $channel [header_line manifest.tsv [dict get $meta design] $hash]
  puts $channel "kind\tname\tvalue"
  puts $channel "meta\tversion\t1"
  puts $channel "meta\tdesign\t[dict get $meta design]"
  puts $channel "meta\tnetlist\t$hash"
  foreach key {scenes corners leakage_scene activity dont_use} {
    puts $channel "meta\t$key\t[dict get $meta $key]"
  }
  puts $channel "meta\tcreated_by\tengine/tests/harness.tcl"
  close $channel
  reseal $out_dir
  return $out_dir
}

# Rewrites the manifest's file rows from the files as they are now.
proc reseal {dir} {
  set channel [open $dir/manifest.tsv]
  set kept {}
  foreach line [split [string trimright [read $channel] \n] \n] {
    if {![string match "file\t*" $line]} {
      lappend kept $line
    }
  }
  close $channel
  set files [lsort [concat [glob -tails -directory $dir *.tsv] [glob -tails -directory $dir spef/*]]]
  foreach name $files {
    if {$name ne "manifest.tsv"} {
      lappend kept "file\t$name\t[sha256 $dir/$name]"
    }
  }
  set channel [open $dir/manifest.tsv w]
  puts $channel [join $kept \n]
  close $channel
}

proc rewrite {path from to} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set count [regsub -all -- $from $text $to text]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  return $count
}

# OPTIMIZE
proc optimize {export out_dir phase args} {
  file delete -force $out_dir
  set result [run_engine optimize --export $export --out $out_dir --phase $phase --threads 2 {*}$args]
  check [expr {[dict get $result status] == 0}] "optimize --phase $phase exits with 0"
  check_wall_line $result "optimize"
  foreach name {changes.tsv left_alone.tsv summary.tsv} {
    check [file exists $out_dir/$name] "optimize writes $name"
  }
  return $result
}

proc summary_value {out_dir key} {
  if {![file exists $out_dir/summary.tsv]} {
    return ""
  }
  foreach row [read_table $out_dir/summary.tsv] {
    if {[dict get $row key] eq $key} {
      return [dict get $row value]
    }
  }
  return ""
}

# Each expectation is {SCENE PIN KIND EL RF TAG SLACK}, the slack that
# OpenSTA gives after the same changes, and the predicted start slack must
# be the exported one. The timer tests allow 1 ps, half the default swap
# margin, which is meant to cover the engine's error against OpenSTA.
proc expect_slacks {export out_dir expectations tolerance} {
  set pin_map [id_map $export/pins.tsv]
  foreach expectation $expectations {
    lassign $expectation scene pin kind el rf tag slack
    set label "$scene $pin $kind $el $rf $tag"
    set predicted_file $out_dir/predicted_$scene.tsv
    if {![file exists $predicted_file]} {
      check 0 "optimize writes predicted_$scene.tsv"
      continue
    }
    set rows [read_table $predicted_file]
    set start [slack_of $rows $pin_map $pin $kind $el $rf $tag start]
    set predicted [slack_of $rows $pin_map $pin $kind $el $rf $tag predicted]
    set exported [slack_of [read_table $export/checks_$scene.tsv] $pin_map $pin $kind $el $rf $tag slack]
    near $start $exported 0.001 "$label start slack is the exported one"
    near $predicted $slack $tolerance "$label predicted slack against OpenSTA after the change"
  }
}

# Puts a recomputed netlist hash into every header and the manifest,
# after a test has edited the netlist tables.
proc rehash {dir} {
  set hash [netlist_hash $dir]
  foreach path [glob $dir/*.tsv] {
    rewrite $path {netlist=[0-9a-f]+} netlist=$hash
  }
  rewrite $dir/manifest.tsv "meta\tnetlist\t\[0-9a-f\]+" "meta\tnetlist\t$hash"
  reseal $dir
}

# REFUSALS
# A refused input exits with 2 and prints one error line on stderr, with
# nothing else there but the wall time line. The error line must match
# words, which name the fault.
proc check_refusal {result what words} {
  check [expr {[dict get $result status] == 2}] "$what: exits with 2"
  set errors {}
  set others 0
  foreach line [split [string trim [dict get $result stderr]] \n] {
    if {[regexp {^tympanum-engine: error: \S} $line]} {
      lappend errors $line
    } elseif {$line ne "" && ![regexp {^tympanum-engine: wall } $line]} {
      incr others
    }
  }
  check [expr {[llength $errors] == 1 && $others == 0}] \
    "$what: prints exactly one error line ([llength $errors], other lines: $others)"
  check [expr {[llength $errors] == 1 && [regexp -nocase -- $words [lindex $errors 0]]}] \
    "$what: the error line names the fault ($words)"
}

# ENGINE FOLDERS
proc read_bytes {path} {
  set channel [open $path rb]
  set data [read $channel]
  close $channel
  return $data
}

proc scenes_of {export} {
  set scenes {}
  foreach row [read_table $export/scenes.tsv] {
    lappend scenes [dict get $row scene]
  }
  return $scenes
}

# Both folders must hold a predicted file for every scene of the export,
# and no other, with the same bytes.
proc same_predictions {export expected actual what} {
  set scenes [scenes_of $export]
  set wanted [lsort [lmap scene $scenes {string cat predicted_$scene.tsv}]]
  set found [lsort [glob -nocomplain -tails -directory $actual predicted_*.tsv]]
  check [expr {$found eq $wanted}] "$what: predicted files [join $found {, }] are those of the scenes"
  foreach scene $scenes {
    set name predicted_$scene.tsv
    if {![file exists $expected/$name] || ![file exists $actual/$name]} {
      check 0 "$what: $name is written by both runs"
      continue
    }
    check [expr {[read_bytes $expected/$name] eq [read_bytes $actual/$name]}] \
      "$what: $name is byte for byte the same"
  }
}

# TABLE EDITS
# A table as its header line, its column line and its rows, each row a
# list of values in column order.
proc table_parts {path} {
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set rows [lmap line [lrange $lines 2 end] {split $line \t}]
  return [list [lindex $lines 0] [lindex $lines 1] $rows]
}

proc write_table {path header columns rows} {
  set channel [open $path w]
  puts $channel $header
  puts $channel $columns
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
}

# OBLIGATIONS
# Writes an obligations file, each line a list of fields joined by tabs.
proc write_obligations {path lines} {
  set channel [open $path w]
  foreach line $lines {
    puts $channel [join $line \t]
  }
  close $channel
  return $path
}

# Rows of an engine table, or none with a failed check where it is missing.
proc rows_written {path} {
  if {![file exists $path]} {
    check 0 "[file tail $path] is written in [file tail [file dirname $path]]"
    return {}
  }
  read_table $path
}

# Rows of obligations.tsv as a dict keyed by "scene pin kind".
proc obligation_rows {out_dir} {
  set rows {}
  if {![file exists $out_dir/obligations.tsv]} {
    return $rows
  }
  foreach row [read_table $out_dir/obligations.tsv] {
    dict set rows [list [dict get $row scene] [dict get $row pin] [dict get $row kind]] $row
  }
  return $rows
}

# Checks one row of obligations.tsv against a dict of expected columns. A
# predicted value is a list of the value and its tolerance.
proc expect_obligation {out_dir key expected what} {
  set rows [obligation_rows $out_dir]
  if {![dict exists $rows $key]} {
    check 0 "$what: obligations.tsv has a row for $key"
    return
  }
  set row [dict get $rows $key]
  dict for {column value} $expected {
    set got [dict get $row $column]
    if {$column eq "predicted"} {
      near $got {*}$value "$what: $key predicted"
    } else {
      check [expr {$got eq $value}] "$what: $key $column is '$value' (got '$got')"
    }
  }
}

# A predicted slew against OpenSTA's after the same change. The engine's
# slew change comes from the NLDM tables at the lumped load, and OpenSTA's
# from the effective capacitance behind the wire resistance, so on the
# victims case the prediction may be up to 6 ps pessimistic.
proc predicted_near {out key opensta what} {
  set rows [obligation_rows $out]
  set got [expr {[dict exists $rows $key] ? [dict get [dict get $rows $key] predicted] : ""}]
  check [expr {[is_number $got] && $got >= $opensta - 0.5 && $got <= $opensta + 6.0}] \
    "$what: $key predicted at '$got', OpenSTA's $opensta or up to 6 ps above"
}

# Adds or replaces one row of an export's electrical table and reseals it.
proc set_electrical {export scene pin kind limit value} {
  set pin_id ""
  foreach row [read_table $export/pins.tsv] {
    if {[dict get $row name] eq $pin} {
      set pin_id [dict get $row pin]
    }
  }
  set path $export/electrical_$scene.tsv
  lassign [table_parts $path] header columns rows
  set kept {}
  foreach row $rows {
    if {[lindex $row 0] ne $pin_id || [lindex $row 1] ne $kind} {
      lappend kept $row
    }
  }
  lappend kept [list $pin_id $kind $limit $value]
  write_table $path $header $columns $kept
  reseal $export
}
