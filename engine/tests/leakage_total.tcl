source [file join [file dirname [info script]] harness.tcl]

# FIGURES
# Standard-cell leakage at func_fast, memories left out, from OpenSTA 3.1.0
# with the case's own activity:
#   CASE_DIR=tests/cases/engine/CASE CORNER=fast sta -exit tests/cases/engine/gen/slacks.tcl
# which prints the Sequential and Combinational leakage of report_power.
set totals {
  chain 12353.804
  reconvergent 14643.057
  two_clock 26879.412
  floors 23533.869
  removal 20885.475
  signatures 28051.405
}

dict for {case total} $totals {
  set export [assemble $case $work_dir/$case]

  set result [run_engine verify --export $export]
  check [expr {[dict get $result status] == 0}] "verify accepts the $case folder"
  check_wall_line $result "verify"

  set result [run_engine leakage --export $export]
  check [expr {[dict get $result status] == 0}] "leakage runs on $case"
  set got [output_value $result leakage]
  if {![is_number $got]} {
    check 0 "leakage prints a total for $case"
    continue
  }
  near $got $total [expr {0.005 * $total}] "$case standard-cell leakage in pW, within 0.5% of OpenSTA"
}

finish
