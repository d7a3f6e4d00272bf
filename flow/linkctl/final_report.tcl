# The stock report reads the SPEF once for both corners, which leaves fast-corner hold a few ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

foreach corner $::env(CORNERS) {
  puts "linkctl: timing at the $corner corner"
  report_checks -scenes $corner -path_delay max -format slack_only -digits 1
  report_checks -scenes $corner -path_delay min -format slack_only -digits 1
}
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
