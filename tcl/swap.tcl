# SWAP ROUND
# Swaps keep every pin where it is, so they are applied to the checkpoint
# without a reroute and timed with its parasitics. Each scene is timed in a
# process of its own.
proc tympanum::swap_job {state name odb changes folder gds} {
  file mkdir $folder
  write_file [file join $folder changes.list] $changes
  dict create name $name kind edit odb $odb liberty [corner_files $state [first_corner $state slow]] \
    changes [file join $folder changes.list] folder $folder platform_dir [dict get $state platform_dir] gds $gds
}

# Applies the changes, times them and compares with the start. Returns the
# state and the changes that broke a check, each with its check. physical
# holds the changes that the checkpoint already carries, which cannot be
# reverted here but take the noise band from a check on their path.
proc tympanum::swap_state {state name odb changes spefs reference start_def clock_nets gds {physical {}}} {
  set folder [file join [dict get $state out] $name]
  set job [swap_job $state $name $odb $changes $folder $gds]
  timed "$name edit" {
    run_workers [file join [dict get $state work] workers $name] [list $job] 1
  }
  set applied [read_applied [file join $folder applied.tsv]]
  set export [file join $folder export]
  timed "$name export" {
    export_folder $state [file join $folder block.odb] $spefs $export $clock_nets
  }
  # The final check extracts afresh, and its paths are traced on that extraction.
  if {![dict size $spefs]} {
    set spefs [export_spefs $state $export]
  }
  set comparison [timed "$name comparison" { compare_checks $state $reference $export $start_def [file join $folder block.def] }]
  set used [lmap entry $applied { expr {[dict get $entry status] eq "applied" ? $entry : [continue]} }]
  set traced [concat [dict get $comparison broken] [dict get $comparison banded]]
  set paths [timed "$name tracing" { trace_paths $state trace_$name [file join $folder block.odb] $spefs $traced }]
  # Nets as the swapped block has them: a removal upstream has moved some cells onto the driver's net.
  set start_nets [instance_net_names $export]
  set physical_nets {}
  if {([llength [dict get $comparison banded]] || [llength [dict get $comparison grown]]) && [llength $physical]} {
    set physical_nets [instance_net_names $reference]
  }
  lassign [settle_swaps $comparison $paths $used $start_nets $physical $physical_nets] blamed unexplained noise figures

  # ELECTRICAL ENTRIES
  # A Vt lowering never raises a slew or a load, so the repairs are not blamed
  # for a limit; an entry with only a repair on it fails on no swap's path.
  set objects [pin_objects $export]
  set raises [lmap change $used { expr {[dict get $change kind] eq "vt_lower" ? [continue] : $change} }]
  lassign [attribute [electrical_paths [dict get $comparison electrical] $objects $state] $raises $start_nets] on_swaps off_swaps
  dict for {order checks} $on_swaps {
    foreach check $checks { dict lappend blamed $order $check }
  }
  lappend unexplained {*}$off_swaps
  lassign [settle_growth [dict get $comparison grown] $objects [list [list $used $start_nets] [list $physical $physical_nets]]] \
    grown_blamed grown_touched grown_kept
  dict for {order checks} $grown_blamed {
    foreach check $checks { dict lappend blamed $order $check }
  }
  lappend unexplained {*}$grown_touched

  set broken [expr {[llength $traced] - [llength $noise]}]
  set area_ok [expr {[dict get $comparison area] <= [dict get $comparison area_start] + 1e-6}]
  say "$name: $broken broken checks, [llength $noise] within the noise band off every changed path, [llength [dict get $comparison electrical]] electrical, [llength $grown_kept] grown within the coupling noise bound, [dict size $blamed] swaps on their paths, [llength $unexplained] unexplained"
  dict set comparison figures $figures
  dict create name $name folder $folder odb [file join $folder block.odb] def [file join $folder block.def] \
    export $export applied $applied used $used blamed $blamed unexplained $unexplained comparison $comparison \
    grown_kept $grown_kept \
    clean [expr {!$broken && ![llength [dict get $comparison electrical]] && ![dict size $grown_blamed] && ![llength $grown_touched]
                 && ![llength $figures] && $area_ok}]
}

# Attributes the traced checks to the swaps. A banded check with no swap on
# its path is noise only if the checkpoint's own changes are off its path too.
# Returns the blamed swaps, the checks that no swap explains, the noise and
# the failing scene figures.
proc tympanum::settle_swaps {comparison paths swaps swap_nets physical physical_nets} {
  lassign [attribute $paths $swaps $swap_nets] blamed unexplained
  set banded_paths [lmap entry $paths { expr {[lindex $entry 0] in $unexplained ? $entry : [continue]} }]
  lassign [attribute $banded_paths $physical $physical_nets] touched -
  set on_physical {}
  dict for {order checks} $touched { lappend on_physical {*}$checks }
  lassign [settle_band $comparison [lmap check $unexplained { expr {$check in $on_physical ? [continue] : $check} }]] \
    - noise figures
  set unexplained [lmap check $unexplained { expr {$check in $noise ? [continue] : $check} }]
  list $blamed $unexplained $noise $figures
}

# What fails a final state on no swap's path, for the report.
proc tympanum::failing_check {final} {
  foreach check [dict get $final unexplained] {
    lassign $check scene pin kind el rf tag was slack limit
    if {[electrical_check $check]} {
      return [format "%s limit at %s in %s, %.4f against %.4f (%.4f at the start)" $kind $pin $scene $slack $limit $was]
    }
    return [format "%s at %s in %s, tag %s, %.2f ps against %.2f ps at the start" $kind $pin $scene $tag $slack $was]
  }
  set comparison [dict get $final comparison]
  foreach entry [dict get $comparison figures] {
    lassign $entry scene figure was now
    return [format "%s of %s, %.2f ps against %.2f ps at the start" $figure $scene $now $was]
  }
  foreach entry [dict get $comparison electrical] {
    lassign $entry scene pin kind limit was value
    return "$kind limit at $pin in $scene, $value against $limit"
  }
  return "standard-cell area above the start's"
}

proc tympanum::swap_round {state pass checkpoint swaps reference clock_nets} {
  set start_def [file join [dict get $state work] start.def]
  set spefs [export_spefs $state [dict get $checkpoint export]]
  set physical [expr {[dict exists $checkpoint applied] ? [dict get $checkpoint applied] : {}}]
  set kept {}
  set reverted {}
  foreach change $swaps {
    if {[dict get $change kind] in {swap vt_lower}} {
      lappend kept $change
    } else {
      lappend reverted [list $change "not applied: a [dict get $change kind] needs a reroute"]
    }
  }

  # SWAP WAVES
  set waves 0
  set settled 0
  while {!$settled && $waves < 3} {
    incr waves
    set wave [swap_state $state pass${pass}_swap$waves [dict get $checkpoint odb] $kept $spefs $reference $start_def $clock_nets 0 $physical]
    set kept {}
    foreach change [dict get $wave applied] {
      if {[dict get $change status] ne "applied"} {
        lappend reverted [list $change "not applied: [dict get $change detail]"]
      } elseif {[dict exists [dict get $wave blamed] [dict get $change order]]} {
        set check [lindex [dict get [dict get $wave blamed] [dict get $change order]] 0]
        lappend reverted [list $change "reverted: [lindex $check 2] at [lindex $check 1] in [lindex $check 0]"]
      } else {
        lappend kept $change
      }
    }
    set settled [expr {![dict size [dict get $wave blamed]]}]
  }

  # FINAL CHECK
  # The final state is written, extracted afresh and timed. If it fails, the
  # swaps on the failing paths go and the check runs again, at most three
  # times; then the checkpoint without swaps, and last the start, are tried.
  # A fresh extraction of the swapped block moved check slacks by up to 1.6 ps
  # against the checkpoint's parasitics on the reduced linkctl, so the final
  # check can find what the swap waves could not.
  #
  # A failure on no swap's path lies in the checkpoint itself (a check that the
  # reroute moved and the swaps could not repair). The round then stops and
  # the caller chooses the swaps again on the start.
  set candidates [list [list final_a $physical $kept]]
  set result ""
  set attempt 0
  set checkpoint_failed 0
  set failing ""
  while {[llength $candidates]} {
    set candidates [lassign $candidates candidate]
    lassign $candidate label base swap_list
    incr attempt
    set odb [expr {$label eq "start" ? [dict get $state odb] : [dict get $checkpoint odb]}]
    set final [swap_state $state pass${pass}_final$attempt $odb $swap_list {} $reference $start_def $clock_nets 1 $base]
    if {[dict get $final clean]} {
      set result [dict merge $final [dict create physical $base swaps [dict get $final used] \
        origin [expr {$label eq "start" ? "start" : "pass"}]]]
      break
    }
    if {$label ne "start" && ![dict size [dict get $final blamed]]} {
      set failing [failing_check $final]
      set reason "given up with its checkpoint, which fails the final check on a path with no swap: $failing"
      if {[dict get $checkpoint odb] eq [dict get $state odb]} {
        set reason "reverted: the start fails the final check on a path with no swap: $failing"
      }
      foreach change [concat $swap_list $physical] {
        lappend reverted [list $change $reason]
      }
      set checkpoint_failed 1
      if {[dict get $checkpoint odb] ne [dict get $state odb]} break
      set candidates [list [list start {} {}]]
      continue
    }
    if {$label in {final_a final_b}} {
      set again {}
      foreach change [dict get $final used] {
        if {[dict exists [dict get $final blamed] [dict get $change order]]} {
          lappend reverted [list $change "reverted: failed the final check"]
        } else {
          lappend again $change
        }
      }
      set next [expr {$label eq "final_a" ? "final_b" : "final_c"}]
      set candidates [list [list $next $physical $again] [list checkpoint $physical {}] [list start {} {}]]
    } elseif {$label eq "final_c"} {
      foreach change $swap_list {
        lappend reverted [list $change "reverted: the final check failed three times"]
      }
    } elseif {$label eq "checkpoint"} {
      foreach change $physical {
        lappend reverted [list $change "reverted: the checkpoint fails the final check"]
      }
    }
  }
  if {$result eq "" && !$checkpoint_failed} {
    fail "no state passes the final check, the start included"
  }
  dict create result $result reverted $reverted waves $waves checkpoint_failed $checkpoint_failed failing $failing
}
