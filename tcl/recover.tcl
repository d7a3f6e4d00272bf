# ENGINE
proc tympanum::run_engine {state phase export out {reference ""} {obligations ""} {committed ""} args} {
  set engine [dict get $state engine]
  if {$engine eq "" || ![file executable $engine]} {
    fail "tympanum-engine is not found: build it with make engine, or give -engine"
  }
  set arguments [list optimize --export $export --out $out --phase $phase --threads [dict get $state threads] \
    --swap-margin [dict get $state swap_margin] --route-margin-setup [dict get $state route_margin_setup] \
    --route-margin-hold [dict get $state route_margin_hold] --electrical-margin [dict get $state electrical_margin]]
  if {$reference ne ""} {
    lappend arguments --reference $reference
  }
  if {$obligations ne ""} {
    lappend arguments --obligations $obligations
  }
  if {$committed ne ""} {
    lappend arguments --committed $committed
  }
  lappend arguments {*}$args
  set log [file join [dict get $state work] engine_[file tail $out].log]
  set status [catch {exec $engine {*}$arguments >& $log} message options]
  set text [read_file $log]
  set lines [lsearch -all -inline -not [split [string trim $text] \n] {}]
  if {$status} {
    set code [lindex [dict get $options -errorcode] 2]
    set error [lindex [lsearch -all -inline $lines "tympanum-engine: error:*"] end]
    if {$code == 2} {
      fail "the engine refused its input: [regsub {^tympanum-engine: error: } $error {}]"
    }
    return -code error -errorcode {TYMPANUM INTERNAL} "tympanum: the engine failed (status $code): [lindex $lines end] (log $log)"
  }
  say "engine $phase: [lindex $lines end]"
  read_changes [file join $out changes.tsv]
}

proc tympanum::read_changes {path} {
  set changes {}
  foreach row [table_read_any $path] {
    if {[dict get $row kind] eq "remove_pair"} {
      dict set row inst2 [dict get $row other]
    }
    lappend changes $row
  }
  return $changes
}

# Rows of a table with a header line of any tag.
proc tympanum::table_read_any {path} {
  set channel [open $path]
  gets $channel
  set columns [split [gets $channel] \t]
  set rows {}
  while {[gets $channel line] >= 0} {
    if {$line eq ""} continue
    set row {}
    foreach column $columns value [split $line \t] {
      lappend row $column $value
    }
    lappend rows $row
  }
  close $channel
  return $rows
}

# PHYSICAL ROUNDS
# Every round starts from the start database with the changes still kept. A
# clean round becomes the checkpoint; otherwise the changes on broken paths
# are reverted and the next round reroutes. The victims of a round, checks and
# limits that got worse with no change on them, are sorted right after it. The
# engine's repair prediction leaves some to the swap round; the others have
# their wires held at a track's distance in the next round, and where that
# fails the changes that rewired their aggressors are reverted.
proc tympanum::physical_rounds {state start changes clock_nets pass} {
  set checkpoint $start
  set kept $changes
  set reverted {}
  set obligations {}
  set rounds {}
  set victims {}
  set held {}
  set start_nets [instance_net_names [dict get $start export]]
  set limit [dict get $state rounds]
  set left_coupling {}
  for {set round 1} {$round <= $limit && [llength $kept]} {incr round} {
    set name pass${pass}_round$round
    set held_nets [lsort -unique [concat {*}[dict values $held]]]
    set result [routed_round $state $name $start $kept $clock_nets "" $held_nets]
    set applied {}
    foreach entry [dict get $result applied] {
      if {[dict get $entry status] eq "applied"} {
        lappend applied $entry
      } else {
        lappend reverted [list $entry "not applied: [dict get $entry detail]"]
      }
    }
    if {[dict exists $state round_hook] && [dict get $state round_hook] ne ""} {
      {*}[dict get $state round_hook] $name [dict get $result export]
    }
    set comparison [timed "$name comparison" {
      compare_checks $state [dict get $start export] [dict get $result export] [dict get $start def] [dict get $result def]
    }]
    set spefs [export_spefs $state [dict get $result export]]
    set traced [concat [dict get $comparison broken] [dict get $comparison banded]]
    set paths [timed "$name tracing" { trace_paths $state trace_$name [dict get $result odb] $spefs $traced }]
    set objects [pin_objects [dict get $result export]]
    lappend paths {*}[electrical_paths [dict get $comparison electrical] $objects $state]
    lassign [attribute $paths $applied $start_nets] blamed unexplained
    lassign [settle_band $comparison $unexplained] unexplained noise figures
    lassign [settle_growth [dict get $comparison grown] $objects [list [list $applied $start_nets]]] grown_blamed - grown_kept
    dict for {order checks} $grown_blamed {
      foreach check $checks { dict lappend blamed $order $check }
    }
    set marked [marker_changes [dict get $result markers] $applied $start_nets]

    # SORTING
    set sorted {}
    if {[llength $unexplained]} {
      set sorted [sort_victims $state $name [dict get $result export] [dict get $start export] $unexplained]
    }
    set swap_victims {}
    set coupling {}
    foreach victim $sorted {
      if {[dict get $victim class] eq "swap"} {
        lappend swap_victims [dict get $victim check]
      } else {
        lappend coupling $victim
      }
    }

    # AGGRESSORS
    # A victim held before has had its spacing. In the last round that -rounds
    # allows there is no later round to hold it in, so its aggressors go at once.
    set coupling_reverts {}
    if {[llength $coupling]} {
      set rerouted [lsearch -all -inline -not [split [read_file [file join [dict get $result folder] rerouted_nets.txt]] \n] {}]
      set wires {}
      foreach victim $coupling {
        set check [dict get $victim check]
        dict set wires [victim_key $check] [victim_nets $check $paths $objects $rerouted $clock_nets]
      }
      set aggressors [timed "$name aggressors" { find_aggressors [dict get $start def] [dict get $result def] $wires $rerouted }]
      set last [expr {$round >= [dict get $state rounds]}]
      set coupling [lmap victim $coupling {
        set key [victim_key [dict get $victim check]]
        dict set victim nets [dict get $wires $key]
        dict set victim aggressors [dict get $aggressors $key]
        if {[dict exists $held $key] || $last} {
          foreach order [changes_on_nets $applied [dict get $aggressors $key] $start_nets] {
            if {![dict exists $coupling_reverts $order] && ![dict exists $blamed $order] && ![dict exists $marked $order]} {
              dict set coupling_reverts $order "coupling: victim [victim_text [dict get $victim check]]"
            }
          }
        }
        if {[llength [dict get $wires $key]]} {
          dict set held $key [dict get $wires $key]
        }
        set victim
      }]
    }
    foreach victim [concat [lmap check $swap_victims { dict create check $check class swap reason - aggressors {} }] $coupling] {
      lappend victims [dict merge $victim [dict create round $name]]
    }
    foreach entry $grown_kept {
      lappend victims [dict create round $name check $entry class noise reason - aggressors {}]
    }

    set kept_round [expr {[dict get $result clean] && ![dict size $blamed] && ![llength $coupling]}]
    set entry [dict create name $name kept $kept_round clean [dict get $result clean] route [dict get $result route] \
      broken [expr {[llength $traced] - [llength $noise]}] noise [llength $noise] figures [llength $figures] \
      electrical [llength [dict get $comparison electrical]] \
      blamed [dict size $blamed] unexplained [llength $unexplained] clock_wiring [llength [dict get $comparison clock_wiring]] \
      clock_arrivals [llength [dict get $comparison arrivals]] area_start [dict get $comparison area_start] \
      area [dict get $comparison area] grown_kept [llength $grown_kept] victims_swap [llength $swap_victims] \
      victims_coupling [llength $coupling] held [llength $held_nets] coupling_reverted [dict size $coupling_reverts]]
    lappend rounds $entry
    say "$name: [dict get $entry broken] broken checks, [dict get $entry electrical] electrical, [llength $grown_kept] grown within the coupling noise bound, [dict size $blamed] changes to revert, victims: [llength $swap_victims] to the swap round, [llength $coupling] to the coupling fix, [dict size $coupling_reverts] changes reverted for coupling"

    if {$kept_round} {
      set checkpoint [dict create odb [dict get $result odb] def [dict get $result def] export [dict get $result export] \
        folder [dict get $result folder] applied $applied rerouted [file join [dict get $result folder] rerouted_nets.txt]]
      set obligations $swap_victims
      set kept {}
      set left_coupling {}
      break
    }
    set next {}
    foreach change $applied {
      set order [dict get $change order]
      if {[dict exists $marked $order]} {
        lappend reverted [list $change "reverted: [dict get $marked $order]"]
      } elseif {[dict exists $blamed $order]} {
        set check [lindex [dict get $blamed $order] 0]
        lappend reverted [list $change "reverted: [lindex $check 2] at [lindex $check 1] in [lindex $check 0]"]
      } elseif {[dict exists $coupling_reverts $order]} {
        lappend reverted [list $change [dict get $coupling_reverts $order]]
      } else {
        lappend next $change
      }
    }
    if {![dict get $result clean] && ![dict size $blamed] && ![dict size $marked]} {
      # An unclean route that no check explains: nothing is kept.
      foreach change $next {
        lappend reverted [list $change "reverted: the reroute left [dict get $result route markers] markers, [dict get $result route new_markers] new markers of the rule check and [dict get $result route open] open nets"]
      }
      set next {}
    }
    set kept $next
    set left_coupling [lindex $coupling 0]
    # One more round, once, for the coupling fix of the last round's victims.
    if {$round == $limit && $limit == [dict get $state rounds] && [llength $coupling]} {
      incr limit
    }
  }
  if {[llength $kept]} {
    set reason "reverted: no clean round within $limit rounds"
    if {$left_coupling ne ""} {
      set reason "given up: coupling victim [victim_text [dict get $left_coupling check]] ([dict get $left_coupling reason]) after [dict get [lindex $rounds end] name]"
    }
    foreach change $kept {
      lappend reverted [list $change $reason]
    }
  }
  dict create checkpoint $checkpoint reverted $reverted obligations $obligations rounds $rounds victims $victims
}

proc tympanum::export_spefs {state folder} {
  set spefs {}
  foreach corner [dict get $state corners] {
    dict set spefs [lindex $corner 0] [file join $folder spef [lindex $corner 0].spef]
  }
  return $spefs
}

# SWAPS AND FALL-BACK
# The swaps are chosen on the checkpoint and applied there. Where the
# checkpoint fails the final check on a path with no swap (an obligation that
# the swaps could not meet), its physical set is given up and the swaps are
# chosen again on the start's own export, whose result is final-checked the
# same way. Neither state is written as the result before it passes.
proc tympanum::swap_pass {state pass start rounds reference clock_nets} {
  set out [dict get $state out]
  set checkpoint [dict get $rounds checkpoint]
  set obligations [file join $out engine_pass${pass}_obligations.txt]
  write_obligations $obligations [dict get $rounds obligations]
  set swap_set [file join $out engine_pass${pass}_swap]
  set swaps [timed "pass $pass swap set" {
    run_engine $state swap [dict get $checkpoint export] $swap_set $reference $obligations \
      [replay_committed $state swap [dict get $checkpoint export] $swap_set $pass]
  }]
  set final [swap_round $state $pass $checkpoint $swaps $reference $clock_nets]
  dict set final swap_set $swap_set
  if {[dict get $final result] ne ""} {
    return $final
  }
  if {[dict get $checkpoint odb] eq [dict get $start odb]} {
    fail "no state passes the final check, the start included"
  }
  say "pass $pass: the checkpoint fails the final check on a path with no swap, so the swaps are chosen again on the start"
  set swap_set [file join $out engine_pass${pass}_swap_start]
  set swaps [timed "pass $pass swap set on the start" {
    run_engine $state swap [dict get $start export] $swap_set $reference "" \
      [replay_committed $state swap [dict get $start export] $swap_set $pass]
  }]
  set again [swap_round $state ${pass}_start $start $swaps $reference $clock_nets]
  if {[dict get $again result] eq ""} {
    fail "no state passes the final check, the start included"
  }
  dict set again reverted [concat [dict get $final reverted] [dict get $again reverted]]
  dict set again given_up [dict get $final failing]
  dict set again swap_set $swap_set
  return $again
}

# RECOVER COMMAND
proc tympanum::recover {args} {
  guarded tympanum::recover $args {
    set out [dict get $state out]
    set clock_nets [timed check { run_check $state }]
    set start_def [file join [dict get $state work] start.def]
    write_def $start_def
    set reference ""
    set result [dict create odb [dict get $state odb] def $start_def applied {} rerouted ""]
    set history {}
    set kept {}
    for {set pass 1} {$pass <= [dict get $state passes]} {incr pass} {
      set e0 [file join $out export_pass${pass}_e0]
      set spefs [expr {$pass == 1 ? [dict get $state spef] : [export_spefs $state [dict get $result export]]}]
      timed "pass $pass export E0" { export_folder $state [dict get $result odb] $spefs $e0 $clock_nets }
      if {$reference eq ""} { set reference $e0 }
      set start [dict create odb [dict get $result odb] def [dict get $result def] export $e0]
      set physical_set [file join $out engine_pass${pass}_physical]
      set physical [timed "pass $pass physical set" {
        run_engine $state physical $e0 $physical_set $reference "" [replay_committed $state physical $e0 $physical_set $pass]
      }]
      set rounds [physical_rounds $state $start $physical $clock_nets $pass]
      set final [swap_pass $state $pass $start $rounds $reference $clock_nets]
      lappend history [dict create pass $pass physical $physical rounds $rounds swaps $final]
      set result [dict get $final result]

      # A pass builds on the last one unless its final check fell back to the
      # block as it was given, so the change list holds every pass that stands.
      if {[dict get $result origin] eq "start"} {
        set kept {}
      }
      lappend kept {*}[dict get $result physical] {*}[dict get $result swaps]
      dict set result changes $kept
      set saved [leakage_saving $reference [dict get $result export]]
      say [format "pass %d: leakage %.2f%% below the start" $pass $saved]
      if {$saved <= 2.0} break
    }
    timed outputs { write_outputs $state $reference $result $history }
  }
}
