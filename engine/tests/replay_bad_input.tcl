source [file join [file dirname [info script]] harness.tcl]

# FIXTURE
# floors' physical set resizes f1 (INVx2 to INVx1) and removes f2, whose
# input net is f1_y. s1 and f3 are inverters with no connection between
# them. f1 may take INVx1 or INVx2, SLVT or RVT, and INVx1_ASAP7_75t_L is
# on the case's dont-use list.
set export [assemble floors $work_dir/export]
set physical $work_dir/physical
optimize $export $physical physical
if {![file exists $physical/changes.tsv]} {
  finish
}
lassign [table_parts $physical/changes.tsv] header columns rows
# Greedy recovery may give the two in either order, so the resize is put first.
set rows [lsort -index 1 -decreasing $rows]
set rows [list [lreplace [lindex $rows 0] 0 0 1] [lreplace [lindex $rows 1] 0 0 2]]
check [expr {[llength $rows] == 2 && [lrange [lindex $rows 0] 1 4] eq {resize f1 INVx2_ASAP7_75t_SL INVx1_ASAP7_75t_SL}
             && [lrange [lindex $rows 1] 1 5] eq {remove_buffer f2 BUFx2_ASAP7_75t_SL - f1_y}}] \
  "fixture: the physical set is the resize of f1 and the removal of f2"
lassign $rows resize removal

proc replay_set {name header rows} {
  global work_dir export columns
  set dir $work_dir/$name
  file delete -force $dir
  file mkdir $dir
  write_table $dir/changes.tsv $header $columns $rows
  set out $dir/out
  set result [run_engine replay --export $export --changes $dir/changes.tsv --out $out --threads 2]
  return [list $result $out]
}

# ACCEPTED
# The set as written, and the set with a swap added whose saving and
# signature are missing values.
lassign [replay_set good $header $rows] result out
check [expr {[dict get $result status] == 0}] "the physical set replays with exit status 0"
set added [list 3 swap f3 INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_R - - - - -]
lassign [replay_set added_swap $header [list $resize $removal $added]] result out
check [expr {[dict get $result status] == 0}] "a swap with no saving or signature replays with exit status 0"

# REFUSED
# Each set has one fault. Replay must stop with exit status 2 and one
# error line, and leave no output folder.
proc with_field {row index value} {
  lset row $index $value
  return $row
}

set cases [list \
  unknown_instance "an unknown instance" {nosuch_cell} \
    $header [list [with_field $resize 2 nosuch_cell] $removal] \
  unknown_kind "an unknown kind" {delete|kind} \
    $header [list [with_field $resize 1 delete] $removal] \
  other_netlist "a header with another netlist hash" {netlist|hash} \
    [regsub {netlist=[0-9a-f]+} $header netlist=0123456789abcdef] [list $resize $removal] \
  other_design "a header with another design" {design|chain_resistance} \
    [regsub {design=\S+} $header design=chain_resistance] [list $resize $removal] \
  named_twice "an instance that an earlier row named" {f1} \
    $header [list $resize $removal [list 3 swap f1 INVx2_ASAP7_75t_SL INVx2_ASAP7_75t_R - - - - -]] \
  named_after_removal "an instance that an earlier row removed" {f2} \
    $header [list $resize $removal [list 3 swap f2 BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R - - - - -]] \
  other_from "a from other than the export's master" {f1.*(from|master|INVx2_ASAP7_75t_SL)} \
    $header [list [with_field $removal 0 1] [list 2 swap f1 INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_R - - - - -]] \
  to_not_candidate "a to outside the candidate masters" {f3|candidate|INVx1_ASAP7_75t_L} \
    $header [list $resize $removal [list 3 swap f3 INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_L - - - - -]] \
  removal_with_to "a to on a removal" {f2|to} \
    $header [list $resize [with_field $removal 4 BUFx2_ASAP7_75t_R]] \
  other_input_net "an input net other than the buffer's" {f2|w1|net} \
    $header [list $resize [with_field $removal 5 w1]] \
  not_a_pair "two cells that are not an inverter pair" {s1|f3|pair} \
    $header [list $resize $removal [list 3 remove_pair s1 INVx1_ASAP7_75t_SL - f3 - - - -]] \
]
foreach {name what words case_header case_rows} $cases {
  lassign [replay_set $name $case_header $case_rows] result out
  check_refusal $result "replay of $what" $words
  check [expr {![file exists $out]}] "replay of $what: writes no output folder"
}

finish
