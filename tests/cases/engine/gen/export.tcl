# Run by generate.sh as CASE_DIR=... CORNER=slow|fast OUT_DIR=... sta -exit export.tcl

set case_dir [file normalize $::env(CASE_DIR)]
set corner $::env(CORNER)
set out_dir [file normalize $::env(OUT_DIR)]
set scene func_$corner
set star_spef [file dirname $out_dir]/star.spef
source [file join [file dirname [info script]] load.tcl]

sta::find_timing
sta::find_requireds

proc ps {seconds} { format %.4f [expr {$seconds * 1e12}] }
proc ff {farads} { format %.5f [expr {$farads * 1e15}] }

# Tables shared by both corners are appended to, so the column line is
# written only by the first run.
proc open_table {name columns} {
  global out_dir
  set path $out_dir/$name
  set fresh [expr {![file exists $path]}]
  set channel [open $path a]
  if {$fresh} {
    puts $channel [join $columns \t]
  }
  return $channel
}

proc row {channel args} {
  puts $channel [join $args \t]
}

# NETLIST
set instance_names [lsort -dictionary [full_names [get_cells *]]]
set port_names [lsort -dictionary [full_names [get_ports *]]]

set pin_names {}
set pin_inst {}
set pin_dir {}
foreach port $port_names {
  lappend pin_names $port
  lappend pin_inst -1
  lappend pin_dir [dict get {input in output out inout inout} [get_property [get_ports $port] direction]]
}
set inst_id 0
foreach inst $instance_names {
  foreach pin [lsort -dictionary [full_names [get_pins $inst/*]]] {
    set dir [get_property [get_pins $pin] direction]
    if {[dict exists {input in output out inout inout} $dir]} {
      lappend pin_names $pin
      lappend pin_inst $inst_id
      lappend pin_dir [dict get {input in output out inout inout} $dir]
    }
  }
  incr inst_id
}
set pin_id {}
set index 0
foreach pin $pin_names {
  dict set pin_id $pin $index
  incr index
}

set net_names [lsort -dictionary [full_names [get_nets *]]]
set pin_net {}
set net_driver {}
set clock_nets {}
set net_id 0
foreach net $net_names {
  set driver -1
  foreach pin [full_names [get_pins -quiet -of_objects [get_nets $net]]] {
    if {![dict exists $pin_id $pin]} continue
    dict set pin_net $pin $net_id
    if {[get_property [get_pins $pin] direction] eq "output"} {
      set driver [dict get $pin_id $pin]
    }
  }
  foreach port [full_names [get_ports -quiet -of_objects [get_nets $net]]] {
    dict set pin_net $port $net_id
    if {[get_property [get_ports $port] direction] eq "input"} {
      set driver [dict get $pin_id $port]
    }
    if {$port in $clock_ports} {
      lappend clock_nets $net
    }
  }
  dict set net_driver $net $driver
  incr net_id
}

proc is_standard {master} { regexp {_ASAP7_75t_[A-Z]+$} $master }

# The family, drive and Vt parts of an ASAP7 master name.
proc name_parts {master} {
  if {[regexp {^(.+?)(x[0-9a-z]+)_ASAP7_75t_([A-Z]+)$} $master -> family drive vt]} {
    return [list $family $drive $vt]
  }
  return {- - -}
}

set master_of {}
foreach inst $instance_names {
  dict set master_of $inst [get_property [get_cells $inst] ref_name]
}

if {$corner eq "slow"} {
  set out [open_table instances.tsv {inst name master x y orient status flags}]
  set inst_id 0
  foreach inst $instance_names {
    set master [dict get $master_of $inst]
    set flags {}
    if {![is_standard $master]} {
      lappend flags macro
    } elseif {[master_group $master] eq "SEQ"} {
      lappend flags sequential
    } elseif {![dict exists $candidates $inst]} {
      lappend flags dont_touch
    }
    foreach pin [get_pins $inst/*] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} continue
      set net [get_full_name $net]
      if {[get_property $pin direction] eq "output" && $net in $clock_nets} {
        lappend flags clock
      }
      if {[regexp {^(BUF|HB)} $master] && [llength [get_ports -quiet -of_objects [get_nets $net]]]} {
        lappend flags port_buffer
      }
    }
    set flags [lsort -unique $flags]
    lassign {0 0} x y
    if {[dict exists $placement $inst]} {
      lassign [dict get $placement $inst] x y
    } else {
      set x [expr {$inst_id * 2.16}]
    }
    row $out $inst_id $inst $master [format %.3f $x] [format %.3f $y] R0 PLACED \
      [expr {[llength $flags] ? [join $flags ,] : "-"}]
    incr inst_id
  }
  close $out

  set out [open_table pins.tsv {pin inst name dir net}]
  foreach pin $pin_names inst $pin_inst dir $pin_dir {
    set net -1
    if {[dict exists $pin_net $pin]} {
      set net [dict get $pin_net $pin]
    }
    row $out [dict get $pin_id $pin] $inst $pin $dir $net
  }
  close $out

  set out [open_table nets.tsv {net name driver clock special}]
  set net_id 0
  foreach net $net_names {
    row $out $net_id $net [dict get $net_driver $net] [expr {$net in $clock_nets}] 0
    incr net_id
  }
  close $out

  set out [open_table candidates.tsv {inst masters removable reason}]
  set inst_id 0
  foreach inst $instance_names {
    set master [dict get $master_of $inst]
    if {[is_standard $master]} {
      if {[dict exists $candidates $inst]} {
        set entry [dict get $candidates $inst]
        set removable -
        if {[dict exists $entry removable]} {
          set removable [dict get $entry removable]
        }
        row $out $inst_id [join [dict get $entry masters] ,] $removable -
      } elseif {[master_group $master] eq "SEQ"} {
        row $out $inst_id $master - clock
      } else {
        row $out $inst_id $master - dont_touch
      }
    }
    incr inst_id
  }
  close $out
}

# LIBRARY
# Pin capacitances and limits are read from the Liberty text, because the
# sta shell gives no way to ask for the rise and fall values apart.
set liberty_text {}
proc liberty_text {path} {
  global liberty_text
  if {![dict exists $liberty_text $path]} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} {
      set data [zlib gunzip $data]
    }
    dict set liberty_text $path $data
  }
  return [dict get $liberty_text $path]
}

proc liberty_attribute {text name {default -}} {
  if {[regexp "\n\\s*$name\\s*:\\s*\"?(\[-+0-9.eE\]+)" $text -> value]} {
    return $value
  }
  return $default
}

proc liberty_pins {path cell} {
  set text [liberty_text $path]
  set cap_scale 1.0
  if {[regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text]} {
    set cap_scale 1000.0
  }
  set time_scale 1.0
  if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
    set time_scale 1000.0
  }
  set default_transition [liberty_attribute $text default_max_transition]
  if {![regexp -indices "\n\\s*cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text cell_span]} {
    error "$cell not in $path"
  }
  set start [lindex $cell_span 1]
  set end [string length $text]
  if {[regexp -indices -start $start "\n\\s*cell\\s*\\(" $text next_span]} {
    set end [lindex $next_span 0]
  }
  set body [string range $text $start $end]
  set groups [regexp -all -indices -inline "\n\\s*(?:pin|bus)\\s*\\(\\s*\"?(\[^)\"\]+)\"?\\s*\\)" $body]
  set result {}
  foreach {span name_span} $groups {
    lappend starts [lindex $span 0]
  }
  lappend starts [string length $body]
  set index 0
  foreach {span name_span} $groups {
    set name [string range $body {*}$name_span]
    set segment [string range $body [lindex $span 1] [lindex $starts [incr index]]]
    set cap [liberty_attribute $segment capacitance]
    set rise [liberty_attribute $segment rise_capacitance $cap]
    set fall [liberty_attribute $segment fall_capacitance $cap]
    set transition [liberty_attribute $segment max_transition $default_transition]
    set max_cap [liberty_attribute $segment max_capacitance]
    set values {}
    foreach {value scale} [list $rise $cap_scale $fall $cap_scale $transition $time_scale $max_cap $cap_scale] {
      if {$value eq "-"} {
        lappend values -
      } elseif {$scale == 1.0} {
        lappend values $value
      } else {
        lappend values [format %.6g [expr {$value * $scale}]]
      }
    }
    dict set result $name $values
  }
  return $result
}

set lib_masters [lsort -unique [concat $masters_wanted [dict values $master_of]]]
set out [open_table library.tsv {master corner liberty cell area family vt drive}]
set pins_out [open_table libpins.tsv {master corner pin dir cap_rise cap_fall max_transition max_capacitance}]
foreach master $lib_masters {
  sta::redirect_string_begin
  report_lib_cell $master
  set report [sta::redirect_string_end]
  regexp {File (\S+)} $report -> path
  set lib_path @LIB@/[file tail $path]
  lassign [name_parts $master] family drive vt
  set lib_cell [get_lib_cells */$master]
  row $out $master $corner $lib_path $master [get_property $lib_cell area] $family $vt $drive
  set attributes [liberty_pins $path $master]
  foreach lib_pin [get_lib_pins */$master/*] {
    set name [get_name $lib_pin]
    set dir [get_property $lib_pin direction]
    if {![dict exists {input in output out inout inout} $dir]} continue
    set key $name
    if {![dict exists $attributes $key]} {
      regsub {\[[0-9]+\]$} $name {} key
    }
    if {![dict exists $attributes $key]} continue
    if {![$lib_pin is_bus]} {
      row $pins_out $master $corner $name [dict get {input in output out inout inout} $dir] {*}[dict get $attributes $key]
    }
  }
}
close $out
close $pins_out

set out [open_table corners.tsv {corner role kind path}]
foreach lib_file [concat $liberty_files $macro_libs] {
  row $out $corner $corner liberty @LIB@/$lib_file
}
row $out $corner $corner spef spef/$corner.spef
close $out

set out [open_table scenes.tsv {scene mode corner sdc}]
row $out $scene func $corner @CASE@/func.sdc
close $out

# PARASITICS
set scene_handle [sta::cmd_scene]
set out [open_table parasitics_$corner.tsv {net pin_cap wire_cap}]
set net_id 0
foreach net $net_names {
  set handle [get_nets $net]
  row $out $net_id [ff [$handle pin_capacitance $scene_handle max]] [ff [$handle wire_capacitance $scene_handle max]]
  incr net_id
}
close $out

# TIMING
# A path-delay exception is numbered by its place among the set_max_delay
# and set_min_delay commands of the SDC, counting from 1.
set path_delays {}
foreach line [split [read [open $case_dir/func.sdc]] \n] {
  if {[regexp {^\s*set_(max|min)_delay\s.*\s([-0-9.]+)\s*$} $line -> kind value]} {
    lappend path_delays [list $kind $value]
  }
}

set clock_names [full_names [all_clocks]]
proc tag_name {tag} {
  global clock_names path_delays
  set clock [lindex $tag 3]
  if {$clock ni $clock_names && $clock ne "unclocked"} {
    return ""
  }
  if {[regexp {PathDelay ([-0-9.]+)ns -(max|min)} $tag -> value kind]} {
    set number 0
    foreach entry $path_delays {
      incr number
      lassign $entry entry_kind entry_value
      if {$entry_kind eq $kind && abs($entry_value - $value * 1000.0) < 0.01} {
        return $clock@$number
      }
    }
    error "no SDC path delay for $tag"
  }
  return $clock
}

proc pin_object {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [sta::get_port_pin_error pin [get_ports $name]]
  }
  return $pin
}

set out [open_table timing_$scene.tsv {pin rf el tag worst arrival required slew}]
foreach pin $pin_names {
  set handle [pin_object $pin]
  foreach vertex [$handle vertices] {
    foreach rf {rise fall} {
      foreach min_max {max min} {
        set arrivals {}
        set requireds {}
        set iterator [$vertex path_iterator $rf $min_max]
        while {[$iterator has_next]} {
          set path [$iterator next]
          set tag [tag_name [$path tag]]
          if {$tag eq ""} continue
          set arrival [$path arrival]
          set required [$path required]
          if {[dict exists $arrivals $tag]} {
            if {$min_max eq "max"} {
              set arrival [expr {max($arrival, [dict get $arrivals $tag])}]
              set required [expr {min($required, [dict get $requireds $tag])}]
            } else {
              set arrival [expr {min($arrival, [dict get $arrivals $tag])}]
              set required [expr {max($required, [dict get $requireds $tag])}]
            }
          }
          dict set arrivals $tag $arrival
          dict set requireds $tag $required
        }
        $iterator finish
        if {[dict size $arrivals] == 0} continue
        set worst ""
        dict for {tag arrival} $arrivals {
          if {$worst eq "" || ($min_max eq "max" && $arrival > [dict get $arrivals $worst])
              || ($min_max eq "min" && $arrival < [dict get $arrivals $worst])} {
            set worst $tag
          }
        }
        set slew [ps [$vertex slew $rf $min_max]]
        foreach tag [lsort [dict keys $arrivals]] {
          set required [dict get $requireds $tag]
          if {abs($required) > 1e-3} {
            set required -
          } else {
            set required [ps $required]
          }
          row $out [dict get $pin_id $pin] [string index $rf 0] \
            [dict get {max late min early} $min_max] $tag [expr {$tag eq $worst}] \
            [ps [dict get $arrivals $tag]] $required $slew
        }
      }
    }
  }
}
close $out

# CHECKS
set checks {}
foreach path_end [find_timing_paths -path_delay min_max -group_path_count 100000 -endpoint_path_count 100000] {
  set pin [get_full_name [$path_end pin]]
  set role [$path_end check_role]
  set min_max [$path_end min_max]
  if {[$path_end is_path_delay]} {
    set kind [dict get {max max_delay min min_delay} $min_max]
  } else {
    set kind [dict get {setup setup hold hold "output setup" output_setup "output hold" output_hold
      recovery recovery removal removal "gated clock setup" gating_setup "gated clock hold" gating_hold} $role]
  }
  set key [list [dict get $pin_id $pin] $kind [dict get {max late min early} $min_max] \
    [dict get {^ r v f} [$path_end end_transition]] [tag_name [[$path_end path] tag]]]
  set slack [$path_end slack]
  if {![dict exists $checks $key] || $slack < [dict get $checks $key]} {
    dict set checks $key $slack
  }
}
set out [open_table checks_$scene.tsv {pin kind el rf tag slack}]
foreach key [lsort -dictionary [dict keys $checks]] {
  row $out {*}$key [ps [dict get $checks $key]]
}
close $out

# ELECTRICAL
set out [open_table electrical_$scene.tsv {pin kind limit value}]
foreach pin $pin_names inst $pin_inst dir $pin_dir {
  if {$inst < 0} continue
  set inst_name [lindex $instance_names $inst]
  set master [dict get $master_of $inst_name]
  sta::redirect_string_begin
  report_lib_cell $master
  regexp {File (\S+)} [sta::redirect_string_end] -> path
  set attributes [liberty_pins $path $master]
  set lib_pin [lindex [split $pin /] end]
  if {![dict exists $attributes $lib_pin]} {
    regsub {\[[0-9]+\]$} $lib_pin {} lib_pin
  }
  lassign [dict get $attributes $lib_pin] rise fall transition max_cap
  set handle [pin_object $pin]
  set vertex [lindex [$handle vertices] 0]
  if {$transition ne "-"} {
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
    row $out [dict get $pin_id $pin] slew $transition [ps $slew]
  }
  if {$dir eq "out" && $max_cap ne "-" && [dict exists $pin_net $pin]} {
    set net [get_nets [lindex $net_names [dict get $pin_net $pin]]]
    set load [expr {[$net pin_capacitance $scene_handle max] + [$net wire_capacitance $scene_handle max]}]
    row $out [dict get $pin_id $pin] cap $max_cap [ff $load]
  }
}
close $out

# ACTIVITY AND META
if {$corner eq "fast"} {
  set out [open_table activity.tsv {pin duty density origin logic}]
  foreach pin $pin_names inst $pin_inst dir $pin_dir {
    if {$inst < 0 || $dir ne "in"} continue
    if {![is_standard [dict get $master_of [lindex $instance_names $inst]]]} continue
    set handle [get_pins $pin]
    lassign [get_property $handle activity] density duty origin
    set logic [sta::pin_sim_logic_value $handle]
    row $out [dict get $pin_id $pin] [format %.6f $duty] [format %.6g [expr {$density * 1e-12}]] $origin \
      [expr {$logic in {0 1} ? $logic : "-"}]
  }
  close $out

  set out [open $out_dir/meta.tsv w]
  puts $out "design\t$design"
  puts $out "scenes\tfunc_slow,func_fast"
  puts $out "corners\tslow,fast"
  puts $out "leakage_scene\tfunc_fast"
  puts $out "activity\t[expr {[dict size $duties] ? {set_power_activity} : {default}}]"
  puts $out "dont_use\t$dont_use"
  close $out
}
