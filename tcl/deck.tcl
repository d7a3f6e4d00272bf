# DECK CHECK
# The technology LEF cannot express some rules of the flow's KLayout deck
# (M4.S.5, the short parallel run of two M4 on adjacent tracks, or the via
# rule V5.M6.AUX.2), so the router and its checker never see them. Stock
# blocks break them by the thousand, and a round's reroute around changed
# pins breaks them anew in other places. The deck, cut to signoff's list of
# such rules, runs on the windows where the round's GDS differs from the
# start's, and a marker that the start has in no overlapping place is new.
proc tympanum::deck_check {state folder start applied {out ""} {since ""} {previous ""}} {
  variable root
  set cache [file join [dict get $state work] deck [file tail [dict get $start export]]]
  start_gds $cache [dict get $start odb] [dict get $state platform_dir]

  set changed {}
  foreach entry $applied {
    if {[dict get $entry status] ne "applied"} continue
    foreach key {inst inst2} {
      if {[value_or $entry $key -] ne "-"} { lappend changed [dict get $entry $key] }
    }
  }
  write_file [file join $folder deck_changed.txt] [join $changed \n]

  set python python3
  if {[info exists ::env(PYTHON_EXE)] && $::env(PYTHON_EXE) ne ""} {
    set python $::env(PYTHON_EXE)
  }
  if {$out eq ""} {
    set out [file join $folder deck]
  }
  file mkdir $out
  set log [file join $out deck.log]
  set repaired [expr {$since eq "" ? {} : [list --since $since --previous $previous]}]
  set status [catch {exec $python [file join $root deck.py] [file join $cache block.gds] [file join $folder block.gds] \
    --def [file join $folder block.def] --tech [file join $folder block.lyt] --changed [file join $folder deck_changed.txt] \
    --cache [file join $cache clips] --out $out -j [dict get $state threads] {*}$repaired >& $log}]
  set lines [split [string trim [read_file $log]] \n]
  if {$status || ![file exists [file join $out markers.txt]]} {
    return -code error -errorcode {TYMPANUM INTERNAL} "tympanum: the deck check failed: [lindex $lines end] (see $log)"
  }
  set markers {}
  foreach line [split [read_file [file join $out markers.txt]] \n] {
    if {$line eq ""} continue
    if {[catch {llength $line} count] || $count != 7 || [lindex $line 1] ne "deck"
        || ![string is double -strict [lindex $line 3]] || ![string is double -strict [lindex $line 6]]} {
      return -code error -errorcode {TYMPANUM INTERNAL} "tympanum: a line of the deck's markers does not parse: $line"
    }
    lappend markers $line
  }
  say "[file tail $folder]: [lindex $lines end]"
  foreach marker [lrange $markers 0 4] {
    say "[file tail $folder]: new [marker_text $marker] from [join [lindex $marker 2] { and }]"
  }
  return $markers
}

# The start is streamed once for every round of a pass, the same way as a
# round, so that the two GDS files differ only where the round changed them.
proc tympanum::start_gds {folder odb platform_dir} {
  variable root
  if {[file exists [file join $folder block.gds]]} {
    return
  }
  file mkdir $folder
  set script [file join $folder stream.tcl]
  write_file $script [string map [list @ROOT@ $root @ODB@ $odb @FOLDER@ $folder @PLATFORM@ $platform_dir] {
source @ROOT@/tympanum.tcl
read_db @ODB@
write_def @FOLDER@/block.def
tympanum::stream_gds @FOLDER@ @PLATFORM@
puts "STREAMED"
}]
  set log [file join $folder stream.log]
  catch {exec [info nameofexecutable] -no_init -no_splash -exit $script >& $log}
  if {![regexp -line {^STREAMED$} [read_file $log]] || ![file exists [file join $folder block.gds]]} {
    file delete -force [file join $folder block.gds]
    return -code error -errorcode {TYMPANUM INTERNAL} "tympanum: the start's GDS for the deck check was not streamed, see $log"
  }
}

# DECK REPAIR
# A marker's nets that the round rerouted are routed again. Its other nets
# are held and widened within 1 um of it, and where it names one net only,
# keep-outs go on its rule's metal layers. Markers in um.
proc tympanum::deck_repair_plan {markers rerouted} {
  set reroute {}
  set hold {}
  set keepout {}
  set unexplained 0
  foreach marker $markers {
    lassign $marker rule - sources x0 y0 x1 y1
    set nets [lsort -unique [lmap source $sources { expr {[string match net:* $source] ? [string range $source 4 end] : [continue]} }]]
    set moved [lmap net $nets { expr {[dict exists $rerouted $net] ? $net : [continue]} }]
    set still [lmap net $nets { expr {[dict exists $rerouted $net] ? [continue] : $net} }]
    if {![llength $moved]} {
      incr unexplained
      continue
    }
    if {![llength $still] && [llength $moved] > 1} {
      set still [lrange $moved 0 0]
      set moved [lrange $moved 1 end]
    }
    foreach net $moved { dict set reroute $net 1 }
    set box [list [expr {$x0 - 1.0}] [expr {$y0 - 1.0}] [expr {$x1 + 1.0}] [expr {$y1 + 1.0}]]
    foreach net $still { dict lappend hold $net $box }
    # A via rule keeps the next via off the spot. A metal rule does so only
    # where no neighbour can be held, a supply strap for one.
    set layers [regexp -all -inline {[MV][0-9]+} $rule]
    if {[string match V* [lindex $layers 0]]} {
      lappend keepout [list [lindex $layers 0] $x0 $y0 $x1 $y1 {}]
    } else {
      foreach layer [lsort -unique [lsearch -all -inline $layers M*]] {
        if {$layer ne "M1"} { lappend keepout [list $layer $x0 $y0 $x1 $y1 $still] }
      }
    }
  }
  dict for {net -} $reroute {
    dict unset hold $net
  }
  dict create reroute [dict keys $reroute] hold $hold keepout $keepout unexplained $unexplained
}

# VIA REPAIR BELOW A TOP LAYER
# The flow's deck flags some via rules on every via of their cut layer,
# whatever its shape (the flow's recover.tcl names them for its platform), so
# a new via there is a new marker wherever it goes. A marker of a cut layer
# above the top layer whose nets the round rerouted gets a repair of its own
# before the others: those nets are routed again with every layer above the
# top one out of the router's reach, except a net whose wires at the start
# went above it, which keeps its wires. Returns the plan, empty where no
# marker qualifies.
proc tympanum::capped_repair_plan {markers rerouted top {tried {}}} {
  if {$top eq ""} {
    return {}
  }
  set limit [[ord::get_db_tech] findLayer $top]
  if {$limit eq "NULL" || [$limit getType] ne "ROUTING"} {
    fail "-repair_top_layer $top is not a routing layer of the technology"
  }
  set ceiling [$limit getRoutingLevel]
  set reroute {}
  foreach marker $markers {
    lassign $marker rule - sources
    set cut [[ord::get_db_tech] findLayer [lindex [regexp -all -inline {[MV][0-9]+} $rule] 0]]
    if {$cut eq "NULL" || [$cut getType] ne "CUT" || [$cut getLowerLayer] eq "NULL"
        || [[$cut getLowerLayer] getRoutingLevel] < $ceiling} continue
    foreach source $sources {
      set net [string range $source 4 end]
      if {[string match net:* $source] && [dict exists $rerouted $net] && ![dict exists $tried $net]} {
        dict set reroute $net 1
      }
    }
  }
  # A net whose wires at the start went above the top layer needs those
  # layers, so it keeps its wires. The session holds the start.
  set above {}
  dict for {name -} $reroute {
    set net [find_signal_net $name]
    if {$net eq "NULL"} continue
    foreach rect [wire_rects $net] {
      if {[[lindex $rect 0] getType] eq "ROUTING" && [[lindex $rect 0] getRoutingLevel] > $ceiling} {
        lappend above $name
        break
      }
    }
  }
  foreach name $above {
    dict unset reroute $name
  }
  if {![dict size $reroute]} {
    return {}
  }
  dict create reroute [dict keys $reroute] hold {} keepout {} unexplained 0 top_layer $top left_above [lsort $above]
}

# Repairs run on the round's folder in place. Each keeps its plan, the GDS
# before it and the markers after it in a folder of its own. Returns the
# markers left and the number of repairs kept, the one below the top layer
# included.
proc tympanum::deck_repairs {state name folder start applied markers} {
  set made 0
  set previous [file join $folder deck markers.txt]
  set top [value_or $state repair_top_layer ""]
  set tried {}
  set kept_capped 0
  set capped_made 0
  while {[llength $markers] && $made < [dict get $state deck_repairs]} {
    set rerouted {}
    foreach net [split [read_file [file join $folder rerouted_nets.txt]] \n] {
      if {$net ne ""} { dict set rerouted $net 1 }
    }
    set before [llength $markers]
    set plan [capped_repair_plan $markers $rerouted $top $tried]
    set capped [expr {[llength $plan] > 0}]
    if {$capped} {
      foreach net [dict get $plan reroute] { dict set tried $net 1 }
      incr capped_made
      set repair [file join $folder repair_below_${top}_$capped_made]
      set label "repair below $top"
    } else {
      set plan [deck_repair_plan $markers $rerouted]
      if {![llength [dict get $plan reroute]]} {
        say "$name: no marker of the deck names a rerouted net, so none is repaired"
        break
      }
      incr made
      set repair [file join $folder repair$made]
      set label "deck repair $made"
    }
    file mkdir $repair
    write_file [file join $repair plan.txt] $plan
    file rename -force [file join $folder block.gds] [file join $repair before.gds]
    foreach file {block.odb block.def block.v route.txt rerouted_nets.txt check_boxes.txt} {
      file copy -force [file join $folder $file] [file join $repair before.$file]
    }
    set slow [first_corner $state slow]
    set job [dict create name [file tail $repair] kind repair odb [file join $folder block.odb] liberty [corner_files $state $slow] \
      plan [file join $repair plan.txt] folder $folder platform_dir [dict get $state platform_dir] \
      clock_nets [file join $folder clock_nets.txt] threads [dict get $state threads]]
    # The route below the top layer may find no way for a net, which ends
    # its worker; that repair is discarded like an unclean one.
    set status [catch {
      timed "$name $label" {
        run_workers [file join [dict get $state work] workers ${name}_[file tail $repair]] [list $job] 1
      }
    } message options]
    if {$status && !$capped} {
      return -options $options $message
    }
    # A repair whose route is not clean is discarded with what it found.
    set route [read_file [file join $folder route.txt]]
    if {$status || [dict get $route markers] || [dict get $route open] || [dict get $route rewired_clock_nets]} {
      foreach file {block.odb block.def block.v route.txt rerouted_nets.txt check_boxes.txt} {
        file copy -force [file join $repair before.$file] [file join $folder $file]
      }
      file rename -force [file join $repair before.gds] [file join $folder block.gds]
      if {$status} {
        say "$name: the $label failed ($message), so it is discarded"
      } else {
        say "$name: the $label left [dict get $route markers] router markers, [dict get $route open] open nets and [dict get $route rewired_clock_nets] held nets rewired, so it is discarded"
      }
      if {$capped} continue
      incr made -1
      break
    }
    # Markers against the held shapes only are judged by the rule check on
    # the written layout, and a repair that it finds new markers in is discarded.
    if {[value_or $route held_shape_markers 0]} {
      set found [timed "$name rule check after the $label" {
        round_rule_check [file join [dict get $state work] workers ${name}_[file tail $repair]_rules] $folder [dict get $start odb] [dict get $state threads]
      }]
      if {[llength $found]} {
        foreach file {block.odb block.def block.v route.txt rerouted_nets.txt check_boxes.txt} {
          file copy -force [file join $repair before.$file] [file join $folder $file]
        }
        file rename -force [file join $repair before.gds] [file join $folder block.gds]
        say "$name: the $label left [llength $found] new markers of the rule check where the router marked only the held shapes, so it is discarded"
        if {$capped} continue
        incr made -1
        break
      }
      say "$name: the $label left [dict get $route held_shape_markers] router markers against the held shapes only, and the rule check finds none on the written layout"
    }
    set markers [timed "$name deck check after the $label" {
      deck_check $state $folder $start $applied [file join $repair deck] [file join $repair before.gds] $previous
    }]
    set previous [file join $repair deck markers.txt]
    say "$name: the $label routed [llength [dict get $plan reroute]] nets again beside [dict size [dict get $plan hold]] held nets and [llength [dict get $plan keepout]] keep-outs, [llength $markers] new markers of the deck left"
    if {$capped} {
      incr kept_capped
      continue
    }
    if {[llength $markers] >= $before} {
      say "$name: the deck repair gained nothing, so no more are made"
      break
    }
  }
  list $markers [expr {$made + $kept_capped}]
}
