source [file join [file dirname [info script]] harness.tcl]

# FIXTURE
# drv (BUFx4_ASAP7_75t_SL) drives two memory inputs directly, wd_in[0]
# over 0.2 kohm and wd_in[1] over 1.2 kohm, and buffer b over 0.6 kohm.
# b drives wd_in[2] and wd_in[3] through 10 fF of wire
# (side_load/wires.spef). The memory's setup constraint is a constant, so a
# change of arrival at its inputs is a change of slack.
set export [assemble side_load $work_dir/export]
set inst_map [id_map $export/instances.tsv]
set pin_map [id_map $export/pins.tsv]
check [expr {[llength [read_table $export/nets.tsv]] < 100}] "fixture: fewer than 100 nets, so the late wire is the sum of the pieces"

set out $work_dir/out
optimize $export $out physical
set changes [changed_instances $out $inst_map]
check [expr {[dict exists $changes b] && [lindex [dict get $changes b] 0] eq "remove_buffer"}] "b is removed"

# HAND FIGURE
# The removal adds b's tree less b's input pin to drv's net:
# 10.0 + 2 * 5.0 - 0.53341 = 19.46659 fF. drv's load goes from
# 2.0 + 2 * 5.0 + 0.53341 = 12.53341 fF to 32.0 fF. Its table delays at
# its 20.0014 ps input slew, from OpenSTA 3.1.0:
#   CELL=BUFx4_ASAP7_75t_SL CORNER=slow SLEW=20.0014 LOAD=12.53341 \
#     sta -exit tests/cases/engine/gen/dcalc.tcl    37.5149 rise, 38.9969 fall
#   ... LOAD=32.0                                   58.8873 rise, 56.3249 fall
# A side load gains that change plus the lesser of its own path resistance
# and b's, times the added capacitance: 0.2 * 19.46659 = 3.8933 ps at
# wd_in[0], and 0.6 * 19.46659 = 11.6800 ps at wd_in[1], whose own 1.2 kohm
# would give twice that.
set added [expr {10.0 + 2 * 5.0 - 0.53341}]
set driver_change [dict create r [expr {58.8873 - 37.5149}] f [expr {56.3249 - 38.9969}]]
set resistance {ram/wd_in[0] 0.2 ram/wd_in[1] 1.2}
set resistance_to_b 0.6
set input_slew 20.0014

# OPENSTA AFTER THE REMOVAL
#   CASE_DIR=tests/cases/engine/side_load CORNER=slow AFTER=1 sta -exit tests/cases/engine/gen/slacks.tcl
# times after.v with after.spef, b's wires joined at its old pins.
# PIN RF SLACK_BEFORE SLACK_AFTER
set opensta {
  {ram/wd_in[0] r 892.9863 875.9904}
  {ram/wd_in[0] f 891.5052 878.7217}
  {ram/wd_in[1] r 887.7370 870.5947}
  {ram/wd_in[1] f 886.3241 873.3706}
  {ram/wd_in[2] r 829.3443 863.1857}
  {ram/wd_in[2] f 834.0231 866.2565}
}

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
  if {[dict exists $resistance $pin]} {
    set path [expr {min([dict get $resistance $pin], $resistance_to_b)}]
    set by_hand [expr {[dict get $driver_change $rf] + $path * $added}]
    near [expr {$start - $predicted}] $by_hand 0.5 "$pin $rf side load's arrival rise, against the driver's change plus $path kohm times the added capacitance"
  }
  check [expr {$predicted <= $after + 1.0}] \
    "$pin $rf predicted slack [format %.2f $predicted] ps is not optimistic against OpenSTA's [format %.2f $after] ps"
}

finish
