source [file join [file dirname [info script]] harness.tcl]

# FIXTURE
# BUFx2 bh (RVT) drives rh/D over 0.4 kohm and 30 fF, and rh/D holds by
# 0.98 ps (fall) at func_fast. OpenSTA 3.1.0 gives rh/D a slew of
# 251.79 ps at func_slow and 207.48 ps with bh at LVT, so a target of
# 230 ps is within reach, but hold at func_fast falls to -5.89 ps:
#   CASE_DIR=tests/cases/engine/victims CORNER=fast EDITS="bh BUFx2_ASAP7_75t_L" \
#     sta -no_splash -exit tests/cases/engine/gen/slacks.tcl
set export [assemble victims $work_dir/export]
set inst_map [id_map $export/instances.tsv]
set pin_map [id_map $export/pins.tsv]
near [slack_of [read_table $export/checks_func_fast.tsv] $pin_map rh/D hold early f clk slack] 0.9836 0.001 \
  "fixture: rh/D hold fall at func_fast"
set file [write_obligations $work_dir/hold.txt {{func_slow rh/D slew - 230}}]

# REFUSED
set out $work_dir/refused
optimize $export $out swap --obligations $file
foreach {key value} {obligations 1 obligations_unmet 1 vt_lower 0} {
  set got [summary_value $out $key]
  check [expr {$got eq $value}] "refused: summary has $key $value (got '$got')"
}
set changes [changed_instances $out $inst_map]
check [expr {![dict exists $changes bh]}] "refused: bh is not changed"
expect_obligation $out {func_slow rh/D slew} {status unmet reason no_slack repair - start 251.7903
  predicted {251.7903 0.001}} refused
set predicted [slack_of [rows_written $out/predicted_func_fast.tsv] $pin_map rh/D hold early f clk predicted]
near $predicted 0.9836 0.001 "refused: rh/D hold fall at func_fast is predicted where it was"

# NO HOLD CHECK
# With rh/D's hold rows taken out of the export, the same lowering is kept.
set free $work_dir/no_hold
file delete -force $free
file copy $export $free
foreach scene {func_slow func_fast} {
  lassign [table_parts $free/checks_$scene.tsv] header columns rows
  set rh_d [lindex [dict filter $pin_map value rh/D] 0]
  set rows [lmap row $rows {
    if {[lindex $row 0] eq $rh_d && [lindex $row 1] eq "hold"} continue
    set row
  }]
  write_table $free/checks_$scene.tsv $header $columns $rows
}
reseal $free
set out $work_dir/kept
optimize $free $out swap --obligations $file
set changes [changed_instances $out $inst_map]
set bh [expr {[dict exists $changes bh] ? [dict get $changes bh] : "unchanged"}]
check [expr {$bh eq {vt_lower BUFx2_ASAP7_75t_L}}] "kept: bh is lowered to LVT without the hold check ($bh)"
expect_obligation $out {func_slow rh/D slew} {status met reason - repair bh} kept

finish
