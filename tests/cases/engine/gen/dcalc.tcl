# Run as CELL=MASTER CORNER=slow|fast SLEW="RISE FALL" LOAD=FF [FROM=A TO=Y] sta -exit dcalc.tcl
# Prints the arc's table delay and output slew, rise and fall, with the
# input slews given and a lumped load on the output and no wire.
if {![info exists ::env(FLOW_HOME)]} {
  puts stderr "dcalc.tcl: FLOW_HOME is not set"
  exit 1
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set master $::env(CELL)
set corner $::env(CORNER)
lassign $::env(SLEW) slew_rise slew_fall
if {$slew_fall eq ""} {
  set slew_fall $slew_rise
}
set load $::env(LOAD)
set from A
set to Y
if {[info exists ::env(FROM)]} {
  set from $::env(FROM)
}
if {[info exists ::env(TO)]} {
  set to $::env(TO)
}

# LIBERTY
regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt
set vt_name [dict get {R RVT L LVT SL SLVT} $vt]
set pvt [dict get {slow SS fast FF} $corner]
switch -regexp -- $master {
  {^(INV|BUF|HB)} { set file asap7sc7p5t_INVBUF_${vt_name}_${pvt}_nldm_220122.lib.gz }
  {^AO} { set file asap7sc7p5t_AO_${vt_name}_${pvt}_nldm_211120.lib.gz }
  {^OA} { set file asap7sc7p5t_OA_${vt_name}_${pvt}_nldm_211120.lib.gz }
  default { set file asap7sc7p5t_SIMPLE_${vt_name}_${pvt}_nldm_211120.lib.gz }
}
read_liberty $lib_dir/$file

# ONE-CELL DESIGN
set channel [file tempfile netlist /tmp/dcalc.v]
puts $channel "module dcalc (a, y);\n  input a;\n  output y;\n  $master u1 (.$from\(a), .$to\(y));\nendmodule"
close $channel
read_verilog $netlist
file delete $netlist
link_design dcalc

create_clock -name virtual -period 1000
set_input_delay -clock virtual 0 [get_ports a]
set_input_transition -rise $slew_rise [get_ports a]
set_input_transition -fall $slew_fall [get_ports a]
set_load $load [get_ports y]
sta::find_timing

set vertex [lindex [[sta::get_port_pin_error pin [get_ports y]] vertices] 0]
foreach rf {rise fall} {
  set iterator [$vertex path_iterator $rf max]
  set arrival ""
  while {[$iterator has_next]} {
    set arrival [[$iterator next] arrival]
  }
  $iterator finish
  puts [format "%s %s %s slew_in %s/%s load %s: delay %.4f slew %.4f" $master $corner $rf \
    $slew_rise $slew_fall $load [expr {$arrival * 1e12}] [expr {[$vertex slew $rf max] * 1e12}]]
}
