set test_name victim_aggressors
source [file join [file dirname [info script]] harness.tcl]
source [file join [file dirname [info script]] victim_support.tcl]
require_tiny

set folder [fresh_dir victim_aggressors]
file mkdir $folder
set start $tiny_results/6_final.odb
set start_sum [tympanum::sha256 $start]

# CLOCK NETS
set job [dict create name mode kind mode odb $start liberty [tiny_libraries SS] sdc $tiny_cases/func.sdc \
  out $folder/clock_nets.txt]
set status [catch {tympanum::run_workers $folder/workers_mode [list $job] 1} message]
expect {$status == 0} "the clock nets of the func mode are found ($message)"

# PLANTED NEIGHBOURS
# The start gets short wire pieces on other nets around one M3 wire of an
# untouched net V, as a round's reroute would leave them:
#   C   on M4, crossing V
#   C2  on M2, crossing V
#   E   on M5, straight above V, parallel to it
# A second net V2 gets two pieces 0.3 um alongside one of its M3 wires:
#   A   on the next track
#   B   three tracks away on the other side
# and D goes on M3 more than 2 um from both, while a third net W gets
# nothing. The aggressors are C and C2 of V and A of V2. OpenRCX grounds the
# coupling of a crossing, so V grows and the SPEF names neither C nor C2. It
# does name the couplings of A and B, although both are far under its 0.1 fF
# threshold, which at least shows that the SPEF is read right.
tympanum::write_file $folder/plant.tcl [string map [list @REPO@ $repo @START@ $start @FOLDER@ $folder] {
source @REPO@/tcl/tympanum.tcl
source @REPO@/tcl/tests/victim_support.tcl
read_db @START@
set block [ord::get_db_block]
set tech [ord::get_db_tech]
write_def @FOLDER@/start.def
set segments [def_segments @FOLDER@/start.def]
set clocks {}
foreach name [split [tympanum::read_file @FOLDER@/clock_nets.txt] \n] { if {$name ne ""} { dict set clocks $name 1 } }
set pitch {}
set tracks {}
foreach layer {M2 M3 M4 M5} {
  set object [$tech findLayer $layer]
  dict set pitch $layer [$object getPitch]
  set grid [$block findTrackGrid $object]
  dict set tracks $layer [expr {[$object getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
}

# via landings count as wire on both of their layers
set vias {}
dict for {name entry} [tympanum::def_nets @FOLDER@/start.def] {
  regsub -all {\s+} $entry { } entry
  foreach {match layer x y via} [regexp -all -inline {(M\d) \( (-?\d+) (-?\d+) \) (\S*VIA\S*|V\d\S*)} $entry] {
    set above "M[expr {[string range $layer 1 end] + 1}]"
    dict lappend vias $name [list $layer $x $y $x $y] [list $above $x $y $x $y]
  }
}

proc gap {a b} {
  lassign $a - ax0 ay0 ax1 ay1
  lassign $b - bx0 by0 bx1 by1
  set dx [expr {max(0, max($ax0, $bx0) - min($ax1, $bx1))}]
  set dy [expr {max(0, max($ay0, $by0) - min($ay1, $by1))}]
  expr {max($dx, $dy)}
}

# No wire of any net but those skipped comes within one and a half tracks.
proc free {piece skip} {
  global segments vias pitch
  set clearance [expr {1.5 * [dict get $pitch [lindex $piece 0]]}]
  foreach table [list $segments $vias] {
    dict for {name shapes} $table {
      if {$name in $skip} continue
      foreach shape $shapes {
        if {[lindex $shape 0] eq [lindex $piece 0] && [gap $shape $piece] < $clearance} { return 0 }
      }
    }
  }
  return 1
}

# No wire of the nets, on any layer, within DISTANCE of the piece.
proc far {piece nets distance} {
  global segments
  foreach name $nets {
    if {![dict exists $segments $name]} continue
    foreach shape [dict get $segments $name] {
      if {[gap $shape $piece] < $distance} { return 0 }
    }
  }
  return 1
}

proc signal {name} {
  global block clocks
  set net [$block findNet $name]
  expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $clocks $name]}
}

proc nearest {layer value} {
  global tracks
  set best ""
  foreach track [dict get $tracks $layer] {
    if {$best eq "" || abs($track - $value) < abs($best - $value)} { set best $track }
  }
  return $best
}

# The tracks of LAYER that cross the span, 100 nm in from its ends.
proc crossing {layer low high} {
  global tracks
  lmap track [dict get $tracks $layer] { expr {$track >= $low + 100 && $track <= $high - 100 ? $track : [continue]} }
}

# pieces around an M3 wire of NAME, or {} where one has no room
proc neighbours {name shape} {
  global pitch
  lassign $shape layer x y0 - y1
  set p [dict get $pitch M3]
  set middle [expr {($y0 + $y1) / 2}]
  set low [expr {$middle - 150}]
  set high [expr {$middle + 150}]
  set found {}
  set m5 [nearest M5 $x]
  set e [list M5 $m5 $low $m5 $high]
  if {[free $e [list $name]]} { dict set found E $e }
  foreach track [crossing M4 $y0 $y1] {
    set c [list M4 [expr {$x - 150}] $track [expr {$x + 150}] $track]
    if {[free $c [list $name]]} {
      dict set found C $c
      break
    }
  }
  foreach track [crossing M2 $y0 $y1] {
    set c [list M2 [expr {$x - 150}] $track [expr {$x + 150}] $track]
    if {[dict exists $found C] && abs($track - [lindex [dict get $found C] 2]) < 100} continue
    if {[free $c [list $name]]} {
      dict set found C2 $c
      break
    }
  }
  expr {[dict size $found] == 3 ? $found : {}}
}

set victim ""
set control ""
foreach name [lsort [dict keys $segments]] {
  if {![signal $name]} continue
  foreach shape [dict get $segments $name] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ne "M3" || $x0 != $x1 || $y1 - $y0 < 800} continue
    if {$victim eq ""} {
      set pieces [neighbours $name $shape]
      if {[llength $pieces]} {
        set victim [list $name $shape $pieces]
        continue
      }
    }
    if {$control eq ""} {
      set p [dict get $pitch M3]
      set middle [expr {($y0 + $y1) / 2}]
      foreach side {1 -1} {
        set a [list M3 [expr {$x0 + $side * $p}] [expr {$middle - 150}] [expr {$x0 + $side * $p}] [expr {$middle + 150}]]
        set b [list M3 [expr {$x0 - 3 * $side * $p}] [expr {$middle - 150}] [expr {$x0 - 3 * $side * $p}] [expr {$middle + 150}]]
        # B stays more than two tracks from every wire of the victim.
        if {[free $a [list $name]] && [free $b {}] && [far $b [list $name] [expr {2.5 * $p}]]} {
          set control [list $name $shape [dict create A $a B $b]]
          break
        }
      }
    }
  }
}
if {$victim eq "" || $control eq "" || [lindex $victim 0] eq [lindex $control 0]} {
  puts "NO PLACE [list $victim $control]"
  exit 1
}
set pieces [dict merge [lindex $victim 2] [lindex $control 2]]

# A piece far from both victims, and an untouched net far from every piece
set far_nets [list [lindex $victim 0] [lindex $control 0]]
set p [dict get $pitch M3]
foreach name [lsort [dict keys $segments]] {
  if {[dict exists $pieces D]} break
  foreach shape [dict get $segments $name] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ne "M3"} continue
    set d [list M3 [expr {$x0 + $p}] $y0 [expr {$x0 + $p}] [expr {$y0 + 300}]]
    if {[free $d [list $name]] && [far $d $far_nets 2000]} {
      dict set pieces D $d
      break
    }
  }
}
set untouched ""
foreach name [lsort [dict keys $segments]] {
  if {![signal $name] || $name in $far_nets} continue
  set clear 1
  dict for {key piece} $pieces {
    if {![far $piece [list $name] 2000]} { set clear 0 }
  }
  if {$clear} {
    set untouched $name
    break
  }
}

# The pieces go on signal nets with no wire within 2 um of a victim.
set owners {}
set victims [concat $far_nets [list $untouched]]
foreach name [lsort [dict keys $segments]] {
  if {[dict size $owners] == [dict size $pieces]} break
  if {![signal $name] || $name in $victims || $name in [dict values $owners]} continue
  set clear 1
  foreach other $victims {
    foreach shape [dict get $segments $other] {
      if {![far $shape [list $name] 2000]} { set clear 0 }
    }
  }
  if {!$clear} continue
  dict set owners [lindex [dict keys $pieces] [dict size $owners]] $name
}
if {![dict exists $pieces D] || $untouched eq "" || [dict size $owners] != [dict size $pieces]} {
  puts "NO PLACE [list $pieces $untouched $owners]"
  exit 1
}

dict for {key piece} $pieces {
  lassign $piece layer x0 y0 x1 y1
  set net [$block findNet [dict get $owners $key]]
  set encoder [odb::new_dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [$tech findLayer $layer] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
  odb::delete_dbWireEncoder $encoder
}
write_db @FOLDER@/planted.odb
write_def @FOLDER@/planted.def
puts "PLANTED [list victim [lindex $victim 0] victim_wire [lindex $victim 1] control [lindex $control 0] \
  control_wire [lindex $control 1] untouched $untouched owners $owners pieces $pieces]"
}]
catch {exec openroad -no_init -no_splash -exit $folder/plant.tcl 2>@1} text
if {![regexp {PLANTED ([^\n]+)} $text -> planted]} {
  expect 0 "the neighbours are planted ([lindex [regexp -inline {NO PLACE[^\n]*} $text] 0])"
  finish_test
}
set victim [dict get $planted victim]
set control [dict get $planted control]
set untouched [dict get $planted untouched]
set owners [dict get $planted owners]
puts "$test_name: victim $victim at [dict get $planted victim_wire], control $control, untouched $untouched, pieces $owners"

set changed [lsort [differing_nets $folder/start.def $folder/planted.def]]
expect {$changed eq [lsort [dict values $owners]]} "only the planted nets differ from the start's DEF ($changed)"

# EXTRACTION
# Both layouts are extracted as the tool extracts a round.
set units [lindex [lsort -command {apply {{a b} { expr {[file size $a] - [file size $b]} }}} [tiny_libraries SS]] 0]
set jobs {}
foreach name {start planted} {
  set odb [expr {$name eq "start" ? $start : "$folder/planted.odb"}]
  lappend jobs [dict create name extract_$name kind extract odb $odb rules $platform_dir/rcx_patterns.rules \
    platform_dir $platform_dir spef $folder/$name.spef units_liberty $units]
}
set status [catch {tympanum::run_workers $folder/workers_extract $jobs 2} message]
expect {$status == 0} "both layouts are extracted ($message)"
if {$status} { finish_test }

# SPEF COUPLINGS
# Total capacitance of each net and the couplings of each pair of nets that
# the SPEF names, in fF.
proc spef_couplings {path def} {
  set owner {}
  dict for {name entry} [tympanum::def_nets $def] {
    foreach {match inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} [lindex [split $entry +] 0]] {
      dict set owner "[string map {\\ {}} $inst]:$pin" $name
    }
  }
  set names {}
  set totals {}
  set pairs {}
  set net ""
  set section ""
  set scale ""
  foreach line [split [tympanum::read_file $path] \n] {
    set line [string trim $line]
    if {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> number unit]} {
      set scale [expr {$number * [dict get {FF 1.0 PF 1e3} [string toupper $unit]]}]
      continue
    }
    if {[regexp {^\*(\d+) (\S+)$} $line -> id name]} {
      dict set names *$id [string map {\\ {}} $name]
      continue
    }
    if {[regexp {^\*D_NET (\S+) (\S+)} $line -> id total]} {
      set net [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]
      dict set totals $net [expr {$total * $scale}]
      continue
    }
    if {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} continue
    if {$section ne "CAP"} continue
    set words [split $line]
    if {[llength $words] != 4} continue
    set ends {}
    foreach node [lrange $words 1 2] {
      set parts [split $node :]
      set head [lindex $parts 0]
      set head [expr {[dict exists $names $head] ? [dict get $names $head] : $head}]
      set key "$head:[lindex $parts 1]"
      lappend ends [expr {[dict exists $owner $key] ? [dict get $owner $key] : $head}]
    }
    dict lappend pairs [lsort $ends] [format %.5f [expr {[lindex $words 3] * $scale}]]
  }
  dict create totals $totals pairs $pairs
}
set before [spef_couplings $folder/start.spef $folder/start.def]
set after [spef_couplings $folder/planted.spef $folder/planted.def]
set grown [expr {[dict get $after totals $victim] - [dict get $before totals $victim]}]
expect {$grown > 0.0005} "$victim grows by [format %.5f $grown] fF with the pieces around it ([format %.5f [dict get $before totals $victim]] to [format %.5f [dict get $after totals $victim]] fF)"
set named {}
dict for {pair values} [dict get $after pairs] {
  if {$victim in $pair} { lappend named $pair $values }
}
set found {}
foreach {pair values} $named {
  foreach key {C C2 E} {
    if {[dict get $owners $key] in $pair} { lappend found [dict get $owners $key] $values }
  }
}
expect {![llength $found]} "the SPEF names no coupling between $victim and a piece planted around it ($found)"
set ground [expr {[llength $named] ? [lrange $named 0 5] : "none"}]
puts "$test_name: couplings of $victim named in the SPEF: $ground"
set control_pair [lsort [list $control [dict get $owners A]]]
expect {[dict exists $after pairs $control_pair]} \
  "the SPEF names the coupling of $control with [dict get $owners A] alongside it ([expr {[dict exists $after pairs $control_pair] ? [dict get $after pairs $control_pair] : {}}] fF)"

# AGGRESSORS FROM THE LAYOUT
# Each victim holds its own net's wires, and the rerouted nets are those whose
# DEF entry differs. The search runs in a session that holds the planted
# layout, for the technology.
set expected [dict create $victim [lsort [list [dict get $owners C] [dict get $owners C2]]] \
  $control [list [dict get $owners A]] $untouched {}]
set victims {}
foreach net [dict keys $expected] { dict set victims $net [list $net] }
tympanum::write_file $folder/search.tcl [string map [list @REPO@ $repo @FOLDER@ $folder @VICTIMS@ [list $victims] \
    @REROUTED@ [list $changed]] {
source @REPO@/tcl/tympanum.tcl
read_db @FOLDER@/planted.odb
set status [catch {tympanum::find_aggressors @FOLDER@/start.def @FOLDER@/planted.def @VICTIMS@ @REROUTED@} result]
tympanum::write_file @FOLDER@/aggressors.txt [list $status $result]
}]
catch {exec openroad -no_init -no_splash -exit $folder/search.tcl >& $folder/search.log}
set outcome [expr {[file exists $folder/aggressors.txt] ? [tympanum::read_file $folder/aggressors.txt] : [list 1 "no result, see $folder/search.log"]}]
lassign $outcome status result
expect {$status == 0} "the aggressor search runs ([string range $result 0 300])"
if {$status == 0} {
  dict for {net nets} $expected {
    set got [expr {[dict exists $result $net] ? [lsort [dict get $result $net]] : "none"}]
    expect {$got eq $nets} "the aggressors of $net are {$nets} ($got)"
  }
}

expect {[tympanum::sha256 $start] eq $start_sum} "the start database is unchanged"

finish_test
