set test_name clock_wires
source [file join [file dirname [info script]] harness.tcl]
require_tiny

set folder [fresh_dir clock_wires]
file mkdir $folder
set start $tiny_results/6_final.odb
set start_sum [tympanum::sha256 $start]

# CLOCK NETS
set job [dict create name mode kind mode odb $start liberty [tiny_libraries SS] sdc $tiny_cases/func.sdc \
  out $folder/clock_nets.txt]
set status [catch {tympanum::run_workers $folder/workers_mode [list $job] 1} message]
expect {$status == 0} "the clock nets of the func mode are found ($message)"
set clock_nets [lsearch -all -inline -not [split [tympanum::read_file $folder/clock_nets.txt] \n] {}]
expect {[llength $clock_nets] > 10} "the tiny block has [llength $clock_nets] clock nets"

# RETYPING AND HOLDING, IN A SESSION OF ITS OWN
# Every routed net is fixed and routed again, a held wire must show as FIXED
# in the DEF with its shapes on the special net, and a held wire that was
# destroyed must be reported.
tympanum::write_file $folder/retype.tcl [string map [list @REPO@ $repo @START@ $start @FOLDER@ $folder] {
source @REPO@/tcl/tympanum.tcl
read_db @START@
write_def @FOLDER@/start.def
set block [ord::get_db_block]
set nets 0
set differ {}
foreach net [$block getNets] {
  if {![tympanum::signal_net $net] || [$net getWire] eq "NULL"} continue
  incr nets
  set before [tympanum::wire_data $net]
  tympanum::set_wire_type $net FIXED
  if {[tympanum::wire_data $net] eq $before} { lappend differ [$net getName] }
  tympanum::set_wire_type $net ROUTED
  if {[tympanum::wire_data $net] ne $before} { lappend differ [$net getName] }
}
puts "RETYPED $nets [llength $differ] [lrange $differ 0 4]"
set names {}
foreach name [split [tympanum::read_file @FOLDER@/clock_nets.txt] \n] { if {$name ne ""} { dict set names $name 1 } }
set held [tympanum::hold_wires $names]
write_def @FOLDER@/held.def
puts "SPECIAL [llength [[lindex [[dict get $held shadow] getSWires] 0] getWires]]"
puts "RELEASED [dict size [dict get $held wires]] [llength [tympanum::release_wires $held]]"
write_def @FOLDER@/released.def
set held [tympanum::hold_wires $names]
set victim [lindex [dict keys [dict get $held wires]] 0]
odb::dbWire_destroy [[$block findNet $victim] getWire]
puts "DESTROYED $victim [tympanum::release_wires $held]"
}]
catch {exec openroad -no_init -no_splash -exit $folder/retype.tcl 2>@1} text
expect {[regexp {RETYPED (\d+) 0 } $text -> count] && $count > 100} \
  "every routed net is retyped FIXED and back to ROUTED with the same wire data ([lindex [regexp -inline {RETYPED[^\n]*} $text] 0])"
set held_def [tympanum::def_nets $folder/held.def]
set fixed 0
foreach name $clock_nets {
  if {[dict exists $held_def $name] && [string match "*+ FIXED *" [dict get $held_def $name]]} { incr fixed }
}
expect {$fixed > 10 && ![string match "*+ ROUTED *" [join [lmap name $clock_nets { expr {[dict exists $held_def $name] ? [dict get $held_def $name] : ""} }]]]} \
  "every held clock net with a wire is written FIXED ($fixed)"
expect {[regexp {SPECIAL (\d+)} $text -> shapes] && $shapes > $fixed} "the held shapes are copied onto the special net ([lindex [regexp -inline {SPECIAL[^\n]*} $text] 0])"
set text_held [tympanum::read_file $folder/held.def]
set text_released [tympanum::read_file $folder/released.def]
expect {[string first tympanum_held_wires $text_held] >= 0 && [string first tympanum_held_wires $text_released] < 0} \
  "the special net is written while the wires are held and gone after the release"
expect {[regexp {RELEASED (\d+) 0} $text -> released] && $released == $fixed} "released clock wires come back unchanged"
expect {[regexp {DESTROYED (\S+) (\S+)} $text -> victim reported] && $victim eq $reported} \
  "a held clock wire that was destroyed is reported ([lindex [regexp -inline {DESTROYED[^\n]*} $text] 0])"

# ROUTED ROUND
# Thirty hold buffers are removed and their nets rerouted. The clock nets must
# keep their wiring exactly.
set changes {}
for {set number 153} {$number < 183} {incr number} {
  lappend changes [dict create order [expr {$number - 152}] kind remove_buffer inst hold$number from BUFx2_ASAP7_75t_R to - other -]
}
tympanum::write_file $folder/changes.list $changes
set job [dict create name route kind round odb $start liberty [tiny_libraries SS] changes $folder/changes.list \
  folder $folder/round platform_dir $platform_dir clock_nets $folder/clock_nets.txt threads 3 extra_nets {}]
file mkdir $folder/round
set status [catch {tympanum::run_workers $folder/workers_round [list $job] 1} message]
expect {$status == 0} "the routed round runs ($message)"
if {!$status} {
  set route [tympanum::read_file $folder/round/route.txt]
  expect {[dict get $route markers] == 0 && [dict get $route open] == 0} "the round's route is clean"
  expect {[dict get $route held_clock_nets] == $fixed && [dict get $route rewired_clock_nets] == 0} \
    "no held clock net is rewired ($route)"
  set before [tympanum::def_nets $folder/start.def]
  set after [tympanum::def_nets $folder/round/block.def]
  set differ {}
  foreach name $clock_nets {
    if {[dict exists $before $name] && [dict get $before $name] ne [dict get $after $name]} { lappend differ $name }
  }
  expect {![llength $differ]} "every clock net's DEF entry is the start's ([lrange $differ 0 4])"
  set rerouted 0
  dict for {name entry} $after {
    if {[dict exists $before $name] && [dict get $before $name] ne $entry} { incr rerouted }
  }
  expect {$rerouted > 0} "the round did reroute signal nets ($rerouted)"
}
expect {[tympanum::sha256 $start] eq $start_sum} "the start database is unchanged"

finish_test
