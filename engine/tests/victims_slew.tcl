source [file join [file dirname [info script]] harness.tcl]

# FIXTURE
# BUFx2 ba (RVT) drives ra/D over 0.4 kohm and 30 fF. OpenSTA 3.1.0 gives
# ra/D a slew of 251.79 ps at func_slow, 207.48 ps with ba at LVT and
# 181.13 ps at SLVT:
#   CASE_DIR=tests/cases/engine/victims CORNER=slow EDITS="ba BUFx2_ASAP7_75t_L" \
#     SLEWS=ra/D sta -no_splash -exit tests/cases/engine/gen/slacks.tcl
set export [assemble victims $work_dir/export]
set inst_map [id_map $export/instances.tsv]
set pin_map [id_map $export/pins.tsv]
foreach row [read_table $export/electrical_func_slow.tsv] {
  if {[resolve $pin_map [dict get $row pin]] eq "ra/D" && [dict get $row kind] eq "slew"} {
    near [dict get $row value] 251.7903 0.001 "fixture: ra/D slew at func_slow"
  }
}

proc lowering_of {out inst} {
  global inst_map
  set found {}
  foreach row [rows_written $out/changes.tsv] {
    if {[resolve $inst_map [dict get $row inst]] eq $inst} {
      lappend found [list [dict get $row kind] [dict get $row to] [dict get $row other]]
    }
  }
  return $found
}

# NO OBLIGATIONS
# A swap-phase run writes obligations.tsv with its column line alone.
set out $work_dir/none
optimize $export $out swap
check [file exists $out/obligations.tsv] "none: optimize writes obligations.tsv"
if {[file exists $out/obligations.tsv]} {
  set lines [split [string trimright [read_bytes $out/obligations.tsv] \n] \n]
  set header [string match "#tympanum-engine\t*file=obligations.tsv*" [lindex $lines 0]]
  set columns [join {scene pin kind tag target start predicted status reason repair} \t]
  check [expr {[llength $lines] == 2 && $header && [lindex $lines 1] eq $columns}] \
    "none: obligations.tsv holds its header and column lines only"
}
set ba [lowering_of $out ba]
check [expr {$ba eq ""}] "none: ba is not changed ($ba)"

# NEAREST FLAVOUR
# A target of 230 ps is met at LVT, and a timing line rides along met.
set file [write_obligations $work_dir/lvt.txt {
  {# slew victim on ra/D}
  {func_slow ra/D slew - 230}
  {func_slow ra/D setup clk}
}]
set out $work_dir/lvt
optimize $export $out swap --obligations $file
foreach {key value} {obligations 3 obligations_unmet 0 vt_lower 1} {
  set got [summary_value $out $key]
  check [expr {$got eq $value}] "lvt: summary has $key $value (got '$got')"
}
set ba [lowering_of $out ba]
check [expr {$ba eq {{vt_lower BUFx2_ASAP7_75t_L {func_slow slew ra/D -}}}}] \
  "lvt: changes.tsv lowers ba to LVT once, naming the obligation ($ba)"
expect_obligation $out {func_slow ra/D slew} {tag - target 230.0000 start 251.7903 status met reason - repair ba} lvt
expect_obligation $out {func_slow ra/D setup} {tag clk target - start 786.0929 status met reason - repair -} lvt
predicted_near $out {func_slow ra/D slew} 207.4813 lvt
set rows [obligation_rows $out]
check [expr {[dict size $rows] == 2}] "lvt: obligations.tsv has one row for each obligation ([dict size $rows])"

# SLVT NEEDED
set file [write_obligations $work_dir/slvt.txt {{func_slow ra/D slew - 190}}]
set out $work_dir/slvt
optimize $export $out swap --obligations $file
set ba [lowering_of $out ba]
check [expr {$ba eq {{vt_lower BUFx2_ASAP7_75t_SL {func_slow slew ra/D -}}}}] "slvt: ba is lowered to SLVT ($ba)"
expect_obligation $out {func_slow ra/D slew} {target 190.0000 status met repair ba} slvt
predicted_near $out {func_slow ra/D slew} 181.1304 slvt

# THREADS
set again $work_dir/lvt_one_thread
file delete -force $again
run_engine optimize --export $export --out $again --phase swap --threads 1 --obligations $work_dir/lvt.txt
foreach name {changes.tsv obligations.tsv predicted_func_slow.tsv predicted_func_fast.tsv} {
  check [expr {[file exists $again/$name] && [read_bytes $again/$name] eq [read_bytes $work_dir/lvt/$name]}] \
    "lvt: $name is the same at one and two threads"
}

finish
