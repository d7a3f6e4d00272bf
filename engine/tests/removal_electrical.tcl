source [file join [file dirname [info script]] harness.tcl]

# FIXTURE
# drv (BUFx4_ASAP7_75t_SL) drives buffer b next to it, and register l at
# the far end of three 1.82 kohm, 10 fF segments (slew_limit/wires.spef).
# l/D sees 294.67 ps at func_slow against its 320 ps limit, 92.1%. b drives
# one register over a short wire, so removing it adds about 0.3 fF to the
# net and timing leaves room for it.
set export [assemble slew_limit $work_dir/export]
set inst_map [id_map $export/instances.tsv]
set pin_map [id_map $export/pins.tsv]

set ratio ""
foreach row [read_table $export/electrical_func_slow.tsv] {
  if {[resolve $pin_map [dict get $row pin]] eq "l/D" && [dict get $row kind] eq "slew"} {
    set ratio [expr {[dict get $row value] / [dict get $row limit]}]
  }
}
check [expr {[is_number $ratio] && $ratio > 0.90 && $ratio < 0.95}] \
  "fixture: l/D slew at func_slow is [format %.4f $ratio] of its limit, within 10% and not within 5%"
set candidate ""
foreach row [read_table $export/candidates.tsv] {
  if {[resolve $inst_map [dict get $row inst]] eq "b"} {
    set candidate [dict get $row removable]
  }
}
check [expr {$candidate eq "buffer"}] "fixture: b is a removable buffer"

# DEFAULT MARGIN
set out $work_dir/default
optimize $export $out physical
set changes [changed_instances $out $inst_map]
check [expr {![dict exists $changes b]}] "b on a net with a pin at 92% of its slew limit is not removed"
set reason [left_alone_reason $out $inst_map b]
check [expr {$reason eq "electrical"}] "b is left alone for electrical (got '$reason')"

# SMALLER MARGIN
# The rule is read as following --electrical-margin, whose default is the
# 10%. At 5% l/D is outside it, and the removal must go ahead.
set out $work_dir/margin_5
optimize $export $out physical --electrical-margin 0.05
set changes [changed_instances $out $inst_map]
check [expr {[dict exists $changes b] && [lindex [dict get $changes b] 0] eq "remove_buffer"}] \
  "with --electrical-margin 0.05, b is removed"

finish
