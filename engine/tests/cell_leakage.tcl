source [file join [file dirname [info script]] harness.tcl]

# FIGURES
# Read from OpenSTA 3.1.0 at the FF corner and typed in, with one instance
# of CELL for each set of duties and
#   read_liberty FILE; read_verilog; link_design
#   create_clock -name clk -period 1000
#   set_power_activity -input_ports PORT -activity 0.1 -duty P
#   report_power -instances [get_cells *] -digits 8
# OpenSTA takes the output of a when condition as one more independent
# variable, so the NOR2 state A*B*!Y at A=0.9, B=0.7 weighs 0.63 * 0.97.

# CELL FILE DUTIES LEAKAGE_PW
set points {
  {NOR2x1_ASAP7_75t_SL asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz A=0.9,B=0.7 2569.91073 "2-input cell at unequal duties"}
  {NOR2x1_ASAP7_75t_SL asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz A=1,B=1 1280.71997 "both inputs high"}
  {NOR2x1_ASAP7_75t_SL asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz {} 2771.53500 "default duty of 0.5"}
  {INVx1_ASAP7_75t_R asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz A=0.25 26.971125 "inverter"}
  {AO21x1_ASAP7_75t_L asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz A1=0.2,A2=0.6,B=0.9 442.710341 "3-input cell"}
}

foreach point $points {
  lassign $point cell file duties leakage what
  set arguments [list cell-leakage --liberty $lib_dir/$file --cell $cell]
  if {$duties ne ""} {
    lappend arguments --duty $duties
  }
  set result [run_engine {*}$arguments]
  set label "$cell [expr {$duties eq {} ? {default duties} : $duties}] ($what)"
  check [expr {[dict get $result status] == 0}] "$label exits with 0"
  set line ""
  regexp -line {^leakage\s+(\S+)\s*$} [dict get $result stdout] line got
  if {$line eq ""} {
    check 0 "$label prints 'leakage L'"
    continue
  }
  near $got $leakage [expr {max(0.01, 1e-5 * $leakage)}] "$label leakage in pW"
}

# HELD PINS
# Read from OpenSTA likewise, with set_case_analysis on the held ports. A
# state that the held pins make true is booked at its own value whatever the
# duties, and a pin held alone leaves the duty weighting as it was.
# CONSTANT LEAKAGE_PW
set held {
  {A=1,B=1 1280.71997}
  {A=0,B=0 7521.95994}
  {A=1 2569.91073}
}
foreach point $held {
  lassign $point constant leakage
  set result [run_engine cell-leakage --liberty $lib_dir/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz \
    --cell NOR2x1_ASAP7_75t_SL --duty A=0.9,B=0.7 --constant $constant]
  near [output_value $result leakage] $leakage [expr {1e-5 * $leakage}] \
    "NOR2x1_ASAP7_75t_SL at A=0.9, B=0.7 with $constant held: leakage in pW"
}
set result [run_engine cell-leakage --liberty $lib_dir/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz \
  --cell NOR2x1_ASAP7_75t_SL --constant A=2]
check_refusal $result "a held value of 2" {values are 0 or 1}

# AVERAGE NOT USED
# The cell's unconditional leakage group gives 4949.04 pW.
set result [run_engine cell-leakage --liberty $lib_dir/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz \
  --cell NOR2x1_ASAP7_75t_SL --duty A=1,B=1]
set got [output_value $result leakage]
check [expr {[is_number $got] && $got < 2000.0}] "NOR2x1_ASAP7_75t_SL with both inputs high stays far below its 4949 pW average"

finish
