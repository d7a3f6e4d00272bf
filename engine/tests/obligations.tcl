source [file join [file dirname [info script]] harness.tcl]

# FIXTURE
# The start export (obligations) has re/D at -1.02 ps (rise) and +3.05 ps
# (fall) of setup at func_slow. The reroute export (obligations_reroute) is
# the same netlist with 0.85 fF more on e1_y, which leaves re/D at -6.78 and
# -2.77 ps, below both floors. Its worst path runs from port a through la,
# e1, lb and k.
# Lowering lb to SLVT also loads f2_y, and the worst path of rf2/D
# (-5.15 ps) runs through that net. Lowering la to SLVT loads f1_y, whose
# fall arrival feeds a branch into rf1/D at -2.50 ps, below the swap margin,
# so the path floor of f1/Y refuses any loss there. That branch is not the
# worst path of rf1/D (-5.04 ps through c), so rf1/D keeps its slack. An
# input port holds its arrival whatever its load, so f1_y is the only net
# on which la's lowering slows a driver.
# Once la is at SLVT, k could go from SLVT to LVT and still keep the floor
# of re/D. The repaired rise slack is within the 6.5 ps swap margin, so the
# path floors taken from the repaired arrivals refuse that raise outright.
# Check slacks from OpenSTA 3.1.0:
#   CASE_DIR=tests/cases/engine/obligations_reroute CORNER=slow \
#     [EDITS="la NAND2x1_ASAP7_75t_SL [k INVx1_ASAP7_75t_L]"] \
#     sta -exit tests/cases/engine/gen/slacks.tcl
# With la at SLVT re/D is at +3.09 and +10.11 ps and rf1/D stays at
# -5.04 ps, and with k at LVT as well re/D falls to +0.34 and +6.39 ps.
# With lb at SLVT instead, rf2/D falls to -5.59 ps.
# Pin slacks are the required time less the arrival in the export's timing table.
set start [assemble obligations $work_dir/start]
set reroute [assemble obligations_reroute $work_dir/reroute]
set inst_map [id_map $reroute/instances.tsv]
set pin_map [id_map $reroute/pins.tsv]
set swap_margin 6.5

set start_slow [read_table $start/checks_func_slow.tsv]
set reroute_slow [read_table $reroute/checks_func_slow.tsv]
foreach {pin rf start_slack reroute_slack} {
  re/D r -1.0221 -6.7774
  re/D f 3.0534 -2.7678
  rf1/D r -5.0368 -5.0368
  rf2/D r -5.1527 -5.1527
} {
  near [slack_of $start_slow $pin_map $pin setup late $rf clk slack] $start_slack 0.001 \
    "fixture: $pin setup $rf at the start"
  near [slack_of $reroute_slow $pin_map $pin setup late $rf clk slack] $reroute_slack 0.001 \
    "fixture: $pin setup $rf after the reroute"
}
set arrivals [timing_values $reroute func_slow late arrival]
set requireds [timing_values $reroute func_slow late required]
near [expr {[dict get $requireds f1/Y f] - [dict get $arrivals f1/Y f]}] -2.4984 0.001 \
  "fixture: f1/Y fall slack after the reroute"

# Floors by scene, pin, kind, transition and tag, from the start export.
set floors {}
foreach scene {func_slow func_fast} {
  foreach row [read_table $start/checks_$scene.tsv] {
    dict set floors [list $scene [resolve $pin_map [dict get $row pin]] [dict get $row kind] \
      [dict get $row rf] [dict get $row tag]] [expr {min([dict get $row slack], $swap_margin)}]
  }
}

proc predicted_setup {out pin rf} {
  global pin_map
  set path $out/predicted_func_slow.tsv
  if {![file exists $path]} {
    return ""
  }
  slack_of [read_table $path] $pin_map $pin setup late $rf clk predicted
}

# Every check must end at or above the lesser of its floor and its slack
# in the reroute export.
proc no_check_lost {out what} {
  global floors pin_map
  set lost {}
  set count 0
  foreach scene {func_slow func_fast} {
    if {![file exists $out/predicted_$scene.tsv]} {
      check 0 "$what: optimize writes predicted_$scene.tsv"
      continue
    }
    foreach row [read_table $out/predicted_$scene.tsv] {
      set pin [resolve $pin_map [dict get $row pin]]
      set key [list $scene $pin [dict get $row kind] [dict get $row rf] [dict get $row tag]]
      set predicted [dict get $row predicted]
      set limit [expr {min([dict get $floors $key], [dict get $row start])}]
      incr count
      if {![is_number $predicted] || $predicted < $limit - 0.001} {
        lappend lost "$key at $predicted"
      }
    }
  }
  set detail [expr {[llength $lost] ? ", not [join $lost {, }]" : ""}]
  check [expr {$count == 24 && [llength $lost] == 0}] \
    "$what: $count checks end at or above the lesser of floor and slack$detail"
}

proc unmet_notes {result} {
  regexp -all -line -inline -- {^tympanum-engine: obligation not met: .*$} [dict get $result stdout]
}

# REPAIR
set out $work_dir/repair
set result [optimize $reroute $out swap --swap-margin $swap_margin --reference $start]
foreach {key value} {obligations 2 obligations_unmet 0 vt_lower 1 swap 0} {
  set got [summary_value $out $key]
  check [expr {$got eq $value}] "repair: summary has $key $value (got '$got')"
}
check [expr {[llength [unmet_notes $result]] == 0}] "repair: no obligation is reported unmet"
set changes [changed_instances $out $inst_map]
set la_change [expr {[dict exists $changes la] ? [dict get $changes la] : "unchanged"}]
check [expr {$la_change eq {vt_lower NAND2x1_ASAP7_75t_SL}}] "repair: la is lowered to SLVT ($la_change)"
foreach row [read_table $out/changes.tsv] {
  if {[dict get $row kind] eq "vt_lower"} {
    set named [dict get $row other]
    check [regexp {^\S+ setup \S+ \S+$} $named] "repair: the lowering names the setup check that it repaired (got '$named')"
  }
}
foreach inst {lb k} {
  check [expr {![dict exists $changes $inst]}] "repair: $inst is not changed"
}
set reason [left_alone_reason $out $inst_map k]
check [expr {$reason eq "no_slack"}] "repair: k is left alone for no_slack (got '$reason')"

foreach rf {r f} {
  set floor [dict get $floors [list func_slow re/D setup $rf clk]]
  set predicted [predicted_setup $out re/D $rf]
  check [expr {[is_number $predicted] && $predicted >= $floor - 0.001}] \
    "repair: re/D setup $rf is predicted at '$predicted', not below its floor of $floor"
}
no_check_lost $out repair

# The fall arrival at f1/Y is later, so the lowering did load the side branch.
set predicted [predicted_setup $out rf1/D f]
check [expr {[is_number $predicted] && $predicted < 21.2946 - 0.1}] \
  "repair: rf1/D setup f is predicted at '$predicted', below its start of 21.2946"

expect_obligation $out {func_slow re/D setup} {tag clk target - start -6.7774 status met reason - repair la} repair
check [expr {[dict size [obligation_rows $out]] == 1}] "repair: obligations.tsv has one row for both transitions of re/D"

# REPAIRED LEVEL
# The lowerings alone, replayed on the reroute export, give the slack that
# the raises after the repair must not spend.
lassign [table_parts $out/changes.tsv] header columns rows
set lowered_file $work_dir/lowered.tsv
write_table $lowered_file $header $columns [lsearch -all -inline -index 1 $rows vt_lower]
set result [run_engine replay --export $reroute --changes $lowered_file --out $work_dir/repaired --threads 2]
check [expr {[dict get $result status] == 0}] "replay of the lowerings exits with 0"
foreach {rf opensta} {r 3.0905 f 10.1072} {
  set repaired [predicted_setup $work_dir/repaired re/D $rf]
  near $repaired $opensta 1.0 "repaired: re/D setup $rf against OpenSTA with la at SLVT"
  set predicted [predicted_setup $out re/D $rf]
  check [expr {[is_number $predicted] && [is_number $repaired] && $predicted >= $repaired - 0.01}] \
    "repair: re/D setup $rf is predicted at '$predicted', not below its repaired level of '$repaired'"
}

# REFUSED LOWERING
# With la set dont_touch the only lowering left is lb's, which would take
# rf2/D below its floor, so both obligations stay unmet.
set fixed $work_dir/reroute_la_fixed
file delete -force $fixed
file copy $reroute $fixed
dict for {id name} $inst_map {
  if {$name eq "la"} {
    set la_id $id
  }
}
lassign [table_parts $fixed/candidates.tsv] header columns rows
set rows [lmap row $rows {
  if {[lindex $row 0] eq $la_id} {
    list $la_id NAND2x1_ASAP7_75t_R - dont_touch
  } else {
    set row
  }
}]
write_table $fixed/candidates.tsv $header $columns $rows
lassign [table_parts $fixed/instances.tsv] header columns rows
set rows [lmap row $rows {
  if {[lindex $row 0] eq $la_id} {
    lreplace $row end end dont_touch
  } else {
    set row
  }
}]
write_table $fixed/instances.tsv $header $columns $rows
reseal $fixed

set out $work_dir/refused
set result [optimize $fixed $out swap --swap-margin $swap_margin --reference $start]
foreach {key value} {obligations 2 obligations_unmet 2 vt_lower 0} {
  set got [summary_value $out $key]
  check [expr {$got eq $value}] "refused: summary has $key $value (got '$got')"
}
set noted {}
foreach line [unmet_notes $result] {
  if {[regexp {: func_slow setup re/D clk slack (\S+) floor (\S+)$} $line -> slack floor] && $slack == $floor} {
    lappend noted $slack
  }
}
check [expr {[lsort -real $noted] eq {-6.777 -2.768}}] \
  "refused: both re/D obligations are reported unmet at their slack ([join $noted {, }])"
set changes [changed_instances $out $inst_map]
foreach inst {la lb k} {
  check [expr {![dict exists $changes $inst]}] "refused: $inst is not changed"
}
foreach {pin rf slack} {re/D r -6.7774 re/D f -2.7678 rf2/D r -5.1527} {
  set predicted [predicted_setup $out $pin $rf]
  check [expr {[is_number $predicted] && abs($predicted - $slack) <= 0.001}] \
    "refused: $pin setup $rf is predicted at '$predicted', its slack after the reroute"
}
no_check_lost $out refused
expect_obligation $out {func_slow re/D setup} {tag clk target - start -6.7774 predicted {-6.7774 0.001}
  status unmet reason no_slack repair -} refused

finish
