source [file join [file dirname [info script]] harness.tcl]

# FIXTURE
# rst_n reaches rs/RESETN through rb, r_inv1 and r_inv2 with no launch clock,
# bounded by set_max_delay -from rst_n 16 alone: 0.95 ps of slack at
# func_slow. A raise of r_inv1 takes it to -2.92 ps, one of r_inv2 to
# -2.59 ps. bq and bqr sit on clocked paths with over 240 ps.
#   CASE_DIR=tests/cases/engine/unclocked CORNER=slow|fast [EDITS="r_inv1 INVx1_ASAP7_75t_R"] \
#     sta -exit tests/cases/engine/gen/slacks.tcl
set export [assemble unclocked $work_dir/export]
set inst_map [id_map $export/instances.tsv]
set pin_map [id_map $export/pins.tsv]
near [slack_of [read_table $export/checks_func_slow.tsv] $pin_map rs/RESETN max_delay late r unclocked@1 slack] \
  0.9480 0.001 "fixture: the unclocked max_delay check at rs/RESETN, func_slow"
set tagged 0
foreach row [read_table $export/timing_func_slow.tsv] {
  if {[resolve $pin_map [dict get $row pin]] in {rst_n r_inv1/Y r_inv2/Y} && [dict get $row tag] eq "unclocked@1"} {
    incr tagged
  }
}
check [expr {$tagged >= 3}] "fixture: the reset path carries the unclocked@1 tag ($tagged rows)"

# SWAP PHASE
set out $work_dir/swap
optimize $export $out swap
set changes [changed_instances $out $inst_map]
foreach inst {r_inv1 r_inv2} {
  check [expr {![dict exists $changes $inst]}] "$inst on the reset path is not raised"
  set detail ""
  foreach row [read_table $out/left_alone.tsv] {
    if {[resolve $inst_map [dict get $row inst]] eq $inst} {
      set detail "[dict get $row reason] [dict get $row detail]"
    }
  }
  check [expr {[string match no_slack* $detail] && [string match *max_delay* $detail]
               && [string match *rs/RESETN* $detail] && [string match *unclocked@1* $detail]}] \
    "$inst is left alone for the unclocked check ($detail)"
}
foreach inst {bq bqr} {
  check [expr {[dict exists $changes $inst] && [dict get $changes $inst] eq {swap BUFx2_ASAP7_75t_R}}] \
    "$inst on a clocked path is raised"
}

# THE RAISE, REPLAYED
# The timer must see the raise break the bound, as OpenSTA does.
set channel [open $out/changes.tsv]
set header [gets $channel]
close $channel
set forced $work_dir/forced/changes.tsv
file mkdir [file dirname $forced]
set channel [open $forced w]
puts $channel $header
puts $channel [join {order kind inst from to other saving signature} \t]
puts $channel [join {1 swap r_inv1 INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_R - 0 -} \t]
close $channel
set result [run_engine replay --export $export --changes $forced --out $work_dir/forced/out --threads 2]
check [expr {[dict get $result status] == 0}] "the forced raise replays"
expect_slacks $export $work_dir/forced/out {
  {func_slow rs/RESETN max_delay late r unclocked@1 -2.9189}
  {func_fast rs/RESETN max_delay late r unclocked@1 3.6808}
} 1.0

finish
