source [file join [file dirname [info script]] harness.tcl]

# FIGURES
# Read from OpenSTA 3.1.0 and typed in, with one instance of CELL and
#   read_liberty FILE; read_verilog; link_design
#   set_input_transition SLEW [get_ports IN]; set_load LOAD [get_ports OUT]
#   report_dcalc -from INST/FROM -to INST/TO -digits 4
# With no parasitics the load is the set_load alone.
set tolerance 0.002

# CELL FILE FROM TO SLEW LOAD RF DELAY SLEW_OUT
set points {
  {INVx1_ASAP7_75t_R asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz A Y 20 2.88 f 24.2587 32.0777 "grid point"}
  {INVx1_ASAP7_75t_R asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz A Y 20 2.88 r 29.3156 45.1500 "grid point"}
  {INVx1_ASAP7_75t_R asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz A Y 33 4.1 f 35.1517 45.9253 "between grid points"}
  {INVx1_ASAP7_75t_R asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz A Y 33 4.1 r 42.0532 64.0600 "between grid points"}
  {INVx1_ASAP7_75t_R asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz A Y 10 60 f 296.2498 592.0494 "load beyond the table"}
  {INVx1_ASAP7_75t_R asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz A Y 10 60 r 390.4872 849.4880 "load beyond the table"}
  {BUFx2_ASAP7_75t_R asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz A Y 400 120 r 473.4222 855.9635 "slew and load beyond the table"}
  {BUFx2_ASAP7_75t_R asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz A Y 400 120 f 389.6469 599.5854 "slew and load beyond the table"}
  {NAND2x1_ASAP7_75t_SL asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz A Y 47 7.3 f 29.3069 55.8822 "second input pin A"}
  {NAND2x1_ASAP7_75t_SL asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz A Y 47 7.3 r 50.2847 87.1185 "second input pin A"}
  {NAND2x1_ASAP7_75t_SL asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz B Y 47 7.3 f 32.8630 58.4354 "second input pin B"}
  {NAND2x1_ASAP7_75t_SL asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz B Y 47 7.3 r 48.3818 82.3116 "second input pin B"}
  {INVx1_ASAP7_75t_SL asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz A Y 15 1.5 f 6.2095 10.3258 "fast corner"}
  {INVx1_ASAP7_75t_SL asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz A Y 15 1.5 r 7.4590 11.6144 "fast corner"}
  {DFFHQNx1_ASAP7_75t_R asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib CLK QN 25 3.5 r 100.7701 67.0926 "register arc, plain Liberty file"}
  {DFFHQNx1_ASAP7_75t_R asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib CLK QN 25 3.5 f 101.5698 60.7734 "register arc, plain Liberty file"}
}

foreach point $points {
  lassign $point cell file from to slew load rf delay slew_out what
  set result [run_engine table --liberty $lib_dir/$file --cell $cell --from $from --to $to \
    --rf $rf --slew $slew --load $load]
  set label "$cell $from->$to $rf at $slew ps, $load fF ($what)"
  check [expr {[dict get $result status] == 0}] "$label exits with 0"
  set line ""
  regexp -line {^delay\s+(\S+)\s+slew\s+(\S+)\s*$} [dict get $result stdout] line got_delay got_slew
  if {$line eq ""} {
    check 0 "$label prints 'delay D slew S'"
    continue
  }
  near $got_delay $delay $tolerance "$label delay"
  near $got_slew $slew_out $tolerance "$label slew"
}

finish
