# OUTPUTS
proc tympanum::leakage_saving {reference export} {
  set before [export_leakage $reference]
  set after [export_leakage $export]
  expr {$before > 0 ? 100.0 * ($before - $after) / $before : 0.0}
}

proc tympanum::export_leakage {folder} {
  dict for {scene figures} [export_figures $folder] {
    if {[dict exists $figures leakage_pw]} {
      return [dict get $figures leakage_pw]
    }
  }
  fail "$folder has no leakage figure"
}

proc tympanum::write_outputs {state reference result history} {
  set out [dict get $state out]
  set folder [dict get $result folder]
  foreach {from to} {block.odb final.odb block.def final.def block.v final.v block.gds final.gds} {
    file copy -force [file join $folder $from] [file join $out $to]
  }
  file mkdir [file join $out spef]
  foreach corner [dict get $state corners] {
    set name [lindex $corner 0]
    file copy -force [file join [dict get $result export] spef $name.spef] [file join $out spef $name.spef]
  }

  # KEPT AND REVERTED CHANGES
  set physical [dict get $result physical]
  set swaps [dict get $result swaps]
  set changes [concat $physical $swaps]
  if {[dict exists $result changes]} {
    set changes [dict get $result changes]
  }
  set rerouted {}
  set held {}
  set reverted {}
  set left_alone {}
  foreach entry $history {
    lappend reverted {*}[dict get $entry rounds reverted]
    lappend reverted {*}[dict get $entry swaps reverted]
    set standing [dict get $entry swaps result]
    if {[dict exists $standing origin] && [dict get $standing origin] eq "start"} {
      set rerouted {}
      set held {}
    }
    if {[llength [dict get $standing physical]] && [dict exists $entry rounds checkpoint rerouted]} {
      set rerouted_file [dict get $entry rounds checkpoint rerouted]
      lappend rerouted {*}[split [read_file $rerouted_file] \n]
      lappend held {*}[split [read_file [file join [file dirname $rerouted_file] clock_nets.txt]] \n]
    }
  }
  write_file [file join $out rerouted_nets.txt] [join [lsort -unique [lsearch -all -inline -not $rerouted {}]] \n]
  # The clock nets whose wires the reroute held, for a no-edit reroute to hold too.
  write_file [file join $out clock_nets.txt] [join [lsort -unique [lsearch -all -inline -not $held {}]] \n]
  if {[dict get $state replay] ne ""} {
    set changes [mark_replayed $history $changes]
  }
  write_change_list [file join $out changes.tcl] $state $changes
  set left [left_alone_rows $state $history $reverted $changes]
  set channel [open [file join $out left_alone.tsv] w]
  puts $channel [join {inst master reason detail} \t]
  foreach row $left {
    puts $channel [join $row \t]
  }
  close $channel

  # FIGURES
  set start [export_figures $reference]
  set final [export_figures [dict get $result export]]
  set rows {}
  dict for {scene figures} $start {
    dict for {figure value} $figures {
      if {[dict exists $final $scene $figure]} {
        lappend rows [list $figure $scene [format %.4f $value] [format %.4f [dict get $final $scene $figure]]]
      }
    }
  }
  lappend rows [list area_um2 - [format %.4f [standard_cell_area $reference]] [format %.4f [standard_cell_area [dict get $result export]]]]
  set channel [open [file join $out figures.tsv] w]
  puts $channel [join {figure scene start result} \t]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
  write_report $state $rows $changes $reverted $history [llength $left]
  if {[dict get $state replay] ne ""} {
    replay_report $state $changes $reverted
  }
}

proc tympanum::left_alone_rows {state history reverted changes} {
  set changed {}
  foreach change $changes {
    dict set changed [dict get $change inst] 1
  }
  # The latest entry of an instance gives its reason: a swap given up with its
  # checkpoint can be chosen again on the start and reverted there.
  set rows {}
  set seen {}
  foreach entry [lreverse $reverted] {
    lassign $entry change reason
    set inst [dict get $change inst]
    if {[dict exists $changed $inst] || [dict exists $seen $inst]} continue
    dict set seen $inst 1
    set kind [expr {[string match "given up*" $reason] ? "given_up" : "reverted"}]
    lappend rows [list $inst [dict get $change from] $kind "[dict get $change kind] to [dict get $change to], $reason"]
  }
  set rows [lreverse $rows]
  # The engine's own reasons for the rest, from the last swap set.
  set last [lindex $history end]
  set path ""
  if {[dict exists $last swaps swap_set]} {
    set path [file join [dict get $last swaps swap_set] left_alone.tsv]
  }
  if {[file exists $path]} {
    foreach row [table_read_any $path] {
      set inst [dict get $row inst]
      if {[dict exists $changed $inst] || [dict exists $seen $inst]} continue
      dict set seen $inst 1
      lappend rows [list $inst [dict get $row master] [dict get $row reason] [dict get $row detail]]
    }
  }
  return $rows
}

proc tympanum::write_report {state rows changes reverted history left} {
  set channel [open [file join [dict get $state out] report.txt] w]
  puts $channel "tympanum-pwr report"
  puts $channel ""
  puts $channel "start: [dict get $state odb]"
  puts $channel ""
  puts $channel "figures (start, result)"
  foreach row $rows {
    lassign $row figure scene start result
    puts $channel [format "  %-14s %-16s %14s %14s" $figure $scene $start $result]
  }
  puts $channel ""
  puts $channel "changes kept"
  set kinds {}
  foreach change $changes {
    dict incr kinds [dict get $change kind]
  }
  dict for {kind count} $kinds {
    puts $channel [format "  %-14s %6d" $kind $count]
  }
  set given_up [llength [lmap entry $reverted { expr {[string match "given up*" [lindex $entry 1]] ? 1 : [continue]} }]]
  puts $channel [format "  %-14s %6d" reverted [expr {[llength $reverted] - $given_up}]]
  puts $channel [format "  %-14s %6d" given_up $given_up]
  puts $channel [format "  %-14s %6d" left_alone $left]
  puts $channel ""
  puts $channel "rounds"
  foreach entry $history {
    foreach round [dict get $entry rounds rounds] {
      set outcome [expr {[dict get $round kept] ? "kept, [dict get $round unexplained] checks left to the swap round" : "not kept, [dict get $round unexplained] checks unexplained"}]
      puts $channel "  [dict get $round name]: clean route [dict get $round clean], [dict get $round broken] broken checks, [dict get $round noise] within the noise band, [dict get $round electrical] electrical, [dict get $round blamed] changes blamed, [dict get $round clock_wiring] clock nets rewired, [dict get $round clock_arrivals] clock arrivals moved, $outcome"
    }
    puts $channel "  pass [dict get $entry pass] swap waves: [dict get $entry swaps waves]"
    if {[dict exists $entry swaps given_up]} {
      puts $channel "  pass [dict get $entry pass] gave up its checkpoint and chose the swaps again on the start, because the checkpoint fails the final check on a path with no swap: [dict get $entry swaps given_up]"
    }
  }
  puts $channel ""
  puts $channel "step wall times"
  foreach entry $tympanum::walls {
    puts $channel [format "  %-36s %8.1f s" {*}$entry]
  }
  close $channel
}
