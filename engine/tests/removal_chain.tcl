source [file join [file dirname [info script]] harness.tcl]

# FIXTURE
# drv (BUFx4_ASAP7_75t_SL) reaches b1 over R1 = 0.5 kohm, b1 reaches b2
# over R2 = 0.3 kohm, and b2 drives three memory inputs through a 7.5 fF
# tree (chain_resistance/wires.spef). Both buffers are removable. The
# memory's setup constraint is a constant, so a change of arrival at its
# inputs is a change of slack.
set export [assemble chain_resistance $work_dir/export]
set inst_map [id_map $export/instances.tsv]
set pin_map [id_map $export/pins.tsv]
check [expr {[llength [read_table $export/nets.tsv]] < 100}] "fixture: fewer than 100 nets, so the late wire is the sum of the pieces"

set out $work_dir/out
optimize $export $out physical
set changes [changed_instances $out $inst_map]
foreach inst {b1 b2} {
  check [expr {[dict exists $changes $inst] && [lindex [dict get $changes $inst] 0] eq "remove_buffer"}] \
    "$inst is removed"
}

# HAND FIGURE
# After both removals the wire from drv to b2's input holds R1 + R2, in
# series with b2's whole tree: 7.5 fF of wire and 3 * 5 fF of memory
# inputs, 22.5 fF. Each tree load gains (0.5 + 0.3) * 22.5 = 18.0 ps over
# its start wire delay from b2/Y. With R2 alone it would be 6.75 ps.
# drv's load goes from 2.0 + 0.53341 (b1/A) = 2.53341 fF to the sum of the
# pieces and the tree pins, 2.0 + 0.2 + 7.5 + 15.0 = 24.7 fF. Its table
# delays at its 20.0014 ps input slew, from OpenSTA 3.1.0:
#   CELL=BUFx4_ASAP7_75t_SL CORNER=slow SLEW=20.0014 LOAD=2.53341 \
#     sta -exit tests/cases/engine/gen/dcalc.tcl    25.4817 rise, 28.1056 fall
#   ... LOAD=24.7                                   50.9409 rise, 50.0613 fall
# Left out are the replaced wires' own delays to b1/A and b2/A (0.48 ps
# together) and b1's merge as seen at b2/A (0.5 kohm * 0.733 fF, 0.37 ps).
# The 1 ps tolerance covers an estimate that keeps them.
set series [expr {(0.5 + 0.3) * (7.5 + 3 * 5.0)}]
set driver_change [dict create r [expr {50.9409 - 25.4817}] f [expr {50.0613 - 28.1056}]]
set input_slew 20.0014

# OPENSTA AFTER THE REMOVALS
#   CASE_DIR=tests/cases/engine/chain_resistance CORNER=slow AFTER=1 sta -exit tests/cases/engine/gen/slacks.tcl
# times after.v with after.spef, the same wires joined at the removed
# cells. The estimate must not be optimistic against it.
# PIN RF SLACK_BEFORE SLACK_AFTER
set opensta {
  {ram/wd_in[0] r 823.6303 871.6757}
  {ram/wd_in[0] f 827.3217 872.3317}
  {ram/wd_in[1] r 822.2427 870.4729}
  {ram/wd_in[1] f 825.9412 871.1407}
}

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
foreach entry $opensta {
  lassign $entry pin rf before after
  set start [slack_of $rows $pin_map $pin setup late $rf clk start]
  set predicted [slack_of $rows $pin_map $pin setup late $rf clk predicted]
  if {![is_number $start] || ![is_number $predicted]} {
    check 0 "$pin $rf has a predicted setup slack"
    continue
  }
  near $start $before 0.001 "$pin $rf start slack is OpenSTA's"
  set tree_wire [expr {[dict get $arrival $pin $rf] - [dict get $arrival b2/Y $rf]}]
  set by_hand [expr {[dict get $arrival drv/Y $rf] + [dict get $driver_change $rf] + $tree_wire + $series}]
  set predicted_arrival [expr {[dict get $arrival $pin $rf] - ($predicted - $start)}]
  near $predicted_arrival $by_hand 1.0 "$pin $rf late arrival after both removals, against the hand figure with R1 + R2 in series"
  check [expr {$predicted <= $after + 1.0}] \
    "$pin $rf predicted slack [format %.2f $predicted] ps is not optimistic against OpenSTA's [format %.2f $after] ps"
}

finish
