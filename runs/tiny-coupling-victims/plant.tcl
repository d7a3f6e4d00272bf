# Runs the tool on the tiny block with a victim planted after each routed round
# by tympanum::round_hook. PLANT_MODE: once (a register-driven slew victim in the
# first round only), always (in every round), swap (a victim whose driver can
# take a lower Vt, first round only) or grow (an existing violation that grows
# within the coupling noise bound). Run from the repository's root:
#   PLANT_MODE=once openroad -no_init -no_splash -exit runs/tiny-coupling-victims/plant.tcl
set test_name plant_$::env(PLANT_MODE)
source [file join [file dirname [info script]] .. .. tcl tests harness.tcl]
set mode $::env(PLANT_MODE)
set out [fresh_dir plant_$mode]
set planted ""

proc limit_of {export scene pin kind} {
  set names [tympanum::pin_names $export]
  foreach row [tympanum::table_read $export/electrical_$scene.tsv] {
    if {[dict get $row kind] eq $kind && [dict get $names [dict get $row pin]] eq $pin} {
      return [list [dict get $row limit] [dict get $row value]]
    }
  }
  error "no $kind entry for $pin"
}

# The victim: a load pin of a net that the round did not reroute, driven by a
# register (once, always, grow) or by a cell that is not SLVT (swap), with the
# most aggressors in the round's layout.
proc choose {export} {
  global mode
  set folder [file dirname $export]
  set objects [tympanum::pin_objects $export]
  set masters {}
  set flags {}
  foreach row [tympanum::table_read $export/instances.tsv] {
    dict set flags [dict get $row name] [split [dict get $row flags] ,]
    dict set masters [dict get $row name] [dict get $row master]
  }
  set rerouted {}
  foreach net [split [tympanum::read_file $folder/rerouted_nets.txt] \n] { dict set rerouted $net 1 }
  set changed {}
  foreach row [tympanum::read_applied $folder/applied.tsv] {
    dict set changed [dict get $row inst] 1
    dict set changed [dict get $row inst2] 1
  }
  set names [tympanum::pin_names $export]
  set victims {}
  foreach row [tympanum::table_read $export/electrical_func_slow.tsv] {
    if {[dict get $row kind] ne "slew"} continue
    set pin [dict get $names [dict get $row pin]]
    lassign [dict get $objects pins $pin] inst net driver
    if {$net eq "" || $driver eq "" || $inst eq $driver || [dict exists $rerouted $net] || [string match *clk* $net]} continue
    if {[dict exists $changed $driver] || [dict exists $changed $inst]} continue
    if {[llength [lmap other [dict get $objects inst_nets $driver] { expr {[dict exists $rerouted $other] ? 1 : [continue]} }]]} continue
    set driver_flags [dict get $flags $driver]
    if {$mode eq "swap"} {
      if {$driver_flags ne "-" || [string match *_SL [dict get $masters $driver]]} continue
    } elseif {"sequential" ni $driver_flags} {
      continue
    }
    dict set victims $pin [list $net]
  }
  set found [tympanum::find_aggressors [file dirname $folder]/work/start.def $folder/block.def $victims [dict keys $rerouted]]
  set best ""
  dict for {pin aggressors} $found {
    if {$best eq "" || [llength $aggressors] > [llength [dict get $found $best]]} { set best $pin }
  }
  puts "plant: [dict size $victims] candidates, $best with [llength [dict get $found $best]] aggressors ([dict get $found $best])"
  return $best
}

proc hook {name export} {
  global mode planted
  if {$planted eq ""} { set planted [choose $export] }
  if {$name ne "pass1_round1" && $mode ne "always"} return
  lassign [limit_of $export func_slow $planted slew] limit value
  switch $mode {
    swap { set value [expr {$limit + 0.5}] }
    grow {
      set e0 [file join [file dirname [file dirname $export]] export_pass1_e0]
      plant_electrical $e0 func_slow $planted slew [format %.4f [expr {$limit + 5.0}]]
      set value [expr {$limit + 7.0}]
    }
    default { set value [expr {$limit + 5.0}] }
  }
  plant_electrical $export func_slow $planted slew [format %.4f $value]
  puts "plant: $planted set to $value ps in $name, limit $limit ps"
}

set tympanum::round_hook hook
set status [catch {tympanum::recover {*}$tiny_options -engine [engine_path] -threads 3 -rounds 2 -out $out} message]
puts "plant: status $status $message"
