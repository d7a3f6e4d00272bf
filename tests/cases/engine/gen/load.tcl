if {![info exists ::env(FLOW_HOME)]} {
  puts stderr "load.tcl: FLOW_HOME is not set"
  exit 1
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# CASE DEFAULTS
set design ""
set clock_ports {}
set macro_libs {}
set duties {}
set candidates {}
set wires {}
set placement {}
set netlist design.v
set spef_file ""
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
source $case_dir/case.tcl
if {[info exists after_mode] && [info exists after_netlist]} {
  set netlist $after_netlist
  set spef_file $after_spef
}

proc full_names {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  return $names
}

# LIBERTY
proc master_group {master} {
  switch -regexp -- $master {
    {^(INV|BUF|HB)} { return INVBUF }
    {^(DFF|DHL|DLL|ICG|SDF|ASYNC)} { return SEQ }
    {^AO} { return AO }
    {^OA} { return OA }
    default { return SIMPLE }
  }
}

proc liberty_file {group vt corner} {
  set vt_name [dict get {R RVT L LVT SL SLVT} $vt]
  set pvt [dict get {slow SS fast FF} $corner]
  switch $group {
    INVBUF { return asap7sc7p5t_INVBUF_${vt_name}_${pvt}_nldm_220122.lib.gz }
    SEQ { return asap7sc7p5t_SEQ_${vt_name}_${pvt}_nldm_220123.lib }
    default { return asap7sc7p5t_${group}_${vt_name}_${pvt}_nldm_211120.lib.gz }
  }
}

set netlist_path [file join $case_dir $netlist]
set netlist_text [read [open $netlist_path]]
set masters_used [lsort -unique [regexp -all -inline {[A-Za-z0-9]+_ASAP7_75t_[A-Z]+} $netlist_text]]
set masters_wanted $masters_used
dict for {inst entry} $candidates {
  lappend masters_wanted {*}[dict get $entry masters]
}
set masters_wanted [lsort -unique $masters_wanted]

set liberty_files {}
foreach master $masters_wanted {
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt
  lappend liberty_files [liberty_file [master_group $master] $vt $corner]
}
set liberty_files [lsort -unique $liberty_files]
foreach file $liberty_files {
  read_liberty $lib_dir/$file
}
foreach file $macro_libs {
  read_liberty $lib_dir/$file
}

# DESIGN
read_verilog $netlist_path
if {[info exists netlist_scratch]} {
  file delete $netlist_path
}
link_design $design
read_sdc $case_dir/func.sdc

dict for {port duty} $duties {
  set_power_activity -input_ports [get_ports $port] -activity 0.1 -duty $duty
}

# PARASITICS
# Cases without a hand-written SPEF get a star per net: each load hangs
# off the driver through one resistor and carries its own wire cap.
proc write_star_spef {path design wires} {
  set out [open $path w]
  puts $out "*SPEF \"IEEE 1481-1998\""
  puts $out "*DESIGN \"$design\""
  puts $out "*DATE \"\""
  puts $out "*VENDOR \"\""
  puts $out "*PROGRAM \"gen/load.tcl\""
  puts $out "*VERSION \"1\""
  puts $out "*DESIGN_FLOW \"\""
  puts $out "*DIVIDER /"
  puts $out "*DELIMITER :"
  puts $out "*BUS_DELIMITER \[ \]"
  puts $out "*T_UNIT 1 PS"
  puts $out "*C_UNIT 1 FF"
  puts $out "*R_UNIT 1 KOHM"
  puts $out "*L_UNIT 1 HENRY"
  foreach net [lsort [full_names [get_nets *]]] {
    set driver ""
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
      set name [string map {/ :} [get_full_name $pin]]
      set dir [get_property $pin direction]
      if {$dir eq "output"} {
        set driver [list $name O]
      } elseif {$dir eq "input"} {
        lappend loads [list $name I]
      }
    }
    foreach port [get_ports -quiet -of_objects [get_nets $net]] {
      set name [get_full_name $port]
      if {[get_property $port direction] eq "input"} {
        set driver [list $name I port]
      } else {
        lappend loads [list $name O port]
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    lassign {0.02 0.3} res cap
    if {[dict exists $wires $net]} {
      lassign [dict get $wires $net] res cap
    }
    puts $out ""
    puts $out "*D_NET $net [format %.4f [expr {$cap * [llength $loads]}]]"
    puts $out "*CONN"
    foreach conn [concat [list $driver] $loads] {
      lassign $conn name dir port
      puts $out "[expr {$port eq {port} ? {*P} : {*I}}] $name $dir"
    }
    puts $out "*CAP"
    set index 0
    foreach conn $loads {
      puts $out "[incr index] [lindex $conn 0] [format %.4f $cap]"
    }
    puts $out "*RES"
    set index 0
    foreach conn $loads {
      puts $out "[incr index] [lindex $driver 0] [lindex $conn 0] [format %.4f $res]"
    }
    puts $out "*END"
  }
  close $out
}

if {$spef_file ne ""} {
  read_spef $case_dir/$spef_file
} elseif {[info exists star_spef]} {
  write_star_spef $star_spef $design $wires
  read_spef $star_spef
} else {
  read_spef $case_dir/star.spef
}
