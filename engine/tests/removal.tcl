source [file join [file dirname [info script]] harness.tcl]

# FIXTURE
# The driver drv (BUFx4_ASAP7_75t_SL) reaches the repeater rep
# (BUFx6f_ASAP7_75t_SL) over 30 um of wire, and rep feeds six memory inputs
# along a 40 um trunk. The memory's setup constraint is a constant 50 ps, so
# a change of arrival is a change of slack.
set export [assemble removal $work_dir/export]
set inst_map [id_map $export/instances.tsv]
set pin_map [id_map $export/pins.tsv]
set net_map [id_map $export/nets.tsv]

set out $work_dir/out
optimize $export $out physical

set found ""
foreach row [read_table $out/changes.tsv] {
  if {[resolve $inst_map [dict get $row inst]] eq "rep"} {
    set found [list [dict get $row kind] [resolve $net_map [dict get $row other]]]
  }
}
check [expr {$found eq {remove_buffer n_a}}] "rep is removed, keeping its input net n_a (got '$found')"

# HAND FIGURE
# From wires.spef, the wire left in series with the whole tree:
#   R = 30 um * 0.0323 kohm/um = 0.969 kohm
#   C = 3.0 (far half of the 6 fF wire) + 8.0 (trunk) + 1.2 (stubs)
#       + 6 * 5.0 (memory inputs) = 42.2 fF, so R * C = 40.89 ps
# The driver's table delay at its lumped load before (7.2008 fF) and after
# (45.1998 fF), at its 20 ps input slew, from OpenSTA 3.1.0 with
#   set_input_transition 20.0014 [get_ports a]; set_load LOAD [get_ports y]
#   report_dcalc -from u1/A -to u1/Y -digits 4   (BUFx4_ASAP7_75t_SL, SS)
# is 31.3257 -> 73.2559 ps rising and 33.5361 -> 67.6508 ps falling. Each
# memory input then moves by the driver's change plus R * C, less the old
# wire delay to rep and rep's own delay, both from the exported arrivals.
#
# OPENSTA AFTER THE REMOVAL
#   CASE_DIR=tests/cases/engine/removal CORNER=slow AFTER=1 sta -exit tests/cases/engine/gen/slacks.tcl
# times after.v with after.spef. The lumped driver load ignores the
# shielding of the 0.969 kohm wire, so the estimate is pessimistic against
# these figures, but it must never be optimistic. Without the series wire
# it would be about 35 ps smaller and below OpenSTA.
set arrival {}
foreach row [read_table $export/timing_func_slow.tsv] {
  if {[dict get $row el] eq "late"} {
    dict set arrival [resolve $pin_map [dict get $row pin]] [dict get $row rf] [dict get $row arrival]
  }
}
set series [expr {0.969 * (3.0 + 8.0 + 1.2 + 30.0)}]
set driver_change [dict create r [expr {73.2559 - 31.3257}] f [expr {67.6508 - 33.5361}]]
# PIN RF SLACK_BEFORE SLACK_AFTER
set opensta {
  {ram/wd_in[5] r 336.3357 324.7246}
  {ram/wd_in[5] f 336.7592 328.1785}
  {ram/wd_in[0] r 354.6282 343.0622}
  {ram/wd_in[0] f 355.0923 345.9550}
}

set predicted_file $out/predicted_func_slow.tsv
if {![file exists $predicted_file]} {
  check 0 "optimize writes predicted_func_slow.tsv"
  finish
}
set rows [read_table $predicted_file]
foreach entry $opensta {
  lassign $entry pin rf before after
  set wire [expr {[dict get $arrival rep/A $rf] - [dict get $arrival drv/Y $rf]}]
  set repeater [expr {[dict get $arrival rep/Y $rf] - [dict get $arrival rep/A $rf]}]
  set by_hand [expr {[dict get $driver_change $rf] + $series - $wire - $repeater}]
  set start [slack_of $rows $pin_map $pin setup late $rf clk start]
  set predicted [slack_of $rows $pin_map $pin setup late $rf clk predicted]
  if {![is_number $start] || ![is_number $predicted]} {
    check 0 "$pin $rf has a predicted setup slack"
    continue
  }
  set loss [expr {$start - $predicted}]
  near $loss $by_hand 4.0 "$pin $rf slack lost by the removal, against the hand figure"
  set actual [expr {$before - $after}]
  check [expr {$loss >= $actual - 1.0}] \
    "$pin $rf estimate [format %.2f $loss] ps is not optimistic against OpenSTA's [format %.2f $actual] ps"
}

finish
