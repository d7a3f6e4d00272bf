source [file join [file dirname [info script]] harness.tcl]

# FIXTURE
# On the victims case a full swap phase raises bs from SLVT to RVT. The
# repair alone must lower ba for the ra/D victim and raise nothing.
set export [assemble victims $work_dir/export]
set inst_map [id_map $export/instances.tsv]
set file [write_obligations $work_dir/victim.txt {{func_slow ra/D slew - 230}}]

proc kinds {out} {
  global inst_map
  set found {}
  foreach row [rows_written $out/changes.tsv] {
    lappend found [list [resolve $inst_map [dict get $row inst]] [dict get $row kind] [dict get $row to]]
  }
  return $found
}

# FULL RUN
set full $work_dir/full
optimize $export $full swap --obligations $file
set changes [kinds $full]
check [expr {$changes eq {{ba vt_lower BUFx2_ASAP7_75t_L} {bs swap BUFx2_ASAP7_75t_R}}}] \
  "full: ba is lowered and bs raised ($changes)"

# REPAIR ONLY
set out $work_dir/repair
optimize $export $out swap --obligations $file --repair-only
set changes [kinds $out]
check [expr {$changes eq {{ba vt_lower BUFx2_ASAP7_75t_L}}}] "repair: ba is lowered and nothing is raised ($changes)"
foreach {key value} {repair_only 1 swap 0 vt_lower 1 obligations 1 obligations_unmet 0} {
  set got [summary_value $out $key]
  check [expr {$got eq $value}] "repair: summary has $key $value (got '$got')"
}
set full_rows [obligation_rows $full]
set full_predicted [expr {[dict exists $full_rows {func_slow ra/D slew}]
  ? [dict get [dict get $full_rows {func_slow ra/D slew}] predicted] : "missing"}]
expect_obligation $out {func_slow ra/D slew} [dict create status met reason - repair ba \
  predicted [list $full_predicted 0.001]] repair
set reason [left_alone_reason $out $inst_map bs]
check [expr {$reason eq "no_slack"}] "repair: bs is left alone for no_slack (got '$reason')"
foreach scene {func_slow func_fast} {
  check [file exists $out/predicted_$scene.tsv] "repair: optimize writes predicted_$scene.tsv"
}

set again $work_dir/repair_one_thread
file delete -force $again
run_engine optimize --export $export --out $again --phase swap --threads 1 --obligations $file --repair-only
foreach name {changes.tsv obligations.tsv left_alone.tsv predicted_func_slow.tsv predicted_func_fast.tsv} {
  check [expr {[file exists $again/$name] && [read_bytes $again/$name] eq [read_bytes $out/$name]}] \
    "repair: $name is the same at one and two threads"
}

# NOTHING TO REPAIR
set out $work_dir/empty
optimize $export $out swap --repair-only
check [expr {[kinds $out] eq ""}] "empty: no change is made"
check [expr {[file exists $out/obligations.tsv] && [llength [rows_written $out/obligations.tsv]] == 0}] \
  "empty: obligations.tsv has no row"

finish
