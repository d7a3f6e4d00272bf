namespace eval tympanum {
  variable corners {}
  variable corner_cells {}
  variable modes {}
  variable platform_dir ""
  variable dont_use {}
  variable dont_touch {}
}

# SESSION
# corners is a list of {name role liberty_files}, modes a list of {name sdc}.
proc tympanum::load_session {odb corners modes} {
  variable corner_cells
  set names [lmap corner $corners { lindex $corner 0 }]
  define_corners {*}$names
  set corner_cells {}
  foreach corner $corners {
    lassign $corner name role files
    set before [get_libs -quiet *]
    foreach file $files {
      read_liberty -corner $name $file
    }
    set cells {}
    foreach library [get_libs -quiet *] {
      if {$library in $before} continue
      foreach cell [get_lib_cells -quiet [get_name $library]/*] {
        dict set cells [get_name $cell] 1
      }
    }
    dict set corner_cells $name $cells
  }
  # OpenSTA links every corner's Liberty when the database is read, and a
  # cell that one corner lacks stops it with only a message number.
  if {[catch {tee -variable messages -quiet [list read_db $odb]} error]} {
    set line [lindex [regexp -all -inline -line {^\[ERROR [A-Z]+-[0-9]+\] .*$} $messages] end]
    if {[regexp {Liberty cell \S+/(\S+) for corner (\S+?)/\S+ not found} $line -> cell corner]} {
      fail "corner $corner has no Liberty view of $cell, which another corner has"
    }
    fail "reading $odb failed: [expr {$line ne "" ? $line : $error}]"
  }
}

proc tympanum::check_inputs_exist {odb verilog corners modes platform_dir} {
  if {![file isfile $odb]} {
    fail "database $odb does not exist"
  }
  if {$verilog ne "" && ![file isfile $verilog]} {
    fail "Verilog netlist $verilog does not exist"
  }
  if {![llength $corners]} {
    fail "no -corner given"
  }
  set roles {}
  foreach corner $corners {
    lassign $corner name role files
    if {$role ni {slow fast}} {
      fail "corner $name has role '$role', not slow or fast"
    }
    if {![llength $files]} {
      fail "corner $name names no Liberty file"
    }
    foreach file $files {
      if {![file isfile $file]} {
        fail "Liberty file $file of corner $name does not exist"
      }
    }
    lappend roles $role
  }
  foreach role {slow fast} {
    if {$role ni $roles} {
      fail "no corner has the role $role"
    }
  }
  if {![llength $modes]} {
    fail "no -mode given"
  }
  foreach mode $modes {
    lassign $mode name sdc
    if {![file isfile $sdc]} {
      fail "SDC $sdc of mode $name does not exist"
    }
  }
  if {$platform_dir eq "" || ![file isdirectory $platform_dir]} {
    fail "platform folder '$platform_dir' does not exist"
  }
}

# The platform's DONT_USE_CELLS, as its config.mk sets them.
proc tympanum::platform_dont_use {platform_dir} {
  set path [file join $platform_dir config.mk]
  if {![file exists $path]} {
    return {}
  }
  set patterns {}
  foreach line [split [read_file $path] \n] {
    if {[regexp {^\s*export\s+DONT_USE_CELLS\s*(\+?=)\s*(.*)$} $line -> operator value]} {
      if {$operator eq "="} {
        set patterns {}
      }
      lappend patterns {*}[string trim $value]
    }
  }
  return $patterns
}

proc tympanum::matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# NETLIST SNAPSHOT
# Instances, pins and nets in OpenSTA's names, in the order of their ids.
# Objects are kept as handles, since their names are not safe as patterns.
proc tympanum::snapshot {} {
  set cells {}
  foreach cell [get_cells -quiet *] {
    dict set cells [get_full_name $cell] $cell
  }
  set instances [lsort -dictionary [dict keys $cells]]
  set inst_ids {}
  set masters {}
  set index 0
  foreach inst $instances {
    dict set inst_ids $inst $index
    dict set masters $inst [get_property [dict get $cells $inst] ref_name]
    incr index
  }
  set directions {input in output out inout inout}
  set pins {}
  set handles {}
  set ports {}
  foreach port [get_ports -quiet *] {
    if {![dict exists $directions [get_property $port direction]]} continue
    dict set ports [get_full_name $port] $port
  }
  foreach name [lsort -dictionary [dict keys $ports]] {
    set port [dict get $ports $name]
    lappend pins [list $name -1 [dict get $directions [get_property $port direction]]]
    dict set handles $name [sta::get_port_pin_error pin $port]
  }
  set by_inst {}
  foreach pin [get_pins -quiet */*] {
    set direction [get_property $pin direction]
    if {![dict exists $directions $direction]} continue
    set name [get_full_name $pin]
    dict set handles $name $pin
    dict lappend by_inst [get_full_name [$pin instance]] [list $name [dict get $directions $direction]]
  }
  foreach inst $instances {
    if {![dict exists $by_inst $inst]} continue
    foreach entry [lsort -dictionary -index 0 [dict get $by_inst $inst]] {
      lassign $entry name direction
      lappend pins [list $name [dict get $inst_ids $inst] $direction]
    }
  }
  set pin_ids {}
  set index 0
  foreach pin $pins {
    dict set pin_ids [lindex $pin 0] $index
    incr index
  }
  set net_handles {}
  foreach net [get_nets -quiet *] {
    dict set net_handles [get_full_name $net] $net
  }
  set nets {}
  set pin_net {}
  set net_index 0
  foreach net [lsort -dictionary [dict keys $net_handles]] {
    set handle [dict get $net_handles $net]
    set driver -1
    foreach pin [get_pins -quiet -of_objects $handle] {
      if {$pin eq "NULL"} continue
      set name [get_full_name $pin]
      if {![dict exists $pin_ids $name]} continue
      dict set pin_net $name $net_index
      if {[get_property $pin direction] eq "output"} {
        set driver [dict get $pin_ids $name]
      }
    }
    foreach port [get_ports -quiet -of_objects $handle] {
      if {$port eq "NULL"} continue
      set name [get_full_name $port]
      dict set pin_net $name $net_index
      if {[get_property $port direction] eq "input"} {
        set driver [dict get $pin_ids $name]
      }
    }
    set db_net [sta::sta_to_db_net $handle]
    set special [expr {$db_net ne "NULL" && ([$db_net isSpecial] || [$db_net getSigType] in {POWER GROUND})}]
    lappend nets [list $net $driver $special]
    incr net_index
  }
  dict create instances $instances inst_ids $inst_ids masters $masters cells $cells pins $pins \
    pin_ids $pin_ids handles $handles nets $nets pin_net $pin_net net_handles $net_handles
}

# FNV-1a of the netlist's canonical text, as the specification defines it.
proc tympanum::netlist_hash {snapshot} {
  set lines {}
  dict for {inst master} [dict get $snapshot masters] {
    lappend lines "$inst $master"
  }
  set net_pins {}
  foreach pin [dict get $snapshot pins] {
    set name [lindex $pin 0]
    if {[dict exists $snapshot pin_net $name]} {
      dict lappend net_pins [dict get $snapshot pin_net $name] $name
    }
  }
  set index 0
  foreach net [dict get $snapshot nets] {
    set line [lindex $net 0]
    if {[dict exists $net_pins $index]} {
      foreach pin [lsort [dict get $net_pins $index]] {
        append line " " $pin
      }
    }
    lappend lines $line
    incr index
  }
  fnv1a64 [join [lsort $lines] \n]
}

# DESIGN TABLES
proc tympanum::write_design_tables {folder snapshot families clock_nets dont_touch} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set inst_ids [dict get $snapshot inst_ids]
  set pin_net [dict get $snapshot pin_net]
  set nets [dict get $snapshot nets]

  # Nets that touch a port or a macro pin, and each instance's nets
  set port_nets {}
  set macro_nets {}
  set inst_nets {}
  set drives_clock {}
  set macros {}
  dict for {inst cell} [dict get $snapshot cells] {
    set db_inst [sta::sta_to_db_inst $cell]
    if {[[$db_inst getMaster] isBlock]} {
      dict set macros $inst 1
    }
  }
  foreach pin [dict get $snapshot pins] {
    lassign $pin name inst direction
    if {![dict exists $pin_net $name]} continue
    set net [dict get $pin_net $name]
    if {$inst < 0} {
      dict set port_nets $net 1
      continue
    }
    set inst_name [lindex [dict get $snapshot instances] $inst]
    dict lappend inst_nets $inst_name $net
    if {[dict exists $macros $inst_name]} {
      dict set macro_nets $net 1
    }
    if {$direction eq "out" && [dict exists $clock_nets [lindex $nets $net 0]]} {
      dict set drives_clock $inst_name 1
    }
  }

  set instances_out [table_open $folder instances.tsv {inst name master x y orient status flags}]
  set candidates_out [table_open $folder candidates.tsv {inst masters removable reason}]
  set wanted {}
  foreach inst [dict get $snapshot instances] {
    set id [dict get $inst_ids $inst]
    set cell [dict get $snapshot cells $inst]
    set db_inst [sta::sta_to_db_inst $cell]
    set master [$db_inst getMaster]
    set master_name [$master getName]
    set lib_cell [get_property $cell liberty_cell]
    if {$lib_cell eq "NULL"} { set lib_cell "" }
    set flags {}
    set physical [expr {![signal_master $master]}]
    if {$physical} { lappend flags physical }
    if {[$master isBlock]} { lappend flags macro }
    if {[dict exists $registers $inst]} { lappend flags sequential }
    if {[is_clock_gate $lib_cell]} { lappend flags clock_gate }
    if {[dict exists $drives_clock $inst]} { lappend flags clock }
    set touch [expr {[$db_inst isDoNotTouch] || [matches_any $inst $dont_touch]}]
    if {$touch} { lappend flags dont_touch }
    set buffer [expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}]
    set inverter [expr {$lib_cell ne "" && [get_property $lib_cell is_inverter]}]
    set own_nets [value_or $inst_nets $inst {}]
    set on_port 0
    set on_macro 0
    foreach net $own_nets {
      if {[dict exists $port_nets $net]} { set on_port 1 }
      if {[dict exists $macro_nets $net]} { set on_macro 1 }
    }
    if {$buffer && $on_port} { lappend flags port_buffer }
    if {[$db_inst getPlacementStatus] in {FIRM LOCKED COVER}} { lappend flags fixed }
    lassign [$db_inst getOrigin] x y
    row $instances_out $id $inst $master_name [um $x $units] [um $y $units] [$db_inst getOrient] \
      [$db_inst getPlacementStatus] [expr {[llength $flags] ? [join $flags ,] : "-"}]
    if {$lib_cell ne ""} {
      dict set wanted $master_name 1
    }

    # CANDIDATE
    if {$physical || [$master isBlock] || $lib_cell eq ""} continue
    set options $master_name
    if {[dict exists $families $master_name]} {
      set options [dict get $families $master_name]
    }
    set reason -
    if {$touch} {
      set reason dont_touch
    } elseif {[dict exists $registers $inst] || [is_clock_gate $lib_cell] || [dict exists $drives_clock $inst]} {
      set reason clock
    } elseif {$on_macro} {
      set reason macro_pin
    }
    foreach option $options { dict set wanted $option 1 }
    set removable [expr {$buffer ? "buffer" : $inverter ? "inverter" : "-"}]
    row $candidates_out $id [join $options ,] $removable $reason
  }
  close $instances_out
  close $candidates_out

  set pins_out [table_open $folder pins.tsv {pin inst name dir net}]
  set index 0
  foreach pin [dict get $snapshot pins] {
    lassign $pin name inst direction
    set net [expr {[dict exists $pin_net $name] ? [dict get $pin_net $name] : -1}]
    row $pins_out $index $inst $name $direction $net
    incr index
  }
  close $pins_out

  set nets_out [table_open $folder nets.tsv {net name driver clock special}]
  set index 0
  foreach net $nets {
    lassign $net name driver special
    row $nets_out $index $name $driver [dict exists $clock_nets $name] $special
    incr index
  }
  close $nets_out
  write_file [file join $folder masters.part] [join [lsort [dict keys $wanted]] \n]
}

# MASTERS
proc tympanum::signal_master {master} {
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# The masters of an instance's family that it may take: same family and
# height, a view at every corner and in the LEF, not on the dont-use list.
proc tympanum::family_masters {master_name} {
  variable corner_cells
  variable dont_use
  variable family_cache
  lassign [name_parts $master_name] family drive vt
  if {$family eq "-"} {
    return [list $master_name]
  }
  set db [ord::get_db]
  set own [$db findMaster $master_name]
  if {![info exists family_cache($family,[$own getHeight])]} {
    set found {}
    foreach lib [$db getLibs] {
      foreach master [$lib getMasters] {
        set name [$master getName]
        if {[lindex [name_parts $name] 0] ne $family || [$master getHeight] != [$own getHeight]} continue
        if {[matches_any $name $dont_use]} continue
        set everywhere 1
        dict for {corner cells} $corner_cells {
          if {![dict exists $cells $name]} { set everywhere 0 }
        }
        if {$everywhere} {
          lappend found $name
        }
      }
    }
    set family_cache($family,[$own getHeight]) [lsort -unique $found]
  }
  set masters $family_cache($family,[$own getHeight])
  if {$master_name ni $masters} {
    lappend masters $master_name
  }
  lsort $masters
}

proc tympanum::liberty_cell {master_name} {
  lindex [get_lib_cells -quiet */$master_name] 0
}

# A clock gate passes its clock through a combinational arc and checks its
# enable against that clock.
proc tympanum::is_clock_gate {cell} {
  variable clock_gate_cache
  if {$cell eq ""} {
    return 0
  }
  set name [get_name $cell]
  if {![info exists clock_gate_cache($name)]} {
    set checked {}
    set passed {}
    foreach set [$cell timing_arc_sets] {
      set from [get_name [$set from]]
      switch [$set role] {
        setup { lappend checked $from }
        combinational { lappend passed $from }
      }
    }
    set gate 0
    foreach from $checked {
      if {$from in $passed} { set gate 1 }
    }
    set clock_gate_cache($name) $gate
  }
  return $clock_gate_cache($name)
}

# Area of the standard cells in um2, from the LEF, with physical-only cells left out.
proc tympanum::standard_area {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![signal_master $master]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $area
}
