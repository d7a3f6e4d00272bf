set test_name pin_blockage
source [file join [file dirname [info script]] harness.tcl]
source [file join [file dirname [info script]] fixture_support.tcl]
require_tiny

set folder [fresh_dir pin_blockage]
file mkdir $folder
set start $tiny_results/6_final.odb
set start_sum [tympanum::sha256 $start]

# RESIZES THE ENGINE PROPOSES
# The blockage is not in the export, so the engine proposes the same set on
# the fixture as on the start.
lassign [run_command export [concat [fixture_options] [list -out $folder/start]]] status message
expect {$status == 0} "the start exports ($message)"
set resizes {}
foreach change [fixture_physical_set $folder/start/export $folder/physical] {
  if {[dict get $change kind] eq "resize"} {
    lappend resizes [list [dict get $change inst] [dict get $change from] [dict get $change to]]
  }
}
expect {[llength $resizes] > 0} "the engine proposes [llength $resizes] resizes on the start"

# FIXTURE
# An M1 and V1 blockage is laid over one pin of a resized cell's new master,
# clear of the start's own wiring, so that only the resize runs into it.
set fixture $folder/fixture.odb
tympanum::write_file $folder/plant.tcl [string map [list @REPO@ $repo @START@ $start @FIXTURE@ $fixture \
                                                  @START_DEF@ $folder/start.def @RESIZES@ [list $resizes]] {
source @REPO@/tcl/tympanum.tcl
read_db @START@
set block [ord::get_db_block]
set m1 [[ord::get_db_tech] findLayer M1]

proc m1_boxes {master pin_name} {
  global m1
  set boxes {}
  foreach pin [[$master findMTerm $pin_name] getMPins] {
    foreach box [$pin getGeometry] {
      if {[$box getTechLayer] eq $m1} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  return $boxes
}

# Master coordinates to the block, for the orientations of standard-cell rows.
proc placed {inst master box} {
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  lassign $box x0 y0 x1 y1
  switch [$inst getOrient] {
    R0   { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MX   { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
    MY   { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
    R180 { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
  }
  return {}
}

# Points where the start's wiring of a net meets M1: its M1 segments and the
# first-level vias, from the net's DEF entry.
proc m1_points {entry} {
  set points {}
  foreach {match x y} [regexp -all -inline {M1 \( (-?[0-9]+) (-?[0-9]+) \)} $entry] {
    lappend points [list $x $y]
  }
  foreach {match x y} [regexp -all -inline {\( (-?[0-9]+) (-?[0-9]+) \) VIA12} $entry] {
    lappend points [list $x $y]
  }
  return $points
}

# The new master's pin is blocked whole. The old master's pins may lie under
# the blockage, but the start's wires and vias on that net must keep twice the
# M1 spacing from it, so that the start stays clean.
set clearance [expr {2 * [$m1 getSpacing] + 20}]
write_def @START_DEF@
set start_nets [tympanum::def_nets @START_DEF@]
set chosen ""
foreach resize @RESIZES@ {
  lassign $resize name from to
  set inst [$block findInst $name]
  set new [[ord::get_db] findMaster $to]
  if {$inst eq "NULL" || $new eq "NULL"} continue
  foreach term [$new getMTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    set iterm [$inst findITerm [$term getName]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [[$iterm getNet] getName]
    set boxes [lmap box [m1_boxes $new [$term getName]] { placed $inst $new $box }]
    set clear [llength $boxes]
    foreach point [m1_points [dict get $start_nets [string map {\\ {}} $net]]] {
      lassign $point x y
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} { set clear 0 }
      }
    }
    if {$clear} {
      set chosen [list $name $to [$term getName] $net $boxes]
      break
    }
  }
  if {$chosen ne ""} break
}
if {$chosen eq ""} {
  puts "CHOSEN none"
  exit 1
}
# The router lands a via on a pin through an M1 blockage, so the cut above
# the pin is blocked as well.
set v1 [[ord::get_db_tech] findLayer V1]
foreach box [lindex $chosen 4] {
  odb::dbObstruction_create $block $m1 {*}$box
  odb::dbObstruction_create $block $v1 {*}$box
}
write_db @FIXTURE@
puts "CHOSEN [lrange $chosen 0 3]"
}]
catch {exec openroad -no_init -no_splash -exit $folder/plant.tcl 2>@1} text
set chosen {}
regexp {CHOSEN ([^\n]+)} $text -> chosen
lassign $chosen blocked_inst blocked_master blocked_pin blocked_net
expect {[file exists $fixture] && [llength $chosen] == 4} \
  "a blockage is laid over pin $blocked_pin of $blocked_master, the new master of $blocked_inst on $blocked_net"
if {![file exists $fixture]} {
  finish_test
}

# The fixture is as clean as the start.
lassign [fresh_drc start $start] start_markers start_open
lassign [fresh_drc fixture $fixture] fixture_markers fixture_open fixture_list
expect {$start_markers >= 0 && $fixture_markers == $start_markers && $fixture_open == 0} \
  "the fixture has the start's $start_markers markers and no open net ($fixture_markers, $fixture_open open, [lrange $fixture_list 0 1])"

# RUN
lassign [run_command check [concat [fixture_options -odb $fixture] [list -out $folder/check]]] check_status check_message
expect {$check_status == 0} "the fixture passes the input check ($check_message)"
lassign [fixture_recover run [fixture_options -odb $fixture]] out status message
set proposed [lsearch -inline -exact [lmap row [tympanum::table_read_any $out/engine_pass1_physical/changes.tsv] { dict get $row inst }] $blocked_inst]
expect {$proposed eq $blocked_inst} "the run proposes the resize of $blocked_inst, as on the start"

if {$status != 0} {
  # A stop must name the blocked net or pin.
  expect {[string first $blocked_net $message] >= 0 || [string first $blocked_inst/$blocked_pin $message] >= 0} \
    "the run stops naming $blocked_net or $blocked_inst/$blocked_pin ($message)"
  expect {![file exists $out/final.odb]} "a stopped run writes no result"
} else {
  # ROUND
  # The blocked pin leaves a marker, an open or a failed route in the round
  # that makes the resize, and the resize goes with its reason.
  set rounds [lsort [glob -nocomplain -directory $out -type d pass1_round*]]
  set first_route [tympanum::read_file [lindex $rounds 0]/route.txt]
  expect {[dict get $first_route markers] > 0 || [dict get $first_route open] > 0 || [dict get $first_route rerouted_nets] < [dict get $first_route changed_nets]} \
    "the route check catches the blocked pin in the first round ([dict filter $first_route key markers open rerouted_nets changed_nets])"
  set changes [tympanum::read_file $out/changes.tcl]
  expect {[string first " resize $blocked_inst " [regsub -all { +} $changes { }]] < 0} \
    "the resize of $blocked_inst is not in the change list"
  set reason ""
  foreach row [run_rows $out/left_alone.tsv] {
    if {[dict get $row inst] eq $blocked_inst} { set reason "[dict get $row reason]: [dict get $row detail]" }
  }
  expect {[string match "reverted:*" $reason] && [regexp {marker|open|route} $reason]} \
    "$blocked_inst is reported reverted for its route ($reason)"

  # RESULT
  lassign [fresh_drc final $out/final.odb] final_markers final_open final_list
  expect {$final_markers >= 0 && $final_markers <= $start_markers} \
    "the result has no new marker ($final_markers against $start_markers, [lrange $final_list 0 1])"
  expect {$final_open == 0} "the result has no unrouted net ($final_open)"
  set final_def [tympanum::read_file $out/final.def]
  expect {[regexp {\nBLOCKAGES [1-9]} $final_def]} "the blockage is still in the result"
}
expect {[tympanum::sha256 $start] eq $start_sum} "the start database is unchanged"

finish_test
