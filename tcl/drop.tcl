# REPLAY IN A RUN
# Matches the lines of one phase on an export, writes them as the engine's
# committed file and returns its path, or "" when the run replays nothing
# there. Only the first pass replays.
proc tympanum::replay_committed {state phase export engine_out pass} {
  variable replay_records
  if {[dict get $state replay] eq "" || $pass != 1} {
    return ""
  }
  set lines [lmap line [dict get $state replay_lines] {
    expr {([dict get $line kind] in {swap vt_lower}) == ($phase eq "swap") ? $line : [continue]}
  }]
  set label replay_[file tail $engine_out]
  lassign [match_on $state $export $lines $label] matched skipped
  set masters [export_masters $export]

  set rows {}
  foreach line $matched {
    set inst [dict get $line inst]
    switch [dict get $line kind] {
      remove_pair { set other [dict get $line inst2] }
      default { set other - }
    }
    lappend rows [join [list [dict get $line order] [dict get $line kind] $inst [dict get $masters $inst] [dict get $line to] $other] \t]
  }
  set path [file join [dict get $state work] committed_[file tail $engine_out].txt]
  write_file $path "# line, kind, instance, from, to, other\n[join $rows \n]\n"
  dict set replay_records $phase [dict create lines $lines matched $matched skipped $skipped engine $engine_out]
  say "replay: [llength $matched] of [llength $lines] $phase lines matched on [file tail $export], [llength $skipped] skipped"
  return $path
}

# The change-list line of each final change that a replayed line made, as
# the change's replay key. A change is the line's when the engine applied the
# line to that instance in the same phase, on the state that the result
# stands on.
proc tympanum::mark_replayed {history changes} {
  set applied [replay_applied $history]
  set marked {}
  set seen {}
  foreach change $changes {
    set phase [expr {[dict get $change kind] in {swap vt_lower} ? "swap" : "physical"}]
    set key [list $phase [dict get $change inst]]
    if {[dict exists $applied $key] && ![dict exists $seen $key]} {
      dict set seen $key 1
      dict set change replay [dict get $applied $key]
    }
    lappend marked $change
  }
  return $marked
}

# Lines that the engine applied, by phase and instance. The physical lines
# stand only where the first pass kept its physical set.
proc tympanum::replay_applied {history} {
  variable replay_records
  set first [dict get [lindex $history 0] swaps result]
  set applied {}
  foreach phase {physical swap} {
    if {![dict exists $replay_records $phase]} continue
    if {$phase eq "physical" && [dict get $first origin] eq "start"} continue
    foreach row [committed_rows [dict get $replay_records $phase engine]] {
      if {[dict get $row status] eq "applied"} {
        dict set applied [list $phase [dict get $row inst]] [dict get $row line]
      }
    }
  }
  return $applied
}

proc tympanum::committed_rows {engine_out} {
  set path [file join $engine_out committed.tsv]
  if {![file isfile $path]} {
    return -code error -errorcode {TYMPANUM INTERNAL} "tympanum: the engine wrote no $path"
  }
  table_read_any $path
}

# Every line of the list gets one outcome: applied, skipped when matched,
# refused by the engine, or reverted by the rounds after it. The outcomes go
# to replay_skipped.tsv and the counts to report.txt.
proc tympanum::replay_report {state changes reverted} {
  variable replay_records
  set out [dict get $state out]
  set lines [dict get $state replay_lines]
  set by_order {}
  foreach line $lines {
    dict set by_order [dict get $line order] $line
  }

  # APPLIED
  set outcome {}
  set misplaced 0
  foreach change $changes {
    if {![dict exists $change replay]} continue
    set order [dict get $change replay]
    dict set outcome $order applied
    set signature [value_or $change signature -]
    if {![dict exists $by_order $order] || $signature ne [dict get $by_order $order signature]} {
      incr misplaced
      say "replay: line $order landed on [dict get $change inst], whose signature $signature is not the line's"
    }
  }

  # NOT APPLIED
  set last_reverted {}
  foreach entry $reverted {
    dict set last_reverted [dict get [lindex $entry 0] inst] [lindex $entry 1]
  }
  set rows {}
  foreach phase {physical swap} {
    if {![dict exists $replay_records $phase]} continue
    set record [dict get $replay_records $phase]
    foreach item [dict get $record skipped] {
      lassign $item line reason detail
      lappend rows [list $line skipped $reason $detail]
    }
    foreach row [committed_rows [dict get $record engine]] {
      set line [dict get $by_order [dict get $row line]]
      if {[dict get $row status] ne "applied"} {
        lappend rows [list $line refused [dict get $row reason] "refused by the engine on [dict get $row inst]: [dict get $row detail]"]
      } elseif {![dict exists $outcome [dict get $row line]]} {
        set inst [dict get $row inst]
        set why "not in the result"
        if {[dict exists $last_reverted $inst]} { set why [dict get $last_reverted $inst] }
        set reason [expr {[string match "given up*" $why] ? "given_up" : "reverted"}]
        lappend rows [list $line reverted $reason "applied by the engine to $inst, then $why"]
      }
    }
  }
  # A line that no phase took, because its phase never ran, still gets a row.
  set accounted [dict keys $outcome]
  foreach row $rows { lappend accounted [dict get [lindex $row 0] order] }
  foreach line $lines {
    if {[dict get $line order] ni $accounted} {
      lappend rows [list $line skipped not_replayed "its phase was not run with the replay"]
    }
  }

  set skipped [lmap row $rows { list [lindex $row 0] [lindex $row 2] [lindex $row 3] }]
  write_skipped [file join $out replay_skipped.tsv] $skipped

  set counts {}
  foreach row $rows {
    dict incr counts [lindex $row 1]
    dict incr counts "[lindex $row 1] [lindex $row 2]"
  }
  set text "\nreplay of [dict get $state replay]\n"
  append text [format "  %-44s %6d\n" "lines in the list" [llength $lines]]
  append text [format "  %-44s %6d\n" "applied" [dict size $outcome]]
  foreach {group title} {skipped "skipped when matched" refused "refused by the engine" reverted "reverted after the engine"} {
    append text [format "  %-44s %6d\n" $title [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]]
    foreach key [lsort [dict keys $counts "$group *"]] {
      append text [format "    %-42s %6d\n" [lindex $key 1] [dict get $counts $key]]
    }
  }
  append text [format "  %-44s %6d\n" "applied to an instance with another signature" $misplaced]
  set channel [open [file join $out report.txt] a]
  puts -nonewline $channel $text
  close $channel
  say "replay: [llength $lines] lines, [dict size $outcome] applied, [llength $rows] not, $misplaced on another signature"
}
