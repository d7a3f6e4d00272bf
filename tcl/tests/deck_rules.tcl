set test_name deck_rules
source [file join [file dirname [info script]] harness.tcl]
require_tiny

set folder [fresh_dir deck_rules]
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
puts "PLANTED [$net getName] $victim [expr {$left / double($unit)}] [expr {$track / double($unit)}]"
}]
catch {exec openroad -no_init -no_splash -exit $folder/plant.tcl 2>@1} text
if {![regexp {PLANTED (\S+) (\S+) (\S+) (\S+)} $text -> planted victim x y]} {
  expect 0 "an M4 piece is planted beside a rerouted net ([string range $text end-300 end])"
  finish_test
}
puts "$test_name: the piece of $planted is planted beside $victim at $x $y um"

# THE PLANTED ROUND IN THE TOOL'S OWN ROUNDS
# The round's worker is replaced by a copy of the planted round, so that
# physical_rounds runs the rule check, the deck check, the export and the
# comparison on it as on any round, with one round allowed.
set out [file join $folder run]
set options [concat $tiny_options [list -threads 3 -rounds 1 -deck_repairs 0 -out $out]]
if {[engine_path] ne ""} { lappend options -engine [engine_path] }
tympanum::write_file $folder/rounds.tcl [string map [list @REPO@ $repo @OPTIONS@ [list $options] @BAD@ $folder/bad \
  @CHANGES@ $folder/changes.list @RESULT@ $folder/rounds.txt] {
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
  write_file @RESULT@ [list reverted [dict get $rounds reverted] rounds [dict get $rounds rounds] work [dict get $state work]]
}
}]
set started [clock seconds]
catch {exec openroad -no_init -no_splash -exit $folder/rounds.tcl > $folder/rounds.log 2>@1}
set seconds [expr {[clock seconds] - $started}]
if {![file exists $folder/rounds.txt]} {
  expect 0 "the rounds run (see $folder/rounds.log: [string range [tympanum::read_file $folder/rounds.log] end-300 end])"
  finish_test
}
set rounds [tympanum::read_file $folder/rounds.txt]
set log [tympanum::read_file $folder/rounds.log]
puts "$test_name: [lindex [regexp -inline -line {pass1_round1 deck check wall.*$} $log] 0], [lindex [regexp -inline -line {pass1_round1: deck:.*$} $log] 0]"

set markers {}
if {[file exists $out/pass1_round1/deck/markers.txt]} {
  foreach line [split [tympanum::read_file $out/pass1_round1/deck/markers.txt] \n] {
    if {$line ne ""} { lappend markers $line }
  }
}
expect {[regexp {pass1_round1: \d+ changes applied, .* 0 new markers of the rule check} $log]} \
  "the router's checker finds no new marker on the planted round"
set found {}
foreach marker $markers {
  lassign $marker rule layer sources x0 y0 x1 y1
  if {$rule eq "M4.S.5" && abs($x0 - $x) < 0.05 && abs($y0 - $y) < 0.05} {
    lappend found $marker
  }
}
expect {[llength $found] && [lsearch -exact [lindex $found 0 2] net:$victim] >= 0 && [lsearch -exact [lindex $found 0 2] net:$planted] >= 0} \
  "the round's deck check finds M4.S.5 between $planted and $victim ($found, of [llength $markers] new markers, $seconds s for the rounds)"
set round [lindex [dict get $rounds rounds] 0]
expect {[dict get $round kept] && [tympanum::value_or [dict get $round route] new_deck_markers 0] == [llength $markers]} \
  "with no repair the round is kept and reports its [tympanum::value_or [dict get $round route] new_deck_markers 0] new markers of the deck"
set deck_reverts [lmap entry [dict get $rounds reverted] { expr {[string match "*deck marker*" [lindex $entry 1]] ? $entry : [continue]} }]
expect {![llength $deck_reverts]} "no change is reverted for a marker of the deck ([llength $deck_reverts])"

# A CHECK THAT CANNOT RUN
file mkdir $folder/broken
foreach name {block.def block.lyt applied.tsv} { file copy $folder/round/$name $folder/broken/$name }
tympanum::write_file $folder/broken/block.gds "not a layout"
set state [dict create work [dict get $rounds work] platform_dir $platform_dir threads 3]
set status [catch {tympanum::deck_check $state $folder/broken [dict create odb $start export $out/export_pass1_e0] $applied} message]
expect {$status != 0 && [string match "*not a readable layout*" $message]} "a round GDS that cannot be read stops the run, never a clean check ([string range $message 0 160])"
set status [catch {tympanum::deck_check [dict replace $state work $folder/work_missing] $folder/round \
  [dict create odb $folder/missing.odb export $folder/export_missing] $applied} message]
expect {$status != 0 && [string match "*was not streamed*" $message]} "a start that cannot be streamed stops the run ([string range $message 0 160])"

expect {[tympanum::sha256 $start] eq $start_sum} "the start database is unchanged"

finish_test
