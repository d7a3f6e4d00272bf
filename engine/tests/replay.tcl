source [file join [file dirname [info script]] harness.tcl]

proc replay {export changes out what} {
  file delete -force $out
  set result [run_engine replay --export $export --changes $changes --out $out --threads 2]
  check [expr {[dict get $result status] == 0}] "$what: replay exits with 0"
  check_wall_line $result "$what: replay"
  return $result
}

# REPLAY EQUALS OPTIMIZE
# Every run below makes at least two changes: two removals in series
# (chain_resistance, series_hold), a resize ahead of a removal on its
# output net (floors), swaps on the core path into a two-clock merge
# (two_clock) and swaps along one cone (floors, signatures).
foreach {case phase} {
  chain_resistance physical
  series_hold physical
  floors physical
  floors swap
  two_clock swap
  signatures swap
} {
  set export [assemble $case $work_dir/$case/export]
  set out $work_dir/$case/$phase
  optimize $export $out $phase
  if {![file exists $out/changes.tsv]} {
    continue
  }
  set count [llength [read_table $out/changes.tsv]]
  check [expr {$count >= 2}] "$case $phase: optimize makes at least two changes ($count)"

  set replayed $work_dir/$case/$phase.replayed
  replay $export $out/changes.tsv $replayed "$case $phase"
  same_predictions $export $out $replayed "$case $phase replayed"
}

# REMOVAL OF A RESIZED CELL
# A removal whose from is not the export's master is accepted, because
# the run may have resized the buffer before it removed it. The buffer is
# gone afterwards, so its master cannot move any slack.
set export $work_dir/floors/export
set out $work_dir/floors/physical
lassign [table_parts $out/changes.tsv] header columns rows
set edited {}
set found 0
foreach row $rows {
  if {[lindex $row 1] eq "remove_buffer" && [lindex $row 3] eq "BUFx2_ASAP7_75t_SL"} {
    lset row 3 BUFx2_ASAP7_75t_R
    incr found
  }
  lappend edited $row
}
check [expr {$found == 1}] "fixture: floors physical removes one BUFx2_ASAP7_75t_SL ($found)"
set changes $work_dir/resized_removal/changes.tsv
file mkdir [file dirname $changes]
write_table $changes $header $columns $edited
set replayed $work_dir/resized_removal/out
replay $export $changes $replayed "removal with another from master"
same_predictions $export $out $replayed "removal with another from master"

finish
