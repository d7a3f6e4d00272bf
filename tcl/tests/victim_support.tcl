# LAYOUT TABLES
# Wire segments of every net in a DEF, as {layer x0 y0 x1 y1} in DEF units
# with x0 <= x1 and y0 <= y1. Vias and patch rectangles are left out.
proc def_segments {path} {
  set segments {}
  dict for {name entry} [tympanum::def_nets $path] {
    regsub -all {\s+} $entry { } entry
    if {![regexp {\+ (?:ROUTED|FIXED|COVER) (.*)} $entry -> routing]} continue
    regsub {;\s*$} $routing {} routing
    set found {}
    foreach piece [split [string map {" NEW " \x01} $routing] \x01] {
      set tokens [string trim $piece]
      set layer [lindex $tokens 0]
      set points {}
      set x ""
      set y ""
      for {set i 1} {$i < [llength $tokens]} {incr i} {
        set token [lindex $tokens $i]
        if {[string index $token 0] eq "+"} break
        if {$token eq "RECT"} break
        if {$token ne "("} continue
        if {[lindex $tokens $i+1] ne "*"} { set x [lindex $tokens $i+1] }
        if {[lindex $tokens $i+2] ne "*"} { set y [lindex $tokens $i+2] }
        lappend points [list $x $y]
        while {[lindex $tokens $i] ne ")"} { incr i }
      }
      for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points $i-1] x0 y0
        lassign [lindex $points $i] x1 y1
        lappend found [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
    }
    if {[llength $found]} { dict set segments $name $found }
  }
  return $segments
}

# Each placed instance's DEF line without its name: master, status and place.
proc def_components {path} {
  set text [tympanum::read_file $path]
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text $start]
  set found {}
  regsub -all {\n\s*- } [string range $text $start $end] \x01 text
  foreach entry [lrange [split $text \x01] 1 end] {
    regsub -all {\s+} [string trim $entry] { } entry
    set name [string map {\\ {}} [lindex [split $entry] 0]]
    dict set found $name [lrange [split $entry] 1 end]
  }
  return $found
}

# Nets whose DEF entry differs between two DEFs of one block.
proc differing_nets {start_def new_def} {
  set before [tympanum::def_nets $start_def]
  set after [tympanum::def_nets $new_def]
  set found {}
  dict for {name entry} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $entry} { lappend found $name }
  }
  return $found
}

# EXPORT TABLES
proc export_rows {folder file} {
  tympanum::table_read [file join $folder $file]
}

# Sets one pin's value in an export's electrical table and that file's sum in
# the manifest, so the engine reads the edited table as the export's own.
proc set_electrical_value {folder scene pin kind value} {
  set ids {}
  dict for {id name} [tympanum::pin_names $folder] { dict set ids $name $id }
  if {![dict exists $ids $pin]} { error "$folder has no pin $pin" }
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
  if {!$found} { error "$path has no $kind entry for $pin" }
  tympanum::write_file $path "[join $lines \n]\n"
  set manifest [file join $folder manifest.tsv]
  set rows {}
  set summed 0
  foreach line [split [string trimright [tympanum::read_file $manifest] \n] \n] {
    set row [split $line \t]
    if {[lindex $row 0] eq "file" && [lindex $row 1] eq "electrical_$scene.tsv"} {
      set line [join [list file electrical_$scene.tsv [tympanum::sha256 $path]] \t]
      set summed 1
    }
    lappend rows $line
  }
  if {!$summed} { error "$manifest has no sum of electrical_$scene.tsv" }
  tympanum::write_file $manifest "[join $rows \n]\n"
}

# {limit value} of every entry of one kind, by pin name.
proc electrical_entries {folder scene kind} {
  set names [tympanum::pin_names $folder]
  set found {}
  foreach row [export_rows $folder electrical_$scene.tsv] {
    if {[dict get $row kind] ne $kind} continue
    dict set found [dict get $names [dict get $row pin]] [list [dict get $row limit] [dict get $row value]]
  }
  return $found
}

# Per net of an export: its name, driver pin name, driver instance name
# (empty for a port) and the driver's flags.
proc export_drivers {folder} {
  set instances {}
  foreach row [export_rows $folder instances.tsv] {
    dict set instances [dict get $row inst] [list [dict get $row name] [dict get $row master] [dict get $row flags]]
  }
  set pins {}
  foreach row [export_rows $folder pins.tsv] {
    dict set pins [dict get $row pin] [list [dict get $row name] [dict get $row inst] [dict get $row net]]
  }
  set found {}
  foreach row [export_rows $folder nets.tsv] {
    set driver [dict get $row driver]
    if {$driver eq "-1" || ![dict exists $pins $driver]} continue
    lassign [dict get $pins $driver] pin inst
    set owner [expr {$inst eq "-1" ? {{} - -} : [dict get $instances $inst]}]
    dict set found [dict get $row name] [list pin $pin inst [lindex $owner 0] master [lindex $owner 1] \
      flags [lindex $owner 2] clock [dict get $row clock]]
  }
  return $found
}

# Net name of every pin of an export, by pin name.
proc export_pin_nets {folder} {
  set nets {}
  foreach row [export_rows $folder nets.tsv] { dict set nets [dict get $row net] [dict get $row name] }
  set found {}
  foreach row [export_rows $folder pins.tsv] {
    if {[dict get $row net] eq "-1"} continue
    dict set found [dict get $row name] [dict get $nets [dict get $row net]]
  }
  return $found
}

# RUN WITH A ROUND HOOK
# The tool's own recover command in a fresh process, with the variable
# tympanum::round_hook set to the command prefix HOOK, which may use this
# file's procs.
proc hooked_recover {name options hook} {
  global test_name test_dir repo
  set out [file join $test_dir ${test_name}_$name]
  if {[info exists ::env(REUSE)] && [file exists $out/report.txt]} {
    return [list $out 0 reused]
  }
  set out [fresh_dir ${test_name}_$name]
  set runner [file join $test_dir hooked_[pid]_$name.tcl]
  set result $runner.result
  tympanum::write_file $runner [string map [list @REPO@ $repo @HOOK@ [list $hook] @ARGUMENTS@ [list [concat $options [list -out $out]]] @RESULT@ $result] {
source @REPO@/tcl/tympanum.tcl
source @REPO@/tcl/tests/victim_support.tcl
namespace eval tympanum { variable round_hook @HOOK@ }
set status [catch {tympanum::recover {*}@ARGUMENTS@} message]
set channel [open @RESULT@ w]
puts $channel [list $status $message]
close $channel
}]
  set started [clock seconds]
  catch {exec openroad -no_init -no_splash -exit $runner >& $runner.log}
  set outcome [list 2 "the run crashed, see $runner.log"]
  if {[file exists $result]} { set outcome [string trim [tympanum::read_file $result]] }
  lassign $outcome status message
  puts "$test_name: $name run took [expr {[clock seconds] - $started}] s, status $status: [string range $message 0 300]"
  list $out $status $message
}

# The start's DEF, written by the same tool version as the rounds' DEFs.
proc start_def {path} {
  global tiny_results repo
  if {[file exists $path]} { return $path }
  set script $path.tcl
  tympanum::write_file $script "source $repo/tcl/tympanum.tcl\nread_db $tiny_results/6_final.odb\nwrite_def $path\n"
  catch {exec openroad -no_init -no_splash -exit $script >& $script.log}
  return $path
}

# REPORT
# Lines of report.txt that hold every word given, in any order.
proc report_lines {out words} {
  set found {}
  foreach line [split [tympanum::read_file [file join $out report.txt]] \n] {
    set all 1
    foreach word $words {
      if {[lsearch -exact [regexp -all -inline {[^\s,:;()]+} $line] $word] < 0} { set all 0 }
    }
    if {$all} { lappend found [string trim $line] }
  }
  return $found
}

# Lines of a change list as dicts (kind, inst, words and options).
proc change_lines {path} {
  set found {}
  foreach line [split [tympanum::read_file $path] \n] {
    if {![string match "tympanum::change *" $line]} continue
    set words [lrange $line 1 end]
    set options {}
    set plain {}
    for {set i 0} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      if {[string match -* $word]} {
        dict set options $word [lindex $words [incr i]]
      } else {
        lappend plain $word
      }
    }
    lappend found [dict create kind [lindex $plain 0] inst [lindex $plain 1] words $plain options $options]
  }
  return $found
}

# Rows of a tab-separated file whose first line names the columns.
proc plain_rows {path} {
  set lines [split [string trim [tympanum::read_file $path]] \n]
  set columns [split [lindex $lines 0] \t]
  lmap line [lrange $lines 1 end] {
    set row {}
    foreach column $columns value [split $line \t] { lappend row $column $value }
    set row
  }
}

# NEIGHBOURS IN THE LAYOUT
# Nets that the new DEF rerouted with a segment that they lack in the start's
# DEF, running within two tracks of one of NET's segments on its layer with
# their runs overlapping, or crossing one on the layer above or below. The
# session must hold the block's technology, for the pitches.
proc rerouted_neighbours {net start_segments new_segments rerouted} {
  set tech [ord::get_db_tech]
  set levels {}
  set pitches {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    dict set levels [$layer getName] [$layer getRoutingLevel]
    dict set pitches [$layer getName] [$layer getPitch]
  }
  if {![dict exists $new_segments $net]} { return {} }
  set found {}
  foreach other $rerouted {
    if {$other eq $net || ![dict exists $new_segments $other]} continue
    set old [expr {[dict exists $start_segments $other] ? [dict get $start_segments $other] : {}}]
    foreach piece [dict get $new_segments $other] {
      if {$piece in $old} continue
      foreach wire [dict get $new_segments $net] {
        if {[segments_couple $wire $piece $levels $pitches]} {
          lappend found $other
          break
        }
      }
      if {$other in $found} break
    }
  }
  return $found
}

proc segments_couple {wire piece levels pitches} {
  lassign $wire layer x0 y0 x1 y1
  lassign $piece other a0 b0 a1 b1
  if {![dict exists $levels $layer] || ![dict exists $levels $other]} { return 0 }
  set wire_flat [expr {$y0 == $y1 && $x0 != $x1}]
  set piece_flat [expr {$b0 == $b1 && $a0 != $a1}]
  set wire_upright [expr {$x0 == $x1 && $y0 != $y1}]
  set piece_upright [expr {$a0 == $a1 && $b0 != $b1}]
  if {$layer eq $other} {
    set reach [expr {2 * [dict get $pitches $layer]}]
    if {$wire_flat && $piece_flat} {
      return [expr {abs($y0 - $b0) <= $reach && min($x1, $a1) > max($x0, $a0)}]
    }
    if {$wire_upright && $piece_upright} {
      return [expr {abs($x0 - $a0) <= $reach && min($y1, $b1) > max($y0, $b0)}]
    }
    return 0
  }
  if {abs([dict get $levels $layer] - [dict get $levels $other]) != 1} { return 0 }
  if {$wire_flat && $piece_upright} {
    return [expr {$a0 >= $x0 && $a0 <= $x1 && $y0 >= $b0 && $y0 <= $b1}]
  }
  if {$wire_upright && $piece_flat} {
    return [expr {$x0 >= $a0 && $x0 <= $a1 && $b0 >= $y0 && $b0 <= $y1}]
  }
  return 0
}

# ROUND HOOK
# Plants one slew victim in the export of the round named in PLAN, at a pin
# whose driver and every net of that driver the round left as they were at
# the start, and writes every call and what it planted to the plan's record.
# The kinds:
#   register  a register's output pin, LIMIT + over
#   port      an output port whose own buffer is RVT or LVT, LIMIT + over
#   growth    an output port over its limit at the start, start value + growth
# A pin with a rerouted neighbour in the round is taken first.
proc plant_victim {plan name export} {
  set record [dict get $plan record]
  set calls [expr {[file exists $record] ? [tympanum::read_file $record] : {}}]
  dict set calls $name {}
  set status [catch {
    if {$name eq [dict get $plan round]} {
      dict set calls $name [choose_victim $plan $export]
    }
  } message]
  if {$status} { dict set calls $name [dict create error $message] }
  tympanum::write_file $record $calls
}

proc choose_victim {plan export} {
  set kind [dict get $plan kind]
  set scene func_slow
  set start_def [dict get $plan start_def]
  set round_def [file join [file dirname $export] block.def]
  if {![file exists $round_def]} { error "the round's DEF $round_def is not written" }
  set rerouted [differing_nets $start_def $round_def]
  set start_parts [def_components $start_def]
  set round_parts [def_components $round_def]
  set drivers [export_drivers $export]
  set pin_nets [export_pin_nets $export]
  set slews [electrical_entries $export $scene slew]
  set instance_nets {}
  dict for {name owner} $pin_nets {
    if {[string first / $name] > 0} { dict lappend instance_nets [file dirname $name] $owner }
  }

  set candidates {}
  dict for {net driver} $drivers {
    set inst [dict get $driver inst]
    set flags [split [dict get $driver flags] ,]
    if {[dict get $driver clock] || "clock" in $flags || $net in $rerouted} continue
    if {$inst eq "" || ![dict exists $start_parts $inst] || [dict get $start_parts $inst] ne [dict get $round_parts $inst]} continue
    # No net of the driver was rerouted, its inputs included.
    set touched 0
    foreach other [dict get $instance_nets $inst] { if {$other in $rerouted} { set touched 1 } }
    if {$touched} continue
    switch $kind {
      register {
        if {"sequential" ni $flags} continue
        set pin [dict get $driver pin]
      }
      port - growth {
        if {"port_buffer" ni $flags || [dict get $plan ports] ne "" && $net ni [dict get $plan ports]} continue
        if {$kind eq "port" && ![regexp {_ASAP7_75t_(R|L)$} [dict get $driver master]]} continue
        # the output port on the net
        set pin ""
        dict for {name owner} $pin_nets {
          if {$owner eq $net && [string first / $name] < 0} { set pin $name }
        }
        if {$pin eq ""} continue
      }
    }
    if {![dict exists $slews $pin]} continue
    lassign [dict get $slews $pin] limit value
    if {$kind eq "growth"} {
      if {![dict exists $plan start_values $pin]} continue
      set was [dict get $plan start_values $pin]
      if {$was <= $limit} continue
    } else {
      set was $value
      if {$value >= $limit} continue
    }
    lappend candidates [list $pin $net $inst [dict get $driver master] $limit $value $was]
  }
  if {![llength $candidates]} { error "no untouched $kind pin with a slew entry in $export" }

  set start_segments [def_segments $start_def]
  set round_segments [def_segments $round_def]
  set chosen ""
  foreach candidate [lsort -index 0 $candidates] {
    set neighbours [rerouted_neighbours [lindex $candidate 1] $start_segments $round_segments $rerouted]
    if {$chosen eq "" || [llength $neighbours] && ![llength [lindex $chosen end]]} {
      set chosen [concat $candidate [list $neighbours]]
    }
  }
  lassign $chosen pin net inst master limit value was neighbours
  set planted [expr {$kind eq "growth" ? $was + [dict get $plan growth] : $limit + [dict get $plan over]}]
  set planted [format %.2f $planted]
  set_electrical_value $export $scene $pin slew $planted
  dict create scene $scene pin $pin net $net driver $inst master $master limit $limit round_value $value \
    start_value $was planted $planted neighbours $neighbours rerouted [llength $rerouted]
}
