source [file join [file dirname [info script]] harness.tcl]

# FIXTURE
# rl -> drv -> h1 -> h2 -> rc/D, every net a 0.02 kohm, 0.3 fF star. The
# block has 7 nets, far fewer than the 100 that the early wire figure needs,
# so a merged net is timed early with no wire at all. series_hold_tight is
# the same block with 33.5 ps of hold uncertainty, which leaves rc/D at
# +18.55 ps at func_fast: one hold buffer fits under its route margin, two
# do not. Start slacks from OpenSTA 3.1.0:
#   CASE_DIR=tests/cases/engine/series_hold[_tight] CORNER=fast sta -exit tests/cases/engine/gen/slacks.tcl
set route_margin_hold 5.0
set swap_margin 2.0

proc hold_fixture {export start_fall start_rise} {
  set inst_map [id_map $export/instances.tsv]
  set pin_map [id_map $export/pins.tsv]
  check [expr {[llength [read_table $export/nets.tsv]] < 100}] "fixture: fewer than 100 nets, so the early wire is zero"
  foreach row [read_table $export/candidates.tsv] {
    set inst [resolve $inst_map [dict get $row inst]]
    if {$inst in {h1 h2}} {
      check [expr {[dict get $row removable] eq "buffer"}] "fixture: $inst is a removable buffer"
    }
  }
  set checks [read_table $export/checks_func_fast.tsv]
  near [slack_of $checks $pin_map rc/D hold early f clk slack] $start_fall 0.001 "fixture: rc/D hold fall slack at func_fast"
  near [slack_of $checks $pin_map rc/D hold early r clk slack] $start_rise 0.001 "fixture: rc/D hold rise slack at func_fast"
}

# HAND FIGURE
# With both hold buffers gone, drv drives rc/D alone, and the early
# analysis takes no wire and no wire delay. The early arrival at rc/D is
# then drv/A's early arrival plus drv's table delay at rc/D's pin
# capacitance (FF: 0.62135 fF rise, 0.619256 fF fall), at drv/A's early
# input slew (12.8923 ps rise, 13.0749 ps fall), from OpenSTA 3.1.0:
#   CELL=BUFx2_ASAP7_75t_SL CORNER=fast SLEW="12.8923 13.0749" LOAD=0.62135 \
#     sta -exit tests/cases/engine/gen/dcalc.tcl     (rise row: 10.1615 ps)
#   ... LOAD=0.619256                                 (fall row: 10.7692 ps)
# The hold required time at rc/D is fixed, so the predicted arrival is the
# start arrival moved by the predicted change of slack.
set table_delay {r 10.1615 f 10.7692}
set input_slew {r 12.8923 f 13.0749}

set export [assemble series_hold $work_dir/wide]
set inst_map [id_map $export/instances.tsv]
set pin_map [id_map $export/pins.tsv]
hold_fixture $export 52.0505 61.7589
set slews [timing_values $export func_fast early slew]
foreach rf {r f} {
  near [dict get $slews drv/A $rf] [dict get $input_slew $rf] 0.001 "fixture: drv/A early $rf slew is the one in the table figure"
}

set out $work_dir/wide_out
optimize $export $out physical
set changes [changed_instances $out $inst_map]
foreach inst {h1 h2} {
  check [expr {[dict exists $changes $inst] && [lindex [dict get $changes $inst] 0] eq "remove_buffer"}] \
    "wide: $inst is removed with 52 ps of hold slack"
}

set arrivals [timing_values $export func_fast early arrival]
set predicted_file $out/predicted_func_fast.tsv
if {![file exists $predicted_file]} {
  check 0 "optimize writes predicted_func_fast.tsv"
  finish
}
set rows [read_table $predicted_file]
foreach rf {r f} {
  set start [slack_of $rows $pin_map rc/D hold early $rf clk start]
  set predicted [slack_of $rows $pin_map rc/D hold early $rf clk predicted]
  if {![is_number $start] || ![is_number $predicted]} {
    check 0 "wide: rc/D hold $rf has a predicted slack"
    continue
  }
  set arrival [expr {[dict get $arrivals rc/D $rf] + $predicted - $start}]
  set by_hand [expr {[dict get $arrivals drv/A $rf] + [dict get $table_delay $rf]}]
  near $arrival $by_hand 0.5 "wide: rc/D early $rf arrival with both hold buffers removed, against drv's table at rc/D's pin load"
}

# TIGHT HOLD
# Removing both would take rc/D fall to about -0.4 ps. The engine may
# remove one, or none, and whatever it keeps must leave the hold check at
# least the route margin above its floor.
set export [assemble series_hold_tight $work_dir/tight]
set inst_map [id_map $export/instances.tsv]
set pin_map [id_map $export/pins.tsv]
hold_fixture $export 18.5505 28.2589

set out $work_dir/tight_out
optimize $export $out physical
set changes [changed_instances $out $inst_map]
set removed {}
foreach inst {h1 h2} {
  if {[dict exists $changes $inst]} {
    lappend removed $inst
  } else {
    set reason [left_alone_reason $out $inst_map $inst]
    check [expr {$reason eq "no_slack"}] "tight: $inst is left alone for no_slack (got '$reason')"
  }
}
check [expr {[llength $removed] < 2}] "tight: h1 and h2 are not both removed (removed: '$removed')"

set predicted_file $out/predicted_func_fast.tsv
if {![file exists $predicted_file]} {
  check 0 "optimize writes predicted_func_fast.tsv"
  finish
}
set rows [read_table $predicted_file]
foreach rf {r f} {
  set start [slack_of $rows $pin_map rc/D hold early $rf clk start]
  set predicted [slack_of $rows $pin_map rc/D hold early $rf clk predicted]
  if {![is_number $start] || ![is_number $predicted]} {
    check 0 "tight: rc/D hold $rf has a predicted slack"
    continue
  }
  set floor [expr {min($start, $swap_margin)}]
  check [expr {$predicted >= $floor}] "tight: rc/D hold $rf predicted at $predicted ps, not below its floor of $floor ps"
  if {[llength $removed]} {
    check [expr {$predicted >= $floor + $route_margin_hold}] \
      "tight: rc/D hold $rf predicted at $predicted ps keeps the hold route margin over its floor after removing $removed"
  }
}

finish
