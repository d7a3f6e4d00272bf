source [file join [file dirname [info script]] harness.tcl]

# FIXTURE
# A prediction for floors and one for chain_resistance, another design.
# The start export itself serves as the after export where the test is
# about the predicted folder.
set export [assemble floors $work_dir/export]
set physical $work_dir/physical
optimize $export $physical physical
set other_export [assemble chain_resistance $work_dir/other_export]
set other_physical $work_dir/other_physical
optimize $other_export $other_physical physical
foreach dir [list $physical $other_physical] {
  if {![file exists $dir/predicted_func_slow.tsv] || ![file exists $dir/predicted_func_fast.tsv]} {
    finish
  }
}

proc run_errors {predicted after} {
  global export
  run_engine errors --export $export --predicted $predicted --after $after --threads 2
}

set result [run_errors $physical $export]
check [expr {[dict get $result status] == 0}] "the undamaged prediction is accepted"

proc damaged {name} {
  global physical work_dir
  set dir $work_dir/$name
  file delete -force $dir
  file copy $physical $dir
  return $dir
}

# Drops the rows of one predicted file that meet the condition, which sees
# the row's fields as pin, kind, el, rf, tag, start and predicted.
proc drop_rows {path condition} {
  lassign [table_parts $path] header columns rows
  set kept {}
  set dropped 0
  foreach row $rows {
    lassign $row pin kind el rf tag start predicted
    if {[expr $condition]} {
      incr dropped
    } else {
      lappend kept $row
    }
  }
  write_table $path $header $columns $kept
  return $dropped
}

# Refusals print one error line and no table.
proc expect_refusal {result what words} {
  check_refusal $result "errors with $what" $words
  set rows 0
  foreach line [split [dict get $result stdout] \n] {
    if {[regexp {^\s*func_(slow|fast)\s} $line]} {
      incr rows
    }
  }
  check [expr {$rows == 0}] "errors with $what: prints no table ($rows rows)"
}

# PREDICTED FOLDER
expect_refusal [run_errors $other_physical $export] "the prediction of another case" {design|netlist|chain_resistance}

set dir [damaged deleted_row]
set dropped [drop_rows $dir/predicted_func_slow.tsv {$pin eq "rf2/D" && $kind eq "setup" && $rf eq "r"}]
check [expr {$dropped == 1}] "fixture: one row deleted ($dropped)"
expect_refusal [run_errors $dir $export] "a check of the start with no row" {rf2/D|row|missing}

set dir [damaged missing_file]
file delete $dir/predicted_func_fast.tsv
expect_refusal [run_errors $dir $export] "a missing predicted file" {predicted_func_fast|func_fast|missing}

set dir [damaged version]
check [rewrite $dir/predicted_func_slow.tsv {\tversion=1\t} "\tversion=2\t"] "fixture: version edited"
expect_refusal [run_errors $dir $export] "a header of version 2" {version}

set dir [damaged netlist]
check [rewrite $dir/predicted_func_slow.tsv {netlist=[0-9a-f]+} netlist=0123456789abcdef] "fixture: netlist hash edited"
expect_refusal [run_errors $dir $export] "a header with another netlist hash" {netlist|hash}

# f3/A is an input with no timing check.
set dir [damaged not_a_check]
set channel [open $dir/predicted_func_slow.tsv a]
puts $channel "f3/A\tsetup\tlate\tr\tclk\t100.0000\t100.0000"
close $channel
expect_refusal [run_errors $dir $export] "a row that is not a check of the start" {f3/A|check}

set dir [damaged start_slack]
check [rewrite $dir/predicted_func_slow.tsv "(rf2/D\tsetup\tlate\tr\tclk\t)\[0-9.\]+" "\\1263.1467"] \
  "fixture: rf2/D setup rise start set 0.5 ps under the export's 263.6467"
expect_refusal [run_errors $dir $export] "a start slack other than the export's" {rf2/D|start}

# AFTER EXPORT
expect_refusal [run_errors $physical $other_export] "an after export of another design" {design|chain_resistance}

# func_fast is the leakage scene, so the export drops func_slow.
set after $work_dir/after_one_scene
file delete -force $after
file copy $export $after
foreach name {checks_func_slow timing_func_slow electrical_func_slow} {
  file delete $after/$name.tsv
}
lassign [table_parts $after/scenes.tsv] header columns rows
write_table $after/scenes.tsv $header $columns [lsearch -all -inline -index 0 -exact $rows func_fast]
check [rewrite $after/manifest.tsv "meta\tscenes\t\[^\n\]+" "meta\tscenes\tfunc_fast"] "fixture: the manifest lists func_fast alone"
reseal $after
set result [run_engine verify --export $after]
check [expr {[dict get $result status] == 0}] "fixture: the after export with func_fast alone is a valid export"
expect_refusal [run_errors $physical $after] "an after export that lacks func_slow" {func_slow|scene}

finish
