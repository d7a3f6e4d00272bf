# Run as CASE_DIR=... CORNER=slow|fast [EDITS="INST MASTER ..."] [AFTER=1] [SLEWS="PIN ..."] sta -exit slacks.tcl
# AFTER=1 times the case's after_netlist with its after_spef. SLEWS prints
# each named pin's slew as the electrical table gives it (worst late).
set case_dir [file normalize $::env(CASE_DIR)]
set corner $::env(CORNER)
if {[info exists ::env(AFTER)]} {
  set after_mode 1
}
source [file join [file dirname [info script]] load.tcl]

if {[info exists ::env(EDITS)]} {
  foreach {inst master} $::env(EDITS) {
    replace_cell [get_cells $inst] [get_lib_cells */$master]
  }
}

set rows {}
foreach path_end [find_timing_paths -path_delay min_max -group_path_count 100000 -endpoint_path_count 100000] {
  set role [$path_end check_role]
  set min_max [$path_end min_max]
  if {[$path_end is_path_delay]} {
    set kind [dict get {max max_delay min min_delay} $min_max]
  } else {
    set kind [string map {" " _} $role]
  }
  set key [list [get_full_name [$path_end pin]] $kind [string map {^ r v f} [$path_end end_transition]] [lindex [[$path_end path] tag] 3]]
  set slack [expr {[$path_end slack] * 1e12}]
  if {![dict exists $rows $key] || $slack < [dict get $rows $key]} {
    dict set rows $key $slack
  }
}
foreach key [lsort -dictionary [dict keys $rows]] {
  puts "func_$corner [join $key { }] [format %.4f [dict get $rows $key]]"
}

if {[info exists ::env(SLEWS)]} {
  foreach name $::env(SLEWS) {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [sta::get_port_pin_error pin [get_ports $name]]
    }
    set vertex [lindex [$pin vertices] 0]
    puts "slew $name [format %.4f [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]]"
  }
}

if {$corner eq "fast"} {
  sta::redirect_string_begin
  report_power -digits 8
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {[regexp {^(Sequential|Combinational|Macro|Total)\s+\S+\s+\S+\s+(\S+)} $line -> group leakage]} {
      puts "leakage [string tolower $group] [format %.3f [expr {$leakage * 1e12}]] pW"
    }
  }
}
