# Writes wires.spef and after.spef of the removal case: a driver 30 um
# from a repeater that feeds six memory inputs along a 40 um trunk.
# Run as: tclsh removal_spef.tcl CASE_DIR

set case_dir [lindex $argv 0]

# WIRE FIGURES
set res_per_um 0.0323   ;# kohm
set cap_per_um 0.2      ;# fF
set drive_um 30.0
set trunk_um 40.0
set stub_um 1.0
set loads 6

proc header {out} {
  foreach line {
    {*SPEF "IEEE 1481-1998"} {*DESIGN "removal"} {*DATE ""} {*VENDOR ""}
    {*PROGRAM "gen/removal_spef.tcl"} {*VERSION "1"} {*DESIGN_FLOW ""}
    {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER [ ]}
    {*T_UNIT 1 PS} {*C_UNIT 1 FF} {*R_UNIT 1 KOHM} {*L_UNIT 1 HENRY}
  } {
    puts $out $line
  }
}

# The trunk starts at node ROOT and drops a stub to each memory input.
proc tree {net root caps_var res_var} {
  global res_per_um cap_per_um trunk_um stub_um loads
  set segment_um [expr {$trunk_um / $loads}]
  upvar $caps_var caps $res_var res
  set previous $root
  for {set k 1} {$k <= $loads} {incr k} {
    set node $net:[expr {$k + 10}]
    lappend res [list $previous $node [expr {$res_per_um * $segment_um}]]
    lappend caps [list $node [expr {$cap_per_um * $segment_um}]]
    set pin ram:wd_in\[[expr {$k - 1}]\]
    lappend res [list $node $pin [expr {$res_per_um * $stub_um}]]
    lappend caps [list $pin [expr {$cap_per_um * $stub_um}]]
    set previous $node
  }
}

proc write_net {out net conns caps res} {
  set total 0.0
  foreach cap $caps {
    set total [expr {$total + [lindex $cap 1]}]
  }
  puts $out ""
  puts $out "*D_NET $net [format %.4f $total]"
  puts $out "*CONN"
  foreach conn $conns {
    puts $out $conn
  }
  puts $out "*CAP"
  set index 0
  foreach cap $caps {
    puts $out "[incr index] [lindex $cap 0] [format %.4f [lindex $cap 1]]"
  }
  puts $out "*RES"
  set index 0
  foreach segment $res {
    puts $out "[incr index] [lindex $segment 0] [lindex $segment 1] [format %.4f [lindex $segment 2]]"
  }
  puts $out "*END"
}

set load_conns {}
for {set k 0} {$k < $loads} {incr k} {
  lappend load_conns "*I ram:wd_in\[$k\] I"
}
set half_drive_cap [expr {$cap_per_um * $drive_um / 2}]
set drive_res [expr {$res_per_um * $drive_um}]

# BEFORE REMOVAL
set out [open $case_dir/wires.spef w]
header $out
write_net $out d {{*P d I} {*I drv:A I}} {{drv:A 0.1}} {{d drv:A 0.001}}
set caps [list [list drv:Y $half_drive_cap] [list rep:A $half_drive_cap]]
set res [list [list drv:Y rep:A $drive_res]]
write_net $out n_a {{*I drv:Y O} {*I rep:A I}} $caps $res
set caps {}
set res {}
tree n_t rep:Y caps res
write_net $out n_t [concat {{*I rep:Y O}} $load_conns] $caps $res
close $out

# AFTER REMOVAL
# The repeater's input node stays as the junction between the driver's
# wire and the trunk.
set out [open $case_dir/after.spef w]
header $out
write_net $out d {{*P d I} {*I drv:A I}} {{drv:A 0.1}} {{d drv:A 0.001}}
set caps [list [list drv:Y $half_drive_cap] [list n_a:1 $half_drive_cap]]
set res [list [list drv:Y n_a:1 $drive_res]]
tree n_a n_a:1 caps res
write_net $out n_a [concat {{*I drv:Y O}} $load_conns] $caps $res
close $out
