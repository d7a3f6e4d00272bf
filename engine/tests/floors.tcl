source [file join [file dirname [info script]] harness.tcl]

# FIXTURE
# re/D meets setup at func_slow by 4.01 ps and ram/wd_in[0] meets hold at
# func_fast by 2.01 ps, both below their route margins. A swap of s1 or s2
# takes re/D to -6.8 or -9.8 ps, and removing h1 or h2 makes the memory
# input earlier. The free cone rf1 -> f1 -> f2 -> f3 -> rf2 has over 260 ps.
# Start slacks from OpenSTA 3.1.0:
#   CASE_DIR=tests/cases/engine/floors CORNER=slow|fast [EDITS="s1 INVx1_ASAP7_75t_R"] \
#     sta -exit tests/cases/engine/gen/slacks.tcl
set export [assemble floors $work_dir/export]
set inst_map [id_map $export/instances.tsv]
set pin_map [id_map $export/pins.tsv]
set checks_slow [read_table $export/checks_func_slow.tsv]
set checks_fast [read_table $export/checks_func_fast.tsv]
near [slack_of $checks_slow $pin_map re/D setup late r clk slack] 4.0125 0.001 "fixture: re/D setup slack at func_slow"
near [slack_of $checks_fast $pin_map ram/wd_in\[0\] hold early f clk slack] 2.0125 0.001 "fixture: ram/wd_in\[0\] hold slack at func_fast"

proc tight_slacks {export out} {
  set pin_map [id_map $export/pins.tsv]
  foreach {scene pin kind el rf floor} {
    func_slow re/D setup late r 4.0125
    func_slow re/D setup late f 21.8615
    func_fast ram/wd_in[0] hold early f 2.0125
    func_fast ram/wd_in[0] hold early r 2.7992
  } {
    set predicted_file $out/predicted_$scene.tsv
    if {![file exists $predicted_file]} {
      check 0 "optimize writes predicted_$scene.tsv"
      continue
    }
    set predicted [slack_of [read_table $predicted_file] $pin_map $pin $kind $el $rf clk predicted]
    check [expr {[is_number $predicted] && $predicted >= $floor - 0.3}] \
      "$scene $pin $kind $rf is predicted at '$predicted', not below its start of $floor"
  }
}

# PHYSICAL PHASE
set out $work_dir/physical
optimize $export $out physical
set changes [changed_instances $out $inst_map]
foreach inst {s1 s2 hi h1 h2} {
  check [expr {![dict exists $changes $inst]}] "physical: $inst on a tight path is not changed"
}
set free 0
dict for {inst change} $changes {
  if {$inst in {f1 f2 f3} && [lindex $change 0] in {resize remove_buffer}} {
    incr free
  }
}
check [expr {$free > 0}] "physical: the free cone keeps at least one resize or removal ($free)"
foreach inst {h1 h2} {
  set reason [left_alone_reason $out $inst_map $inst]
  check [expr {$reason eq "no_slack"}] "physical: hold buffer $inst is left alone for no_slack (got '$reason')"
}
tight_slacks $export $out

# SWAP PHASE
set out $work_dir/swap
optimize $export $out swap
set changes [changed_instances $out $inst_map]
foreach inst {s1 s2} {
  check [expr {![dict exists $changes $inst]}] "swap: $inst on the setup-tight path is not swapped"
  set reason [left_alone_reason $out $inst_map $inst]
  check [expr {$reason eq "no_slack"}] "swap: $inst is left alone for no_slack (got '$reason')"
}
foreach {inst master} {f1 INVx2_ASAP7_75t_R f2 BUFx2_ASAP7_75t_R f3 INVx1_ASAP7_75t_R} {
  check [expr {[dict exists $changes $inst] && [lindex [dict get $changes $inst] 1] eq $master}] \
    "swap: $inst in the free cone goes to $master"
}
tight_slacks $export $out

finish
