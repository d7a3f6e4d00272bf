set test_name cap_limit
source [file join [file dirname [info script]] harness.tcl]
source [file join [file dirname [info script]] fixture_support.tcl]
require_tiny

set folder [fresh_dir cap_limit]
file mkdir $folder
set start $tiny_results/6_final.odb
set start_sum [tympanum::sha256 $start]

lassign [run_command export [concat [fixture_options] [list -out $folder/start]]] status message
expect {$status == 0} "the start exports ($message)"
set export $folder/start/export

# MERGED NETS
# For each removal that the engine makes on the start, the capacitance of
# the merged net at each corner: both nets, pins and wire, less the buffer's
# own input pin.
set net_names {}
set net_drivers {}
foreach row [tympanum::table_read $export/nets.tsv] {
  dict set net_names [dict get $row net] [dict get $row name]
  dict set net_drivers [dict get $row net] [dict get $row driver]
}
set pin_rows {}
set instance_pins {}
foreach row [tympanum::table_read $export/pins.tsv] {
  dict set pin_rows [dict get $row pin] $row
  dict lappend instance_pins [dict get $row inst] $row
}
set instance_ids {}
foreach row [tympanum::table_read $export/instances.tsv] {
  dict set instance_ids [dict get $row name] [dict get $row inst]
}
set pin_caps {}
foreach row [tympanum::table_read $export/libpins.tsv] {
  if {[dict get $row dir] ne "in"} continue
  dict set pin_caps [dict get $row master] [dict get $row corner] [dict get $row pin] \
    [expr {max([dict get $row cap_rise], [dict get $row cap_fall])}]
}
set net_caps {}
foreach corner {slow fast} {
  foreach row [tympanum::table_read $export/parasitics_$corner.tsv] {
    dict set net_caps $corner [dict get $row net] [expr {[dict get $row pin_cap] + [dict get $row wire_cap]}]
  }
}

set chosen ""
set merged 0.0
foreach change [fixture_physical_set $export $folder/physical] {
  if {[dict get $change kind] ne "remove_buffer"} continue
  set buffer [dict get $change inst]
  set input ""
  set output ""
  foreach pin [dict get $instance_pins [dict get $instance_ids $buffer]] {
    if {[dict get $pin dir] eq "in"} { set input $pin } else { set output $pin }
  }
  set driver [dict get $net_drivers [dict get $input net]]
  if {$driver < 0 || [dict get $pin_rows $driver inst] < 0} continue
  set worst 0.0
  foreach corner {slow fast} {
    set own [dict get $pin_caps [dict get $change from] $corner [file tail [dict get $input name]]]
    set total [expr {[dict get $net_caps $corner [dict get $input net]] + [dict get $net_caps $corner [dict get $output net]] - $own}]
    set worst [expr {max($worst, $total)}]
  }
  if {$worst > $merged} {
    set merged $worst
    set chosen [list $buffer [dict get $pin_rows $driver name]]
  }
}
lassign $chosen buffer driver
expect {$buffer ne ""} "the engine removes $buffer on the start, which merges [format %.2f $merged] fF onto $driver"
if {$buffer eq ""} {
  finish_test
}

# FIXTURE
# The Liberty limits are 46 fF and more, beyond any net of the tiny block, so
# the SDC sets one limit for the design 1 fF above the merged net.
set limit [format %.2f [expr {$merged + 1.0}]]
set line "set_max_capacitance $limit \[current_design\]"
set options [fixture_options -mode [fixture_sdc $folder cap [dict create func [list $line] lowrate [list $line]]]]
lassign [run_command export [concat $options [list -out $folder/fixture]]] status message
expect {$status == 0} "the fixture exports ($message)"
set fixture_export $folder/fixture/export
set start_limits {}
foreach scene {func_slow func_fast lowrate_slow lowrate_fast} {
  dict set start_limits $scene [export_limits $fixture_export $scene cap]
}
lassign [dict get $start_limits func_fast $driver] driver_limit driver_value
expect {abs($driver_limit - $limit) < 0.01 && $driver_value < 0.9 * $limit} \
  "$driver has the $limit fF limit and [format %.2f $driver_value] fF before the removal"

# ENGINE
# The merged net is estimated under the limit, so the removal is made with no
# margin and refused with the 10% that a physical change must keep.
set kinds {}
foreach margin {0.0 0.10} {
  set removed [lmap change [fixture_physical_set $fixture_export $folder/physical_$margin $margin] { dict get $change inst }]
  set verdict "not reported"
  if {$buffer in $removed} {
    set verdict made
  } else {
    foreach row [tympanum::table_read_any $folder/physical_$margin/left_alone.tsv] {
      if {[dict get $row inst] eq $buffer} { set verdict "[dict get $row reason]: [dict get $row detail]" }
    }
  }
  dict set kinds $margin $verdict
}
expect {[dict get $kinds 0.0] eq "made"} "with no electrical margin the engine removes $buffer ([dict get $kinds 0.0])"
expect {[string match electrical:* [dict get $kinds 0.10]]} "with the 10% margin the removal is refused ([dict get $kinds 0.10])"

# RUNS
# The tool's own run, and one with no margin, in which the reroute decides.
# Neither may end with a new capacitance violation.
proc new_violations {final} {
  global start_limits
  set found {}
  foreach scene [dict keys $start_limits] {
    dict for {pin entry} [export_limits $final $scene cap] {
      lassign $entry limit value
      set was 0.0
      if {[dict exists $start_limits $scene $pin]} { set was [lindex [dict get $start_limits $scene $pin] 1] }
      if {$value > $limit && ($was <= $limit || $value > $was + 0.01)} { lappend found "$scene $pin $value" }
    }
  }
  return $found
}

# The removal's fate in a run: made and kept, reverted with the reason in the
# report, or refused by the run's own engine with its reason.
proc buffer_outcome {out buffer} {
  set changes [regsub -all { +} [tympanum::read_file $out/changes.tcl] { }]
  if {[string first "remove_buffer $buffer " $changes] >= 0} { return removed }
  foreach row [run_rows $out/left_alone.tsv] {
    if {[dict get $row inst] eq $buffer && [dict get $row reason] eq "reverted"} { return "reverted: [dict get $row detail]" }
  }
  foreach row [tympanum::table_read_any $out/engine_pass1_physical/left_alone.tsv] {
    if {[dict get $row inst] eq $buffer} { return "[dict get $row reason]: [dict get $row detail]" }
  }
  return "not reported"
}

lassign [fixture_recover run $options] out status message
expect {$status == 0} "the run ends with a result ($message)"
set obligations {}
if {[file exists $out/engine_pass1_obligations.txt]} {
  set obligations [lsearch -all -inline -regexp [split [tympanum::read_file $out/engine_pass1_obligations.txt] \n] {\t(cap|slew|fanout)\t}]
}
expect {![llength $obligations]} "no electrical limit is handed to the swap round as an obligation ([lindex $obligations 0])"
if {$status == 0} {
  set outcome [buffer_outcome $out $buffer]
  expect {[string match electrical:* $outcome]} "the run leaves $buffer in place for its limit ($outcome)"
  set final [final_export $out]
  expect {$final ne "" && ![llength [new_violations $final]]} "the result has no new capacitance violation ([lrange [new_violations $final] 0 2])"
}

lassign [fixture_recover no_margin [concat $options [list -electrical_margin 0]]] out status message
expect {$status == 0} "the run with no margin ends with a result ($message)"
if {$status == 0} {
  set first [lindex [lsort [glob -nocomplain -directory $out -type d pass1_round*]] 0]
  set applied [lmap entry [tympanum::read_applied $first/applied.tsv] { expr {[dict get $entry status] eq "applied" ? [dict get $entry inst] : [continue]} }]
  expect {$buffer in $applied} "with no margin the first round removes $buffer"
  set routed 0.0
  foreach scene [dict keys $start_limits] {
    set routed [expr {max($routed, [lindex [dict get [export_limits $first/export $scene cap] $driver] 1])}]
  }
  set outcome [buffer_outcome $out $buffer]
  puts "cap_limit: after the reroute $driver carries $routed fF against $limit fF; $buffer: $outcome"
  if {$routed > $limit} {
    expect {[string match "reverted:*" $outcome] && [string first "cap at $driver" $outcome] > 0} \
      "the removal that broke the limit is reverted with it ($outcome)"
  }
  set final [final_export $out]
  expect {$final ne "" && ![llength [new_violations $final]]} "the result has no new capacitance violation ([lrange [new_violations $final] 0 2])"
}
expect {[tympanum::sha256 $start] eq $start_sum} "the start database is unchanged"

finish_test
