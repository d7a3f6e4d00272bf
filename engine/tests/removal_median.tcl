source [file join [file dirname [info script]] harness.tcl]

# FIXTURE
# A chain of 110 inverters 5 um apart gives 110 two-pin nets with 1 fF of
# wire each, 0.2 fF per um of span. Apart from them, drv (BUFx2_ASAP7_75t_SL)
# at (0, 0) drives buffer b at (1, 0), and b drives two inputs of a memory
# at (40, 30), with 0.3 and 0.6 fF of wire (median_wire/case.tcl). The
# memory's setup constraint is a constant, so a change of arrival at its
# inputs is a change of slack.
set export [assemble median_wire $work_dir/export]
set inst_map [id_map $export/instances.tsv]
set pin_map [id_map $export/pins.tsv]

# Spans from instance origins, ports left out.
set origin {}
foreach row [read_table $export/instances.tsv] {
  dict set origin [dict get $row inst] [list [dict get $row x] [dict get $row y]]
}
set net_insts {}
foreach row [read_table $export/pins.tsv] {
  if {[dict get $row inst] >= 0 && [dict get $row net] >= 0} {
    dict lappend net_insts [dict get $row net] [dict get $row inst]
  }
}
set wire_cap {}
foreach row [read_table $export/parasitics_slow.tsv] {
  dict set wire_cap [dict get $row net] [dict get $row wire_cap]
}
set spanned 0
set at_median 0
dict for {net insts} $net_insts {
  set xs {}
  set ys {}
  foreach inst [lsort -unique $insts] {
    lassign [dict get $origin $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= 0} continue
  incr spanned
  if {[llength $insts] == 2 && $span >= 4.0 && abs([dict get $wire_cap $net] / $span - 0.2) < 1e-6} {
    incr at_median
  }
}
check [expr {$at_median >= 100 && 2 * $at_median > $spanned}] \
  "fixture: $at_median two-pin nets of 4 um or more at 0.2 fF/um, of $spanned nets with a span"

set out $work_dir/out
optimize $export $out physical
set changes [changed_instances $out $inst_map]
check [expr {[dict exists $changes b] && [lindex [dict get $changes b] 0] eq "remove_buffer"}] "b is removed"

# HAND FIGURE
# The merged net spans drv (0, 0) to the memory (40, 30), 70 um, so its
# late wire is at least 0.2 * 70 = 14.0 fF, against 0.9 fF for the sum of
# the pieces. drv's load goes from 0.3 + 0.533411 (b/A) = 0.833411 fF to
# 14.0 + 2 * 5.0 = 24.0 fF. Its table delays at its 20.0366 ps input
# slew, from OpenSTA 3.1.0:
#   CELL=BUFx2_ASAP7_75t_SL CORNER=slow SLEW=20.0366 LOAD=0.833411 \
#     sta -exit tests/cases/engine/gen/dcalc.tcl    17.9924 rise, 19.8369 fall
#   ... LOAD=24.0                                   68.6830 rise, 60.4807 fall
#   ... LOAD=10.9 (the sum of the pieces)           40.3920 rise, 38.5195 fall
# The wire from drv to b is 0.001 kohm, so the series term is below
# 0.03 ps and left out.
set driver_change [dict create r [expr {68.6830 - 17.9924}] f [expr {60.4807 - 19.8369}]]
set summed_change [dict create r [expr {40.3920 - 17.9924}] f [expr {38.5195 - 19.8369}]]
set input_slew 20.0366

set arrival [timing_values $export func_slow late arrival]
set slew [timing_values $export func_slow late slew]
foreach rf {r f} {
  near [dict get $slew drv/A $rf] $input_slew 0.001 "fixture: drv/A late $rf slew is the one in the table figures"
}

set predicted_file $out/predicted_func_slow.tsv
if {![file exists $predicted_file]} {
  check 0 "optimize writes predicted_func_slow.tsv"
  finish
}
set rows [read_table $predicted_file]
foreach pin {ram/wd_in[0] ram/wd_in[1]} {
  foreach rf {r f} {
    set start [slack_of $rows $pin_map $pin setup late $rf clk start]
    set predicted [slack_of $rows $pin_map $pin setup late $rf clk predicted]
    if {![is_number $start] || ![is_number $predicted]} {
      check 0 "$pin $rf has a predicted setup slack"
      continue
    }
    set tree_wire [expr {[dict get $arrival $pin $rf] - [dict get $arrival b/Y $rf]}]
    set by_hand [expr {[dict get $arrival drv/Y $rf] + [dict get $driver_change $rf] + $tree_wire}]
    set summed [expr {[dict get $arrival drv/Y $rf] + [dict get $summed_change $rf] + $tree_wire}]
    set predicted_arrival [expr {[dict get $arrival $pin $rf] - ($predicted - $start)}]
    near $predicted_arrival $by_hand 0.5 \
      "$pin $rf late arrival with the merged wire at 0.2 fF/um of span (the sum of the pieces would give [format %.4f $summed])"
  }
}

finish
