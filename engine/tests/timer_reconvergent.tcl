source [file join [file dirname [info script]] harness.tcl]

# SWAP OF U1
# u1 drives both u2 and u3, which meet again at the NAND2 u4 in front of r2.
# The endpoint must move once by the later branch, not by the sum of both.
set export [assemble reconvergent $work_dir/export]
set out $work_dir/out
optimize $export $out swap
set inst_map [id_map $export/instances.tsv]

set changes [changed_instances $out $inst_map]
check [expr {[dict exists $changes u1] && [dict get $changes u1] eq {swap INVx1_ASAP7_75t_R}}] \
  "u1 is swapped to INVx1_ASAP7_75t_R"

# PREDICTED SLACKS
# OpenSTA 3.1.0 after the swap:
#   CASE_DIR=tests/cases/engine/reconvergent CORNER=slow|fast EDITS="u1 INVx1_ASAP7_75t_R" \
#     sta -exit tests/cases/engine/gen/slacks.tcl
# Setup at r2/D rising falls from 111.7923 to 92.1443 ps at func_slow.
expect_slacks $export $out {
  {func_slow r2/D setup late r clk 92.1443}
  {func_slow r2/D setup late f clk 130.8371}
  {func_slow r2/D hold early r clk 174.6906}
  {func_slow r2/D hold early f clk 137.0219}
  {func_fast r2/D setup late r clk 202.3532}
  {func_fast r2/D setup late f clk 209.8688}
  {func_fast r2/D hold early r clk 77.5579}
  {func_fast r2/D hold early f clk 67.2059}
} 1.0

near [summary_value $out leakage_predicted] 12929.799 [expr {0.005 * 12929.799}] "leakage_predicted"

finish
