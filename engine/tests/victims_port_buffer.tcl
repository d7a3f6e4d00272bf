source [file join [file dirname [info script]] harness.tcl]

# FIXTURE
# BUFx2 bp (RVT) is the output port q_port's own buffer, on 0.4 kohm and
# 30 fF. The case's tables give ports no electrical rows, so the port's
# slew row is added here from its timing row (247.52 ps at func_slow), with
# the limit lowered to 230 ps so that the port is over it, as a victim is.
# OpenSTA 3.1.0 gives q_port 203.96 ps and bp/Y 201.78 ps with bp at LVT:
#   CASE_DIR=tests/cases/engine/victims CORNER=slow EDITS="bp BUFx2_ASAP7_75t_L" \
#     SLEWS="q_port bp/Y" sta -no_splash -exit tests/cases/engine/gen/slacks.tcl
set export [assemble victims $work_dir/export]
set inst_map [id_map $export/instances.tsv]
set slews [timing_values $export func_slow late slew]
set port_slew [dict get $slews q_port r]
near $port_slew 247.5196 0.001 "fixture: q_port late rise slew at func_slow"
set_electrical $export func_slow q_port slew 230 $port_slew
foreach row [read_table $export/instances.tsv] {
  if {[dict get $row name] eq "bp"} {
    check [expr {"port_buffer" in [split [dict get $row flags] ,]}] "fixture: bp carries the port_buffer flag"
  }
}

proc bp_changes {out} {
  global inst_map
  set found {}
  foreach row [rows_written $out/changes.tsv] {
    if {[resolve $inst_map [dict get $row inst]] eq "bp"} {
      lappend found [list [dict get $row kind] [dict get $row to] [dict get $row other]]
    }
  }
  return $found
}

# PORT
set file [write_obligations $work_dir/port.txt {{func_slow q_port slew - 230}}]
set out $work_dir/port
optimize $export $out swap --obligations $file
foreach {key value} {obligations 1 obligations_unmet 0 vt_lower 1 remove_buffer 0} {
  set got [summary_value $out $key]
  check [expr {$got eq $value}] "port: summary has $key $value (got '$got')"
}
set changes [bp_changes $out]
check [expr {$changes eq {{vt_lower BUFx2_ASAP7_75t_L {func_slow slew q_port -}}}}] \
  "port: the port buffer is lowered to LVT and kept ($changes)"
expect_obligation $out {func_slow q_port slew} {tag - target 230.0000 start 247.5196 status met reason - repair bp} port
predicted_near $out {func_slow q_port slew} 203.9597 port

# DRIVER PIN
# The victim named by the buffer's own output pin.
set file [write_obligations $work_dir/driver.txt {{func_slow bp/Y slew - 220}}]
set out $work_dir/driver
optimize $export $out swap --obligations $file
set changes [bp_changes $out]
check [expr {$changes eq {{vt_lower BUFx2_ASAP7_75t_L {func_slow slew bp/Y -}}}}] \
  "driver: the port buffer is lowered to LVT ($changes)"
expect_obligation $out {func_slow bp/Y slew} {start 245.7584 status met reason - repair bp} driver
predicted_near $out {func_slow bp/Y slew} 201.7766 driver

# BOTH PINS
# The port and the buffer's output are victims of one net, and the one
# lowering meets both.
set file [write_obligations $work_dir/both.txt {{func_slow q_port slew - 230} {func_slow bp/Y slew - 220}}]
set out $work_dir/both
optimize $export $out swap --obligations $file
set changes [bp_changes $out]
check [expr {$changes eq {{vt_lower BUFx2_ASAP7_75t_L {func_slow slew q_port -}}}}] \
  "both: the port buffer is lowered once, for the first obligation ($changes)"
foreach key {{func_slow q_port slew} {func_slow bp/Y slew}} {
  expect_obligation $out $key {status met reason - repair bp} both
}

finish
