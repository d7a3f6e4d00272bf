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

  # GROWTH KEPT WITHIN THE COUPLING NOISE BOUND
  set grown [expr {[dict exists $result grown_kept] ? [dict get $result grown_kept] : {}}]
  foreach scene [dict keys $start] {
    foreach kind {slew cap} {
      set largest 0.0
      set pins 0
      foreach entry $grown {
        lassign $entry entry_scene pin entry_kind limit was value
        if {$entry_scene ne $scene || $entry_kind ne $kind} continue
        set largest [expr {max($largest, $value - $was)}]
        incr pins
      }
      lappend rows [list ${kind}_growth_kept $scene 0.0000 [format %.4f $largest]] [list ${kind}_growth_pins $scene 0 $pins]
    }
  }
  set channel [open [file join $out figures.tsv] w]
  puts $channel [join {figure scene start result} \t]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
  write_report $state $rows $changes $reverted $history [llength $left] $grown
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
    set kind [expr {[string match "given up*" $reason] ? "given_up" : ([string match "coupling:*" $reason] ? "coupling" : "reverted")}]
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

proc tympanum::write_report {state rows changes reverted history left {grown {}}} {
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
  set coupling [llength [lmap entry $reverted { expr {[string match "coupling:*" [lindex $entry 1]] ? 1 : [continue]} }]]
  puts $channel [format "  %-14s %6d" reverted [expr {[llength $reverted] - $given_up - $coupling}]]
  puts $channel [format "  %-14s %6d" coupling $coupling]
  puts $channel [format "  %-14s %6d" given_up $given_up]
  puts $channel [format "  %-14s %6d" left_alone $left]
  puts $channel ""
  puts $channel "rounds"
  foreach entry $history {
    foreach round [dict get $entry rounds rounds] {
      set outcome [expr {[dict get $round kept] ? "kept, [dict get $round unexplained] checks left to the swap round" : "not kept, [dict get $round unexplained] checks unexplained"}]
      puts $channel "  [dict get $round name]: clean route [dict get $round clean], [dict get $round broken] broken checks, [dict get $round noise] within the noise band, [dict get $round electrical] electrical, [dict get $round blamed] changes blamed, [dict get $round clock_wiring] clock nets rewired, [dict get $round clock_arrivals] clock arrivals moved, $outcome"
      if {[dict exists $round route deck_markers_found]} {
        puts $channel "  [dict get $round name] deck: [dict get $round route deck_markers_found] new markers found, [dict get $round route deck_repairs] repairs, [dict get $round route new_deck_markers] left"
      }
      if {[dict exists $round victims_coupling]} {
        puts $channel "  [dict get $round name] victims: [dict get $round grown_kept] noise, [dict get $round victims_swap] swap, [dict get $round victims_coupling] coupling; [dict get $round held] victim nets held, [dict get $round coupling_reverted] changes reverted for coupling"
      }
    }
    puts $channel "  pass [dict get $entry pass] swap waves: [dict get $entry swaps waves]"
    if {[dict exists $entry swaps given_up]} {
      puts $channel "  pass [dict get $entry pass] gave up its checkpoint and chose the swaps again on the start, because the checkpoint fails the final check on a path with no swap: [dict get $entry swaps given_up]"
    }
  }

  # VICTIMS
  set victims {}
  foreach entry $history {
    if {[dict exists $entry rounds victims]} { lappend victims {*}[dict get $entry rounds victims] }
  }
  puts $channel ""
  puts $channel "coupling victims (round, scene, pin, kind, start, value, class, reason, aggressors)"
  if {![llength $victims]} {
    puts $channel "  none"
  }
  foreach victim $victims {
    set check [dict get $victim check]
    if {[dict get $victim class] eq "noise"} {
      lassign $check scene pin kind limit was value
    } else {
      lassign $check scene pin kind el rf tag was value
      if {![electrical_check $check]} { set kind "$kind $el $rf $tag" }
    }
    set aggressors [dict get $victim aggressors]
    puts $channel [format "  %-16s %-14s %-40s %-22s %10.4f %10.4f %-9s %-18s %s" [dict get $victim round] $scene $pin $kind $was $value \
      [dict get $victim class] [dict get $victim reason] [expr {[llength $aggressors] ? [join $aggressors ,] : "-"}]]
  }
  puts $channel ""
  puts $channel "growth kept within the coupling noise bound (scene, pin, kind, limit, start, result, growth, bound)"
  if {![llength $grown]} {
    puts $channel "  none"
  }
  foreach entry $grown {
    lassign $entry scene pin kind limit was value
    puts $channel [format "  %-14s %-40s %-6s %10.4f %10.4f %10.4f %8.4f %8.4f" $scene $pin $kind $limit $was $value \
      [expr {$value - $was}] [coupling_bound $state $kind]]
  }
  puts $channel ""
  puts $channel "step wall times"
  foreach entry $tympanum::walls {
    puts $channel [format "  %-36s %8.1f s" {*}$entry]
  }
  close $channel
}
