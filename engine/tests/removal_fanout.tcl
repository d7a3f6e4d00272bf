source [file join [file dirname [info script]] harness.tcl]

# FIXTURE
# drv (BUFx4_ASAP7_75t_SL) drives buffer b and the D inputs of eight
# registers. b drives 24 more registers in fanout_32 and 25 in fanout_33
# (fanout_32/case.tcl), so removing b leaves drv with 32 or 33 loads. Every
# wire is 0.3 fF behind 0.02 kohm and every cell sits within 10 um of drv.
# At func_slow b/Y carries 20.6 fF against its 92.16 fF limit with 106 ps
# of slew against 320 ps, and the tightest check is a hold at +112 ps at
# func_fast. The one extra register of fanout_33 adds 0.82 fF, so slack,
# slew and capacitance are the same story in both cases, and fanout_32's
# removal shows that none of them refuses it.

# Input pins of the merged net: drv's loads other than b/A, and b's loads.
proc merged_loads {export} {
  set net_of {}
  foreach row [read_table $export/pins.tsv] {
    dict set net_of [dict get $row name] [dict get $row net]
  }
  set count 0
  foreach row [read_table $export/pins.tsv] {
    if {[dict get $row dir] ne "in" || [dict get $row name] eq "b/A"} continue
    if {[dict get $row net] in [list [dict get $net_of b/A] [dict get $net_of b/Y]]} {
      incr count
    }
  }
  return $count
}

proc check_fixture {export loads} {
  set inst_map [id_map $export/instances.tsv]
  set case [file tail [file dirname $export]]
  set count [merged_loads $export]
  check [expr {$count == $loads}] "$case fixture: the merged net has $count loads, expected $loads"

  set removable ""
  foreach row [read_table $export/candidates.tsv] {
    if {[resolve $inst_map [dict get $row inst]] eq "b"} {
      set removable "[dict get $row removable] [dict get $row reason]"
    }
  }
  check [expr {$removable eq "buffer -"}] "$case fixture: b is a removable buffer with no reason ($removable)"

  # Half of every limit leaves room for drv taking on b's whole tree.
  set worst 0.0
  foreach scene {func_slow func_fast} {
    foreach row [read_table $export/electrical_$scene.tsv] {
      set worst [expr {max($worst, [dict get $row value] / [dict get $row limit])}]
    }
  }
  check [expr {$worst < 0.5}] "$case fixture: no pin above half its limit (worst [format %.3f $worst])"

  set tightest ""
  foreach scene {func_slow func_fast} {
    foreach row [read_table $export/checks_$scene.tsv] {
      set slack [dict get $row slack]
      if {$tightest eq "" || $slack < $tightest} {
        set tightest $slack
      }
    }
  }
  check [expr {[is_number $tightest] && $tightest > 100.0}] \
    "$case fixture: every check has more than 100 ps of slack (tightest $tightest ps)"
  return $inst_map
}

# The reason and detail of one instance in left_alone.tsv.
proc left_alone_entry {out_dir inst_map inst} {
  foreach row [read_table $out_dir/left_alone.tsv] {
    if {[resolve $inst_map [dict get $row inst]] eq $inst} {
      return [list [dict get $row reason] [dict get $row detail]]
    }
  }
  return {}
}

# 32 LOADS
set export [assemble fanout_32 $work_dir/fanout_32/export]
set inst_map [check_fixture $export 32]
set out $work_dir/fanout_32/out
optimize $export $out physical
set changes [changed_instances $out $inst_map]
check [expr {[dict exists $changes b] && [lindex [dict get $changes b] 0] eq "remove_buffer"}] \
  "fanout_32: b is removed, leaving 32 loads on drv's net"
check [expr {[left_alone_entry $out $inst_map b] eq ""}] "fanout_32: b is not in left_alone.tsv"

# 33 LOADS
set export [assemble fanout_33 $work_dir/fanout_33/export]
set inst_map [check_fixture $export 33]
set out $work_dir/fanout_33/out
optimize $export $out physical
set changes [changed_instances $out $inst_map]
check [expr {![dict exists $changes b]}] "fanout_33: b is not removed, since drv's net would have 33 loads"
lassign [left_alone_entry $out $inst_map b] reason detail
check [expr {$reason eq "electrical"}] "fanout_33: b is left alone for electrical (got '$reason')"
check [regexp -nocase {max_fanout} $detail] "fanout_33: the detail names max_fanout (got '$detail')"

finish
