# ENGINE
proc tympanum::run_engine {state phase export out {reference ""} {obligations ""} {committed ""}} {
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

# Only timing checks go to the swap round. A limit that the reroute moved
# with no change on the pin's nets cannot be repaired by a swap, and the final
# check still compares every limit with the start.
proc tympanum::write_obligations {path obligations} {
  set lines {}
  foreach check $obligations {
    lassign $check scene pin kind el rf tag
    if {$kind in {slew cap fanout}} continue
    lappend lines [join [list $scene $pin $kind $tag] \t]
  }
  write_file $path [join [lsort -unique $lines] \n]
}

# PHYSICAL ROUNDS
# Every round starts from the start database with the changes still kept. A
# clean round becomes the checkpoint; otherwise the changes on broken paths
# are reverted and the next round reroutes.
proc tympanum::physical_rounds {state start changes clock_nets pass} {
  set checkpoint $start
  set kept $changes
  set reverted {}
  set obligations {}
  set rounds {}
  set start_nets [instance_net_names [dict get $start export]]
  for {set round 1} {$round <= [dict get $state rounds] && [llength $kept]} {incr round} {
    set name pass${pass}_round$round
    set result [routed_round $state $name $start $kept $clock_nets]
    set applied {}
    foreach entry [dict get $result applied] {
      if {[dict get $entry status] eq "applied"} {
        lappend applied $entry
      } else {
        lappend reverted [list $entry "not applied: [dict get $entry detail]"]
      }
    }
    set comparison [timed "$name comparison" {
      compare_checks $state [dict get $start export] [dict get $result export] [dict get $start def] [dict get $result def]
    }]
    set spefs [export_spefs $state [dict get $result export]]
    set traced [concat [dict get $comparison broken] [dict get $comparison banded]]
    set paths [timed "$name tracing" { trace_paths $state trace_$name [dict get $result odb] $spefs $traced }]
    foreach entry [dict get $comparison electrical] {
      lassign $entry scene pin kind limit was value
      set inst [file dirname $pin]
      set nets [value_or $start_nets $inst {}]
      lappend paths [list [list $scene $pin $kind late - -] [list $inst] $nets]
    }
    lassign [attribute $paths $applied $start_nets] blamed unexplained
    lassign [settle_band $comparison $unexplained] unexplained noise figures
    set marked [marker_changes [dict get $result markers] $applied $start_nets]
    set kept_round [expr {[dict get $result clean] && ![dict size $blamed]}]
    set entry [dict create name $name kept $kept_round clean [dict get $result clean] route [dict get $result route] \
      broken [expr {[llength $traced] - [llength $noise]}] noise [llength $noise] figures [llength $figures] \
      electrical [llength [dict get $comparison electrical]] \
      blamed [dict size $blamed] unexplained [llength $unexplained] clock_wiring [llength [dict get $comparison clock_wiring]] \
      clock_arrivals [llength [dict get $comparison arrivals]] area_start [dict get $comparison area_start] \
      area [dict get $comparison area]]
    lappend rounds $entry
    say "$name: [dict get $entry broken] broken checks, [dict get $entry electrical] electrical, [dict size $blamed] changes to revert, [llength $unexplained] checks left to the swap round"

    if {$kept_round} {
      set checkpoint [dict create odb [dict get $result odb] def [dict get $result def] export [dict get $result export] \
        folder [dict get $result folder] applied $applied rerouted [file join [dict get $result folder] rerouted_nets.txt]]
      set obligations $unexplained
      set kept {}
      break
    }
    set next {}
    foreach change $applied {
      if {[dict exists $marked [dict get $change order]]} {
        lappend reverted [list $change "reverted: [dict get $marked [dict get $change order]]"]
      } elseif {[dict exists $blamed [dict get $change order]]} {
        set check [lindex [dict get $blamed [dict get $change order]] 0]
        lappend reverted [list $change "reverted: [lindex $check 2] at [lindex $check 1] in [lindex $check 0]"]
      } else {
        lappend next $change
      }
    }
    if {![dict get $result clean] && ![dict size $blamed] && ![dict size $marked]} {
      # An unclean route that no check explains: nothing is kept.
      foreach change $next {
        lappend reverted [list $change "reverted: the reroute left [dict get $result route markers] markers, [dict get $result route new_markers] new markers of the rule check, [dict get $result route new_deck_markers] new markers of the deck and [dict get $result route open] open nets"]
      }
      set next {}
    }
    set kept $next
  }
  if {[llength $kept]} {
    foreach change $kept {
      lappend reverted [list $change "reverted: no clean round within [dict get $state rounds] rounds"]
    }
  }
  dict create checkpoint $checkpoint reverted $reverted obligations $obligations rounds $rounds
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
