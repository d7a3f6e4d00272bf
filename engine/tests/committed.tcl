source [file join [file dirname [info script]] harness.tcl]

# FIXTURE
# The floors case: a swap of s1 takes re/D from +4.01 ps of setup to about
# -6.8 ps at func_slow, h1 and h2 hold a memory input at +2.01 ps, within the
# hold route margin, hi is dont-touch, and the cone f1 -> f2 -> f3 has over
# 260 ps. A copy lets f3 take INVx2_ASAP7_75t_SL, an upsize that costs
# 0.0146 um2 and that only the area freed by an earlier removal can pay for.
set export [assemble floors $work_dir/export]
set inst_map [id_map $export/instances.tsv]
set upsized $work_dir/upsized
file copy $export $upsized
check [expr {[rewrite $upsized/candidates.tsv "\n2\tINVx1_ASAP7_75t_SL,INVx1_ASAP7_75t_R\t" \
  "\n2\tINVx1_ASAP7_75t_SL,INVx1_ASAP7_75t_R,INVx2_ASAP7_75t_SL\t"] == 1}] "fixture: f3 may take INVx2_ASAP7_75t_SL in the copy"
reseal $upsized

proc committed_file {name lines} {
  global work_dir
  set path $work_dir/$name.txt
  set channel [open $path w]
  puts $channel "# line, kind, instance, from, to, other"
  foreach line $lines {
    puts $channel [join $line \t]
  }
  close $channel
  return $path
}

# committed.tsv as a dict by line: {kind inst status reason detail}
proc committed_rows {out} {
  set rows {}
  if {![file exists $out/committed.tsv]} {
    check 0 "optimize writes committed.tsv in $out"
    return $rows
  }
  foreach row [read_table $out/committed.tsv] {
    dict set rows [dict get $row line] [list [dict get $row kind] [dict get $row inst] [dict get $row status] \
      [dict get $row reason] [dict get $row detail]]
  }
  return $rows
}

proc row_of {rows line} {
  expr {[dict exists $rows $line] ? [dict get $rows $line] : {}}
}

# The change-list line that changes.tsv gives each instance, or "none".
proc committed_column {out} {
  set lines {}
  if {![file exists $out/changes.tsv]} {
    return $lines
  }
  foreach row [read_table $out/changes.tsv] {
    dict set lines [dict get $row inst] [expr {[dict exists $row committed] ? [dict get $row committed] : "none"}]
  }
  return $lines
}

# SWAP PHASE
# s1's raise breaks re/D and hi is dont-touch, so both are refused with the
# reason; f1's raise fits and is applied, and f2 and f3 are still raised by
# the engine around it.
set swap_lines [committed_file swap {
  {3 swap s1 INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_R -}
  {5 swap hi INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_R -}
  {7 swap f1 INVx2_ASAP7_75t_SL INVx2_ASAP7_75t_R -}
}]
set out $work_dir/swap
optimize $export $out swap --committed $swap_lines
set rows [committed_rows $out]
check [expr {[dict size $rows] == 3}] "swap: committed.tsv has a row for each of the 3 lines ([dict size $rows])"
lassign [row_of $rows 3] kind inst status reason detail
check [expr {$inst eq "s1" && $status eq "refused" && $reason eq "no_slack"}] "swap: line 3 on s1 is refused for no_slack ($status $reason)"
check [string match "func_slow setup re/D clk*" $detail] "swap: line 3 names the check that has no room ($detail)"
lassign [row_of $rows 5] kind inst status reason detail
check [expr {$inst eq "hi" && $status eq "refused" && $reason eq "dont_touch"}] "swap: line 5 on dont-touch hi is refused as dont_touch ($status $reason)"
lassign [row_of $rows 7] kind inst status reason detail
check [expr {$kind eq "swap" && $inst eq "f1" && $status eq "applied" && $reason eq "-"}] "swap: line 7 on f1 is applied ($status $reason)"
set lines [committed_column $out]
check [expr {[dict exists $lines f1] && [dict get $lines f1] eq "7"}] "swap: changes.tsv gives f1 its line 7 ([expr {[dict exists $lines f1] ? [dict get $lines f1] : {no row}}])"
check [expr {![dict exists $lines s1] && ![dict exists $lines hi]}] "swap: the refused lines change nothing"
check [expr {[dict exists $lines f2] && [dict get $lines f2] eq "-" && [dict exists $lines f3] && [dict get $lines f3] eq "-"}] \
  "swap: the engine raises f2 and f3 itself, with no line"
check [expr {[summary_value $out committed] == 3 && [summary_value $out committed_applied] == 1}] \
  "swap: the summary counts 3 committed changes, 1 applied"

# PHYSICAL PHASE, AREA
# The upsize alone would push the area over the start.
set out $work_dir/area
optimize $upsized $out physical --committed [committed_file area {
  {2 upsize f3 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL -}
}]
lassign [row_of [committed_rows $out] 2] kind inst status reason detail
check [expr {$inst eq "f3" && $status eq "refused" && $reason eq "area"}] "area: the upsize of f3 alone is refused for area ($status $reason $detail)"

# PHYSICAL PHASE, FILE ORDER
# The removal of f2 comes first and pays for the upsize. h1 sits in the cone
# of a hold check within the route margin.
set physical_lines [committed_file physical {
  {1 remove_buffer f2 BUFx2_ASAP7_75t_SL - f1_y}
  {2 upsize f3 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL -}
  {4 remove_buffer h1 BUFx2_ASAP7_75t_SL - -}
}]
set out $work_dir/physical
optimize $upsized $out physical --committed $physical_lines
set rows [committed_rows $out]
lassign [row_of $rows 1] kind inst status reason detail
check [expr {$kind eq "remove_buffer" && $inst eq "f2" && $status eq "applied"}] "physical: line 1 removes f2 ($status $reason $detail)"
lassign [row_of $rows 2] kind inst status reason detail
check [expr {$kind eq "upsize" && $inst eq "f3" && $status eq "applied"}] "physical: line 2 upsizes f3 on the area that line 1 freed ($status $reason $detail)"
lassign [row_of $rows 4] kind inst status reason detail
check [expr {$inst eq "h1" && $status eq "refused" && $reason eq "no_slack"}] "physical: line 4 on hold buffer h1 is refused for no_slack ($status $reason)"
check [string match "func_fast hold ram/wd_in*within the route margin" $detail] "physical: line 4 names the hold check within the route margin ($detail)"
set lines [committed_column $out]
check [expr {[dict exists $lines f2] && [dict get $lines f2] eq "1"}] "physical: changes.tsv gives the removal of f2 its line 1"

# NEVER UNDONE
# Left to itself the engine resizes f3 down again, which saves leakage.
set changes [changed_instances $out $inst_map]
check [expr {[dict exists $changes f3] && [dict get $changes f3] eq {upsize INVx2_ASAP7_75t_SL}}] \
  "never undone: f3 ends as the committed upsize to INVx2_ASAP7_75t_SL ([expr {[dict exists $changes f3] ? [dict get $changes f3] : {no row}}])"
check [expr {[dict exists $lines f3] && [dict get $lines f3] eq "2"}] "never undone: changes.tsv gives f3 its line 2"
# A row of changes.tsv keeps a cell's first change, so the state itself is
# read back: replaying changes.tsv must give the predicted files exactly.
set replayed $work_dir/physical_replayed
set result [run_engine replay --export $upsized --changes $out/changes.tsv --out $replayed]
foreach scene [scenes_of $upsized] {
  set name predicted_$scene.tsv
  check [expr {[file exists $replayed/$name] && [file exists $out/$name] && [read_bytes $replayed/$name] eq [read_bytes $out/$name]}] \
    "never undone: $name equals a replay of changes.tsv"
}
near [summary_value $out leakage_predicted] [output_value $result leakage_predicted] 0.01 \
  "never undone: the predicted leakage is that of changes.tsv replayed"
set plain $work_dir/plain
optimize $upsized $plain physical
set changes [changed_instances $plain $inst_map]
check [expr {![dict exists $changes f3] || [lindex [dict get $changes f3] 0] ne "upsize"}] \
  "fixture: without the committed file the engine does not upsize f3"

# DETERMINISM
foreach {label export_folder phase file} [list swap $export swap $swap_lines physical $upsized physical $physical_lines] {
  set outputs {}
  foreach threads {1 3} {
    set out $work_dir/${label}_threads$threads
    file delete -force $out
    run_engine optimize --export $export_folder --out $out --phase $phase --threads $threads --committed $file
    set text {}
    foreach name {changes.tsv committed.tsv left_alone.tsv} {
      append text [expr {[file exists $out/$name] ? [read_bytes $out/$name] : "missing $name"}]
    }
    lappend outputs $text
  }
  check [expr {[lindex $outputs 0] eq [lindex $outputs 1] && [string first missing [lindex $outputs 0]] < 0}] \
    "deterministic: $label phase gives the same changes, committed and left_alone files at 1 and 3 threads"
}

# NO LINES
set out $work_dir/empty
optimize $export $out swap --committed [committed_file empty {}]
check [expr {[file exists $out/committed.tsv] && [llength [read_table $out/committed.tsv]] == 0}] \
  "an empty committed file gives committed.tsv with its column line alone"

finish
