namespace eval tympanum {
  variable path_delays {}
  variable tag_names {}
}

# PATH DELAY EXCEPTIONS
# A tag's exception number is the place of its set_max_delay or set_min_delay
# among those commands of the mode's SDC, from 1. The commands are wrapped
# while the SDC is read to record them in order.
proc tympanum::watch_path_delays {} {
  variable path_delays
  set path_delays {}
  foreach command {set_max_delay set_min_delay} {
    if {[info commands ::tympanum::sdc_$command] ne ""} continue
    rename ::$command ::tympanum::sdc_$command
    set kind [string range $command 4 6]
    # OpenSTA reads each calling frame's command as a list to find the SDC
    # line, so the wrapper's own commands must be plain lists.
    proc ::$command {args} [format {
      tympanum::note_path_delay %s $args
      uplevel 1 ::tympanum::sdc_%s $args
    } $kind $command]
  }
}

proc tympanum::object_names {objects} {
  set names {}
  foreach object $objects {
    if {[catch {get_full_name $object} name] && [catch {get_name $object} name]} {
      set name $object
    }
    lappend names $name
  }
  return $names
}

proc tympanum::note_path_delay {kind arguments} {
  variable path_delays
  set valued {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through -comment}
  set entry [dict create kind $kind value "" from {} to {} to_clocks {} names {}]
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in $valued} {
      set objects [lindex $arguments [incr i]]
      if {$word eq "-comment"} continue
      set names [object_names $objects]
      dict lappend entry names {*}$names
      if {$word in {-from -rise_from -fall_from}} {
        dict lappend entry from {*}$names
      }
      if {$word in {-to -rise_to -fall_to}} {
        foreach object $objects name $names {
          if {![catch {$object is_virtual}]} {
            dict lappend entry to_clocks $name
          } else {
            dict lappend entry to $name
          }
        }
      }
    } elseif {[string index $word 0] ne "-" || [string is double -strict $word]} {
      dict set entry value $word
    }
  }
  lappend path_delays $entry
}

proc tympanum::path_delay_number {kind value text} {
  variable path_delays
  set plain [string map {\\ {}} $text]
  set from {}
  set to {}
  regexp -- {-from \{([^\}]*)\}} $plain -> from
  regexp -- {-to \{([^\}]*)\}} $plain -> to
  # OpenSTA lists several objects of one option with commas.
  set from [regsub -all {,\s*} $from " "]
  set to [regsub -all {,\s*} $to " "]
  set matches {}
  set number 0
  foreach entry $path_delays {
    incr number
    if {[dict get $entry kind] ne $kind || [dict get $entry value] eq ""} continue
    if {abs([sta::time_ui_sta [dict get $entry value]] - $value * 1e-9) >= 0.6e-12} continue
    set entry_to [concat [dict get $entry to] [dict get $entry to_clocks]]
    if {[lsort [dict get $entry from]] ne [lsort $from] || [lsort $entry_to] ne [lsort $to]} continue
    lappend matches $number
  }
  if {![llength $matches]} {
    fail "no set_${kind}_delay of the SDC matches the timing tag '$text'"
  }
  lindex $matches 0
}

# The export's tag for an OpenSTA tag: the launch clock, then @N for each
# path-delay exception that the tag carries. A path with no launch clock (a
# reset port bounded by set_max_delay alone) takes the name unclocked.
proc tympanum::tag_name {text} {
  variable tag_names
  set key [string range $text [string first " " $text] end]
  if {[dict exists $tag_names $key]} {
    return [dict get $tag_names $key]
  }
  set name ""
  if {[regexp {^\S+ \S+ \S+ (\S+)} $text -> clock]} {
    # OpenSTA writes a clock's edge after its name, and none after unclocked.
    if {$clock eq "unclocked" && [regexp {^\S+ \S+ \S+ \S+ [\^v] } $text]} {
      fail "a clock named unclocked would share its tags with unclocked paths"
    }
    set name $clock
    set numbers {}
    foreach {match value kind} [regexp -all -inline {PathDelay ([-0-9.e+]+)ns -(max|min)} $text] {
      set number [path_delay_number $kind $value $text]
      if {$number ni $numbers} {
        lappend numbers $number
        append name @$number
      }
    }
  }
  dict set tag_names $key $name
  return $name
}

# SCENE LOADING
proc tympanum::read_mode_sdc {sdc} {
  set ::clock_tree_built 1
  watch_path_delays
  tee -variable messages -quiet [list read_sdc $sdc]
  set unmatched {}
  foreach line [split $messages \n] {
    if {[regexp {\[WARNING STA-[0-9]+\] (.* not found\.?|no valid objects.*)} $line -> text]} {
      lappend unmatched $text
    }
  }
  if {[llength $unmatched]} {
    fail "$sdc names objects that are not in the design: [join [lrange $unmatched 0 4] {; }]"
  }
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
}

# NAMES AND IDS
proc tympanum::read_ids {folder} {
  set pins {}
  foreach row [table_read [file join $folder pins.tsv]] {
    dict set pins [dict get $row name] [dict get $row pin]
  }
  set nets {}
  foreach row [table_read [file join $folder nets.tsv]] {
    dict set nets [dict get $row name] [dict get $row net]
  }
  list $pins $nets
}

proc tympanum::sta_pins {} {
  set found {}
  foreach pin [get_pins -quiet */*] {
    lappend found [get_full_name $pin] $pin
  }
  foreach port [get_ports -quiet *] {
    lappend found [get_full_name $port] [sta::get_port_pin_error pin $port]
  }
  return $found
}

# TIMING TABLE
proc tympanum::write_timing {folder scene pin_ids} {
  set channel [table_open $folder timing_$scene.tsv {pin rf el tag worst arrival required slew}]
  dict for {name pin} [sta_pins] {
    if {![dict exists $pin_ids $name]} continue
    set id [dict get $pin_ids $name]
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq "" || $vertex eq "NULL"} continue
    foreach rf {rise fall} {
      foreach min_max {max min} {
        lassign [vertex_tags $vertex $rf $min_max] arrivals requireds
        if {![dict size $arrivals]} continue
        set worst ""
        dict for {tag arrival} $arrivals {
          if {$worst eq "" || ($min_max eq "max" && $arrival > [dict get $arrivals $worst])
              || ($min_max eq "min" && $arrival < [dict get $arrivals $worst])} {
            set worst $tag
          }
        }
        set slew [ps [$vertex slew $rf $min_max]]
        set el [expr {$min_max eq "max" ? "late" : "early"}]
        foreach tag [lsort [dict keys $arrivals]] {
          set required [dict get $requireds $tag]
          set required [expr {abs($required) > 1e-3 ? "-" : [ps $required]}]
          row $channel $id [string index $rf 0] $el $tag [expr {$tag eq $worst}] \
            [ps [dict get $arrivals $tag]] $required $slew
        }
      }
    }
  }
  close $channel
}

# Arrival and required of each export tag at a vertex. Tags that differ only
# in their CRPR pin or clock source are merged to the worst.
proc tympanum::vertex_tags {vertex rf min_max} {
  set arrivals {}
  set requireds {}
  set paths [$vertex path_iterator $rf $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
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
  $paths finish
  list $arrivals $requireds
}

# CHECKS TABLE
proc tympanum::check_kind {role min_max path_delay} {
  if {$path_delay} {
    return [expr {$min_max eq "max" ? "max_delay" : "min_delay"}]
  }
  dict get {setup setup hold hold "output setup" output_setup "output hold" output_hold
    recovery recovery removal removal "gated clock setup" gating_setup "gated clock hold" gating_hold
    "clock gating setup" gating_setup "clock gating hold" gating_hold} $role
}

# The kind of check that a tag meets at an endpoint. A tag under a path-delay
# exception is a max_delay or min_delay check only where the exception's -to
# names this endpoint or its capture clock.
proc tympanum::tag_kind {tag min_max base pin_name capture_clocks} {
  variable path_delays
  set numbers [lrange [split $tag @] 1 end]
  foreach number $numbers {
    set entry [lindex $path_delays [expr {$number - 1}]]
    if {[dict get $entry kind] ne $min_max} continue
    set to [dict get $entry to]
    set clocks [dict get $entry to_clocks]
    set instance [file dirname $pin_name]
    if {(![llength $to] && ![llength $clocks]) || $pin_name in $to || $instance in $to
        || [llength [lmap clock $clocks { expr {$clock in $capture_clocks ? 1 : [continue]} }]]} {
      return [expr {$min_max eq "max" ? "max_delay" : "min_delay"}]
    }
  }
  return $base
}

proc tympanum::write_checks {folder scene pin_ids} {
  # Worst check of each endpoint in each path group, as OpenSTA reports it
  set ends {}
  foreach path_end [find_timing_paths -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1] {
    set name [get_full_name [$path_end pin]]
    set min_max [$path_end min_max]
    set kind [check_kind [$path_end check_role] $min_max [$path_end is_path_delay]]
    dict lappend ends $name,$min_max [list $kind [tag_name [[$path_end path] tag]] [$path_end slack]]
  }
  set worst {}
  dict for {key entries} $ends {
    dict set worst $key [lindex [lsort -real -index 2 $entries] 0]
  }

  set roles {setup {setup hold} recovery {recovery removal} removal {recovery removal} hold {setup hold}}
  set rows {}
  set mismatches {}
  dict for {name pin} [sta_pins] {
    if {![dict exists $pin_ids $name]} continue
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq "" || $vertex eq "NULL"} continue
    set base {}
    set capture {}
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {[dict exists $roles $role]} {
        set base [dict get $roles $role]
        foreach clock [get_property [$edge from_pin] clocks] {
          lappend capture [get_name $clock]
        }
      }
    }
    $edges finish
    set output_port 0
    if {![llength $base] && [$pin is_top_level_port] && [get_property $pin direction] ne "input"} {
      set base {output_setup output_hold}
      set output_port 1
    }
    foreach min_max {max min} {
      # An output port is checked only where OpenSTA ends a path. A forwarded
      # clock's port with no output delay carries just the generated clock's
      # own arrival, whose required time OpenSTA leaves at zero, so its path
      # slack is the clock latency negated and no check at all.
      if {$output_port && ![dict exists $worst $name,$min_max]} continue
      if {[dict exists $worst $name,$min_max]} {
        lassign [dict get $worst $name,$min_max] worst_kind worst_tag
        if {![llength $base]} {
          set base [list $worst_kind $worst_kind]
        }
      }
      if {![llength $base]} continue
      set kind_base [lindex $base [expr {$min_max eq "max" ? 0 : 1}]]
      set el [expr {$min_max eq "max" ? "late" : "early"}]
      foreach rf {rise fall} {
        set paths [$vertex path_iterator $rf $min_max]
        set slacks {}
        while {[$paths has_next]} {
          set path [$paths next]
          set tag [tag_name [$path tag]]
          if {$tag eq ""} continue
          set slack [$path slack]
          if {abs($slack) > 1e-3} continue
          if {![dict exists $slacks $tag] || $slack < [dict get $slacks $tag]} {
            dict set slacks $tag $slack
          }
        }
        $paths finish
        dict for {tag slack} $slacks {
          set kind [tag_kind $tag $min_max $kind_base $name $capture]
          if {[dict exists $ends $name,$min_max]} {
            foreach entry [dict get $ends $name,$min_max] {
              lassign $entry end_kind end_tag
              if {$tag eq $end_tag && $kind ne $end_kind} {
                lappend mismatches "$name $tag $kind/$end_kind"
                set kind $end_kind
              }
            }
          }
          lappend rows [list [dict get $pin_ids $name] $kind $el [string index $rf 0] $tag [ps $slack]]
        }
      }
    }
  }
  if {[llength $mismatches]} {
    say "$scene: check kind taken from OpenSTA's path end at [llength $mismatches] endpoints, for example [lindex $mismatches 0]"
  }

  # Each endpoint's worst row must be OpenSTA's worst path end, unclocked
  # ends included.
  set unclocked 0
  dict for {key entries} $ends {
    if {[lsearch -index 1 -glob $entries unclocked*] >= 0} { incr unclocked }
  }
  if {$unclocked} {
    say "$scene: $unclocked endpoint checks have unclocked path ends"
  }
  set least {}
  foreach entry $rows {
    lassign $entry id kind el rf tag slack
    set key $id,[expr {$el eq "late" ? "max" : "min"}]
    if {![dict exists $least $key] || $slack < [dict get $least $key]} {
      dict set least $key $slack
    }
  }
  dict for {key entry} $worst {
    lassign [split $key ,] name min_max
    set slack [lindex $entry 2]
    if {abs($slack) > 1e-3 || ![dict exists $pin_ids $name]} continue
    set id_key [dict get $pin_ids $name],$min_max
    if {![dict exists $least $id_key] || abs([dict get $least $id_key] - $slack * 1e12) > 0.01} {
      fail "$scene: the checks at $name do not give OpenSTA's worst slack [ps $slack] ps"
    }
  }

  set channel [table_open $folder checks_$scene.tsv {pin kind el rf tag slack}]
  foreach entry [lsort -integer -index 0 $rows] {
    row $channel {*}$entry
  }
  close $channel
  return $worst
}

# ELECTRICAL TABLE
# OpenSTA gives each pin's limit only in report_check_types, which lists every
# pin that has one when max_count is large.
proc tympanum::write_electrical {folder scene pin_ids} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -max_count 100000000 -no_line_splits
  set report [sta::redirect_string_end]
  set channel [table_open $folder electrical_$scene.tsv {pin kind limit value}]
  set kind ""
  set count 0
  set violations {slew_violations 0 cap_violations 0 fanout_violations 0}
  foreach line [split $report \n] {
    switch -regexp -- $line {
      {^max slew} { set kind slew; continue }
      {^max capacitance} { set kind cap; continue }
      {^max fanout} { set kind fanout; continue }
    }
    if {$kind eq ""} continue
    if {![regexp {^(\S+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+\((MET|VIOLATED)\)} $line -> name limit value]} continue
    if {![dict exists $pin_ids $name]} {
      fail "$scene: report_check_types names $name, which is not in pins.tsv"
    }
    row $channel [dict get $pin_ids $name] $kind $limit $value
    incr count
    if {$value > $limit} {
      dict incr violations ${kind}_violations
    }
  }
  close $channel
  if {!$count} {
    fail "$scene: report_check_types gave no slew, capacitance or fanout limit"
  }
  return $violations
}

# PARASITICS TABLE
proc tympanum::write_parasitics {folder corner net_ids} {
  set scene [sta::cmd_scene]
  set channel [table_open $folder parasitics_$corner.tsv {net pin_cap wire_cap}]
  set rows {}
  foreach net [get_nets -quiet *] {
    set name [get_full_name $net]
    if {![dict exists $net_ids $name]} continue
    lappend rows [list [dict get $net_ids $name] [ff [$net pin_capacitance $scene max]] [ff [$net wire_capacitance $scene max]]]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    row $channel {*}$entry
  }
  close $channel
}

# ACTIVITY
# Besides VCD and SAIF, the tool reads the activity file that signoff writes from
# its simulation of the final netlist. Each line there is
# set "::so::activity(NAME)" {DENSITY DUTY}, for a pin (INSTANCE.PIN) or a port,
# with the density in transitions per second and every hierarchy divider
# written as a dot. The file is read as data and never run.
proc tympanum::activity_format {path} {
  set name [string tolower [file tail $path]]
  if {[regexp {\.saif(\.gz)?$} $name]} { return saif }
  if {[regexp {\.vcd(\.gz)?$} $name]} { return vcd }
  set channel [open $path]
  set line [gets $channel]
  close $channel
  if {[string match {set "::so::activity(*} $line]} { return signoff }
  fail "activity file $path is not VCD (.vcd), SAIF (.saif) or a signoff activity file"
}

proc tympanum::read_activity_lines {path} {
  set values {}
  set number 0
  foreach line [split [read_file $path] \n] {
    incr number
    if {[string trim $line] eq ""} continue
    # The file ends with signoff's own loop that applies the values.
    if {[string match "foreach *" $line]} break
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]
        || ![string is double -strict $density] || ![string is double -strict $duty]
        || $density < 0 || $duty < 0 || $duty > 1} {
      fail "$path line $number is not an activity line: [string range $line 0 79]"
    }
    dict set values [subst -nocommands -novariables $name] [list $density $duty]
  }
  if {![dict size $values]} {
    fail "activity file $path holds no activity line"
  }
  return $values
}

# Returns the number of pins and ports that the file names and the
# standard-cell input pins that it leaves out. With apply set, the named ones
# get their activity.
proc tympanum::match_signoff_activity {values apply} {
  set annotated 0
  set missing {}
  foreach pin [get_pins -quiet */*] {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $values $key]} {
      if {$apply} { sta::set_power_pin_activity $pin {*}[dict get $values $key] }
      incr annotated
    } elseif {[get_property $pin direction] eq "input" && [[$pin instance] liberty_cell] ne "NULL"
              && ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend missing [get_full_name $pin]
    }
  }
  foreach port [get_ports -quiet *] {
    set key [string map {\\ {}} [get_full_name $port]]
    if {[get_property $port direction] eq "input" && [dict exists $values $key]} {
      if {$apply} { sta::set_power_input_port_activity $port {*}[dict get $values $key] }
      incr annotated
    }
  }
  list $annotated $missing
}

proc tympanum::apply_signoff_activity {path} {
  set coverage [match_signoff_activity [read_activity_lines $path] 1]
  if {![lindex $coverage 0]} {
    fail "activity file $path names no pin or port of this design"
  }
  return $coverage
}

proc tympanum::read_activity {path format scope} {
  switch $format {
    saif { read_saif -scope $scope $path }
    vcd { read_vcd -scope $scope $path }
    signoff { return [apply_signoff_activity $path] }
    default { fail "unknown activity format $format" }
  }
  return {}
}

# ACTIVITY TABLE
proc tympanum::write_activity {folder pin_ids standard} {
  set channel [table_open $folder activity.tsv {pin duty density origin logic}]
  set rows {}
  foreach pin [get_pins -quiet */*] {
    if {[get_property $pin direction] ni {input output}} continue
    set name [get_full_name $pin]
    if {![dict exists $pin_ids $name]} continue
    if {![dict exists $standard [file dirname $name]]} continue
    lassign [get_property $pin activity] density duty origin
    # Tie cells, nets tied to a supply and case analysis hold a pin in the
    # logic simulation, and report_power books such a pin's state outright.
    set logic [sta::pin_sim_logic_value $pin]
    lappend rows [list [dict get $pin_ids $name] [format %.6f $duty] [format %.6g [expr {$density * 1e-12}]] $origin \
      [expr {$logic in {0 1} ? $logic : "-"}]]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    row $channel {*}$entry
  }
  close $channel
}

# LIBRARY TABLES
# Rise and fall pin capacitances and the pin limits come from the Liberty
# text, since OpenSTA's Tcl layer gives only their maximum.
proc tympanum::liberty_pins {path cell} {
  variable liberty_cache
  if {![info exists liberty_cache($path)]} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} {
      set data [zlib gunzip $data]
    }
    set index {}
    foreach {span name} [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([^)"\s]+)"?\s*\)} $data] {
      dict set index [string range $data {*}$name] [lindex $span 0]
    }
    set cap_scale [expr {[regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $data] ? 1000.0 : 1.0}]
    set time_scale [expr {[regexp {time_unit\s*:\s*"1ns"} $data] ? 1000.0 : 1.0}]
    set default_transition -
    regexp {\n\s*default_max_transition\s*:\s*([-0-9.eE+]+)} $data -> default_transition
    set liberty_cache($path) [list $data $index $cap_scale $time_scale $default_transition]
  }
  lassign $liberty_cache($path) data index cap_scale time_scale default_transition
  if {![dict exists $index $cell]} {
    fail "$path has no cell $cell"
  }
  set start [dict get $index $cell]
  set end [string length $data]
  if {[regexp -indices -start [expr {$start + 5}] {\n\s*cell\s*\(} $data next]} {
    set end [lindex $next 0]
  }
  set body [string range $data $start $end]
  set found {}
  set groups [regexp -all -indices -inline {\n\s*pin\s*\(\s*"?([^)"\s]+)"?\s*\)} $body]
  set starts {}
  foreach {span name} $groups { lappend starts [lindex $span 0] }
  lappend starts [string length $body]
  set i 0
  foreach {span name} $groups {
    set text [string range $body [lindex $span 1] [lindex $starts [incr i]]]
    set values {}
    foreach {attribute scale fallback} [list rise_capacitance $cap_scale capacitance fall_capacitance $cap_scale capacitance \
                                         max_transition $time_scale "" max_capacitance $cap_scale ""] {
      set value -
      if {![regexp "\\n\\s*$attribute\\s*:\\s*(\[-0-9.eE+\]+)" $text -> value] && $fallback ne ""} {
        regexp "\\n\\s*$fallback\\s*:\\s*(\[-0-9.eE+\]+)" $text -> value
      }
      if {$value eq "-" && $attribute eq "max_transition"} {
        set value $default_transition
      }
      lappend values [expr {$value eq "-" ? "-" : [format %.6g [expr {$value * $scale}]]}]
    }
    dict set found [string range $body {*}$name] $values
  }
  return $found
}

# Family, drive and Vt parts of an ASAP7 master name.
proc tympanum::name_parts {master} {
  if {[regexp {^(.+?)(x[0-9]+p?[0-9]*(?:DC)?)_ASAP7_75t_([A-Z]+)$} $master -> family drive vt]} {
    return [list $family $drive $vt]
  }
  if {[regexp {^(.+)_ASAP7_75t_([A-Z]+)$} $master -> family vt]} {
    return [list $family - $vt]
  }
  return {- - -}
}

proc tympanum::write_library {folder corner masters} {
  set library [open [file join $folder library_$corner.part] w]
  set libpins [open [file join $folder libpins_$corner.part] w]
  foreach master $masters {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} {
      fail "corner $corner has no Liberty cell $master"
    }
    set path [get_property $cell filename]
    lassign [name_parts $master] family drive vt
    puts $library [join [list $master $corner $path $master [get_property $cell area] $family $vt $drive] \t]
    set attributes [liberty_pins $path $master]
    foreach port [get_lib_pins -quiet */$master/*] {
      set direction [get_property $port direction]
      if {![dict exists {input in output out inout inout} $direction]} continue
      set name [get_name $port]
      if {![dict exists $attributes $name]} continue
      puts $libpins [join [list $master $corner $name [dict get {input in output out inout inout} $direction] {*}[dict get $attributes $name]] \t]
    }
  }
  close $library
  close $libpins
}

# FIGURES
proc tympanum::scene_figures {scene worst} {
  set figures {}
  foreach kind {setup_wns setup_tns hold_wns hold_tns} { dict set figures $kind 0.0 }
  dict set figures setup_worst 1e9
  dict set figures hold_worst 1e9
  dict for {key entry} $worst {
    lassign $entry kind tag slack
    set early [string match *,min $key]
    set prefix [expr {$early ? "hold" : "setup"}]
    if {abs($slack) > 1e-3} continue
    set value [expr {$slack * 1e12}]
    if {$value < [dict get $figures ${prefix}_worst]} {
      dict set figures ${prefix}_worst $value
    }
    if {$value < [dict get $figures ${prefix}_wns]} {
      dict set figures ${prefix}_wns $value
    }
    if {$value < 0} {
      dict set figures ${prefix}_tns [expr {[dict get $figures ${prefix}_tns] + $value}]
    }
  }
  return $figures
}

# LEAKAGE
# Standard-cell leakage in pW: the design's total less the macros and pads,
# whose abstracts carry no real power data.
proc tympanum::standard_leakage {} {
  sta::redirect_string_begin
  report_power -digits 8
  set report [sta::redirect_string_end]
  set groups {}
  foreach line [split $report \n] {
    if {[regexp {^(Total|Macro|Pad)\s+\S+\s+\S+\s+([-0-9.eE+]+)\s} $line -> group leakage]} {
      dict set groups $group $leakage
    }
  }
  if {![dict exists $groups Total]} {
    fail "report_power gave no total leakage"
  }
  set value [dict get $groups Total]
  foreach group {Macro Pad} {
    if {[dict exists $groups $group]} {
      set value [expr {$value - [dict get $groups $group]}]
    }
  }
  expr {$value * 1e12}
}

# NETLIST LINES
# One line for each instance with signal pins and each net with pins, in
# OpenSTA's names, to compare a database with a Verilog netlist.
proc tympanum::netlist_lines {} {
  set lines {}
  foreach cell [get_cells -quiet *] {
    if {![llength [get_pins -quiet -of_objects $cell]]} continue
    lappend lines "[get_full_name $cell] [get_property $cell ref_name]"
  }
  foreach net [get_nets -quiet *] {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {$pin ne "NULL"} { lappend pins [get_full_name $pin] }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {$port ne "NULL"} { lappend pins [get_full_name $port] }
    }
    if {![llength $pins]} continue
    lappend lines "[get_full_name $net] [join [lsort $pins] { }]"
  }
  join [lsort $lines] \n
}

# Nets driven from the clock network in the loaded mode.
proc tympanum::clock_nets {} {
  set found {}
  foreach pin [get_pins -quiet */*] {
    if {[get_property $pin direction] ne "output" || !([sta::is_clock $pin] || [sta::is_clock_src $pin])} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} { dict set found [get_full_name $net] 1 }
  }
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} continue
    set pin [sta::get_port_pin_error pin $port]
    if {!([sta::is_clock $pin] || [sta::is_clock_src $pin])} continue
    # A top port's pin has no net in OpenSTA's view, so the database gives it.
    set net [[sta::sta_to_db_port $port] getNet]
    if {$net ne "NULL"} { dict set found [string map {\\ {}} [$net getName]] 1 }
  }

  # GENERATED CLOCK SOURCES
  # A generated clock's source latency runs through the cells ahead of its source pin (a divider
  # register and the gates after it), whose nets are not clock pins to OpenSTA. They are walked back
  # through combinational cells up to a register, a port or a net already on the clock network.
  # Inputs held constant by case analysis (the mode selects) are not on the path.
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set queue [get_cells -quiet -of_objects [get_property $clock sources]]
    while {[llength $queue]} {
      set queue [lassign $queue inst]
      foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        if {[sta::pin_sim_logic_value $pin] ne "X"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $found [get_full_name $net]]} continue
        dict set found [get_full_name $net] 1
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          set cell [get_cells -of_objects $driver]
          if {![[[sta::sta_to_db_inst $cell] getMaster] isSequential]} { lappend queue $cell }
        }
      }
    }
  }
  dict keys $found
}
