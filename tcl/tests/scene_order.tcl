set test_name scene_order
source [file join [file dirname [info script]] harness.tcl]
require_tiny

set started [clock milliseconds]
set tolerance 0.01

# EXPORT
set out [fresh_dir scene_order]
lassign [run_command export [concat $tiny_options [list -threads 3 -out $out]]] status message
expect {$status == 0} "the export runs ($message)"
set folder $out/export
if {$status != 0} { finish_test }

set names {}
foreach row [tympanum::table_read $folder/pins.tsv] {
  dict set names [dict get $row pin] [dict get $row name]
}

# Worst slack of each endpoint, transition, early or late and launch clock.
# A launch clock under a path-delay exception is merged with its plain tag,
# since only the tool numbers the exceptions.
proc export_checks {scene} {
  global folder names
  set checks {}
  foreach row [tympanum::table_read $folder/checks_$scene.tsv] {
    set key [list [dict get $names [dict get $row pin]] [dict get $row el] [dict get $row rf] \
      [lindex [split [dict get $row tag] @] 0]]
    set slack [dict get $row slack]
    if {![dict exists $checks $key] || $slack < [dict get $checks $key]} {
      dict set checks $key $slack
    }
  }
  return $checks
}

# SIGNOFF'S READING
# The load and constraint steps follow signoff's own timing session, which
# reads the SPEF a second time after the SDC so that a load set after an
# arrival query is seen. With sdc_first the SPEF is read only after the SDC,
# as the scene processes once did, and the port budgets are then measured on
# the tree without its wires.
set reference_script {
suppress_message STA 1212
namespace eval ::so {}
set ::so::spef @SPEF@
foreach ::so::lib @LIBERTY@ { read_liberty $::so::lib }
read_db @ODB@
proc ::so::read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
  read_spef $::so::spef
  sta::set_path_divider /
}
if {"@ORDER@" eq "spef_first"} { ::so::read_parasitics }
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

rename ::sta::set_clock_latency_cmd ::sta::real_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
  if {$pin eq "NULL"} { real_clock_latency_cmd $clock $pin {*}$args }
}
foreach ::so::command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$::so::command ::sta::real_$::so::command
  proc ::sta::set_$::so::command {port args} [format {if {[port_direction $port] ni {power ground}} { real_%s $port {*}$args }} $::so::command]
}
foreach {name value} @VARIABLES@ { set ::$name $value; set ::env($name) $value }
uplevel #0 [list source @SDC@]
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
::so::read_parasitics

sta::find_timing
sta::find_requireds
set channel [open @RESULT@.part w]
set ends {}
foreach pin [sta::endpoints] { dict set ends [get_full_name $pin] 1 }
set pins [get_pins */*]
foreach port [get_ports *] { lappend pins [sta::get_port_pin_error pin $port] }
foreach pin $pins {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq "" || $vertex eq "NULL"} continue
  set name [get_full_name $pin]
  set to [expr {[$pin is_top_level_port] ? "port" : "pin"}]
  set end [dict exists $ends $name]
  foreach min_max {max min} el {late early} {
    foreach rf {rise fall} {
      set worst {}
      set paths [$vertex path_iterator $rf $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+)} [$path tag] -> clock]} continue
        set slack [$path slack]
        if {abs($slack) > 1e-3} continue ;# unconstrained
        if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
          set start [$path start_path]
          set from [expr {$start ne "NULL" && [[$start pin] is_top_level_port] ? "port" : "pin"}]
          dict set worst $clock [list $slack $from]
        }
      }
      $paths finish
      dict for {clock entry} $worst {
        lassign $entry slack from
        puts $channel [join [list $name $el [string index $rf 0] $clock [format %.4f [expr {$slack * 1e12}]] $from $to $end] \t]
      }
    }
  }
}
close $channel
file rename -force @RESULT@.part @RESULT@
}

# {key {slack from to end}} as signoff times the scene, or an error.
proc signoff_checks {scene order} {
  global folder out reference_script tiny_cases tiny_results
  lassign [lindex [lmap row [tympanum::table_read $folder/scenes.tsv] {
    if {[dict get $row scene] ne $scene} continue
    list [dict get $row mode] [dict get $row corner]
  }] 0] mode corner
  set pvt [dict get {slow SS fast FF} $corner]
  set script $out/reference_${scene}_$order.tcl
  set result $out/reference_${scene}_$order.tsv
  tympanum::write_file $script [string map [list @SPEF@ [list $folder/spef/$corner.spef] \
    @LIBERTY@ [list [tiny_libraries $pvt]] @ODB@ [list $tiny_results/6_final.odb] @ORDER@ $order \
    @VARIABLES@ [list [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $corner SIGNOFF_MODE $mode]] \
    @SDC@ [list $tiny_cases/$mode.sdc] @RESULT@ [list $result]] $reference_script]
  catch {exec openroad -no_init -no_splash -exit $script >& $script.log}
  if {![file exists $result]} {
    error "the reference session wrote nothing, see $script.log"
  }
  set checks {}
  foreach line [split [string trim [tympanum::read_file $result]] \n] {
    lassign [split $line \t] name el rf clock slack from to end
    dict set checks [list $name $el $rf $clock] [list $slack $from $to $end]
  }
  return $checks
}

# {count worst_key worst_difference missing} of the export's checks against signoff's.
proc compare {exported reference} {
  global tolerance
  set count 0
  set worst_key ""
  set worst 0.0
  set missing {}
  dict for {key slack} $exported {
    if {![dict exists $reference $key]} {
      lappend missing $key
      continue
    }
    set difference [expr {abs($slack - [lindex [dict get $reference $key] 0])}]
    if {$difference > $tolerance} { incr count }
    if {$worst_key eq "" || $difference > $worst} {
      set worst_key $key
      set worst $difference
    }
  }
  return [list $count $worst_key $worst $missing]
}

# Port budgets are the checks whose worst path starts at an input port and
# ends at a register, or starts at a register and ends at an output port.
proc port_budgets {exported reference} {
  set inputs {}
  set outputs {}
  dict for {key slack} $exported {
    if {![dict exists $reference $key]} continue
    lassign [dict get $reference $key] -> from to
    if {$from eq "port" && $to eq "pin"} { dict set inputs $key $slack }
    if {$from eq "pin" && $to eq "port"} { dict set outputs $key $slack }
  }
  return [list $inputs $outputs]
}

# EVERY CHECK OF EVERY SCENE
set scenes [lmap row [tympanum::table_read $folder/scenes.tsv] { dict get $row scene }]
expect {"func_slow" in $scenes} "the export has the func_slow scene ($scenes)"
foreach scene $scenes {
  set exported [export_checks $scene]
  if {[catch {signoff_checks $scene spef_first} reference]} {
    expect 0 "$scene: signoff's reading is timed ($reference)"
    continue
  }
  lassign [compare $exported $reference] count worst_key worst missing
  expect {[dict size $exported] > 0 && ![llength $missing]} \
    "$scene: signoff times every one of the export's [dict size $exported] checks[expr {[llength $missing] ? " ([llength $missing] missing, for example [lindex $missing 0])" : ""}]"
  set unexported [dict keys [dict filter $reference script {key entry} {
    expr {[lindex $entry 3] && ![dict exists $exported $key]}
  }]]
  expect {![llength $unexported]} \
    "$scene: the export has every check that signoff times at an endpoint[expr {[llength $unexported] ? " ([llength $unexported] missing, for example [lindex $unexported 0])" : ""}]"
  expect {$count == 0} \
    "$scene: every check is within $tolerance ps of signoff's slack ($count are not, the worst by [format %.4f $worst] ps at $worst_key)"

  lassign [port_budgets $exported $reference] inputs outputs
  expect {[dict size $inputs] > 0 && [dict size $outputs] > 0} \
    "$scene: the checks include [dict size $inputs] from input ports to registers and [dict size $outputs] from registers to output ports"
  if {$scene eq "func_slow"} {
    set func_slow [list $exported $inputs $outputs]
  }
}

# PARASITICS AFTER THE SDC
# The same comparison against a reading that puts the SPEF after the SDC must
# see the port budgets move, or the checks above prove nothing about the order.
if {[info exists func_slow]} {
  lassign $func_slow exported inputs outputs
  if {[catch {signoff_checks func_slow sdc_first} reference]} {
    expect 0 "func_slow: the SDC-first reading is timed ($reference)"
  } else {
    foreach {label budgets} [list "input ports to registers" $inputs "registers to output ports" $outputs] {
      lassign [compare $budgets $reference] count worst_key worst
      expect {$count > 0} \
        "func_slow: with the SDC read first, $count of [dict size $budgets] checks from $label move by more than $tolerance ps (at most [format %.4f $worst] ps, at $worst_key)"
    }
  }
}

puts "$test_name: wall [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
finish_test
