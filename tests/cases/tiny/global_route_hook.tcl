# The stock helper calls report_power without -scene, which stops the stage
# with STA-0103 once two corners are defined. Same steps, reports per corner.
proc ::recover_power_helper { } {
  if { $::env(RECOVER_POWER) == 0 } {
    return
  }
  report_tns
  report_wns
  foreach corner $::env(CORNERS) {
    report_power -scene $corner
  }
  log_cmd repair_timing -verbose -recover_power $::env(RECOVER_POWER)
  report_tns
  report_wns
  foreach corner $::env(CORNERS) {
    report_power -scene $corner
  }
}
