source [file join [file dirname [info script]] harness.tcl]

# FIXTURE
# Victims that no Vt lowering of their driver can meet, at func_slow:
#   rl/D  481 ps, driven by register rr over a long wire
#   rs/D  181 ps, driven by bs, already SLVT
#   ba/Y  30.52 fF of 92.16, a capacitance victim
#   bs/Y  one load, with a fanout row added here (limit 1)
#   ia/A  20 ps, on the input port a's own net
#   bh/A  15 ps, driven by ih, which is dont_touch
#   ra/D  252 ps, which ba at SLVT brings to 181 ps, short of 150
set export [assemble victims $work_dir/export]
set inst_map [id_map $export/instances.tsv]
set_electrical $export func_slow bs/Y fanout 1 1
set file [write_obligations $work_dir/unmet.txt {
  {func_slow rl/D slew - 320}
  {func_slow rs/D slew - 170}
  {func_slow ba/Y cap - 25}
  {func_slow bs/Y fanout - 0}
  {func_slow ia/A slew - 15}
  {func_slow bh/A slew - 10}
  {func_slow ra/D slew - 150}
}]

set out $work_dir/unmet
set result [optimize $export $out swap --obligations $file]
foreach {key value} {obligations 7 obligations_unmet 7 vt_lower 0} {
  set got [summary_value $out $key]
  check [expr {$got eq $value}] "unmet: summary has $key $value (got '$got')"
}
foreach {key reason start} {
  {func_slow rl/D slew} driver_register 480.8471
  {func_slow rs/D slew} driver_slvt 181.1304
  {func_slow ba/Y cap} capacitance 30.5247
  {func_slow bs/Y fanout} fanout 1.0000
  {func_slow ia/A slew} driver_port 20.0404
  {func_slow bh/A slew} driver_dont_touch 14.9567
  {func_slow ra/D slew} prediction_short 251.7903
} {
  expect_obligation $out $key [list status unmet reason $reason repair - start $start predicted [list $start 0.001]] unmet
}
set notes [regexp -all -line -inline -- {^tympanum-engine: obligation not met: .*$} [dict get $result stdout]]
check [expr {[llength $notes] == 7}] "unmet: each unmet obligation is noted on the output ([llength $notes])"

# An unmet victim is held where it is, so bs is not raised.
set changes [changed_instances $out $inst_map]
foreach inst {ba bs} {
  check [expr {![dict exists $changes $inst]}] "unmet: $inst is not changed"
}
set reason [left_alone_reason $out $inst_map bs]
check [expr {$reason eq "electrical"}] "unmet: bs is left alone for electrical (got '$reason')"

# Without the obligations bs is raised.
set out $work_dir/free
optimize $export $out swap
set changes [changed_instances $out $inst_map]
set bs [expr {[dict exists $changes bs] ? [dict get $changes bs] : "unchanged"}]
check [expr {$bs eq {swap BUFx2_ASAP7_75t_R}}] "free: bs is raised to RVT without the obligations ($bs)"

finish
