source [file join [file dirname [info script]] harness.tcl]

# SWAP OF U1
# Only u1 may change, so the engine must move its own arc, the load of b1
# and the slew into u2 for one swap.
set export [assemble chain $work_dir/export]
set out $work_dir/out
optimize $export $out swap
set inst_map [id_map $export/instances.tsv]

set changes [changed_instances $out $inst_map]
check [expr {[dict exists $changes u1] && [dict get $changes u1] eq {swap INVx1_ASAP7_75t_R}}] \
  "u1 is swapped to INVx1_ASAP7_75t_R"
check [expr {[dict size $changes] == 1}] "no other instance changes"

# PREDICTED SLACKS
# OpenSTA 3.1.0 after the swap, with the case's SPEF:
#   CASE_DIR=tests/cases/engine/chain CORNER=slow|fast EDITS="u1 INVx1_ASAP7_75t_R" \
#     sta -exit tests/cases/engine/gen/slacks.tcl
expect_slacks $export $out {
  {func_slow r2/D setup late r clk 138.9093}
  {func_slow r2/D setup late f clk 150.6721}
  {func_slow r2/D hold early r clk 136.1267}
  {func_slow r2/D hold early f clk 121.5999}
  {func_fast r2/D setup late r clk 219.0043}
  {func_fast r2/D setup late f clk 224.6148}
  {func_fast r2/D hold early r clk 64.4599}
  {func_fast r2/D hold early f clk 54.0448}
  {func_slow q output_setup late r clk 186.7306}
} 1.0

# LEAKAGE
# report_power -digits 8 in the same runs, before and after the swap.
near [summary_value $out leakage_start] 12353.804 [expr {0.005 * 12353.804}] "leakage_start"
near [summary_value $out leakage_predicted] 9863.842 [expr {0.005 * 9863.842}] "leakage_predicted"
set saving ""
foreach row [read_table $out/changes.tsv] {
  if {[resolve $inst_map [dict get $row inst]] eq "u1"} {
    set saving [dict get $row saving]
  }
}
near $saving [expr {12353.804 - 9863.842}] 25.0 "saving of the u1 swap in pW"

finish
