set test_name deck_repair
source [file join [file dirname [info script]] harness.tcl]
require_tiny

set folder [fresh_dir deck_repair]
file mkdir $folder
set start $tiny_results/6_final.odb
set start_sum [tympanum::sha256 $start]

# CLOCK NETS
set job [dict create name mode kind mode odb $start liberty [tiny_libraries SS] sdc $tiny_cases/func.sdc \
  out $folder/clock_nets.txt]
set status [catch {tympanum::run_workers $folder/workers_mode [list $job] 1} message]
expect {$status == 0} "the clock nets of the func mode are found ($message)"

# ROUTED ROUND
# The round of the clock_wires test is copied where it is newer than the
# start, as in the route_rules test. Otherwise five removals are routed here.
set shared [file join $test_dir clock_wires round]
if {[file exists $shared/block.gds] && [file exists $shared/block.odb] && [file mtime $shared/block.odb] > [file mtime $start]} {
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
set applied [lmap entry [tympanum::read_applied $folder/round/applied.tsv] {
  expr {[dict get $entry status] eq "applied" ? $entry : [continue]}
}]
expect {[llength $applied] > 0} "the round applied [llength $applied] changes"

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
# An M4 piece goes on the track beside the end of an M4 wire of a net that the
# round rerouted, with 20 nm of parallel run where the deck asks for 44 nm
# (M4.S.5). The piece belongs to a net that no change touched. The LEF has no
# such rule, so the router and its checker see nothing there.
set victims {}
foreach entry $applied {
  foreach net [concat [tympanum::value_or $start_nets [dict get $entry inst] {}] [list [dict get $entry other]]] {
    if {$net ne "-" && $net ni $victims} { lappend victims $net }
  }
}
set avoid [concat $victims [split [tympanum::read_file $folder/clock_nets.txt] \n]]
file copy $folder/round $folder/bad
foreach name {block.gds block.lyt gds.log deck deck.log} { file delete -force $folder/bad/$name }
tympanum::write_file $folder/plant.tcl [string map [list @REPO@ $repo @ODB@ $folder/round/block.odb @FOLDER@ $folder/bad \
  @VICTIMS@ [list $victims] @AVOID@ [list $avoid] @PLATFORM@ $platform_dir] {
source @REPO@/tcl/tympanum.tcl
read_db @ODB@
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set pitch [expr {round(0.048 * $unit)}]
set half [expr {round(0.012 * $unit)}]
set run [expr {round(0.020 * $unit)}]
set length [expr {round(0.200 * $unit)}]
write_def @FOLDER@/unplanted.def

# horizontal M4 pieces and M4 via landings of every net, from the DEF
set pieces {}
set landings {}
dict for {name entry} [tympanum::def_nets @FOLDER@/unplanted.def] {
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
        if {$layer eq "M4"} { lappend landings [list $name $x $y] }
        incr i 6
      } elseif {$token ne "TAPER" && [string match -nocase "*VIA*" $token]} {
        if {[string match *34* $token] || [string match *45* $token] || $layer eq "M4"} { lappend landings [list $name $x $y] }
        set previous ""
      }
    }
  }
}

# The piece's own track and the two beside it must be clear, but for the
# victim's own wire.
proc clear {left right track victim} {
  global pieces landings pitch half
  foreach piece $pieces {
    lassign $piece name x0 y0 x1 y1
    if {$y0 != $y1} {
      if {$x0 >= $left - 4 * $half && $x0 <= $right + 4 * $half && $track + $pitch >= min($y0, $y1) && $track - $pitch <= max($y0, $y1)} { return 0 }
    } elseif {abs($y0 - $track) <= $pitch && $name ne $victim && max($x0, $x1) + 5 * $half >= $left && min($x0, $x1) - 5 * $half <= $right} {
      return 0
    }
  }
  foreach landing $landings {
    lassign $landing name x y
    if {abs($y - $track) <= $pitch && $name ne $victim && $x >= $left - 8 * $half && $x <= $right + 8 * $half} { return 0 }
    if {$y == $track && $x >= $left - 8 * $half && $x <= $right + 8 * $half} { return 0 }
  }
  return 1
}

# Each end of each horizontal M4 wire of a victim is tried, on both sides.
set found ""
set die [[$block getDieArea] xMax]
foreach piece $pieces {
  lassign $piece victim x0 y0 x1 y1
  if {$victim ni @VICTIMS@ || $y0 != $y1} continue
  foreach end {right left} {
    if {$end eq "right"} {
      set left [expr {max($x0, $x1) + $half - $run}]
      set right [expr {$left + $length + 2 * $half}]
    } else {
      set right [expr {min($x0, $x1) - $half + $run}]
      set left [expr {$right - $length - 2 * $half}]
    }
    foreach side {1 -1} {
      set track [expr {$y0 + $side * $pitch}]
      if {$left > $unit && $right < $die - $unit && [clear $left $right $track $victim]} {
        set found [list $victim $left $right $track]
        break
      }
    }
    if {$found ne ""} break
  }
  if {$found ne ""} break
}
if {$found eq ""} {
  puts "NO PLACE"
  exit 1
}
lassign $found victim left right track

# the nearest signal net that no change touched
set net ""
set best 1e18
foreach piece $pieces {
  lassign $piece name x0 y0
  set candidate [$block findNet $name]
  if {$name in @AVOID@ || $candidate eq "NULL" || [$candidate getSigType] ne "SIGNAL"} continue
  set distance [expr {abs($x0 - $left) + abs($y0 - $track)}]
  if {$distance < $best} {
    set best $distance
    set net $candidate
  }
}
set encoder [odb::new_dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
$encoder addPoint [expr {$left + $half}] $track
$encoder addPoint [expr {$right - $half}] $track
$encoder end
odb::delete_dbWireEncoder $encoder
write_db @FOLDER@/block.odb
write_def @FOLDER@/block.def
tympanum::stream_gds @FOLDER@ @PLATFORM@
puts "PLANTED [$net getName] $victim [expr {$left / double($unit)}] [expr {$track / double($unit)}] [expr {$right / double($unit)}]"
}]
catch {exec openroad -no_init -no_splash -exit $folder/plant.tcl 2>@1} text
if {![regexp {PLANTED (\S+) (\S+) (\S+) (\S+) (\S+)} $text -> planted victim x y x_end]} {
  expect 0 "an M4 piece is planted beside a rerouted net ([string range $text end-300 end])"
  finish_test
}
puts "$test_name: the piece of $planted is planted beside $victim at $x $y um"
set victim_net [string map {\\ {}} $victim]
set planted_net [string map {\\ {}} $planted]

# A marker lies at the planted place where its box (um) meets the planted
# piece grown by one M4 pitch beyond its edges.
set place [list [expr {$x - 0.048}] [expr {$y - 0.060}] [expr {$x_end + 0.048}] [expr {$y + 0.060}]]
proc at_place {x0 y0 x1 y1} {
  global place
  lassign $place left bottom right top
  expr {$x0 <= $right && $x1 >= $left && $y0 <= $top && $y1 >= $bottom}
}

proc read_lines {path} {
  if {![file exists $path]} { return {} }
  lsearch -all -inline -not [split [tympanum::read_file $path] \n] {}
}

proc bare {names} {
  lmap name $names { string map {\\ {}} $name }
}

# PLANTED ROUNDS
# The round's worker is replaced by a copy of the planted round, so that
# physical_rounds checks, repairs and compares it as any round, with one round
# allowed. A repair runs in a worker job of another kind, which goes through.
proc planted_rounds {name extra} {
  global folder repo tiny_options test_name
  set out [file join $folder $name]
  set options [concat $tiny_options [list -threads 3 -rounds 1 -out $out] $extra]
  if {[engine_path] ne ""} { lappend options -engine [engine_path] }
  tympanum::write_file $folder/$name.tcl [string map [list @REPO@ $repo @OPTIONS@ [list $options] @BAD@ $folder/bad \
    @CHANGES@ $folder/changes.list @RESULT@ $folder/$name.txt] {
source @REPO@/tcl/tympanum.tcl
namespace eval tympanum {
  set state [start_state recover @OPTIONS@]
  set clock_nets [run_check $state]
  set start_def [file join [dict get $state work] start.def]
  write_def $start_def
  set e0 [file join [dict get $state out] export_pass1_e0]
  export_folder $state [dict get $state odb] {} $e0 $clock_nets
  set start [dict create odb [dict get $state odb] def $start_def export $e0]
  rename run_workers run_workers_real
  proc run_workers {folder jobs args} {
    if {[llength $jobs] == 1 && [dict get [lindex $jobs 0] kind] eq "round"} {
      foreach path [glob -directory @BAD@ *] { file copy -force $path [dict get [lindex $jobs 0] folder] }
      return
    }
    run_workers_real $folder $jobs {*}$args
  }
  set rounds [physical_rounds $state $start [read_file @CHANGES@] $clock_nets 1]
  write_file @RESULT@ [list reverted [dict get $rounds reverted] rounds [dict get $rounds rounds] \
    checkpoint [dict get $rounds checkpoint] work [dict get $state work]]
}
}]
  set started [clock seconds]
  catch {exec openroad -no_init -no_splash -exit $folder/$name.tcl > $folder/$name.log 2>@1}
  set log [tympanum::read_file $folder/$name.log]
  puts "$test_name: $name rounds in [expr {[clock seconds] - $started}] s"
  foreach line [regexp -all -inline -line {^.*pass1_round1.*(?:deck|repair).*$} $log] { puts "$test_name: $name: $line" }
  if {![file exists $folder/$name.txt]} {
    expect 0 "the $name rounds run (see $folder/$name.log: [string range $log end-300 end])"
    return {}
  }
  return [tympanum::read_file $folder/$name.txt]
}

# REPAIR
set rounds [planted_rounds repaired {}]
set round_folder $folder/repaired/pass1_round1

set markers [read_lines $round_folder/deck/markers.txt]
expect {[file exists $round_folder/deck/markers.txt]} "the round's first deck check writes its new markers"
set found {}
foreach marker $markers {
  lassign $marker rule layer sources x0 y0 x1 y1
  if {$rule eq "M4.S.5" && [at_place $x0 $y0 $x1 $y1] && "net:$victim_net" in [bare $sources] && "net:$planted_net" in [bare $sources]} {
    lappend found $marker
  }
}
expect {[llength $found]} "the first deck check finds M4.S.5 between $planted and $victim at $x $y um ($found, of [llength $markers] new markers)"

set plan {}
if {[file exists $round_folder/repair1/plan.txt]} {
  set plan [tympanum::read_file $round_folder/repair1/plan.txt]
}
set reroute [bare [tympanum::value_or $plan reroute {}]]
set hold [bare [tympanum::value_or $plan hold {}]]
expect {$victim_net in $reroute && $victim_net ni $hold} "the first repair routes $victim again (plan routes [lrange $reroute 0 4])"
expect {$planted_net in $hold && $planted_net ni $reroute} "the first repair holds $planted (plan holds [lrange $hold 0 4])"

set left {}
foreach marker [read_lines $round_folder/repair1/deck/markers.txt] {
  lassign $marker rule layer sources x0 y0 x1 y1
  if {[at_place $x0 $y0 $x1 $y1]} { lappend left $marker }
}
expect {[file exists $round_folder/repair1/deck/markers.txt] && ![llength $left]} \
  "after the first repair the deck finds no new marker at the planted place ($left)"

set route {}
if {[file exists $round_folder/route.txt]} {
  set route [tympanum::read_file $round_folder/route.txt]
}
expect {[tympanum::value_or $route deck_markers_found 0] == [llength $markers] && [llength $markers]
        && [tympanum::value_or $route deck_repairs 0] >= 1 && [tympanum::value_or $route new_deck_markers -1] == 0} \
  "the round's route gives [tympanum::value_or $route deck_markers_found -] markers found, [tympanum::value_or $route deck_repairs -] repairs and [tympanum::value_or $route new_deck_markers -] new deck markers left"

set round [lindex [tympanum::value_or $rounds rounds {}] 0]
expect {[tympanum::value_or $round kept 0] && [tympanum::value_or [tympanum::value_or $round route {}] deck_repairs 0] >= 1} \
  "the round is kept after its repair (kept [tympanum::value_or $round kept -], clean [tympanum::value_or $round clean -],\
  [tympanum::value_or [tympanum::value_or $round route {}] deck_repairs -] repairs)"
set deck_reverts [lsearch -all -inline -glob [lmap entry [tympanum::value_or $rounds reverted {}] { lindex $entry 1 }] "*deck marker*"]
expect {$rounds ne "" && ![llength $deck_reverts]} "no change is reverted for a deck marker ($deck_reverts)"

# WIRES
# The repaired net must leave the track beside the planted piece, and the
# planted net, being held, must keep every wire that it had.
set final_folder $round_folder
if {[tympanum::value_or $round kept 0]} {
  set final_folder [file dirname [dict get $rounds checkpoint odb]]
}
set before [tympanum::def_nets $folder/bad/block.def]
set after {}
if {[file exists $final_folder/block.def]} {
  set after [tympanum::def_nets $final_folder/block.def]
}
set key $victim_net
expect {[dict exists $after $key] && [dict get $after $key] ne [dict get $before $key]} "the wire of $victim differs from the planted round's"
set key $planted_net
expect {[dict exists $after $key] && [dict get $after $key] eq [dict get $before $key]} "the wire of $planted, with the planted piece, is unchanged"
set rerouted [bare [read_lines $final_folder/rerouted_nets.txt]]
expect {$victim_net in $rerouted && $planted_net ni $rerouted} "the round's rerouted nets hold $victim and not $planted"

# JUDGE'S WINDOW DECK
# The judge's own deck, run on every window where a layout differs from the
# start, must see the planted marker in the planted round and none at that
# place in the round's final GDS. The start is streamed as the rounds stream.
file mkdir $folder/judge/start
tympanum::write_file $folder/judge/stream.tcl [string map [list @REPO@ $repo @START@ $start @FOLDER@ $folder/judge/start @PLATFORM@ $platform_dir] {
source @REPO@/tcl/tympanum.tcl
read_db @START@
write_def @FOLDER@/block.def
tympanum::stream_gds @FOLDER@ @PLATFORM@
}]
catch {exec openroad -no_init -no_splash -exit $folder/judge/stream.tcl > $folder/judge/stream.log 2>@1}
expect {[file exists $folder/judge/start/block.gds]} "the start is streamed for the judge's deck"
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
foreach {label layout} [list planted $folder/bad/block.gds final $final_folder/block.gds] {
  set started [clock seconds]
  set status [catch {exec $python $repo/judge/drc_windows.py $folder/judge/start/block.gds $layout --cache $folder/judge/clips \
    --out $folder/judge/$label -j 3 > $folder/judge/$label.log 2>@1} message]
  puts "$test_name: judge's deck on the $label layout, [expr {[clock seconds] - $started}] s: [lindex [split [string trim [tympanum::read_file $folder/judge/$label.log]] \n] end]"
  set near {}
  foreach line [lrange [read_lines $folder/judge/$label/new.tsv] 1 end] {
    lassign [split $line \t] rule x0 y0 x1 y1
    if {[at_place $x0 $y0 $x1 $y1]} { lappend near $rule }
  }
  set ran [expr {$status == 0 && [file exists $folder/judge/$label/new.tsv]}]
  if {$label eq "planted"} {
    expect {$ran && "M4.S.5" in $near} "the judge's deck finds the planted M4.S.5 in the planted round (new at the place: $near)"
  } else {
    expect {$ran && "M4.S.5" ni $near} "the judge's deck finds no M4.S.5 at the planted place in the round's final GDS (new at the place: $near)"
  }
}

# NO REPAIR
set rounds [planted_rounds unrepaired {-deck_repairs 0}]
set round_folder $folder/unrepaired/pass1_round1
set markers [read_lines $round_folder/deck/markers.txt]
set found [lmap marker $markers {
  lassign $marker rule layer sources x0 y0 x1 y1
  expr {$rule eq "M4.S.5" && [at_place $x0 $y0 $x1 $y1] ? $marker : [continue]}
}]
set route [tympanum::value_or [lindex [tympanum::value_or $rounds rounds {}] 0] route {}]
expect {[llength $found] && ![llength [glob -nocomplain -directory $round_folder repair*]] && [tympanum::value_or $route deck_repairs -1] == 0
        && [tympanum::value_or $route new_deck_markers 0] == [llength $markers]} \
  "with -deck_repairs 0 no repair runs and the marker stays ([tympanum::value_or $route new_deck_markers -] new deck markers)"
# A marker left unrepaired is reported and stays in the kept round.
expect {$rounds ne "" && [dict get [lindex [dict get $rounds rounds] 0] kept]} "the round is kept with its marker reported"
set deck_reverts [lsearch -all -inline -glob [lmap entry [tympanum::value_or $rounds reverted {}] { lindex $entry 1 }] "*deck marker*"]
expect {$rounds ne "" && ![llength $deck_reverts]} "no change is reverted for the unrepaired marker ($deck_reverts)"

expect {[tympanum::sha256 $start] eq $start_sum} "the start database is unchanged"

finish_test
