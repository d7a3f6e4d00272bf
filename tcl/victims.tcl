# VICTIMS
# A check or electrical entry that got worse with no change on it is a victim
# of the reroute's coupling. Electrical entries are kept as checks of the form
# {scene pin kind late - - was value limit target}, so that they travel with
# the timing checks through tracing, attribution and the obligations file.

# Each pin's instance and net, each net's driver, and each instance's nets, by name.
proc tympanum::pin_objects {folder} {
  set instances {}
  foreach row [table_read [file join $folder instances.tsv]] {
    dict set instances [dict get $row inst] [dict get $row name]
  }
  set net_names {}
  set drivers {}
  foreach row [table_read [file join $folder nets.tsv]] {
    dict set net_names [dict get $row net] [string map {\\ {}} [dict get $row name]]
    dict set drivers [dict get $row net] [dict get $row driver]
  }
  set pin_rows {}
  foreach row [table_read [file join $folder pins.tsv]] {
    dict set pin_rows [dict get $row pin] $row
  }
  set pins {}
  set inst_nets {}
  dict for {id row} $pin_rows {
    # Names are never passed through expr, which reads nan or 1e5 as numbers.
    set inst ""
    if {[dict get $row inst] >= 0} {
      set inst [dict get $instances [dict get $row inst]]
    }
    set net ""
    if {[dict get $row net] >= 0} {
      set net [dict get $net_names [dict get $row net]]
    }
    set driver ""
    if {$net ne "" && [dict get $drivers [dict get $row net]] >= 0} {
      set driver_row [dict get $pin_rows [dict get $drivers [dict get $row net]]]
      if {[dict get $driver_row inst] >= 0} {
        set driver [dict get $instances [dict get $driver_row inst]]
      }
    }
    dict set pins [string map {\\ {}} [dict get $row name]] [list $inst $net $driver]
    if {$inst ne "" && $net ne ""} {
      dict lappend inst_nets $inst $net
    }
  }
  dict create pins $pins inst_nets $inst_nets
}

# The objects that an electrical entry depends on: the pin's instance, its
# net, the net's driver and the driver's other nets.
proc tympanum::electrical_paths {entries objects bound_state} {
  set paths {}
  foreach entry $entries {
    lassign $entry scene pin kind limit was value
    set instances {}
    set nets {}
    if {[dict exists $objects pins $pin]} {
      lassign [dict get $objects pins $pin] inst net driver
      foreach name [list $inst $driver] {
        if {$name ne ""} { lappend instances $name }
      }
      if {$net ne ""} { lappend nets $net }
      if {$driver ne "" && [dict exists $objects inst_nets $driver]} {
        lappend nets {*}[dict get $objects inst_nets $driver]
      }
    }
    set target [expr {$was > $limit ? $was + max(0.01, [coupling_bound $bound_state $kind]) : $limit}]
    lappend paths [list [list $scene $pin $kind late - - $was $value $limit $target] [lsort -unique $instances] [lsort -unique $nets]]
  }
  return $paths
}

proc tympanum::electrical_check {check} {
  expr {[lindex $check 2] in {slew cap fanout}}
}

proc tympanum::victim_key {check} {
  lrange $check 0 5
}

proc tympanum::victim_text {check} {
  lassign $check scene pin kind el rf tag
  if {[electrical_check $check]} {
    return "$kind at $pin in $scene"
  }
  return "$kind at $pin in $scene, tag $tag"
}

# OBLIGATIONS
# Timing lines name the check, electrical lines the value to reach.
proc tympanum::write_obligations {path obligations} {
  set lines {}
  foreach check $obligations {
    lassign $check scene pin kind el rf tag
    if {[electrical_check $check]} {
      lappend lines [join [list $scene $pin $kind - [format %.4f [lindex $check 9]]] \t]
    } else {
      lappend lines [join [list $scene $pin $kind $tag] \t]
    }
  }
  write_file $path [join [lsort -unique $lines] \n]
}

# The engine's verdict on each obligation, by scene, pin, kind and tag.
proc tympanum::read_obligation_status {path} {
  if {![file isfile $path]} {
    return -code error -errorcode {TYMPANUM INTERNAL} "tympanum: the engine wrote no $path"
  }
  set found {}
  foreach row [table_read_any $path] {
    foreach column {scene pin kind tag status reason} {
      if {![dict exists $row $column]} {
        return -code error -errorcode {TYMPANUM INTERNAL} "tympanum: $path has no column $column"
      }
    }
    if {[dict get $row status] ni {met unmet}} {
      return -code error -errorcode {TYMPANUM INTERNAL} "tympanum: $path gives the status '[dict get $row status]'"
    }
    dict set found [list [dict get $row scene] [dict get $row pin] [dict get $row kind] [dict get $row tag]] \
      [list [dict get $row status] [dict get $row reason] [dict get $row predicted]]
  }
  return $found
}

# SORTING
# The engine predicts the obligation repairs on the round's own export. A
# victim that it meets is left to the swap round; the others are of class
# coupling, with the engine's reason.
proc tympanum::sort_victims {state name export reference victims} {
  set folder [file join [dict get $state out] $name]
  set obligations [file join $folder victims_obligations.txt]
  write_obligations $obligations $victims
  set out [file join $folder victims]
  timed "$name victims" {
    run_engine $state swap $export $out $reference $obligations "" --repair-only
  }
  set status [read_obligation_status [file join $out obligations.tsv]]
  set sorted {}
  foreach check $victims {
    lassign $check scene pin kind el rf tag
    set key [list $scene $pin $kind [expr {[electrical_check $check] ? "-" : $tag}]]
    if {![dict exists $status $key]} {
      return -code error -errorcode {TYMPANUM INTERNAL} "tympanum: the engine's prediction leaves out the victim $key"
    }
    lassign [dict get $status $key] verdict reason predicted
    set class [expr {$verdict eq "met" ? "swap" : "coupling"}]
    lappend sorted [dict create check $check class $class reason [expr {$reason eq "" ? "-" : $reason}] predicted $predicted]
  }
  return $sorted
}

# DEF WIRING
# Centre-line segments and via points of one net's DEF entry, each as
# {layer x0 y0 x1 y1} in DEF units. A via is a point on both of its layers.
proc tympanum::def_segments {entry via_layers} {
  set start [string first "+ ROUTED" $entry]
  foreach keyword {"+ FIXED" "+ COVER"} {
    set at [string first $keyword $entry]
    if {$at >= 0 && ($start < 0 || $at < $start)} { set start $at }
  }
  if {$start < 0} {
    return {}
  }
  set tokens [regexp -all -inline {\S+} [string range $entry $start end]]
  set segments {}
  set layer ""
  set point ""
  set count [llength $tokens]
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    switch -- $token {
      + {
        if {[lindex $tokens $i+1] ni {ROUTED FIXED COVER NOSHIELD}} break
        incr i
        set layer [lindex $tokens [incr i]]
        set point ""
      }
      NEW {
        set layer [lindex $tokens [incr i]]
        set point ""
      }
      ( {
        set close [lsearch -start $i -exact $tokens )]
        if {$close < 0} break
        set values [lrange $tokens $i+1 $close-1]
        set i $close
        lassign $point x y
        set new_x [expr {[lindex $values 0] eq "*" ? $x : [lindex $values 0]}]
        set new_y [expr {[lindex $values 1] eq "*" ? $y : [lindex $values 1]}]
        if {$point ne ""} {
          lappend segments [list $layer [expr {min($x, $new_x)}] [expr {min($y, $new_y)}] [expr {max($x, $new_x)}] [expr {max($y, $new_y)}]]
        }
        set point [list $new_x $new_y]
      }
      RECT {
        set i [lsearch -start $i -exact $tokens )]
        if {$i < 0} break
      }
      VIRTUAL {
        set close [lsearch -start $i -exact $tokens )]
        if {$close < 0} break
        set values [lrange $tokens $i+2 $close-1]
        lassign $point x y
        set point [list [expr {[lindex $values 0] eq "*" ? $x : [lindex $values 0]}] [expr {[lindex $values 1] eq "*" ? $y : [lindex $values 1]}]]
        set i $close
      }
      MASK - STYLE - TAPERRULE {
        incr i
      }
      TAPER - ; {
      }
      default {
        if {[string is double -strict $token] || $point eq "" || ![dict exists $via_layers $token]} continue
        lassign $point x y
        lassign [dict get $via_layers $token] bottom top
        foreach level [list $bottom $top] {
          lappend segments [list $level $x $y $x $y]
        }
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
    }
  }
  return $segments
}

# Via names to their bottom and top routing layers: the technology's vias and
# the vias that the DEF defines.
proc tympanum::via_layers {def_text} {
  set levels {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set levels [$layer getName] [$layer getRoutingLevel]
    }
  }
  set vias {}
  foreach via [[ord::get_db_tech] getVias] {
    if {[$via getBottomLayer] ne "NULL" && [$via getTopLayer] ne "NULL"} {
      dict set vias [$via getName] [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
  }
  set start [string first "\nVIAS " $def_text]
  set end [string first "\nEND VIAS" $def_text]
  if {$start >= 0 && $end > $start} {
    regsub -all {\n\s*- } [string range $def_text $start $end] \x01 text
    foreach entry [lrange [split $text \x01] 1 end] {
      set names {}
      foreach token [regexp -all -inline {\S+} $entry] {
        if {[dict exists $levels $token]} { lappend names $token }
      }
      if {[llength $names] < 2} continue
      set sorted [lsort -command [list apply {{levels a b} { expr {[dict get $levels $a] - [dict get $levels $b]} }} $levels] [lsort -unique $names]]
      dict set vias [lindex $entry 0] [list [lindex $sorted 0] [lindex $sorted end]]
    }
  }
  return $vias
}

# AGGRESSORS
# victims maps each victim to the nets whose wires it holds. An aggressor is a
# rerouted net with a segment that the same net lacks at the start, on the
# layer of a victim's wire within two track pitches of it, or crossing it on
# the layer above or below. Returns the aggressor nets of each victim.
proc tympanum::find_aggressors {start_def round_def victims rerouted} {
  set start_text [read_file $start_def]
  set round_text [read_file $round_def]
  set start_nets [def_nets $start_def]
  set round_nets [def_nets $round_def]
  set via_layers [dict merge [via_layers $start_text] [via_layers $round_text]]

  # DEF units against the database's, for the pitches
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  if {[regexp {\nUNITS DISTANCE MICRONS\s+(\d+)} $round_text -> def_units]} {
    set scale [expr {double($def_units) / $units}]
  } else {
    set scale 1.0
  }
  set levels {}
  set pitches {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    dict set levels [$layer getName] [$layer getRoutingLevel]
    dict set pitches [$layer getName] [expr {[$layer getPitch] * $scale}]
  }

  # New segments of every rerouted net
  set fresh {}
  foreach name $rerouted {
    set name [string map {\\ {}} $name]
    if {![dict exists $round_nets $name]} continue
    set before {}
    if {[dict exists $start_nets $name]} {
      foreach segment [def_segments [dict get $start_nets $name] $via_layers] { dict set before $segment 1 }
    }
    foreach segment [def_segments [dict get $round_nets $name] $via_layers] {
      if {![dict exists $before $segment] && [dict exists $levels [lindex $segment 0]]} {
        lappend fresh [list $name {*}$segment]
      }
    }
  }

  set found {}
  dict for {victim nets} $victims {
    set aggressors {}
    set wires {}
    foreach net $nets {
      set net [string map {\\ {}} $net]
      if {![dict exists $round_nets $net]} continue
      foreach segment [def_segments [dict get $round_nets $net] $via_layers] {
        if {[dict exists $levels [lindex $segment 0]]} { lappend wires [list $net {*}$segment] }
      }
    }
    set own [lmap net $nets { string map {\\ {}} $net }]
    foreach wire $wires {
      lassign $wire - layer x0 y0 x1 y1
      set level [dict get $levels $layer]
      set reach [expr {2 * [dict get $pitches $layer]}]
      foreach segment $fresh {
        lassign $segment name other a0 b0 a1 b1
        if {$name in $own || [dict exists $aggressors $name]} continue
        set step [expr {abs([dict get $levels $other] - $level)}]
        if {$step == 0} {
          set gap $reach
        } elseif {$step == 1} {
          set gap [expr {[dict get $pitches $layer] / 2.0}]
        } else {
          continue
        }
        if {$a0 <= $x1 + $gap && $a1 >= $x0 - $gap && $b0 <= $y1 + $gap && $b1 >= $y0 - $gap} {
          dict set aggressors $name 1
        }
      }
    }
    dict set found $victim [dict keys $aggressors]
  }
  return $found
}

# Changes that rewired any of the nets: the change's cell is on one at the
# start, or one is the net into which it merged its loads.
proc tympanum::changes_on_nets {changes nets start_nets} {
  set wanted {}
  foreach net $nets { dict set wanted [string map {\\ {}} $net] 1 }
  set found {}
  foreach change $changes {
    set touched [value_or $start_nets [dict get $change inst] {}]
    if {[dict exists $change inst2] && [dict get $change inst2] ne "-" && [dict exists $start_nets [dict get $change inst2]]} {
      lappend touched {*}[dict get $start_nets [dict get $change inst2]]
    }
    if {[dict exists $change other] && [dict get $change other] ne "-"} { lappend touched [dict get $change other] }
    foreach net $touched {
      if {[dict exists $wanted [string map {\\ {}} $net]]} {
        lappend found [dict get $change order]
        break
      }
    }
  }
  return $found
}

# The wires that a victim holds: its pin's net, or every net on its traced
# path that the round did not reroute, clock nets aside since they are held anyway.
proc tympanum::victim_nets {check paths objects rerouted clock_nets} {
  set skip {}
  foreach net $rerouted { dict set skip [string map {\\ {}} $net] 1 }
  if {[electrical_check $check]} {
    set pin [lindex $check 1]
    if {![dict exists $objects pins $pin]} {
      return {}
    }
    set net [lindex [dict get $objects pins $pin] 1]
    expr {$net eq "" || [dict exists $skip $net] || [dict exists $clock_nets $net] ? {} : [list $net]}
  } else {
    set nets {}
    foreach entry $paths {
      if {[victim_key [lindex $entry 0]] ne [victim_key $check]} continue
      foreach net [lindex $entry 2] {
        set net [string map {\\ {}} $net]
        if {![dict exists $skip $net] && ![dict exists $clock_nets $net]} { lappend nets $net }
      }
    }
    lsort -unique $nets
  }
}

# GROWTH WITHIN THE BOUND
# A grown entry stands as noise where no change lies on it. Each change set is
# {changes start_nets}; the first set's changes are blamed for the entries on
# them, and entries on a later set's changes are returned as touched. Vt
# lowerings are left out, because a lowering never raises a slew or a load.
# Returns the blamed changes, the touched checks and the entries that stand.
proc tympanum::settle_growth {grown objects change_sets} {
  set blamed {}
  set touched {}
  set kept {}
  foreach entry $grown {
    set path [lindex [electrical_paths [list $entry] $objects {}] 0]
    set hit 0
    for {set index 0} {$index < [llength $change_sets]} {incr index} {
      lassign [lindex $change_sets $index] changes start_nets
      set used [lmap change $changes { expr {[dict get $change kind] eq "vt_lower" ? [continue] : $change} }]
      lassign [attribute [list $path] $used $start_nets] found -
      if {![dict size $found]} continue
      if {$index == 0} {
        dict for {order checks} $found { dict lappend blamed $order {*}$checks }
      } else {
        lappend touched [lindex $path 0]
      }
      set hit 1
      break
    }
    if {!$hit} {
      lappend kept $entry
    }
  }
  list $blamed $touched $kept
}
