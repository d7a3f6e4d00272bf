# INPUT CHECK
# Every failure stops the run with one message, before anything but the
# scratch folder is written.
proc tympanum::run_check {state} {
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "[dict get $state odb] holds no block"
  }

  # ROUTING
  set routed 0
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getWire] ne "NULL"} {
      incr routed
    } elseif {$terms > 1} {
      lappend open [$net getName]
    }
  }
  if {!$routed} {
    fail "the block is not routed: no signal net has wires"
  }
  if {[llength $open]} {
    fail "[llength $open] signal nets have no wires, for example [lrange $open 0 4]"
  }

  # REPAIR TOP LAYER
  # The router stacks vias from its top layer up to every port pin above it,
  # and stops with DRT-0415 on a routed port net, so no signal port may sit
  # above the repair's top layer.
  set top [value_or $state repair_top_layer ""]
  if {$top ne ""} {
    set limit [[ord::get_db_tech] findLayer $top]
    if {$limit eq "NULL" || [$limit getType] ne "ROUTING"} {
      fail "-repair_top_layer $top is not a routing layer of the technology"
    }
    foreach term [$block getBTerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$limit getRoutingLevel]} {
            fail "-repair_top_layer $top is below the port [$term getName] on [$layer getName], and the router cannot route below it there"
          }
        }
      }
    }
  }

  # LIBERTY
  # Taps, fillers and decaps have no signal pin and need no Liberty view.
  variable corner_cells
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![signal_master $master]} continue
    dict for {corner cells} $corner_cells {
      if {![dict exists $cells [$master getName]] && ![dict exists $missing [$master getName],$corner]} {
        dict set missing [$master getName],$corner [list [$master getName] $corner [$inst getName]]
      }
    }
  }
  if {[dict size $missing]} {
    set first [lindex [dict values $missing] 0]
    lassign $first master corner inst
    fail "[dict size $missing] master and corner pairs have no Liberty view, for example $master at corner $corner (instance $inst)"
  }

  # PARASITICS GIVEN
  dict for {corner spef} [dict get $state spef] {
    check_spef $spef $corner $block
  }

  # ACTIVITY
  # Leakage is weighted by the states of every standard-cell input, so a
  # signoff activity file must name each of them.
  if {[dict get $state activity_format] eq "signoff"} {
    set path [dict get $state activity]
    lassign [match_signoff_activity [read_activity_lines $path] 0] annotated missing
    if {!$annotated} {
      fail "activity file $path names no pin or port of this design"
    }
    if {[llength $missing]} {
      fail "activity file $path leaves [llength $missing] standard-cell inputs without activity, for example [lindex $missing 0]"
    }
  }

  # SDC AND VERILOG
  set folder [file join [dict get $state work] check]
  set jobs {}
  set slow [first_corner $state slow]
  foreach mode [dict get $state modes] {
    lassign $mode name sdc
    lappend jobs [dict create name mode_$name kind mode odb [dict get $state odb] sdc [file normalize $sdc] \
      liberty [corner_files $state $slow] out [file join $folder clocks_$name.txt]]
  }
  if {[dict get $state verilog] ne ""} {
    lappend jobs [dict create name verilog kind verilog binary sta liberty [corner_files $state $slow] \
      verilog [file normalize [dict get $state verilog]] top [$block getName] out [file join $folder verilog.txt]]
  }
  run_workers $folder $jobs [dict get $state threads]

  set clock_nets {}
  foreach mode [dict get $state modes] {
    foreach net [split [read_file [file join $folder clocks_[lindex $mode 0].txt]] \n] {
      if {$net ne ""} { dict set clock_nets $net 1 }
    }
  }

  if {[dict get $state verilog] ne ""} {
    # Supply ports written into the Verilog have no net in OpenSTA's view of
    # the database, so supply nets are left out of the comparison.
    set supplies {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} { dict set supplies [$net getName] 1 }
    }
    set theirs [lmap line [split [read_file [file join $folder verilog.txt]] \n] {
      if {[dict exists $supplies [lindex [split $line] 0]]} continue
      set line
    }]
    set ours [split [netlist_lines] \n]
    if {$theirs ne $ours} {
      set only_ours [lmap line $ours { if {$line in $theirs} continue; set line }]
      set only_theirs [lmap line $theirs { if {$line in $ours} continue; set line }]
      set example [expr {[llength $only_ours] ? "database: [lindex $only_ours 0]" : "Verilog: [lindex $only_theirs 0]"}]
      fail "the database does not match [dict get $state verilog]: [llength $only_ours] lines only in the database and [llength $only_theirs] only in the Verilog, for example $example"
    }
  }
  return $clock_nets
}

proc tympanum::first_corner {state role} {
  foreach corner [dict get $state corners] {
    if {[lindex $corner 1] eq $role} {
      return [lindex $corner 0]
    }
  }
}

proc tympanum::corner_files {state name} {
  foreach corner [dict get $state corners] {
    if {[lindex $corner 0] eq $name} {
      return [lmap file [lindex $corner 2] { file normalize $file }]
    }
  }
  fail "unknown corner $name"
}

# A SPEF must name this design and exactly its routed signal nets.
proc tympanum::check_spef {path corner block} {
  if {![file isfile $path]} {
    fail "SPEF $path of corner $corner does not exist"
  }
  set text [read_file $path]
  if {![regexp {\*DESIGN\s+"([^"]*)"} $text -> design] || $design ne [$block getName]} {
    if {![info exists design]} { set design "" }
    fail "SPEF $path is for design '$design', not [$block getName]"
  }
  set map {}
  if {[regexp {\*NAME_MAP(.*?)\n\*(PORTS|D_NET)} $text -> body]} {
    foreach {match index name} [regexp -all -inline -line {^\*([0-9]+)\s+(\S+)\s*$} $body] {
      dict set map *$index $name
    }
  }
  set spef_nets {}
  foreach {match name} [regexp -all -inline -line {^\*D_NET\s+(\S+)} $text] {
    if {[dict exists $map $name]} {
      set name [dict get $map $name]
    }
    dict set spef_nets [string map {\\ {}} $name] 1
  }
  set missing {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set name [string map {\\ {}} [$net getName]]
    if {![dict exists $spef_nets $name]} {
      lappend missing $name
    } else {
      dict unset spef_nets $name
    }
  }
  if {[llength $missing] || [dict size $spef_nets]} {
    set example [expr {[llength $missing] ? "[lindex $missing 0] has no parasitics" : "[lindex [dict keys $spef_nets] 0] is not in the database"}]
    fail "SPEF $path does not match the database: [llength $missing] routed nets missing and [dict size $spef_nets] unknown nets, for example $example"
  }
}

# CHECK COMMAND
proc tympanum::check {args} {
  guarded tympanum::check $args {
    timed check { run_check $state }
    report_only $state "input check passed"
  }
}

# NOISE BAND
# The band of -noise covers only what a reroute moves on a path that no change
# touches. The comparison is made with no band, and the setup checks that
# failed at the start and lost no more than the band are set apart as banded.
# They are traced with the broken ones: a banded check with a change on its
# path is broken like any other, and one without is reroute noise.
proc tympanum::compare_checks {state start_export new_export start_def new_def} {
  set noise [dict get $state noise]
  set comparison [compare_with_start [dict replace $state noise 0.0] $start_export $new_export $start_def $new_def]
  set broken {}
  set banded {}
  foreach check [dict get $comparison broken] {
    lassign $check scene pin kind el rf tag was slack
    if {$el eq "late" && $was < 0 && $slack >= $was - $noise} {
      lappend banded $check
    } else {
      lappend broken $check
    }
  }
  set figures {}
  set fallen {}
  foreach entry [dict get $comparison figures] {
    lassign $entry scene figure was now
    if {$now < $was - $noise} {
      lappend figures $entry
    } else {
      lappend fallen $entry
    }
  }
  dict merge $comparison [dict create broken $broken banded $banded figures $figures fallen $fallen \
    start_export $start_export new_export $new_export]
}

# Settles the banded checks once the traced ones are attributed. Returns the
# checks still unexplained, the banded ones taken as noise and the scene
# figures that fail. A scene's WNS and TNS may fall within the band only as
# far as the noise moves explain: every other check counts at its start slack
# where it got worse.
proc tympanum::settle_band {comparison unexplained} {
  set banded {}
  foreach check [dict get $comparison banded] { dict set banded $check 1 }
  set left {}
  set noise {}
  foreach check $unexplained {
    if {[dict exists $banded $check]} {
      lappend noise $check
    } else {
      lappend left $check
    }
  }
  set figures [dict get $comparison figures]
  set scenes [lsort -unique [lmap entry [dict get $comparison fallen] { lindex $entry 0 }]]
  if {[llength $scenes]} {
    set moved {}
    foreach check $noise { dict set moved [lrange $check 0 5] 1 }
    set start_export [dict get $comparison start_export]
    set new_export [dict get $comparison new_export]
    set start_names [pin_names $start_export]
    set new_names [pin_names $new_export]
    foreach scene $scenes {
      set before [load_checks $start_export $scene $start_names]
      set after [load_checks $new_export $scene $new_names]
      set actual {}
      set allowed {}
      dict for {key slack} $after {
        lassign $key pin kind el
        if {$el ne "late"} continue
        set bound $slack
        if {[dict exists $before $key] && $slack < [dict get $before $key] - 0.0005
            && ![dict exists $moved [list $scene {*}$key]]} {
          set bound [dict get $before $key]
        }
        if {![dict exists $actual $pin] || $slack < [dict get $actual $pin]} { dict set actual $pin $slack }
        if {![dict exists $allowed $pin] || $bound < [dict get $allowed $pin]} { dict set allowed $pin $bound }
      }
      lassign [endpoint_figures $actual] wns tns
      lassign [endpoint_figures $allowed] allowed_wns allowed_tns
      foreach entry [dict get $comparison fallen] {
        lassign $entry fallen_scene figure was now
        if {$fallen_scene ne $scene} continue
        set limit [expr {$figure eq "setup_wns" ? $allowed_wns - $wns : $allowed_tns - $tns}]
        if {$limit > 0.01} {
          lappend figures $entry
        }
      }
    }
  }
  list $left $noise $figures
}

proc tympanum::endpoint_figures {slacks} {
  set wns 0.0
  set tns 0.0
  foreach slack [dict values $slacks] {
    if {$slack < 0} {
      set wns [expr {min($wns, $slack)}]
      set tns [expr {$tns + $slack}]
    }
  }
  list $wns $tns
}
