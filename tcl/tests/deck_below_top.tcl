set test_name deck_below_top
source [file join [file dirname [info script]] harness.tcl]
require_tiny

set folder [fresh_dir deck_below_top]
file mkdir $folder
set start $tiny_results/6_final.odb
set start_sum [tympanum::sha256 $start]
set started [clock seconds]

proc elapsed {} {
  global started
  expr {[clock seconds] - $started}
}

# CLOCK NETS
set job [dict create name mode kind mode odb $start liberty [tiny_libraries SS] sdc $tiny_cases/func.sdc \
  out $folder/clock_nets.txt]
set status [catch {tympanum::run_workers $folder/workers_mode [list $job] 1} message]
expect {$status == 0} "the clock nets of the func mode are found ($message)"
set clock_nets [lsearch -all -inline -not [split [tympanum::read_file $folder/clock_nets.txt] \n] {}]

# ROUTED ROUND
# The round of the clock_wires test is copied where it is newer than the
# start, as in the deck_rules test. Otherwise five removals are routed here.
set shared [file join $test_dir clock_wires round]
if {[file exists $shared/block.gds] && [file exists $shared/block.odb] && [file mtime $shared/block.odb] > [file mtime $start]} {
  file copy $shared $folder/round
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
file copy -force $folder/clock_nets.txt $folder/round/clock_nets.txt
set applied [lmap entry [tympanum::read_applied $folder/round/applied.tsv] {
  expr {[dict get $entry status] eq "applied" ? $entry : [continue]}
}]
set rerouted [lsort [lsearch -all -inline -not [split [tympanum::read_file $folder/round/rerouted_nets.txt] \n] {}]]
puts "$test_name: round ready at [elapsed] s, [llength $applied] changes applied, [llength $rerouted] nets rerouted"

# WIRES IN A DATABASE
# Each signal net's guide levels, the lower metal level and place of every
# via on its wire, and the decoded wire itself, read in a process of its own.
proc layout_of {odb name} {
  global folder
  set script $folder/$name.tcl
  tympanum::write_file $script [string map [list @ODB@ $odb @OUT@ $folder/$name.txt] {
read_db @ODB@
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set guides [lmap guide [$net getGuides] { [$guide getLayer] getRoutingLevel }]
  set vias {}
  set items {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set x 0
    set y 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        lappend items point $x $y
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y
        lappend items point_ext $x $y
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend vias [list [[$via getBottomLayer] getRoutingLevel] [expr {$x / $unit}] [expr {$y / $unit}]]
        lappend items via [$via getName]
      } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        lappend items path [[$decoder getLayer] getName] [$decoder getWireType]
      } else {
        lappend items op$op
      }
    }
    odb::delete_dbWireDecoder $decoder
  }
  dict set nets [string map {\\ {}} [$net getName]] [dict create guides $guides vias $vias wire $items ports [llength [$net getBTerms]]]
}
set channel [open @OUT@ w]
puts $channel [list max_routing_layer [$block getMaxRoutingLayer] nets $nets]
close $channel
puts LAYOUT_DONE
}]
  catch {exec openroad -no_init -no_splash -exit $script >& $folder/$name.log}
  if {![regexp -line {^LAYOUT_DONE$} [tympanum::read_file $folder/$name.log]]} {
    return {}
  }
  return [tympanum::read_file $folder/$name.txt]
}

proc highest {levels} {
  expr {[llength $levels] ? [tcl::mathfunc::max {*}$levels] : 0}
}

proc via_levels {layout net} {
  if {![dict exists $layout nets $net]} { return {} }
  lmap via [dict get $layout nets $net vias] { lindex $via 0 }
}

set round_layout [layout_of $folder/round/block.odb round_layout]
expect {$round_layout ne ""} "the round's wires are read (see $folder/round_layout.log)"
if {$round_layout eq ""} {
  finish_test
}

# SESSION
# The run's own options make the state that deck_repairs takes.
set out $folder/run
set options [concat $tiny_options [list -threads 3 -deck_repairs 0 -repair_top_layer M2 -out $out]]
set status [catch {tympanum::start_state tympanum::recover $options} state]
expect {$status == 0 && [tympanum::value_or $state repair_top_layer ""] eq "M2" && [tympanum::value_or $state deck_repairs ""] == 0} \
  "-repair_top_layer M2 is taken and kept in the state as repair_top_layer ([string range [expr {$status ? $state : [tympanum::value_or $state repair_top_layer -]}] 0 160])"
if {$status} {
  set state ""
  read_db $start
}
set start_top [[ord::get_db_block] getMaxRoutingLayer]
puts "$test_name: session loaded at [elapsed] s, the start's top routing layer is level $start_top"

# PLAN BELOW A TOP LAYER
# With M2 as the top layer, V2 and V3 lie above it and V1 does not. A metal
# rule never qualifies, and a net that the round did not reroute is never
# routed again.
set untouched [lindex [lmap name [lsort [dict keys [dict get $round_layout nets]]] {
  expr {$name ni $rerouted && $name ni $clock_nets && [llength [dict get $round_layout nets $name vias]] ? $name : [continue]}
}] 0]
# A net whose wires at the start climbed above M3 keeps them.
set start_layout [layout_of $start start_layout]
proc wire_top {layout net} {
  if {$layout eq "" || ![dict exists $layout nets $net]} { return 99 }
  set levels [lmap via [dict get $layout nets $net vias] { expr {[lindex $via 0] + 1} }]
  foreach index [lsearch -all -exact [dict get $layout nets $net wire] path] {
    lappend levels [string range [lindex [dict get $layout nets $net wire] [expr {$index + 1}]] 1 end]
  }
  highest $levels
}
# Every net that the round rerouted climbs to M3 at the start, so nets whose
# start wires stay on M1 and M2 are added to the rerouted ones here.
set low [lrange [lmap name [lsort [dict keys [dict get $start_layout nets]]] {
  expr {[llength [dict get $start_layout nets $name wire]] && [wire_top $start_layout $name] <= 2
        && $name ni $clock_nets && $name ne $untouched && ![dict get $start_layout nets $name ports] ? $name : [continue]}
}] 0 2]
set high [lmap name $rerouted { expr {[wire_top $start_layout $name] > 2 && [wire_top $start_layout $name] < 99 ? $name : [continue]} }]
expect {[llength $low] >= 1 && [llength $high] >= 3} "the start has nets whose wires stay at M2 or below ($low), and the round rerouted others that climb above ($high)"
set rerouted [concat $rerouted $low]
tympanum::write_file $folder/round/rerouted_nets.txt "[join $rerouted \n]\n"
set first [lindex $low 0]
lassign $high second third fourth
set qualifying [list \
  [list V2.S.1 deck [list net:$first net:$untouched] 10.0 10.0 10.02 10.02] \
  [list V3.M4.AUX.2 deck [list net:$second inst:hold153] 12.0 12.0 12.02 12.02] \
  [list V5.M6.AUX.2 deck [list net:$untouched] 13.0 13.0 13.02 13.02]]
set others [list \
  [list M4.S.5 deck [list net:$third net:$untouched] 14.0 14.0 14.2 14.05] \
  [list V1.S.4 deck [list net:$fourth] 15.0 15.0 15.02 15.02]]
set rerouted_dict {}
foreach name $rerouted { dict set rerouted_dict $name 1 }
expect {[llength $rerouted] >= 4 && $untouched ne ""} "the round rerouted [llength $rerouted] nets, four of them named in the planted markers beside $untouched"

set status [catch {tympanum::capped_repair_plan [concat $others $qualifying] $rerouted_dict M2} plan]
expect {$status == 0 && [tympanum::value_or $plan reroute {}] eq [list $first]
        && [dict exists $plan hold] && [dict get $plan hold] eq {} && [dict exists $plan keepout] && [dict get $plan keepout] eq {}
        && [tympanum::value_or $plan top_layer ""] eq "M2"} \
  "the plan below M2 routes again exactly $first, with no hold, no keep-out and top layer M2 ([string range $plan 0 200])"
expect {$status == 0 && [tympanum::value_or $plan left_above {}] eq [list $second]} \
  "$second, whose wires at the start climbed above M2, is left above it ([string range $plan 0 200])"

set status [catch {tympanum::capped_repair_plan [concat $others [lrange $qualifying 2 2]] $rerouted_dict M2} plan]
expect {$status == 0 && $plan eq ""} "a metal rule, a cut below M2 and a marker of no rerouted net give no plan ([string range $plan 0 160])"

set status [catch {tympanum::capped_repair_plan [concat $others $qualifying] $rerouted_dict ""} plan]
expect {$status == 0 && $plan eq ""} "with no top layer there is no plan ([string range $plan 0 160])"

foreach layer {V3 M99} {
  set status [catch {tympanum::capped_repair_plan $qualifying $rerouted_dict $layer} message]
  expect {$status != 0 && [string match "*$layer*" $message] && [string match "*routing layer*" $message]} \
    "a top layer $layer stops with a clear error ([string range $message 0 160])"
}

# TOP LAYER BELOW THE PORTS
# The flow puts the tiny block's signal pins on M4 and M5, and the router
# cannot route below M5 there, so the input check must refuse M3.
lassign [run_command recover [concat $tiny_options [list -threads 2 -repair_top_layer M3 -out $folder/below_ports]]] status message
expect {$status != 0 && [string match "*below the port*" $message]} \
  "a top layer below a port's pin layer stops the run with a clear error ([string range $message 0 160])"

# REPAIR BELOW M5
# The tiny block routes nothing above M5, so one rerouted net gets a planted
# stack of guides up to M6, which the repair must move below M5 for its route
# and put back after it. The plan's net left above is never touched.
set again [lrange [lmap name $rerouted {
  expr {[llength [dict get $round_layout nets $name wire]] && $name ni $clock_nets ? $name : [continue]}
}] 0 3]
set left [lindex $again end]
expect {[llength $again] > 1} "the round has rerouted nets to route again ($again), $left with a planted guide stack"

set repair $folder/below_m5
file copy $folder/round $repair
tympanum::write_file $folder/plant_guide.tcl [string map [list @ODB@ $repair/block.odb @NET@ $left] {
read_db @ODB@
set block [ord::get_db_block]
set net [$block findNet {@NET@}]
set guide [lindex [$net getGuides] end]
# A stack from the net's own guide up to M6, as the global route would give it.
set tech [ord::get_db_tech]
for {set level [expr {[[$guide getLayer] getRoutingLevel] + 1}]} {$level <= 6} {incr level} {
  odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer [expr {$level - 1}]] [$guide getBox] 0
}
write_db @ODB@
puts PLANTED
}]
catch {exec openroad -no_init -no_splash -exit $folder/plant_guide.tcl 2>@1} text
expect {[regexp -line {^PLANTED$} $text]} "an M6 guide is planted on $left"
set planted_layout [layout_of $repair/block.odb planted_layout]

tympanum::write_file $repair/plan.txt [dict create reroute $again hold {} keepout {} unexplained 0 top_layer M5 left_above [list $untouched]]
set job [dict create name below_m5 kind repair odb $repair/block.odb liberty [tiny_libraries SS] plan $repair/plan.txt \
  folder $repair platform_dir $platform_dir clock_nets $folder/clock_nets.txt threads 3]
set status [catch {tympanum::run_workers $folder/workers_below_m5 [list $job] 1} message]
set route [tympanum::read_file $repair/route.txt]
set ran [expr {$status == 0 && [tympanum::value_or $route repair_top_layer ""] eq "M5"}]
puts "$test_name: repair below M5 done at [elapsed] s"
expect {$status == 0} "the repair below M5 runs ([string range $message 0 200])"
expect {$ran && [tympanum::value_or $route markers -1] == 0 && [tympanum::value_or $route open -1] == 0
        && [tympanum::value_or $route rewired_clock_nets -1] == 0} \
  "its route is clean (top layer [tympanum::value_or $route repair_top_layer -], markers [tympanum::value_or $route markers -], open [tympanum::value_or $route open -], held nets rewired [tympanum::value_or $route rewired_clock_nets -])"

set after [expr {$status == 0 ? [layout_of $repair/block.odb below_m5_layout] : {}}]
foreach name $again {
  set levels [via_levels $after $name]
  expect {$ran && $after ne "" && [llength [dict get $after nets $name wire]] && [highest $levels] < 5} \
    "$name is routed again with no via on M5 or above (lower metal levels after [lsort -unique $levels])"
}
set kept [expr {$after ne "" && [dict get $after nets $untouched wire] eq [dict get $round_layout nets $untouched wire]}]
expect {$ran && $kept} "$untouched, left above in the plan, keeps its wires (unchanged $kept)"
expect {$ran && [tympanum::value_or $route repair_left_above {}] eq [list $untouched]} \
  "route.txt lists $untouched under repair_left_above ([tympanum::value_or $route repair_left_above -])"
expect {$ran && $after ne "" && [dict get $after max_routing_layer] == $start_top} \
  "the written block's top routing layer is set back to the start's level $start_top ([tympanum::value_or $after max_routing_layer -])"
expect {$ran && $after ne "" && [highest [dict get $after nets $left guides]] == 6} \
  "the guides are put back after the route, the planted M6 one included ([lsort -unique [dict get $after nets $left guides]])"

# DISCARD OF A REPAIR BELOW M2
# The tiny block's ports sit on M4 and M5, so a route below M2 stops at once
# (DRT-0415), which stands for any route below the top layer that fails. The
# planted V2 markers name rerouted nets whose start wires stay at M2 or below.
set low [lrange $low 0 2]
set markers {}
foreach name $low {
  set via [lindex [dict get $round_layout nets $name vias] 0]
  lassign [expr {[llength $via] ? $via : {0 1.0 1.0}}] - x y
  # The deck's reader wants the sources in braces, as the deck writes them.
  lappend markers [format "V2.S.1 deck {net:%s} %.3f %.3f %.3f %.3f" $name [expr {$x - 0.018}] [expr {$y - 0.018}] [expr {$x + 0.018}] [expr {$y + 0.018}]]
}
expect {[llength $low]} "the round's rerouted nets include nets whose start wires stay at M2 or below ($low)"

set files {block.odb block.def block.v block.gds route.txt rerouted_nets.txt check_boxes.txt}
proc same_files {folder prefix} {
  global files
  set differ {}
  foreach file $files {
    set path [file join $folder $prefix$file]
    if {$prefix ne "" && $file eq "block.gds"} {
      set path [file join $folder ${prefix}gds]
    }
    if {![file exists $path] || [tympanum::sha256 $path] ne [tympanum::sha256 [file join $::folder round $file]]} {
      lappend differ $file
    }
  }
  return $differ
}

proc repair_worker {name} {
  global state
  set log [file join [dict get $state work] workers ${name}_repair_below_M2_1 repair_below_M2_1.log]
  set rc [file rootname $log].rc
  if {![file exists $log] || ![file exists $rc]} {
    return {}
  }
  list [string trim [tympanum::read_file $rc]] [tympanum::read_file $log]
}

set start_files [dict create odb $start export $out/export_pass1_e0]
foreach {name limit} {zero 0 one 1} {
  file copy $folder/round $folder/$name
  file mkdir $folder/$name/deck
  tympanum::write_file $folder/$name/deck/markers.txt "[join $markers \n]\n"
  set outcome($name) ""
  set returned($name) 1
  if {$state eq "" || ![llength $markers]} continue
  set returned($name) [catch {tympanum::deck_repairs [dict replace $state deck_repairs $limit] $name $folder/$name $start_files $applied $markers} outcome($name)]
  puts "$test_name: deck repairs with -deck_repairs $limit done at [elapsed] s"
}

# With no repair allowed, none is made, the one below the top layer neither.
set made [file exists $folder/zero/repair_below_M2_1/plan.txt]
set differ [same_files $folder/zero ""]
expect {$state ne "" && $returned(zero) == 0 && !$made && ![llength $differ] && ![llength [repair_worker zero]]} \
  "with -deck_repairs 0 no repair is made and the round's files are as before (made $made, differing: $differ, [string range $outcome(zero) 0 160])"

set plan [expr {[file exists $folder/one/repair_below_M2_1/plan.txt] ? [tympanum::read_file $folder/one/repair_below_M2_1/plan.txt] : {}}]
expect {$state ne "" && [lsort [tympanum::value_or $plan reroute {}]] eq [lsort $low] && [tympanum::value_or $plan top_layer ""] eq "M2"} \
  "with -deck_repairs 1 the first repair is below M2 and routes $low again ([string range $plan 0 160])"
set worker [expr {$state eq "" ? {} : [repair_worker one]}]
set route_lines [regexp -all -inline -line {^tympanum: repair: .*$} [lindex $worker 1]]
set failed [expr {[llength $worker] && ([lindex $worker 0] != 0
  || [regexp {, ([1-9]\d*) markers|([1-9]\d*) held nets rewired} [lindex $route_lines end]])}]
expect {$failed} "the route below M2 fails or is not clean (worker status [lindex $worker 0]: [string range [lindex [regexp -all -inline -line {^(?:Error|tympanum): .*$} [lindex $worker 1]] end] 0 160])"

# The ordinary repair that follows copies the round's files as it finds them,
# which must be those from before the repair below M2.
set prefix [expr {[file exists $folder/one/repair1/before.block.odb] ? "repair1/before." : ""}]
set differ [same_files $folder/one $prefix]
expect {$state ne "" && $failed && [file exists $folder/one/repair_below_M2_1/before.block.odb] && ![llength $differ]} \
  "the discarded repair puts back the round's files byte for byte (compared at [expr {$prefix eq "" ? "the end" : "the start of repair 1"}], differing: $differ)"
expect {$state ne "" && $returned(one) == 0} "deck_repairs goes on after the discard and returns ([string range $outcome(one) 0 160])"
expect {[file exists $folder/one/repair1/plan.txt] && ![file exists $folder/one/repair2]} \
  "the ordinary repair still runs as repair 1, the one below M2 not counted"

expect {[tympanum::sha256 $start] eq $start_sum} "the start database is unchanged"
puts "$test_name: [elapsed] s in all"

finish_test
