source [file join [file dirname [info script]] harness.tcl]

set export [assemble two_clock $work_dir/export]
set out $work_dir/out
optimize $export $out swap
set inst_map [id_map $export/instances.tsv]
set pin_map [id_map $export/pins.tsv]

# FIXTURE
# The clk_core arrival at mux/Y is the later one (171.8 ps against 125.3 ps
# rising at func_slow). The clk_rx path runs under a set_max_delay of 179 ps
# with 8.05 ps of slack, and a swap of x_inv adds about 12.6 ps to it, which
# stays hidden under the clk_core arrival.
set mux_tags {}
foreach row [read_table $export/timing_func_slow.tsv] {
  if {[resolve $pin_map [dict get $row pin]] eq "mux/Y" && [dict get $row el] eq "late"} {
    dict set mux_tags [dict get $row tag] [dict get $row worst]
  }
}
check [expr {[dict exists $mux_tags clk_rx@1] && [dict get $mux_tags clk_rx@1] == 0}] \
  "the fixture carries clk_rx@1 at mux/Y as a tag that is not the worst"

# CHANGES
set changes [changed_instances $out $inst_map]
check [expr {![dict exists $changes x_inv]}] "x_inv on the clk_rx side is not changed"
foreach inst {c_inv1 c_inv3} {
  check [expr {[dict exists $changes $inst] && [dict get $changes $inst] eq {swap INVx1_ASAP7_75t_R}}] \
    "$inst on the clk_core side is swapped to INVx1_ASAP7_75t_R"
}

set reason ""
set detail ""
foreach row [read_table $out/left_alone.tsv] {
  if {[resolve $inst_map [dict get $row inst]] eq "x_inv"} {
    set reason [dict get $row reason]
    set detail [dict get $row detail]
  }
}
check [expr {$reason eq "no_slack"}] "x_inv is left alone for no_slack (got '$reason')"
check [expr {[string match *func_slow* $detail] && [string match *max_delay* $detail]}] \
  "the no_slack detail names the max_delay check at func_slow (got '$detail')"

# PREDICTED SLACKS
# OpenSTA 3.1.0 with the two clk_core swaps:
#   CASE_DIR=tests/cases/engine/two_clock CORNER=slow|fast \
#     EDITS="c_inv1 INVx1_ASAP7_75t_R c_inv3 INVx1_ASAP7_75t_R" sta -exit tests/cases/engine/gen/slacks.tcl
# With EDITS="x_inv INVx1_ASAP7_75t_R" instead, the rising max delay at
# func_slow would be -4.5475 ps.
expect_slacks $export $out {
  {func_slow rd/D max_delay late r clk_rx@1 8.0526}
  {func_slow rd/D max_delay late f clk_rx@1 24.8216}
  {func_slow rd/D setup late r clk_core 158.7081}
  {func_slow rd/D setup late f clk_core 193.5066}
  {func_fast rd/D max_delay late r clk_rx@1 89.0554}
  {func_fast rd/D setup late r clk_core 282.8640}
  {func_fast rd/D hold early r clk_core 98.1605}
} 1.0

near [summary_value $out leakage_predicted] 23614.993 [expr {0.005 * 23614.993}] "leakage_predicted"

finish
