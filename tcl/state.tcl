# RUN STATE
# Every public command takes the same options and builds one state dict.
proc tympanum::option_spec {} {
  return {
    {-odb value ""} {-verilog value ""} {-mode repeat {}} {-corner repeat {}} {-spef repeat {}}
    {-rcx_rules value ""} {-activity value ""} {-activity_scope value ""}
    {-dont_use value "default"} {-dont_touch value ""} {-threads value 8} {-passes value 1} {-rounds value 2}
    {-deck_repairs value 3} {-repair_top_layer value ""}
    {-swap_margin value 6.5} {-route_margin_setup value 10} {-route_margin_hold value 5} {-noise value 3}
    {-electrical_margin value 0.10} {-coupling_slew value 5.96} {-coupling_cap value 0.76} {-platform_dir value ""} {-out value ""} {-engine value ""}
    {-changes value ""} {-nets value ""} {-reference value ""} {-replay value ""}
  }
}

proc tympanum::start_state {command arguments} {
  variable dont_use
  variable dont_touch
  set options [parse_options $command $arguments [option_spec]]
  require_options $command $options {-odb -platform_dir -out}
  set out [file normalize [dict get $options -out]]
  if {[file exists $out]} {
    fail "$command: output folder $out already exists"
  }
  file mkdir [file join $out work]
  variable out_created $out

  set corners {}
  foreach entry [dict get $options -corner] {
    if {[llength $entry] < 2} {
      fail "$command: -corner needs a name, a role and Liberty files, not '$entry'"
    }
    lappend corners [list [lindex $entry 0] [lindex $entry 1] [lmap file [lrange $entry 2 end] { file normalize $file }]]
  }
  set modes {}
  foreach entry [dict get $options -mode] {
    if {[llength $entry] != 2} {
      fail "$command: -mode needs a name and an SDC, not '$entry'"
    }
    lappend modes [list [lindex $entry 0] [file normalize [lindex $entry 1]]]
  }
  foreach {kind items} [list corner $corners mode $modes] {
    set names [lmap item $items { lindex $item 0 }]
    if {[llength [lsort -unique $names]] != [llength $names]} {
      fail "$command: a $kind name is given twice: $names"
    }
  }
  set spef {}
  foreach entry [dict get $options -spef] {
    lassign $entry corner file
    if {$corner ni [lmap item $corners { lindex $item 0 }]} {
      fail "$command: -spef names corner '$corner', which no -corner defines"
    }
    dict set spef $corner [file normalize $file]
  }
  foreach number {-threads -passes -rounds} {
    if {![string is integer -strict [dict get $options $number]] || [dict get $options $number] < 1} {
      fail "$command: $number needs a positive whole number"
    }
  }
  if {![string is integer -strict [dict get $options -deck_repairs]] || [dict get $options -deck_repairs] < 0} {
    fail "$command: -deck_repairs needs a whole number, 0 or more"
  }
  foreach number {-swap_margin -route_margin_setup -route_margin_hold -noise -electrical_margin -coupling_slew -coupling_cap} {
    if {![string is double -strict [dict get $options $number]]} {
      fail "$command: $number needs a number"
    }
  }
  foreach number {-coupling_slew -coupling_cap} {
    if {[dict get $options $number] < 0} {
      fail "$command: $number may not be negative"
    }
  }

  set platform_dir [file normalize [dict get $options -platform_dir]]
  set dont_use [dict get $options -dont_use]
  if {$dont_use eq "default"} {
    set dont_use [platform_dont_use $platform_dir]
  }
  set dont_touch [dict get $options -dont_touch]
  set rules [dict get $options -rcx_rules]
  if {$rules eq ""} {
    set rules [file join $platform_dir rcx_patterns.rules]
  }

  set state [dict create command $command out $out work [file join $out work] \
    odb [file normalize [dict get $options -odb]] verilog [dict get $options -verilog] \
    modes $modes corners $corners spef $spef rcx_rules [file normalize $rules] \
    activity [dict get $options -activity] activity_scope [dict get $options -activity_scope] \
    dont_use $dont_use dont_touch $dont_touch platform_dir $platform_dir \
    threads [dict get $options -threads] passes [dict get $options -passes] rounds [dict get $options -rounds] \
    deck_repairs [dict get $options -deck_repairs] repair_top_layer [dict get $options -repair_top_layer] \
    swap_margin [dict get $options -swap_margin] route_margin_setup [dict get $options -route_margin_setup] \
    route_margin_hold [dict get $options -route_margin_hold] noise [dict get $options -noise] \
    electrical_margin [dict get $options -electrical_margin] \
    coupling_slew [dict get $options -coupling_slew] coupling_cap [dict get $options -coupling_cap] \
    round_hook [expr {[info exists ::tympanum::round_hook] ? $::tympanum::round_hook : {}}] engine [find_engine [dict get $options -engine]] \
    changes [dict get $options -changes] nets [dict get $options -nets] reference [dict get $options -reference] \
    replay "" replay_lines {}]
  if {[dict get $state verilog] ne ""} {
    dict set state verilog [file normalize [dict get $state verilog]]
  }
  if {[dict get $state activity] ne ""} {
    if {![file isfile [dict get $state activity]]} {
      fail "activity file [dict get $state activity] does not exist"
    }
    dict set state activity [file normalize [dict get $state activity]]
  }
  dict set state activity_format [expr {[dict get $state activity] eq "" ? "" : [activity_format [dict get $state activity]]}]
  if {![file isfile [dict get $state rcx_rules]]} {
    fail "RC rules [dict get $state rcx_rules] do not exist"
  }
  check_inputs_exist [dict get $state odb] [dict get $state verilog] $corners $modes $platform_dir

  # The change list of -replay is read now, so that a bad one stops the run
  # before anything is exported.
  variable replay_records {}
  if {[dict get $options -replay] ne ""} {
    if {$command ne "tympanum::recover"} {
      fail "$command: -replay is an option of tympanum::recover"
    }
    dict set state replay [file normalize [dict get $options -replay]]
    dict set state replay_lines [read_change_list [dict get $state replay]]
  }
  set leakage_scene "[lindex $modes 0 0]_[first_corner $state fast]"
  dict set state leakage_scene $leakage_scene

  say "$command: loading [dict get $state odb]"
  timed load { load_session [dict get $state odb] $corners $modes }
  return $state
}

proc tympanum::find_engine {given} {
  variable root
  if {$given ne ""} {
    return [file normalize $given]
  }
  if {[info exists ::env(TYMPANUM_ENGINE)]} {
    return $::env(TYMPANUM_ENGINE)
  }
  set built [file normalize [file join $root .. build engine tympanum-engine]]
  if {[file executable $built]} {
    return $built
  }
  set found [auto_execok tympanum-engine]
  if {$found ne ""} {
    return [lindex $found 0]
  }
  return ""
}

# On bad input only report.txt is left, with the error. Other failures keep
# the work folders for inspection.
proc tympanum::finish_state {state code message error_code} {
  if {!$code} return
  set out [dict get $state out]
  if {$error_code eq {TYMPANUM INPUT}} {
    file delete -force [file join $out work]
  }
  set channel [open [file join $out report.txt] w]
  puts $channel "tympanum-pwr report"
  puts $channel ""
  puts $channel "error: [regsub {^tympanum: } $message {}]"
  close $channel
}

# A failure after the output folder was made leaves a report there.
proc tympanum::guarded {command arguments script} {
  variable out_created
  set out_created ""
  set code [catch {
    set state [start_state $command $arguments]
    uplevel 1 [list set state $state]
    uplevel 1 $script
  } message options]
  if {$code && $out_created ne ""} {
    set error_code $::errorCode
    finish_state [dict create out $out_created] $code $message $error_code
  }
  return -options $options $message
}

proc tympanum::report_only {state message} {
  set channel [open [file join [dict get $state out] report.txt] w]
  puts $channel "tympanum-pwr report"
  puts $channel ""
  puts $channel $message
  puts $channel ""
  puts $channel "step wall times"
  foreach entry $tympanum::walls {
    puts $channel [format "  %-28s %8.1f s" {*}$entry]
  }
  close $channel
}

# The growth that coupling may add to an existing violation, by kind. A state
# built by hand takes the options' defaults.
proc tympanum::coupling_bound {state kind} {
  if {$kind ni {slew cap}} {
    return 0.0
  }
  if {[dict exists $state coupling_$kind]} {
    return [dict get $state coupling_$kind]
  }
  foreach entry [option_spec] {
    if {[lindex $entry 0] eq "-coupling_$kind"} {
      return [lindex $entry 2]
    }
  }
}
