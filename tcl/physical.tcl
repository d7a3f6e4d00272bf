# PLATFORM SETTINGS
# A value that the platform's config.mk gives a variable, or the fallback.
proc tympanum::platform_variable {platform_dir name fallback} {
  set path [file join $platform_dir config.mk]
  if {![file exists $path]} {
    return $fallback
  }
  set value $fallback
  foreach line [split [read_file $path] \n] {
    if {[regexp "^\\s*export\\s+$name\\s*\[?:\]?=\\s*(\\S+)" $line -> found]} {
      set value $found
    }
  }
  return $value
}

proc tympanum::layer_name {level} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $level} {
      return [$layer getName]
    }
  }
  fail "the technology has no routing layer at level $level"
}

# Routing layers come from the block, as the flow left them, and the layer
# adjustment from the platform's FASTROUTE script.
proc tympanum::routing_setup {platform_dir} {
  set block [ord::get_db_block]
  set low [layer_name [$block getMinRoutingLayer]]
  set high [layer_name [$block getMaxRoutingLayer]]
  foreach {name value} [list MIN_ROUTING_LAYER $low MAX_ROUTING_LAYER $high \
                         MIN_CLK_ROUTING_LAYER [platform_variable $platform_dir MIN_CLK_ROUTING_LAYER $low]] {
    if {![info exists ::env($name)]} {
      set ::env($name) $value
    }
  }
  set script [file join $platform_dir fastroute.tcl]
  if {[file exists $script]} {
    source $script
  } else {
    set_routing_layers -signal $low-$high
  }
}

# PIN SHAPES AND CONNECTIONS
proc tympanum::pin_shapes {master} {
  lsort [lmap term [$master getMTerms] {
    list [$term getName] [lmap pin [$term getMPins] {
      lmap box [$pin getGeometry] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
    }]
  }]
}

proc tympanum::signal_net {net} {
  expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

proc tympanum::connections {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {![signal_net $net]} continue
    set pins [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]
    lappend pins {*}[lmap port [$net getBTerms] { $port getName }]
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

proc tympanum::instance_nets {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[signal_net [$term getNet]]} {
      lappend nets [[$term getNet] getName]
    }
  }
  return $nets
}

# EDITS
# changes is a list of dicts with kind, inst, from, to, other and inst2.
# Returns one dict per change, with status applied or not_applied and a detail.
proc tympanum::apply_edits {changes} {
  set block [ord::get_db_block]
  set cells {}
  foreach cell [get_cells -quiet *] {
    dict set cells [get_full_name $cell] $cell
  }
  set results {}
  set buffers {}
  set pairs {}
  foreach change $changes {
    set kind [dict get $change kind]
    set name [dict get $change inst]
    if {![dict exists $cells $name]} {
      fail "the change list names $name, which is not in the design"
    }
    set cell [dict get $cells $name]
    set master [get_property $cell ref_name]
    if {$master ne [dict get $change from]} {
      fail "$name is $master, but the change list expects [dict get $change from]"
    }
    switch $kind {
      resize - swap - vt_lower - upsize {
        set target [dict get $change to]
        set lib_cell [lindex [get_lib_cells -quiet */$target] 0]
        set new_master [[ord::get_db] findMaster $target]
        if {$lib_cell eq "" || $new_master eq "NULL"} {
          fail "$target, the new master of $name, has no Liberty view or LEF"
        }
        set old_master [[sta::sta_to_db_inst $cell] getMaster]
        if {$kind in {swap vt_lower} && ([$old_master getWidth] != [$new_master getWidth]
                                          || [pin_shapes $old_master] ne [pin_shapes $new_master])} {
          lappend results [dict merge $change {status not_applied detail "the new master has another footprint"}]
          continue
        }
        replace_cell $cell $lib_cell
        lappend results [dict merge $change {status applied detail -}]
      }
      remove_buffer {
        set db_inst [sta::sta_to_db_inst $cell]
        lappend buffers [list $change $cell [$db_inst getName] [instance_nets $db_inst]]
      }
      remove_pair {
        set second [dict get $change inst2]
        if {![dict exists $cells $second]} {
          fail "the change list names $second, which is not in the design"
        }
        lappend pairs [list $change [sta::sta_to_db_inst $cell] [sta::sta_to_db_inst [dict get $cells $second]]]
      }
      default {
        fail "unknown change kind $kind for $name"
      }
    }
  }

  # BUFFERS
  # remove_buffers cannot run inside the incremental routing window: when
  # two removed buffers share a net, the router stops with GRT-0703. Buffers
  # are therefore removed by reconnection in the database, like inverter
  # pairs, which also rules out remove_buffers' empty-list hazard.
  foreach entry $buffers {
    lassign $entry change cell db_name nets
    lappend results [remove_buffer $change [sta::sta_to_db_inst $cell]]
  }

  # INVERTER PAIRS
  foreach entry $pairs {
    lassign $entry change first second
    lappend results [remove_pair $change $first $second]
  }
  return $results
}

# A buffer's loads move to its input net, and the buffer and its output net
# go. Where the output net carries a port, the input net's pins move to it
# instead. A buffer between two port nets stays.
proc tympanum::remove_buffer {change inst} {
  set input ""
  set output ""
  foreach term [$inst getITerms] {
    if {![signal_net [$term getNet]]} continue
    if {[$term isInputSignal]} { set input [$term getNet] }
    if {[$term isOutputSignal]} { set output [$term getNet] }
  }
  if {$input eq "" || $output eq ""} {
    return [dict merge $change {status not_applied detail "not connected as a buffer"}]
  }
  if {[llength [$input getBTerms]] && [llength [$output getBTerms]]} {
    return [dict merge $change {status not_applied detail "a buffer between two port nets"}]
  }
  if {[$input isDoNotTouch] || [$output isDoNotTouch]} {
    return [dict merge $change {status not_applied detail "a dont-touch net"}]
  }
  set keep $input
  set drop $output
  if {[llength [$output getBTerms]]} {
    set keep $output
    set drop $input
  }
  foreach term [$drop getITerms] {
    if {[$term getInst] eq $inst} continue
    $term disconnect
    $term connect $keep
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $drop
  dict merge $change [list status applied detail - other [string map {\\ {}} [$keep getName]]]
}

# The loads of the second inverter move to the first inverter's input net, and
# both inverters and their output nets go.
proc tympanum::remove_pair {change first second} {
  set input ""
  set middle ""
  foreach term [$first getITerms] {
    if {![signal_net [$term getNet]]} continue
    if {[$term isInputSignal]} { set input [$term getNet] }
    if {[$term isOutputSignal]} { set middle [$term getNet] }
  }
  set output ""
  set second_input ""
  foreach term [$second getITerms] {
    if {![signal_net [$term getNet]]} continue
    if {[$term isInputSignal]} { set second_input [$term getNet] }
    if {[$term isOutputSignal]} { set output [$term getNet] }
  }
  if {$input eq "" || $middle eq "" || $output eq "" || $second_input ne $middle} {
    return [dict merge $change {status not_applied detail "not an inverter pair in the database"}]
  }
  if {[llength [$middle getITerms]] != 2 || [llength [$middle getBTerms]]} {
    return [dict merge $change {status not_applied detail "the first inverter drives more than the second"}]
  }
  if {[llength [$output getBTerms]]} {
    return [dict merge $change {status not_applied detail "the pair drives a port"}]
  }
  foreach term [$output getITerms] {
    if {[$term getInst] eq $second} continue
    $term disconnect
    $term connect $input
  }
  odb::dbInst_destroy $second
  odb::dbInst_destroy $first
  odb::dbNet_destroy $middle
  odb::dbNet_destroy $output
  dict merge $change [list status applied detail - other [string map {\\ {}} [$input getName]]]
}

# CLOCK WIRES
# After its incremental passes, detailed_route rips up every net near a
# violation that has guides, clock trunks with non-default rules included. It
# never rips up a net whose wire is FIXED, so the clock nets are retyped FIXED
# for the route and back to ROUTED after it. With no other hold the router
# left a corner-spacing violation on M4 between a held clock wire and a net
# that it had rerouted, and reported none.
proc tympanum::wire_data {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set data {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return $data
}

# The wire is decoded and encoded again with every path of the new type. The
# decoder's rectangle has no Tcl binding, so patch rectangles are read from the
# raw data, where each is an opcode and three operands in decoding order.
proc tympanum::set_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set rects {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend rects [lmap offset {0 1 2 3} { $wire getData [expr {$i + $offset}] }]
    }
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set items {}
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 { lappend items [list path [$decoder getLayer]] }
      1 { lappend items [list junction [$decoder getJunctionValue]] }
      2 { lappend items [list short [$decoder getJunctionValue] [$decoder getLayer]] }
      3 { lappend items [list vwire [$decoder getJunctionValue] [$decoder getLayer]] }
      4 { lappend items [list point [$decoder getJunctionId] {*}[$decoder getPoint] [$decoder getProperty]] }
      5 { lappend items [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext] [$decoder getProperty]] }
      6 { lappend items [list via [$decoder getJunctionId] [$decoder getVia]] }
      7 { lappend items [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
      8 {
        lappend items [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      9 { lappend items [list iterm [$decoder getITerm]] }
      10 { lappend items [list bterm [$decoder getBTerm]] }
      11 { lappend items [list rule [$decoder getRule]] }
      default {
        odb::delete_dbWireDecoder $decoder
        fail "the wire of [$net getName] has opcode $opcode, which cannot be retyped"
      }
    }
  }
  odb::delete_dbWireDecoder $decoder

  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set junctions {}
  for {set i 0} {$i < [llength $items]} {incr i} {
    set rest [lassign [lindex $items $i] kind]
    set rule {}
    if {[lindex $items $i+1 0] eq "rule"} {
      set rule [lindex $items [incr i] 1]
    }
    switch $kind {
      path { $encoder newPath [lindex $rest 0] $type {*}$rule }
      junction { $encoder newPath [dict get $junctions [lindex $rest 0]] $type {*}$rule }
      short { $encoder newPathShort [dict get $junctions [lindex $rest 0]] [lindex $rest 1] $type {*}$rule }
      vwire { $encoder newPathVirtualWire [dict get $junctions [lindex $rest 0]] [lindex $rest 1] $type {*}$rule }
      point - point_ext {
        set property [lindex $rest end]
        set point [lrange $rest 1 end-1]
        if {$property != 0} {
          odb::delete_dbWireEncoder $encoder
          fail "the wire of [$net getName] has a point property, which cannot be retyped"
        }
        dict set junctions [lindex $rest 0] [$encoder addPoint {*}$point]
      }
      via { dict set junctions [lindex $rest 0] [$encoder addVia [lindex $rest 1]] }
      tech_via { dict set junctions [lindex $rest 0] [$encoder addTechVia [lindex $rest 1]] }
      rect { $encoder addRect {*}$rest }
      iterm { $encoder addITerm [lindex $rest 0] }
      bterm { $encoder addBTerm [lindex $rest 0] }
      rule {
        odb::delete_dbWireEncoder $encoder
        fail "the wire of [$net getName] has a rule with no path"
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
  $net setWireType $type
  return 1
}

# Each held wire is retyped FIXED for the route, which keeps the router from
# ripping it up, and its shapes are copied onto one special net. The router
# keeps no spacing to a FIXED wire of a regular net, but it takes the special
# net's shapes as fixed metal, like the supply rails, and keeps its spacing to
# them. The nets in widen also get their spacing shapes on it. Returns the
# special net, each held net's wire data by name, and the number of spacing
# shapes.
proc tympanum::hold_wires {names {widen {}} {shapes {}}} {
  set block [ord::get_db_block]
  if {[$block findNet tympanum_held_wires] ne "NULL"} {
    fail "the block already has a net named tympanum_held_wires"
  }
  set spacing [expr {[dict size $widen] ? [spacing_shapes $widen] : {}}]
  lappend spacing {*}$shapes
  set shadow [odb::dbNet_create $block tympanum_held_wires]
  $shadow setSpecial
  set special [odb::dbSWire_create $shadow ROUTED]
  foreach shape $spacing {
    odb::dbSBox_create $special {*}$shape COREWIRE
  }
  set path [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $names [string map {\\ {}} [$net getName]]] || ![signal_net $net] || [$net getWire] eq "NULL"} continue
    set iterator [odb::new_dbWirePathItr]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          odb::dbSBox_create $special $via $x $y COREWIRE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
        }
      }
    }
    odb::delete_dbWirePathItr $iterator
    dict set held [$net getName] [wire_data $net]
    set_wire_type $net FIXED
  }
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $piece
  dict create shadow $shadow wires $held spacing [llength $spacing]
}

# VICTIM SPACING
# A coupling victim's wires on M2 and above are widened on the special net by
# one track pitch of their layer on every side, so that no rerouted wire comes
# within a free track of them. The widening is cut back from every other net's
# wire and every pin on the layer, with the layer's spacing around them, so
# that no wire that stays in place is overlapped and ripped up, and no pin
# loses its access. M1 is never widened, because the cells' pins are there.
proc tympanum::wire_rects {net {cuts {}}} {
  set rects {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set path [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  set iterator [odb::new_dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isVia]} {
        lappend rects [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } elseif {[llength $cuts]} {
        # cut boxes of the named cut layers, placed at the via
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] ni $cuts} continue
          lappend rects [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $piece
  return $rects
}

proc tympanum::subtract_box {boxes cut} {
  lassign $cut c0 d0 c1 d1
  set result {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$c0 >= $x1 || $c1 <= $x0 || $d0 >= $y1 || $d1 <= $y0} {
      lappend result $box
      continue
    }
    if {$d0 > $y0} { lappend result [list $x0 $y0 $x1 $d0] }
    if {$d1 < $y1} { lappend result [list $x0 $d1 $x1 $y1] }
    set low [expr {max($y0, $d0)}]
    set high [expr {min($y1, $d1)}]
    if {$c0 > $x0} { lappend result [list $x0 $low $c0 $high] }
    if {$c1 < $x1} { lappend result [list $c1 $low $x1 $high] }
  }
  return $result
}

proc tympanum::boxes_meet {a b} {
  lassign $a x0 y0 x1 y1
  lassign $b c0 d0 c1 d1
  expr {$c0 < $x1 && $c1 > $x0 && $d0 < $y1 && $d1 > $y0}
}

# Returns {layer x0 y0 x1 y1} for each spacing shape of the named nets.
proc tympanum::spacing_shapes {names} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set victims {}
  set rects {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![signal_net $net]} continue
    dict set victims [$net getName] 1
    foreach rect [wire_rects $net] {
      if {[[lindex $rect 0] getRoutingLevel] >= 2} { lappend rects $rect }
    }
  }
  if {![llength $rects]} {
    return {}
  }

  # Widened boxes and the region around them
  set widened {}
  set region ""
  foreach rect $rects {
    lassign $rect layer x0 y0 x1 y1
    set pitch [$layer getPitch]
    set box [list [expr {max([$die xMin], $x0 - $pitch)}] [expr {max([$die yMin], $y0 - $pitch)}] \
      [expr {min([$die xMax], $x1 + $pitch)}] [expr {min([$die yMax], $y1 + $pitch)}]]
    dict lappend widened [$layer getName] $box
    lassign $box a0 b0 a1 b1
    if {$region eq ""} {
      set region $box
    } else {
      lassign $region r0 s0 r1 s1
      set region [list [expr {min($r0, $a0)}] [expr {min($s0, $b0)}] [expr {max($r1, $a1)}] [expr {max($s1, $b1)}]]
    }
  }
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  lassign $region r0 s0 r1 s1
  set reach [list [expr {$r0 - $margin}] [expr {$s0 - $margin}] [expr {$r1 + $margin}] [expr {$s1 + $margin}]]

  # Other nets' wires, pins and macros in the region, by layer
  set blockers {}
  foreach net [$block getNets] {
    if {![signal_net $net] || [dict exists $victims [$net getName]] || [$net getWire] eq "NULL"} continue
    set terms [$net getTermBBox]
    if {![boxes_meet $reach [list [$terms xMin] [$terms yMin] [$terms xMax] [$terms yMax]]]} continue
    foreach rect [wire_rects $net] {
      lassign $rect layer x0 y0 x1 y1
      if {![dict exists $widened [$layer getName]]} continue
      dict lappend blockers [$layer getName] [list $x0 $y0 $x1 $y1]
    }
  }
  foreach inst [$block getInsts] {
    set outline [$inst getBBox]
    set box [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
    if {![boxes_meet $reach $box]} continue
    if {[[$inst getMaster] isBlock]} {
      dict for {layer -} $widened { dict lappend blockers $layer $box }
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [dict exists $victims [[$term getNet] getName]]} continue
      if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [$term getBBox]
      dict for {layer -} $widened {
        if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] == 2} {
          dict lappend blockers $layer [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        }
      }
    }
  }

  set shapes {}
  dict for {name boxes} $widened {
    set layer [[ord::get_db_tech] findLayer $name]
    set gap [$layer getSpacing]
    set width [$layer getWidth]
    set pieces $boxes
    if {[dict exists $blockers $name]} {
      foreach blocker [dict get $blockers $name] {
        lassign $blocker x0 y0 x1 y1
        set pieces [subtract_box $pieces [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]]
      }
    }
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$x1 - $x0 >= $width && $y1 - $y0 >= $width} {
        lappend shapes [list $layer {*}$piece]
      }
    }
  }
  return $shapes
}

# Returns the held nets whose wire came back different.
proc tympanum::release_wires {held} {
  set block [ord::get_db_block]
  odb::dbNet_destroy [dict get $held shadow]
  set changed {}
  dict for {name data} [dict get $held wires] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend changed [string map {\\ {}} $name]
      continue
    }
    set_wire_type $net ROUTED
    if {[wire_data $net] ne $data} {
      lappend changed [string map {\\ {}} $name]
    }
  }
  return $changed
}

# ROUTE
# DRT-1231 stops the router on a pin with no access point, often on a net that
# was not touched. Those nets lose their wires too and the route runs once more.
# Returns the number of repeats and the nets that lost their wires so.
proc tympanum::detailed_route_eco {folder threads {held {}} {iterations {}} {top {}}} {
  set arguments [list -output_drc [file join $folder route_drc.rpt] -verbose 1]
  if {$iterations ne ""} {
    lappend arguments -droute_end_iter $iterations
  }
  # The guides alone do not keep the router off the layers above the top one,
  # and the router takes its layers from the block's, which are put back.
  set block [ord::get_db_block]
  set flow_top [$block getMaxRoutingLayer]
  if {$top ne ""} {
    $block setMaxRoutingLayer [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
  }
  set status [catch { detailed_route_attempts $folder $arguments $held } outcome options]
  $block setMaxRoutingLayer $flow_top
  return -options $options $outcome
}

proc tympanum::detailed_route_attempts {folder arguments held} {
  set destroyed {}
  for {set attempt 1} {1} {incr attempt} {
    set log [file join $folder detailed_route_$attempt.log]
    if {![catch {tee -file $log -quiet [list detailed_route {*}$arguments]} message]} {
      return [list [expr {$attempt - 1}] $destroyed]
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read_file $log]]
    if {$attempt > 1 || ![llength $pins]} {
      fail "detailed_route failed: $message"
    }
    set block [ord::get_db_block]
    foreach {match name} $pins {
      set split [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
      if {[dict exists $held [$net getName]]} {
        fail "DRT-1231 on the held clock net [$net getName], which the route may not rewire"
      }
      if {[signal_net $net] && [$net getWire] ne "NULL"} {
        say "DRT-1231 on [$net getName]: its wires are destroyed and the route repeated"
        odb::dbWire_destroy [$net getWire]
        lappend destroyed $net
      }
    }
  }
}

# GUIDES BELOW A TOP LAYER
# A rerouted net's global-route guides above the top layer go down to the
# highest layer at or below it that runs the same way, the via layers with
# them, so that the detailed route puts no new via above that layer. The
# flow's deck flags every via of some cut layers whatever its shape (tool
# specification, Physical round), so a via there where the start had none
# is a new marker. Returns each changed net with its guides from before.
proc tympanum::lower_guides {nets top} {
  if {$top eq ""} {
    return 0
  }
  set tech [ord::get_db_tech]
  set limit [$tech findLayer $top]
  if {$limit eq "NULL" || [$limit getType] ne "ROUTING"} {
    fail "the reroute's top layer $top is not a routing layer of the technology"
  }
  set ceiling [$limit getRoutingLevel]
  set target {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $ceiling} continue
    set found ""
    for {set level $ceiling} {$level >= 1} {incr level -1} {
      set below [$tech findRoutingLayer $level]
      if {$below ne "NULL" && [$below getDirection] eq [$layer getDirection]} {
        set found $below
        break
      }
    }
    if {$found eq ""} {
      fail "no routing layer at or below $top runs the way [$layer getName] does"
    }
    dict set target [$layer getName] $found
  }
  set saved {}
  foreach net $nets {
    set guides {}
    set original {}
    set lowered 0
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set via [$guide getViaLayer]
      lappend original [list $layer $via [$guide getBox] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      if {[dict exists $target [$layer getName]]} {
        set layer [dict get $target [$layer getName]]
        incr lowered
      }
      if {$via ne "NULL" && [dict exists $target [$via getName]]} {
        set via [dict get $target [$via getName]]
      }
      lappend guides [list $layer $via [$guide getBox] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {!$lowered} continue
    set_guides $net $guides
    lappend saved $net $original
  }
  return $saved
}

proc tympanum::set_guides {net guides} {
  $net clearGuides
  foreach spec $guides {
    lassign $spec layer via box congested jumper term
    set guide [odb::dbGuide_create $net $layer $via $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}

proc tympanum::unrouted_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {![signal_net $net]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  return $open
}

# ROUTING RULE CHECK
# The router's own count is no proof of a clean route: it once kept a
# corner-spacing violation on M4 beside a held clock wire and reported none.
# Every routed round is checked again by the router's checker, run afresh in
# a process of its own over the rerouted nets and changed cells, and compared
# with the start.
proc tympanum::wire_box {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set box ""
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode == 4} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == 5} {
      lassign [$decoder getPoint_ext] x y
    } else {
      continue
    }
    if {$box eq ""} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $box
}

# Boxes around every rerouted net and every changed cell still placed, with a
# margin of one micron, in database units.
proc tympanum::check_boxes {nets results} {
  set block [ord::get_db_block]
  set halo [$block getDbUnitsPerMicron]
  set boxes {}
  foreach net $nets {
    set box [wire_box $net]
    if {$box ne ""} {
      lappend boxes $box
    }
  }
  foreach result $results {
    if {[dict get $result status] ne "applied"} continue
    foreach key {inst inst2} {
      if {![dict exists $result $key]} continue
      set cell [lindex [get_cells -quiet [dict get $result $key]] 0]
      if {$cell eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      set outline [$inst getBBox]
      lappend boxes [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
    }
  }
  lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
  }
}

# Worker side: the markers of the router's checker over the tiles that hold
# the boxes, each as {rule layer sources x0 y0 x1 y1} in microns. Guides are
# dropped and fixed wires retyped ROUTED first, as signoff's routing check
# reads the layout.
proc tympanum::rule_markers {boxes folder} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    if {[signal_net $net] && [$net getWire] ne "NULL" && [$net getWireType] eq "FIXED"} {
      set_wire_type $net ROUTED
    }
  }
  set markers [tile_markers $boxes 17.0 $folder]

  # The checker reports false markers where a tile's edge parts a via from its
  # wire. A true one shows at every tile size, which is how signoff tells them.
  set unit [$block getDbUnitsPerMicron]
  foreach tile {21.3 13.1} {
    if {![llength $markers]} break
    set around [lmap marker $markers {
      lassign [lrange $marker 3 6] x0 y0 x1 y1
      list [expr {round(($x0 - 1.0) * $unit)}] [expr {round(($y0 - 1.0) * $unit)}] \
        [expr {round(($x1 + 1.0) * $unit)}] [expr {round(($y1 + 1.0) * $unit)}]
    }]
    set again [tile_markers $around $tile $folder]
    set markers [lmap marker $markers {
      if {![marker_found $marker $again]} continue
      set marker
    }]
  }
  return $markers
}

# The checker works in tiles of 7 by 7 gcells, so the gcell grid is set to the
# tile size and the tiles that the boxes touch are checked, a row at a time.
proc tympanum::tile_markers {boxes tile folder} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set step [expr {max(1, min(int($tile * [$block getDbUnitsPerMicron] / 7), [$die dx] / 2, [$die dy] / 2))}]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    set grid [odb::dbGCellGrid_create $block]
  }
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

  set size [expr {7 * $step}]
  set columns [expr {([$die dx] + $size - 1) / $size}]
  set rows [expr {([$die dy] + $size - 1) / $size}]
  set tiles {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set left [expr {max(0, ($x0 - [$die xMin]) / $size)}]
    set right [expr {min($columns - 1, ($x1 - [$die xMin]) / $size)}]
    set bottom [expr {max(0, ($y0 - [$die yMin]) / $size)}]
    set top [expr {min($rows - 1, ($y1 - [$die yMin]) / $size)}]
    for {set row $bottom} {$row <= $top} {incr row} {
      for {set column $left} {$column <= $right} {incr column} {
        dict set tiles $row $column 1
      }
    }
  }

  set markers {}
  dict for {row found} $tiles {
    set run {}
    foreach column [concat [lsort -integer [dict keys $found]] -1] {
      if {[llength $run] && $column == [lindex $run end] + 1} {
        lappend run $column
        continue
      }
      if {[llength $run]} {
        set box [list [expr {[$die xMin] + [lindex $run 0] * $size + 1}] [expr {[$die yMin] + $row * $size + 1}] \
          [expr {min([$die xMax], [$die xMin] + ([lindex $run end] + 1) * $size) - 1}] \
          [expr {min([$die yMax], [$die yMin] + ($row + 1) * $size) - 1}]]
        lappend markers {*}[box_markers $box $folder]
      }
      set run [list $column]
    }
  }
  lsort -unique $markers
}

# A report that cannot be read, or that disagrees with the database's marker
# count, stops the check: it is never taken as clean.
proc tympanum::box_markers {box folder} {
  set report [file join $folder rules.rpt]
  file delete -force $report
  drt::check_drc -box $box -output_file $report -marker_name tympanum
  set category [[ord::get_db_block] findMarkerCategory tympanum]
  if {![file exists $report] || $category eq "NULL"} {
    return -code error -errorcode {TYMPANUM INTERNAL} "tympanum: the router's checker wrote no report for the box $box"
  }
  set markers {}
  set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n(?:\s*comment:[^\n]*\n)?\s*bbox = \(([^,]*),([^)]*)\) - \(([^,]*),([^)]*)\) on Layer (\S+)}
  foreach {match rule sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern [read_file $report]] {
    set names [lsort [lmap source [split [string trim $sources]] { string map {\\ {}} $source }]]
    lappend markers [list [string trim $rule] $layer $names {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {double([string trim $value])} }]]
  }
  if {[llength $markers] != [$category getMarkerCount]} {
    return -code error -errorcode {TYMPANUM INTERNAL} \
      "tympanum: [llength $markers] of [$category getMarkerCount] markers of the router's checker were read from $report"
  }
  return $markers
}

proc tympanum::marker_found {marker others} {
  lassign $marker rule layer sources x0 y0 x1 y1
  foreach other $others {
    lassign $other rule2 layer2 sources2 a0 b0 a1 b1
    if {$rule eq $rule2 && $layer eq $layer2 && $sources eq $sources2 && $a0 <= $x1 && $a1 >= $x0 && $b0 <= $y1 && $b1 >= $y0} {
      return 1
    }
  }
  return 0
}

# The start and the round are checked over the same boxes, side by side. A
# marker of the round that the start does not have in the same place is new.
proc tympanum::round_rule_check {work folder start_odb threads} {
  set boxes [file join $folder check_boxes.txt]
  if {![file exists $boxes]} {
    return -code error -errorcode {TYMPANUM INTERNAL} "tympanum: the round wrote no check region ($boxes)"
  }
  set jobs {}
  foreach {tag odb} [list start $start_odb round [file join $folder block.odb]] {
    file mkdir [file join $folder rules_$tag]
    lappend jobs [dict create name rules_$tag kind rules odb $odb boxes $boxes folder [file join $folder rules_$tag] \
      out [file join $folder rules_$tag markers.txt] threads [expr {max(1, $threads / 2)}]]
  }
  run_workers $work $jobs 2
  set before [read_file [file join $folder rules_start markers.txt]]
  set new {}
  foreach marker [read_file [file join $folder rules_round markers.txt]] {
    if {![marker_found $marker $before]} {
      lappend new $marker
    }
  }
  write_file [file join $folder new_markers.txt] [join $new \n]
  return $new
}

proc tympanum::marker_text {marker} {
  lassign $marker rule layer sources x0 y0 x1 y1
  if {$layer eq "deck"} {
    return [format "deck marker %s at %.3f %.3f um" $rule [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  set names [lmap source $sources { regsub {^[a-z]+:} $source {} }]
  format "routing marker %s on %s between %s at %.3f %.3f um" $rule $layer [join $names " and "] \
    [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# Changes whose cell, or a net that the change rewired, is a source of a new
# marker, by change order, each with the first such marker.
proc tympanum::marker_changes {markers changes start_nets} {
  set found {}
  foreach marker $markers {
    set names {}
    foreach source [lindex $marker 2] {
      regsub {^[a-z]+:} $source {} name
      dict set names $name 1
      dict set names [file dirname $name] 1
    }
    foreach change $changes {
      set order [dict get $change order]
      if {[dict exists $found $order]} continue
      set objects [list [dict get $change inst]]
      if {[dict exists $change inst2] && [dict get $change inst2] ne "-"} { lappend objects [dict get $change inst2] }
      if {[dict exists $start_nets [dict get $change inst]]} { lappend objects {*}[dict get $start_nets [dict get $change inst]] }
      if {[dict exists $change other] && [dict get $change other] ne "-"} { lappend objects [dict get $change other] }
      foreach object $objects {
        if {[dict exists $names $object]} {
          dict set found $order [marker_text $marker]
          break
        }
      }
    }
  }
  return $found
}

# DECK REPAIR
# Worker side. Markers of rules that the technology LEF cannot express are
# mended by routing the named nets again next to metal that they must keep a
# free track from: the held neighbours' wires near the marker, widened by one
# pitch, and keep-outs over single-net markers. The shapes are built tile by
# tile, since a full-size round has markers all over the die.
proc tympanum::find_signal_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc tympanum::tile_keys {box tile tiles} {
  lassign $box x0 y0 x1 y1
  set keys {}
  for {set i [expr {$x0 / $tile}]} {$i <= $x1 / $tile} {incr i} {
    for {set j [expr {$y0 / $tile}]} {$j <= $y1 / $tile} {incr j} {
      if {[dict exists $tiles $i,$j]} { lappend keys $i,$j }
    }
  }
  return $keys
}

proc tympanum::repair_shapes {near keepouts skip} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set unit [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tile [expr {2 * $unit}]

  # PIECES
  set pieces {}
  dict for {name boxes} $near {
    set net [find_signal_net $name]
    if {$net eq "NULL" || ![signal_net $net]} continue
    foreach rect [wire_rects $net] {
      lassign $rect layer x0 y0 x1 y1
      if {[$layer getRoutingLevel] < 2} continue
      foreach box $boxes {
        lassign [lmap value $box { expr {round($value * $unit)} }] c0 d0 c1 d1
        if {![boxes_meet [list $x0 $y0 $x1 $y1] [list $c0 $d0 $c1 $d1]]} continue
        set pitch [$layer getPitch]
        lappend pieces [list [$layer getName] [expr {max([$die xMin], $x0 - $pitch)}] [expr {max([$die yMin], $y0 - $pitch)}] \
          [expr {min([$die xMax], $x1 + $pitch)}] [expr {min([$die yMax], $y1 + $pitch)}]]
        break
      }
    }
  }
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1 neighbours
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} continue
    if {[$layer getType] eq "CUT"} {
      # The cut below M2 lands on the cells' pins, so it gets no keep-out.
      if {[$layer getUpperLayer] eq "NULL" || [[$layer getUpperLayer] getRoutingLevel] <= 2} continue
      set reach [expr {[$layer getWidth] + [$layer getSpacing]}]
    } elseif {[$layer getRoutingLevel] >= 2} {
      set reach [$layer getPitch]
    } else {
      continue
    }
    set holdable 0
    foreach neighbour $neighbours {
      set net [find_signal_net $neighbour]
      if {$net ne "NULL" && [signal_net $net]} { set holdable 1 }
    }
    if {$holdable} continue
    lappend pieces [list $name {*}[lmap value [list $x0 $y0 $x1 $y1] sign {-1 -1 1 1} {
      expr {round($value * $unit) + $sign * $reach}
    }]]
  }
  if {![llength $pieces]} {
    return {}
  }

  # BLOCKERS BY TILE
  set tiles {}
  foreach piece $pieces {
    lassign $piece name x0 y0 x1 y1
    for {set i [expr {($x0 - $unit) / $tile}]} {$i <= ($x1 + $unit) / $tile} {incr i} {
      for {set j [expr {($y0 - $unit) / $tile}]} {$j <= ($y1 + $unit) / $tile} {incr j} {
        dict set tiles $i,$j 1
      }
    }
  }
  set layers [lsort -unique [lmap piece $pieces { lindex $piece 0 }]]
  set below [[$tech findRoutingLayer 2] getLowerLayer]
  set second [lmap name $layers {
    expr {[[$tech findLayer $name] getRoutingLevel] == 2 || ($below ne "NULL" && $name eq [$below getName]) ? $name : [continue]}
  }]
  set cuts [lmap name $layers { expr {[[$tech findLayer $name] getType] eq "CUT" ? $name : [continue]} }]
  set blockers {}
  foreach net [$block getNets] {
    if {![signal_net $net] || [dict exists $skip [$net getName]] || [$net getWire] eq "NULL"} continue
    foreach rect [wire_rects $net $cuts] {
      set name [[lindex $rect 0] getName]
      if {$name ni $layers} continue
      foreach key [tile_keys [lrange $rect 1 end] $tile $tiles] { dict lappend blockers $name,$key [lrange $rect 1 end] }
    }
  }
  foreach inst [$block getInsts] {
    set outline [$inst getBBox]
    set box [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
    set keys [tile_keys $box $tile $tiles]
    if {![llength $keys]} continue
    if {[[$inst getMaster] isBlock]} {
      foreach name $layers {
        foreach key $keys { dict lappend blockers $name,$key $box }
      }
      continue
    }
    # Every pin is kept clear, those of the nets routed again included, or
    # a shape over a pin's access leaves the router with markers it cannot mend.
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [$term getBBox]
      set pin [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
      foreach name $second {
        foreach key [tile_keys $pin $tile $tiles] { dict lappend blockers $name,$key $pin }
      }
    }
  }

  # CUT BACK
  set shapes {}
  foreach piece $pieces {
    lassign $piece name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    set gap [$layer getSpacing]
    set width [$layer getWidth]
    set parts [list [list $x0 $y0 $x1 $y1]]
    set seen {}
    for {set i [expr {($x0 - $unit) / $tile}]} {$i <= ($x1 + $unit) / $tile} {incr i} {
      for {set j [expr {($y0 - $unit) / $tile}]} {$j <= ($y1 + $unit) / $tile} {incr j} {
        if {![dict exists $blockers $name,$i,$j]} continue
        foreach blocker [dict get $blockers $name,$i,$j] {
          if {[dict exists $seen $blocker]} continue
          dict set seen $blocker 1
          lassign $blocker c0 d0 c1 d1
          set parts [subtract_box $parts [list [expr {$c0 - $gap}] [expr {$d0 - $gap}] [expr {$c1 + $gap}] [expr {$d1 + $gap}]]]
        }
      }
    }
    foreach part $parts {
      lassign $part c0 d0 c1 d1
      if {$c1 - $c0 >= $width && $d1 - $d0 >= $width} {
        lappend shapes [list $layer {*}$part]
      }
    }
  }
  return $shapes
}

proc tympanum::repair_round {folder plan clock_nets platform_dir threads} {
  set block [ord::get_db_block]
  routing_setup $platform_dir
  set before {}
  foreach net [$block getNets] {
    if {[signal_net $net]} { dict set before [$net getName] [wire_data $net] }
  }

  # NETS ROUTED AGAIN
  # A repair with a top layer moves every net's guides below it, since the
  # router refuses any guide above its top layer.
  set top_layer [value_or $plan top_layer ""]
  set ceiling ""
  if {$top_layer ne ""} {
    set ceiling [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  }
  set again {}
  set upper [value_or $plan left_above {}]
  foreach name [dict get $plan reroute] {
    set net [find_signal_net $name]
    if {$net eq "NULL" || ![signal_net $net]} {
      fail "net $name of the repair plan is not a signal net of the block"
    }
    if {[dict exists $clock_nets [string map {\\ {}} [$net getName]]]} {
      fail "the repair plan reroutes the held clock net $name"
    }
    dict set again [$net getName] $net
  }
  if {$ceiling ne ""} {
    set saved_guides [lower_guides [lmap net [$block getNets] { expr {[signal_net $net] ? $net : [continue]} }] $top_layer]
  }
  if {![dict size $again]} {
    fail "every net of the repair plan has its global route above $top_layer, so the repair has nothing to route"
  }
  dict for {name net} $again {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }

  # HELD NETS AND KEEP-OUTS
  set held_names $clock_nets
  set near {}
  dict for {name boxes} [dict get $plan hold] {
    set net [find_signal_net $name]
    if {$net eq "NULL" || ![signal_net $net] || [dict exists $again [$net getName]]} continue
    dict set held_names [string map {\\ {}} [$net getName]] 1
    dict set near [$net getName] $boxes
  }
  set skip [dict merge $near $again]
  set shapes [timed "repair shapes" { repair_shapes $near [dict get $plan keepout] $skip }]
  set held_wires [hold_wires $held_names {} $shapes]
  set status [catch { timed "detailed route" { detailed_route_eco $folder $threads [dict get $held_wires wires] 8 $top_layer } } outcome options]
  set rewired [release_wires $held_wires]
  # The guides go back as the round's global route left them, for the repairs after this one.
  if {$ceiling ne ""} {
    foreach {net guides} $saved_guides { set_guides $net $guides }
  }
  if {$status} {
    return -options $options $outcome
  }
  lassign $outcome retries repeated

  # ROUTE CHECK
  set rerouted [lsearch -all -inline -not [split [read_file [file join $folder rerouted_nets.txt]] \n] {}]
  set listed {}
  foreach name $rerouted { dict set listed $name 1 }
  set others {}
  foreach net [$block getNets] {
    if {![signal_net $net] || ![dict exists $before [$net getName]]} continue
    set name [string map {\\ {}} [$net getName]]
    if {[dict exists $again [$net getName]] || [dict exists $listed $name]} continue
    if {[wire_data $net] ne [dict get $before [$net getName]]} {
      lappend others $name
      lappend rerouted $name
    }
  }
  set routed 0
  foreach name $rerouted {
    set net [find_signal_net $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { incr routed }
  }
  set boxes [check_boxes [concat [dict values $again] [lmap name $others { find_signal_net $name }]] {}]
  write_file [file join $folder check_boxes.txt] [join [concat [split [string trim [read_file [file join $folder check_boxes.txt]]] \n] $boxes] \n]

  # WRITE
  write_db [file join $folder block.odb]
  write_def [file join $folder block.def]
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![signal_master $master]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical [file join $folder block.v]
  write_file [file join $folder rerouted_nets.txt] [join [lsort -unique $rerouted] \n]
  set route [read_file [file join $folder route.txt]]
  set open [unrouted_nets]
  # A marker against the held shapes alone may be one against a widening or
  # keep-out that is gone after the route, so it is counted apart, and the
  # rule check on the written layout decides.
  set shaped 0
  if {[file exists [file join $folder route_drc.rpt]]} {
    foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read_file [file join $folder route_drc.rpt]]] {
      set nets [lmap source $sources { expr {[string match net:* $source] ? [string range $source 4 end] : [continue]} }]
      if {"tympanum_held_wires" in $nets && [llength $nets] == [llength $sources] && [llength $nets] <= 2} { incr shaped }
    }
  }
  dict set route markers [expr {[drt::detailed_route_num_drvs] - $shaped}]
  dict set route held_shape_markers $shaped
  dict set route open [llength $open]
  dict set route open_examples [lrange $open 0 4]
  dict set route changed_nets [llength [lsort -unique $rerouted]]
  dict set route rerouted_nets $routed
  dict set route retries [expr {[dict get $route retries] + $retries}]
  dict set route rewired_clock_nets [expr {[dict get $route rewired_clock_nets] + [llength $rewired]}]
  dict set route rewired_examples [concat [dict get $route rewired_examples] [lrange $rewired 0 4]]
  write_file [file join $folder route.txt] $route
  dict set route repair_top_layer [expr {$top_layer eq "" ? "-" : $top_layer}]
  dict set route repair_left_above [lsort [lmap name $upper { string map {\\ {}} $name }]]
  write_file [file join $folder route.txt] $route
  say [format "repair: %d nets routed again, %d held, %d shapes, %d other nets rewired, %d held nets rewired, %d markers%s" \
    [dict size $again] [dict size $near] [llength $shapes] [llength $others] [llength $rewired] [dict get $route markers] \
    [expr {$top_layer eq "" ? "" : ", top layer $top_layer, [llength $upper] nets left above it"}]]
}

# ROUTED ROUND
proc tympanum::run_round {folder changes clock_nets platform_dir threads {extra_nets {}} {victim_nets {}}} {
  set block [ord::get_db_block]
  routing_setup $platform_dir

  # Fillers go first and come back with the same masters.
  set fill_masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} { dict set fill_masters [[$inst getMaster] getName] 1 }
  }
  remove_fillers

  # The router must hear every edit, so incremental routing starts first.
  global_route -start_incremental

  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
  }
  set wired [connections]

  set results [apply_edits $changes]

  # Every removal that was applied has left the database.
  set cells {}
  foreach cell [get_cells -quiet *] { dict set cells [get_full_name $cell] 1 }
  foreach result $results {
    if {[dict get $result status] ne "applied" || ![string match remove_* [dict get $result kind]]} continue
    foreach key {inst inst2} {
      if {[dict exists $result $key] && [dict get $result $key] ne "-" && [dict exists $cells [dict get $result $key]]} {
        fail "[dict get $result $key] was to be removed but is still in the design"
      }
    }
  }

  # LEGALIZE
  # Unchanged cells are locked, so only resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} continue
    if {[lindex [dict get $placed $name] 0] eq [$inst getMaster]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  tee -variable placement -quiet [list check_placement -verbose]

  # CHANGED NETS
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
      set moved 1
    } else {
      lassign [dict get $placed $name] master location orient
      set moved [expr {$location ne [$inst getLocation] || $orient ne [$inst getOrient]}]
      if {$master ne [$inst getMaster] && [pin_shapes $master] ne [pin_shapes [$inst getMaster]]} {
        set moved 1
      }
    }
    if {$moved} {
      foreach net [instance_nets $inst] { dict set changed $net 1 }
    }
  }
  dict for {name pins} [connections] {
    if {![dict exists $wired $name] || [dict get $wired $name] ne $pins} { dict set changed $name 1 }
  }
  foreach name $extra_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "net $name of the reroute list is not in the block"
    }
    dict set changed [$net getName] 1
  }
  set held {}
  set rerouted {}
  dict for {name -} $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[dict exists $clock_nets [string map {\\ {}} $name]]} {
      lappend held $name
      continue
    }
    lappend rerouted $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  if {[llength $held]} {
    fail "the edits change clock nets, which are held out of the reroute: [lrange $held 0 4]"
  }

  # REROUTE
  timed "global route" {
    tee -file [file join $folder global_route.log] -quiet [list global_route -end_incremental]
  }
  # Victims of the last round are held too, with their spacing, unless this round reroutes them.
  set victims {}
  set held_names $clock_nets
  foreach name $victim_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL" || [dict exists $changed [$net getName]] || [dict exists $clock_nets [string map {\\ {}} [$net getName]]]} continue
    dict set victims [$net getName] 1
    dict set held_names [string map {\\ {}} [$net getName]] 1
  }
  set held_wires [hold_wires $held_names $victims]
  set status [catch { timed "detailed route" { detailed_route_eco $folder $threads [dict get $held_wires wires] } } outcome options]
  set rewired [release_wires $held_wires]
  if {$status} {
    return -options $options $outcome
  }
  lassign $outcome retries repeated

  # ROUTE CHECK
  set markers [drt::detailed_route_num_drvs]
  set open [unrouted_nets]
  set routed 0
  foreach net $rerouted {
    if {[$net getWire] ne "NULL"} { incr routed }
  }
  write_file [file join $folder check_boxes.txt] [join [check_boxes [concat $rerouted $repeated] $results] \n]

  # FILL AND WRITE
  # Everything is written before any extraction, which would drop the
  # router's patches from this database.
  if {[dict size $fill_masters]} {
    filler_placement [dict keys $fill_masters]
  }
  global_connect
  write_block $folder $results
  write_file [file join $folder rerouted_nets.txt] [join [lsort [lmap net $rerouted { string map {\\ {}} [$net getName] }]] \n]
  write_file [file join $folder route.txt] [dict create changed_nets [llength $rerouted] rerouted_nets $routed \
    markers $markers open [llength $open] open_examples [lrange $open 0 4] retries $retries \
    placement_ok [expr {[string first "violation" $placement] < 0}] \
    held_clock_nets [dict size [dict get $held_wires wires]] rewired_clock_nets [llength $rewired] rewired_examples [lrange $rewired 0 4] \
    held_victims [dict size $victims] spacing_shapes [dict get $held_wires spacing]]
}

# The block's database, DEF and Verilog, and what became of each change.
proc tympanum::write_block {folder results} {
  write_db [file join $folder block.odb]
  write_def [file join $folder block.def]
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![signal_master $master]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical [file join $folder block.v]
  set channel [open [file join $folder applied.tsv] w]
  puts $channel [join {order kind inst from to other inst2 signature shared unique status detail} \t]
  foreach result $results {
    set values {}
    foreach key {order kind inst from to other inst2 signature shared unique status detail} {
      lappend values [value_or $result $key -]
    }
    puts $channel [join $values \t]
  }
  close $channel
}

# GDS
# The layer map comes from the platform's KLayout technology, with every LEF
# given by its full path so that vias are found wherever the DEF lies.
proc tympanum::stream_gds {folder platform_dir} {
  set lyt [lindex [glob -nocomplain -directory [file join $platform_dir KLayout] *.lyt] 0]
  if {$lyt eq ""} {
    fail "the platform has no KLayout technology file"
  }
  # The technology LEF holds the routing layers and vias, and no library of
  # the database is named after it. Without it the wiring never reaches the GDS.
  set tech_lef [file join $platform_dir lef [[[ord::get_db] getTech] getName].lef]
  if {![file exists $tech_lef] && [info exists ::env(TECH_LEF)]} {
    set tech_lef $::env(TECH_LEF)
  }
  if {![file exists $tech_lef]} {
    fail "the technology LEF is not found at $tech_lef, and TECH_LEF is not set"
  }
  set lefs [list $tech_lef]
  foreach lib [[ord::get_db] getLibs] {
    set path [file join $platform_dir lef [$lib getName].lef]
    if {[file exists $path]} {
      lappend lefs $path
    }
  }
  set technology [read_file $lyt]
  set entries [join [lmap lef $lefs { string cat <lef-files> $lef </lef-files> }] ""]
  regsub -all {<lef-files>.*?</lef-files>} $technology {} technology
  regsub {<lefdef>} $technology "<lefdef>$entries" technology
  write_file [file join $folder block.lyt] $technology
  set streams [lsort [glob -nocomplain -directory [file join $platform_dir gds] *.gds *.gds.gz]]
  set script [file normalize [file join $platform_dir .. .. util def2stream.py]]
  if {![file exists $script]} {
    fail "def2stream.py is not at $script"
  }
  set log [file join $folder gds.log]
  set status [catch {exec klayout -zz -rd design_name=[[ord::get_db_block] getName] \
    -rd in_def=[file join $folder block.def] -rd in_files=[join $streams " "] -rd seal_file= \
    -rd out_file=[file join $folder block.gds] -rd tech_file=[file join $folder block.lyt] -rd layer_map= \
    -r $script >& $log} message]
  set text [read_file $log]
  if {$status || ![file exists [file join $folder block.gds]]} {
    fail "streaming the GDS failed, see $log"
  }
  if {[regexp -line {^.*(not found|ERROR|Error).*$} $text line]} {
    fail "streaming the GDS reported: $line"
  }
}

# ROUND ORCHESTRATION
# A round runs in a process of its own from the start database, so that a
# failed round leaves nothing behind and the start stays the fallback.
proc tympanum::routed_round {state name start changes clock_nets {extra_nets ""} {victim_nets {}}} {
  set folder [file join [dict get $state out] $name]
  file mkdir $folder
  write_file [file join $folder changes.list] $changes
  write_file [file join $folder clock_nets.txt] [join [dict keys $clock_nets] \n]
  write_file [file join $folder victim_nets.txt] [join $victim_nets \n]
  set slow [first_corner $state slow]
  set job [dict create name route kind round odb [dict get $start odb] liberty [corner_files $state $slow] \
    changes [file join $folder changes.list] folder $folder platform_dir [dict get $state platform_dir] \
    clock_nets [file join $folder clock_nets.txt] threads [dict get $state threads] extra_nets $extra_nets \
    victim_nets [file join $folder victim_nets.txt]]
  timed "$name edit and route" {
    run_workers [file join [dict get $state work] workers $name] [list $job] 1
  }
  set route [read_file [file join $folder route.txt]]
  set applied [read_applied [file join $folder applied.tsv]]
  set new_markers [timed "$name rule check" {
    round_rule_check [file join [dict get $state work] workers ${name}_rules] $folder [dict get $start odb] [dict get $state threads]
  }]
  dict set route new_markers [llength $new_markers]
  set deck_markers {}
  set found 0
  set repairs 0
  if {[llength $changes]} {
    set deck_markers [timed "$name deck check" { deck_check $state $folder $start $applied }]
    set found [llength $deck_markers]
    lassign [deck_repairs $state $name $folder $start $applied $deck_markers] deck_markers repairs
    if {$repairs} {
      set route [read_file [file join $folder route.txt]]
      set new_markers [timed "$name rule check after the deck repairs" {
        round_rule_check [file join [dict get $state work] workers ${name}_rules_repaired] $folder [dict get $start odb] [dict get $state threads]
      }]
      dict set route new_markers [llength $new_markers]
    }
  }
  dict set route deck_markers_found $found
  dict set route deck_repairs $repairs
  dict set route new_deck_markers [llength $deck_markers]
  write_file [file join $folder route.txt] $route
  set clean [expr {[dict get $route markers] == 0 && [dict get $route open] == 0 && [dict get $route placement_ok]
                   && [dict get $route rerouted_nets] == [dict get $route changed_nets] && [dict get $route rewired_clock_nets] == 0
                   && [dict get $route new_markers] == 0}]
  say [format "%s: %d changes applied, %d not applied, %d nets rerouted of %d changed, %d markers, %d new markers of the rule check, %d new markers of the deck (%d found, %d repairs), %d open nets, %d of %d held nets rewired, %d victims held with %d spacing shapes" $name \
    [llength [lsearch -all -exact [lmap entry $applied { dict get $entry status }] applied]] \
    [llength [lsearch -all -exact [lmap entry $applied { dict get $entry status }] not_applied]] \
    [dict get $route rerouted_nets] [dict get $route changed_nets] [dict get $route markers] [dict get $route new_markers] \
    [dict get $route new_deck_markers] $found $repairs [dict get $route open] \
    [dict get $route rewired_clock_nets] [dict get $route held_clock_nets] [dict get $route held_victims] [dict get $route spacing_shapes]]
  foreach marker [lrange $new_markers 0 4] {
    say "$name: new [marker_text $marker]"
  }

  set export [file join $folder export]
  timed "$name export" {
    export_folder $state [file join $folder block.odb] {} $export $clock_nets
  }
  dict create name $name folder $folder odb [file join $folder block.odb] def [file join $folder block.def] \
    export $export route $route clean $clean applied $applied markers $new_markers deck_markers $deck_markers
}

proc tympanum::read_applied {path} {
  set lines [split [string trim [read_file $path]] \n]
  set columns [split [lindex $lines 0] \t]
  set entries {}
  foreach line [lrange $lines 1 end] {
    set entry {}
    foreach column $columns value [split $line \t] {
      dict set entry $column $value
    }
    lappend entries $entry
  }
  return $entries
}

# COMPARISON WITH THE START
proc tympanum::pin_names {folder} {
  set names {}
  foreach row [table_read [file join $folder pins.tsv]] {
    dict set names [dict get $row pin] [dict get $row name]
  }
  return $names
}

proc tympanum::load_checks {folder scene names} {
  set checks {}
  foreach row [table_read [file join $folder checks_$scene.tsv]] {
    set key [list [dict get $names [dict get $row pin]] [dict get $row kind] [dict get $row el] [dict get $row rf] [dict get $row tag]]
    dict set checks $key [dict get $row slack]
  }
  return $checks
}

proc tympanum::load_limits {folder scene names} {
  set limits {}
  foreach row [table_read [file join $folder electrical_$scene.tsv]] {
    dict set limits [list [dict get $names [dict get $row pin]] [dict get $row kind]] [list [dict get $row limit] [dict get $row value]]
  }
  return $limits
}

proc tympanum::standard_cell_area {folder} {
  set areas {}
  foreach row [table_read [file join $folder library.tsv]] {
    dict set areas [dict get $row master] [dict get $row area]
  }
  set total 0.0
  foreach row [table_read [file join $folder instances.tsv]] {
    set flags [split [dict get $row flags] ,]
    if {"physical" in $flags || "macro" in $flags} continue
    if {[dict exists $areas [dict get $row master]]} {
      set total [expr {$total + [dict get $areas [dict get $row master]]}]
    }
  }
  return $total
}

# Arrivals at every pin of a clock net, by pin, transition, analysis and tag.
proc tympanum::clock_arrivals {folder scene names} {
  set clock_pins {}
  set nets {}
  foreach row [table_read [file join $folder nets.tsv]] {
    if {[dict get $row clock]} { dict set nets [dict get $row net] 1 }
  }
  foreach row [table_read [file join $folder pins.tsv]] {
    if {[dict exists $nets [dict get $row net]]} { dict set clock_pins [dict get $row pin] 1 }
  }
  set arrivals {}
  foreach row [table_read [file join $folder timing_$scene.tsv]] {
    if {![dict exists $clock_pins [dict get $row pin]]} continue
    dict set arrivals [list [dict get $names [dict get $row pin]] [dict get $row rf] [dict get $row el] [dict get $row tag]] [dict get $row arrival]
  }
  return $arrivals
}

# Each net's DEF entry, to find nets whose wiring or pins differ.
proc tympanum::def_nets {path} {
  set text [read_file $path]
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text $start]
  set nets {}
  # Entries are split at the dash that opens each one, because patch
  # rectangles inside an entry carry negative offsets.
  regsub -all {\n\s*- } [string range $text $start $end] \x01 text
  foreach entry [lrange [split $text \x01] 1 end] {
    set name [lindex [split [string trim $entry]] 0]
    dict set nets [string map {\\ {}} $name] [string trim $entry]
  }
  return $nets
}

# A setup check breaks when it met at the start and fails now, or failed and
# is worse by more than the noise band. A hold check breaks below the lesser
# of its start slack and zero. A pin over its limit breaks when it was within
# it at the start or grew by more than the coupling noise bound. Growth within
# the bound is set apart as grown, to be traced: it stands only where no
# change lies on the pin.
proc tympanum::compare_with_start {state start_export new_export start_def new_def} {
  set noise [dict get $state noise]
  set start_names [pin_names $start_export]
  set new_names [pin_names $new_export]
  set start_figures [export_figures $start_export]
  set new_figures [export_figures $new_export]
  set broken {}
  set figures {}
  set electrical {}
  set grown {}
  set arrivals {}
  foreach scene [dict keys $start_figures] {
    set before [load_checks $start_export $scene $start_names]
    set after [load_checks $new_export $scene $new_names]
    dict for {key slack} $after {
      lassign $key pin kind el
      set was [expr {[dict exists $before $key] ? [dict get $before $key] : 1e9}]
      if {$el eq "early"} {
        set bad [expr {$slack < min($was, 0.0) - 0.0005}]
      } elseif {$was >= 0} {
        set bad [expr {$slack < -0.0005}]
      } else {
        set bad [expr {$slack < $was - $noise}]
      }
      if {$bad} {
        lappend broken [list $scene {*}$key $was $slack]
      }
    }
    foreach figure {setup_wns setup_tns} {
      set was [dict get $start_figures $scene $figure]
      set now [dict get $new_figures $scene $figure]
      if {$now < $was - $noise} {
        lappend figures [list $scene $figure $was $now]
      }
    }
    set limits_before [load_limits $start_export $scene $start_names]
    dict for {key entry} [load_limits $new_export $scene $new_names] {
      lassign $entry limit value
      if {$value <= $limit} continue
      set was 0.0
      if {[dict exists $limits_before $key]} {
        set was [lindex [dict get $limits_before $key] 1]
      }
      if {$was <= $limit || $value > $was + max(0.01, [coupling_bound $state [lindex $key 1]])} {
        lappend electrical [list $scene {*}$key $limit $was $value]
      } elseif {$value > $was + 0.01} {
        lappend grown [list $scene {*}$key $limit $was $value]
      }
    }
    set arrivals_before [clock_arrivals $start_export $scene $start_names]
    dict for {key value} [clock_arrivals $new_export $scene $new_names] {
      if {[dict exists $arrivals_before $key] && abs($value - [dict get $arrivals_before $key]) > 1.0} {
        lappend arrivals [list $scene {*}$key [dict get $arrivals_before $key] $value]
      }
    }
  }
  set start_nets [def_nets $start_def]
  set differing {}
  dict for {name entry} [def_nets $new_def] {
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $entry} {
      dict set differing $name 1
    }
  }
  set clock_wiring {}
  foreach row [table_read [file join $start_export nets.tsv]] {
    if {[dict get $row clock] && [dict exists $differing [dict get $row name]]} {
      lappend clock_wiring [dict get $row name]
    }
  }
  dict create broken $broken figures $figures electrical $electrical grown $grown arrivals $arrivals \
    differing $differing clock_wiring $clock_wiring \
    area_start [standard_cell_area $start_export] area [standard_cell_area $new_export]
}

# TRACING
# The worst path of each broken check, timed again in its own scene.
proc tympanum::trace_paths {state name odb spefs broken} {
  set folder [file join [dict get $state work] workers $name]
  file mkdir $folder
  set by_scene {}
  foreach check $broken {
    dict lappend by_scene [lindex $check 0] $check
  }
  set jobs {}
  dict for {scene checks} $by_scene {
    lassign [scene_parts $state $scene] mode corner sdc
    write_file [file join $folder checks_$scene.list] $checks
    lappend jobs [dict create name trace_$scene kind trace odb $odb liberty [corner_files $state $corner] \
      sdc $sdc spef [dict get $spefs $corner] checks [file join $folder checks_$scene.list] \
      out [file join $folder paths_$scene.list]]
  }
  if {![llength $jobs]} {
    return {}
  }
  run_workers $folder $jobs [dict get $state threads]
  set paths {}
  dict for {scene checks} $by_scene {
    foreach entry [read_file [file join $folder paths_$scene.list]] {
      lappend paths $entry
    }
  }
  return $paths
}

proc tympanum::scene_parts {state scene} {
  foreach mode [dict get $state modes] {
    foreach corner [dict get $state corners] {
      if {"[lindex $mode 0]_[lindex $corner 0]" eq $scene} {
        return [list [lindex $mode 0] [lindex $corner 0] [lindex $mode 1]]
      }
    }
  }
  fail "unknown scene $scene"
}

# Worker side: instances and nets on the worst path of each check, with its
# launch and capture clock paths.
proc tympanum::path_objects {checks} {
  set found {}
  foreach check $checks {
    lassign $check scene pin kind el rf tag
    set min_max [expr {$el eq "late" ? "max" : "min"}]
    set handle [lindex [get_pins -quiet $pin] 0]
    if {$handle eq ""} {
      set port [lindex [get_ports -quiet $pin] 0]
      if {$port ne ""} { set handle [sta::get_port_pin_error pin $port] }
    }
    set instances {}
    set nets {}
    if {$handle ne ""} {
      set clock [lindex [split $tag @] 0]
      # The path of the broken transition, which need not be the pin's worst.
      set to [expr {$rf eq "f" ? "-fall_to" : ($rf eq "r" ? "-rise_to" : "-to")}]
      set arguments [list $to $handle -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
      if {$clock ne "" && [get_clocks -quiet $clock] ne ""} {
        lappend arguments -from [get_clocks $clock]
      }
      foreach path_end [find_timing_paths {*}$arguments] {
        set paths [list [$path_end path]]
        set target [$path_end target_clk_path]
        if {$target ne "" && $target ne "NULL"} { lappend paths $target }
        foreach path $paths {
          foreach path_pin [$path pins] {
            set inst [$path_pin instance]
            if {$inst ne "" && $inst ne "NULL" && ![catch {get_full_name $inst} inst_name] && $inst_name ne ""} {
              dict set instances $inst_name 1
            }
            set net [get_nets -quiet -of_objects $path_pin]
            if {$net ne "" && $net ne "NULL"} {
              dict set nets [get_full_name $net] 1
            }
          }
        }
      }
    }
    lappend found [list $check [dict keys $instances] [dict keys $nets]]
  }
  return $found
}

# The nets of each instance at the start, by name.
proc tympanum::instance_net_names {folder} {
  set instances {}
  foreach row [table_read [file join $folder instances.tsv]] {
    dict set instances [dict get $row inst] [dict get $row name]
  }
  set nets {}
  foreach row [table_read [file join $folder nets.tsv]] {
    dict set nets [dict get $row net] [dict get $row name]
  }
  set found {}
  foreach row [table_read [file join $folder pins.tsv]] {
    if {[dict get $row inst] < 0 || [dict get $row net] < 0} continue
    dict lappend found [dict get $instances [dict get $row inst]] [dict get $nets [dict get $row net]]
  }
  return $found
}

# Physical changes on a path: the changed instance is on it, or a net that the
# change rewired is.
proc tympanum::attribute {paths changes start_nets} {
  set blamed {}
  set obligations {}
  foreach entry $paths {
    lassign $entry check instances nets
    set found {}
    foreach change $changes {
      set names [list [dict get $change inst]]
      if {[dict exists $change inst2] && [dict get $change inst2] ne "-"} { lappend names [dict get $change inst2] }
      set touched [value_or $start_nets [dict get $change inst] {}]
      if {[dict exists $change other] && [dict get $change other] ne "-"} { lappend touched [dict get $change other] }
      set hit 0
      foreach name $names { if {$name in $instances} { set hit 1 } }
      foreach net $touched { if {$net in $nets} { set hit 1 } }
      if {$hit} {
        lappend found [dict get $change order]
      }
    }
    if {[llength $found]} {
      foreach order $found { dict lappend blamed $order $check }
    } else {
      lappend obligations $check
    }
  }
  list $blamed $obligations
}
