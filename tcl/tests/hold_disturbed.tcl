set test_name hold_disturbed
source [file join [file dirname [info script]] harness.tcl]
source [file join [file dirname [info script]] fixture_support.tcl]
require_tiny

set folder [fresh_dir hold_disturbed]
file mkdir $folder
set start $tiny_results/6_final.odb
set start_sum [tympanum::sha256 $start]

lassign [run_command export [concat [fixture_options] [list -out $folder/start]]] status message
expect {$status == 0} "the start exports ($message)"
set export $folder/start/export

# HOLD PATH
# The tightest func_fast hold check whose data arrives through a chain of
# removable buffers, walked back from the D pin.
set pins {}
set pin_ids {}
set inputs {}
foreach row [tympanum::table_read $export/pins.tsv] {
  dict set pins [dict get $row pin] $row
  dict set pin_ids [dict get $row name] [dict get $row pin]
  if {[dict get $row dir] eq "in"} { dict lappend inputs [dict get $row inst] [dict get $row pin] }
}
set drivers {}
set net_names {}
foreach row [tympanum::table_read $export/nets.tsv] {
  dict set drivers [dict get $row net] [dict get $row driver]
  dict set net_names [dict get $row net] [dict get $row name]
}
set instances {}
set instance_rows {}
foreach row [tympanum::table_read $export/instances.tsv] {
  dict set instances [dict get $row inst] $row
  dict set instance_rows [dict get $row name] $row
}
set removable {}
foreach row [tympanum::table_read $export/candidates.tsv] {
  if {[dict get $row removable] eq "buffer" && [dict get $row reason] eq "-"} { dict set removable [dict get $row inst] 1 }
}

proc buffer_chain {pin} {
  global pins drivers instances removable inputs
  set chain {}
  while {1} {
    set driver [dict get $drivers [dict get $pins $pin net]]
    if {$driver < 0} break
    set inst [dict get $pins $driver inst]
    if {$inst < 0 || ![dict exists $removable $inst] || [llength [dict get $inputs $inst]] != 1} break
    lappend chain [dict get $instances $inst name]
    set pin [lindex [dict get $inputs $inst] 0]
  }
  return $chain
}

proc hold_slacks {export scene} {
  set names [tympanum::pin_names $export]
  set found {}
  foreach row [tympanum::table_read $export/checks_$scene.tsv] {
    if {[dict get $row kind] ne "hold" || [dict get $row slack] eq "-"} continue
    set name [dict get $names [dict get $row pin]]
    if {![dict exists $found $name] || [dict get $row slack] < [dict get $found $name]} {
      dict set found $name [dict get $row slack]
    }
  }
  return $found
}

set victim ""
set chain {}
set start_slack 1e9
dict for {name slack} [hold_slacks $export func_fast] {
  if {$slack >= $start_slack} continue
  set found [buffer_chain [dict get $pin_ids $name]]
  if {[llength $found]} {
    lassign [list $name $found $slack] victim chain start_slack
  }
}
expect {$victim ne ""} "a hold check behind removable buffers is found ($victim at $start_slack ps, through $chain)"
if {$victim eq ""} {
  finish_test
}

# FIXTURE
# The capture pin's own hold uncertainty brings the check to about +1 ps at
# func_fast, where the clocks' 5 ps leaves it with tens of ps.
set clock_pin [file dirname $victim]/CLK
set lines {}
foreach mode {func lowrate} {
  set slack [dict get [hold_slacks $export ${mode}_fast] $victim]
  set uncertainty [format %.3f [expr {5.0 + $slack - 1.0}]]
  dict set lines $mode [list "set_clock_uncertainty -hold $uncertainty \[get_pins {$clock_pin}\]"]
}
set modes [fixture_sdc $folder hold $lines]
set options [fixture_options -mode $modes]
lassign [run_command export [concat $options [list -out $folder/fixture]]] status message
expect {$status == 0} "the fixture exports ($message)"
set fixture_export $folder/fixture/export
set fixture_slack [dict get [hold_slacks $fixture_export func_fast] $victim]
expect {$fixture_slack > 0.5 && $fixture_slack < 1.5} "$victim holds by $fixture_slack ps at func_fast in the fixture"
set worst 1e9
foreach scene {func_fast lowrate_fast func_slow lowrate_slow} {
  dict for {name slack} [hold_slacks $fixture_export $scene] { set worst [expr {min($worst, $slack)}] }
}
expect {$worst >= 0} "the fixture is hold-clean in every scene (worst $worst ps)"

# ENGINE
# The engine itself keeps every physical change away from a check this tight.
set physical [fixture_physical_set $fixture_export $folder/physical]
set touched [lmap change $physical { expr {[dict get $change inst] in $chain ? [dict get $change inst] : [continue]} }]
expect {[llength $physical] > 0 && ![llength $touched]} \
  "the engine's own physical set ([llength $physical] changes) leaves the buffers before $victim alone ($touched)"
set refusals {}
foreach row [tympanum::table_read_any $folder/physical/left_alone.tsv] {
  if {[dict get $row inst] in $chain} { lappend refusals "[dict get $row reason]: [dict get $row detail]" }
}
set named [lmap refusal $refusals { expr {[string match no_slack:* $refusal] && [string first "hold $victim " $refusal] > 0 ? 1 : [continue]} }]
expect {[llength $named] == [llength $chain]} "each buffer is refused for the hold check ([lindex $refusals 0])"

# DISTURBED ROUND
# The removal of the buffer next to the D pin is added to the physical set.
# The routed round must find the hold check broken with no noise allowance,
# trace it to the removal and return the buffer, and keep the rest.
set victim_buffer [lindex $chain 0]
set signatures [signatures $fixture_export $folder/signatures.tsv]
set buffer_row [dict get $instance_rows $victim_buffer]
set buffer_input [dict get $net_names [dict get $pins [lindex [dict get $inputs [dict get $buffer_row inst]] 0] net]]
set forced [dict create order 0 kind remove_buffer inst $victim_buffer from [dict get $buffer_row master] to - \
  other $buffer_input saving 0 signature [dict get $signatures $victim_buffer]]
lassign [forced_recover run $options [list $forced]] out status message
expect {$status == 0} "the run ends with a result ($message)"

if {$status == 0} {
  set first [lindex [lsort [glob -nocomplain -directory $out -type d pass1_round*]] 0]
  set first_applied [tympanum::read_applied $first/applied.tsv]
  expect {[lsearch -exact [lmap entry $first_applied { dict get $entry inst }] $victim_buffer] >= 0} \
    "the first round removes $victim_buffer with [expr {[llength $first_applied] - 1}] other changes"
  set comparison [tympanum::compare_with_start [dict create noise 3] $fixture_export $first/export $out/work/start.def $first/block.def]
  set round_slack [dict get [hold_slacks $first/export func_fast] $victim]
  set broken [lmap check [dict get $comparison broken] { expr {[lindex $check 1] eq $victim ? $check : [continue]} }]
  expect {[llength $broken] > 0} "after the reroute $victim holds by $round_slack ps and is broken"

  set reason ""
  foreach row [run_rows $out/left_alone.tsv] {
    if {[dict get $row inst] eq $victim_buffer} { set reason "[dict get $row reason]: [dict get $row detail]" }
  }
  expect {[string match "reverted:*" $reason] && [string first "hold at $victim in " $reason] > 0} \
    "$victim_buffer is returned with the check named ($reason)"
  set changes [tympanum::read_file $out/changes.tcl]
  expect {[string first " $victim_buffer " $changes] < 0} "the change list does not remove $victim_buffer"
  set kept [regexp -all {change (remove_buffer|remove_pair|resize) } $changes]
  expect {$kept > 0} "the other physical changes are kept ($kept)"
  expect {[regexp "\\m$victim_buffer\\M" [tympanum::read_file $out/final.v]]} "$victim_buffer is in the result's netlist"

  # RESULT
  set final [final_export $out]
  expect {$final ne ""} "the result's export is found"
  if {$final ne ""} {
    set comparison [tympanum::compare_with_start [dict create noise 3] $fixture_export $final $out/work/start.def $out/final.def]
    set early [lmap check [dict get $comparison broken] { expr {[lindex $check 3] eq "early" ? $check : [continue]} }]
    expect {![llength $early]} "no hold check is broken in the result ([lrange $early 0 1])"
    set worst 1e9
    foreach scene {func_fast lowrate_fast func_slow lowrate_slow} {
      dict for {name slack} [hold_slacks $final $scene] { set worst [expr {min($worst, $slack)}] }
    }
    expect {$worst >= 0} "the result has no hold violation in any scene (worst $worst ps)"
    expect {[dict get [hold_slacks $final func_fast] $victim] >= 0} \
      "$victim holds by [dict get [hold_slacks $final func_fast] $victim] ps in the result"
  }
}
expect {[tympanum::sha256 $start] eq $start_sum} "the start database is unchanged"

finish_test
