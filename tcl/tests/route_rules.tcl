set test_name route_rules
source [file join [file dirname [info script]] harness.tcl]
require_tiny

set folder [fresh_dir route_rules]
file mkdir $folder
set start $tiny_results/6_final.odb
set start_sum [tympanum::sha256 $start]

# CLOCK NETS
set job [dict create name mode kind mode odb $start liberty [tiny_libraries SS] sdc $tiny_cases/func.sdc \
  out $folder/clock_nets.txt]
set status [catch {tympanum::run_workers $folder/workers_mode [list $job] 1} message]
expect {$status == 0} "the clock nets of the func mode are found ($message)"

# ROUTED ROUND
# A round costs minutes of detailed routing on the tiny block, so the round of
# the clock_wires test (thirty hold buffers removed, their nets merged and
# rerouted beside the held clock wires) is copied where it is newer than the
# start. Otherwise five removals are routed here.
set shared [file join $test_dir clock_wires round]
if {[file exists $shared/check_boxes.txt] && [file exists $shared/block.odb] && [file mtime $shared/block.odb] > [file mtime $start]} {
  file copy $shared $folder/round
  tympanum::write_file $folder/changes.list [tympanum::read_file [file join $test_dir clock_wires changes.list]]
  puts "$test_name: the round of the clock_wires test is used"
} else {
  set changes {}
  for {set number 153} {$number < 158} {incr number} {
    lappend changes [dict create order [expr {$number - 152}] kind remove_buffer inst hold$number from BUFx2_ASAP7_75t_R to - other -]
  }
  tympanum::write_file $folder/changes.list $changes
  file mkdir $folder/round
  set job [dict create name route kind round odb $start liberty [tiny_libraries SS] changes $folder/changes.list \
    folder $folder/round platform_dir $platform_dir clock_nets $folder/clock_nets.txt threads 3 extra_nets {}]
  set status [catch {tympanum::run_workers $folder/workers_round [list $job] 1} message]
  expect {$status == 0} "the routed round runs ($message)"
  if {$status} {
    finish_test
  }
}
set route [tympanum::read_file $folder/round/route.txt]
set applied [tympanum::read_applied $folder/round/applied.tsv]
expect {[dict get $route markers] == 0 && [dict get $route open] == 0 && [dict get $route rewired_clock_nets] == 0} \
  "the router reports a clean route with the clock wires held ($route)"
expect {[file size $folder/round/check_boxes.txt] > 0} "the round writes its check region"

set started [clock milliseconds]
set status [catch {tympanum::round_rule_check $folder/workers_clean $folder/round $start 4} clean_markers]
expect {$status == 0 && ![llength $clean_markers]} \
  "the rule check finds no new marker on the round ($clean_markers, [expr {[clock milliseconds] - $started}] ms)"

# NETS OF THE CHANGES AT THE START
tympanum::write_file $folder/nets.tcl [string map [list @REPO@ $repo @START@ $start @OUT@ $folder/start_nets.txt @CHANGES@ $folder/changes.list] {
source @REPO@/tcl/tympanum.tcl
read_db @START@
set block [ord::get_db_block]
set found {}
foreach change [tympanum::read_file @CHANGES@] {
  dict set found [dict get $change inst] [tympanum::instance_nets [$block findInst [dict get $change inst]]]
}
tympanum::write_file @OUT@ $found
}]
catch {exec openroad -no_init -no_splash -exit $folder/nets.tcl 2>@1} text
set start_nets [tympanum::read_file $folder/start_nets.txt]

# PLANTING
# One net gets an M4 piece on the track beside the end of a held clock wire,
# 20 nm past it and inside the given boxes, the shape that the router left in
# the full-size case. Returns the net, the clock net and the place in um.
proc plant {odb out nets boxes} {
  global repo folder
  set script $folder/plant_[file rootname [file tail $out]].tcl
  tympanum::write_file $script [string map [list @REPO@ $repo @ODB@ $odb @OUT@ $out \
    @CLOCKS@ $folder/clock_nets.txt @NETS@ [list $nets] @BOXES@ [list $boxes]] {
source @REPO@/tcl/tympanum.tcl
read_db @ODB@
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set pitch [expr {round(0.048 * $unit)}]
set half [expr {round(0.012 * $unit)}]
set gap [expr {round(0.020 * $unit)}]
set length [expr {round(0.200 * $unit)}]
write_def @OUT@.def
set clocks {}
foreach name [split [tympanum::read_file @CLOCKS@] \n] { if {$name ne ""} { dict set clocks $name 1 } }

# M4 pieces and via landings of every net, from the DEF
set pieces {}
set landings {}
dict for {name entry} [tympanum::def_nets @OUT@.def] {
  regsub -all {\s+} $entry { } entry
  if {![regexp {\+ (?:ROUTED|FIXED) (.*)} $entry -> routing]} continue
  regsub {;\s*$} $routing {} routing
  foreach path [split [string map {" NEW " \x01} $routing] \x01] {
    set tokens [string trim $path]
    set layer [lindex $tokens 0]
    set x ""
    set y ""
    set previous ""
    for {set i 1} {$i < [llength $tokens]} {incr i} {
      set token [lindex $tokens $i]
      if {$token eq "("} {
        if {[lindex $tokens $i+1] ne "*"} { set x [lindex $tokens $i+1] }
        if {[lindex $tokens $i+2] ne "*"} { set y [lindex $tokens $i+2] }
        while {[lindex $tokens $i] ne ")"} { incr i }
        if {$layer eq "M4" && $previous ne ""} { lappend pieces [list $name {*}$previous $x $y] }
        set previous [list $x $y]
      } elseif {$token eq "RECT"} {
        incr i 6
      } elseif {$token ne "TAPER" && [string match -nocase "*VIA*" $token]} {
        if {[string match *34* $token] || [string match *45* $token] || $layer eq "M4"} { lappend landings [list $name $x $y] }
        set previous ""
      }
    }
  }
}

proc free {left right track own} {
  global pieces landings pitch half
  foreach piece $pieces {
    lassign $piece name x0 y0 x1 y1
    if {$name eq $own} continue
    if {$y0 != $y1} {
      if {$x0 >= $left - 3 * $half && $x0 <= $right + 3 * $half && $track >= min($y0, $y1) - 3 * $half && $track <= max($y0, $y1) + 3 * $half} { return 0 }
    } elseif {abs($y0 - $track) < 2 * $pitch && max($x0, $x1) + 4 * $half >= $left && min($x0, $x1) - 4 * $half <= $right} {
      return 0
    }
  }
  foreach landing $landings {
    lassign $landing name x y
    if {$name ne $own && abs($y - $track) < 2 * $pitch && $x >= $left - 6 * $half && $x <= $right + 6 * $half} { return 0 }
  }
  return 1
}

set found ""
foreach piece $pieces {
  lassign $piece clock x0 y0 x1 y1
  if {![dict exists $clocks $clock] || $y0 != $y1} continue
  set end [expr {max($x0, $x1)}]
  set left [expr {$end + 2 * $half + $gap}]
  foreach side {1 -1} {
    set track [expr {$y0 + $side * $pitch}]
    set inside [expr {![llength @BOXES@]}]
    foreach box @BOXES@ {
      lassign $box a b c d
      if {$left >= $a && $left + $length <= $c && $track >= $b && $track <= $d} { set inside 1 }
    }
    if {$inside && [free [expr {$left - $half}] [expr {$left + $length + $half}] $track $clock]} {
      set found [list $clock $left $track]
      break
    }
  }
  if {$found ne ""} break
}
if {$found eq ""} {
  puts "NO PLACE"
  exit 1
}
lassign $found clock left track

# the given net, or else the nearest signal net with a wire
set net ""
if {[llength @NETS@]} {
  set net [$block findNet [lindex @NETS@ 0]]
} else {
  set best 1e18
  foreach piece $pieces {
    lassign $piece name x0 y0
    set candidate [$block findNet $name]
    if {[dict exists $clocks $name] || $candidate eq "NULL" || [$candidate getSigType] ne "SIGNAL"} continue
    set distance [expr {abs($x0 - $left) + abs($y0 - $track)}]
    if {$distance < $best} {
      set best $distance
      set net $candidate
    }
  }
}
set encoder [odb::new_dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
$encoder addPoint $left $track
$encoder addPoint [expr {$left + $length}] $track
$encoder end
odb::delete_dbWireEncoder $encoder
write_db @OUT@
puts "PLANTED [$net getName] $clock [expr {$left / double($unit)}] [expr {$track / double($unit)}] $left $track"
}]
  catch {exec openroad -no_init -no_splash -exit $script 2>@1} text
  if {![regexp {PLANTED (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)} $text -> net clock x y left track]} {
    puts "[lindex [regexp -inline {NO PLACE[^\n]*} $text] 0]"
    return ""
  }
  list $net $clock $x $y $left $track
}

# A MERGED NET AGAINST A HELD CLOCK WIRE
# The round's layout is copied and one net that a removal merged gets the
# piece. The router's count of the round is unchanged by it, so only the rule
# check can see it.
set merged [lsort -unique [lmap entry $applied { dict get $entry other }]]
file mkdir $folder/bad
file copy $folder/round/check_boxes.txt $folder/bad/check_boxes.txt
set boxes [lsearch -all -inline -not [split [tympanum::read_file $folder/bad/check_boxes.txt] \n] {}]
set planted [plant $folder/round/block.odb $folder/bad/block.odb [lrange $merged 0 0] $boxes]
expect {[llength $planted]} "an M4 piece of a merged net is planted beside a held clock wire ($planted)"
if {![llength $planted]} {
  finish_test
}
lassign $planted victim clock x y

# Before the rule check, a round was judged by the router's own count, which
# stays at zero on this layout.
set old_clean [expr {[dict get $route markers] == 0 && [dict get $route open] == 0 && [dict get $route rerouted_nets] == [dict get $route changed_nets]}]
expect {$old_clean} "the router's count alone would keep the round"

set status [catch {tympanum::round_rule_check $folder/workers_bad $folder/bad $start 4} markers]
set corner {}
foreach marker $markers {
  if {[lindex $marker 0] eq "Corner Spacing" && [lindex $marker 1] eq "M4"
      && [lsort [lindex $marker 2]] eq [lsort [list net:$victim net:$clock]]} {
    lappend corner $marker
  }
}
expect {$status == 0 && [llength $corner] == 1} "the rule check finds the corner spacing on M4 between $victim and $clock ($markers)"

set blamed [tympanum::marker_changes $markers $applied $start_nets]
set reverted {}
foreach entry $applied {
  if {[dict get $entry other] eq $victim} { lappend reverted [dict get $entry order] }
}
expect {[llength $reverted] && [lsort [dict keys $blamed]] eq [lsort $reverted]} \
  "the removals that merged $victim are the ones to revert ([dict keys $blamed] against $reverted)"
set reason [expr {[dict size $blamed] ? [lindex [dict values $blamed] 0] : ""}]
expect {[string match "routing marker Corner Spacing on M4 between * at * um" $reason] && [string first $clock $reason] >= 0} \
  "the reason names the marker ($reason)"

# THE ROUTER AGAINST HELD WIRES
# The start gets the piece on the nearest signal net, and detailed_route runs
# with the clock wires held as a round holds them. The router must see the
# violation and mend it, and leave every held wire as it was. With the wires
# retyped FIXED it reported nothing and kept the violation.
file mkdir $folder/held
set planted [plant $start $folder/held/planted.odb {} {}]
expect {[llength $planted]} "a net of the start is planted beside a held clock wire ($planted)"
if {[llength $planted]} {
  lassign $planted net clock x y left track
  set unit [expr {round($left / $x)}]
  set box [list [expr {$left - $unit}] [expr {$track - $unit}] [expr {$left + $unit}] [expr {$track + $unit}]]
  file mkdir $folder/planted
  file copy $folder/held/planted.odb $folder/planted/block.odb
  tympanum::write_file $folder/planted/check_boxes.txt $box
  set status [catch {tympanum::round_rule_check $folder/workers_planted $folder/planted $start 4} markers]
  expect {$status == 0 && [lsearch -glob $markers "{Corner Spacing} M4 *net:$net*"] >= 0} \
    "before the route the rule check finds the corner spacing between $net and $clock ($markers)"
  tympanum::write_file $folder/route.tcl [string map [list @REPO@ $repo @IN@ $folder/held/planted.odb @OUT@ $folder/held \
    @CLOCKS@ $folder/clock_nets.txt @PLATFORM@ $platform_dir] {
source @REPO@/tcl/tympanum.tcl
read_db @IN@
tympanum::routing_setup @PLATFORM@
set names {}
foreach name [split [tympanum::read_file @CLOCKS@] \n] { if {$name ne ""} { dict set names $name 1 } }
global_route -start_incremental
global_route -end_incremental
set held [tympanum::hold_wires $names]
detailed_route -verbose 1
puts "COUNT [drt::detailed_route_num_drvs]"
puts "REWIRED [llength [tympanum::release_wires $held]]"
write_db @OUT@/block.odb
}]
  set started [clock seconds]
  catch {exec openroad -no_init -no_splash -threads 3 -exit $folder/route.tcl > $folder/held/route.log 2>@1}
  set text [tympanum::read_file $folder/held/route.log]
  set first [lindex [regexp -inline {Number of violations = (\d+)} $text] 1]
  expect {$first ne "" && $first > 0} "the router sees the violation in its first pass ($first)"
  expect {[regexp {COUNT 0} $text] && [regexp {REWIRED 0} $text]} \
    "the route ends with no marker and no held wire changed ([regexp -all -inline {(?:COUNT|REWIRED) \d+} $text], [expr {[clock seconds] - $started}] s)"
  tympanum::write_file $folder/held/check_boxes.txt $box
  set status [catch {tympanum::round_rule_check $folder/workers_held $folder/held $start 4} markers]
  expect {$status == 0 && ![llength $markers]} "the rule check finds nothing left beside $clock ($markers)"
}

# A CHECK THAT CANNOT RUN
file mkdir $folder/unchecked
file copy $folder/round/block.odb $folder/unchecked/block.odb
set status [catch {tympanum::round_rule_check $folder/workers_unchecked $folder/unchecked $start 2} message]
expect {$status != 0} "a round without a check region is an error, not a clean check ($message)"
set status [catch {tympanum::round_rule_check $folder/workers_missing $folder/bad $folder/missing.odb 2} message]
expect {$status != 0} "a start that cannot be read is an error, not a clean check ([string range $message 0 120])"

expect {[tympanum::sha256 $start] eq $start_sum} "the start database is unchanged"

finish_test
