source [file join [file dirname [info script]] harness.tcl]

# REPORT TABLES
# The report is cut into blocks at blank lines. A table is a block with a
# column line that starts with "scene", and its rows are the lines that
# start with a scene's name. Rows are kept as lists of fields.
proc report_tables {text scenes} {
  set tables {}
  set columns {}
  set rows {}
  foreach line [concat [split $text \n] [list ""]] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0} {
      if {$columns ne ""} {
        lappend tables [list $columns $rows]
      }
      set columns {}
      set rows {}
    } elseif {[lindex $fields 0] eq "scene"} {
      set columns $fields
    } elseif {$columns ne "" && [lindex $fields 0] in $scenes} {
      lappend rows $fields
    }
  }
  return $tables
}

# Error tables have one row for each scene and analysis, with the count,
# worst, 0.1st and 1st percentiles, median and count beyond the margin.
proc error_tables {tables} {
  set found {}
  foreach table $tables {
    set rows [lindex $table 1]
    if {[llength $rows] > 0 && [lindex $rows 0 1] in {late early}} {
      lappend found $rows
    }
  }
  return $found
}

proc expect_errors {rows scene analysis count worst beyond what {median ""}} {
  set label "$what, $scene $analysis"
  foreach row $rows {
    if {[lindex $row 0] ne $scene || [lindex $row 1] ne $analysis} {
      continue
    }
    lassign $row - - got_count got_worst got_low got_percent got_median got_beyond
    check [expr {$got_count eq $count}] "$label: $count checks (got $got_count)"
    if {$count > 0} {
      near $got_worst $worst 0.005 "$label: worst"
      if {$count <= 100} {
        # With 100 checks or fewer both percentiles fall on the worst one.
        near $got_low $worst 0.005 "$label: 0.1st percentile"
        near $got_percent $worst 0.005 "$label: 1st percentile"
      }
      if {$median ne ""} {
        near $got_median $median 0.005 "$label: median"
      }
    }
    check [expr {$got_beyond eq $beyond}] "$label: $beyond beyond the route margin (got $got_beyond)"
    return
  }
  check 0 "$label: the table has a row"
}

proc run_errors {export predicted after args} {
  set result [run_engine errors --export $export --predicted $predicted --after $after --threads 2 {*}$args]
  check [expr {[dict get $result status] == 0}] "errors [join $args { }] exits with 0"
  check_wall_line $result "errors"
  return [report_tables [dict get $result stdout] [scenes_of $export]]
}

# FIXTURE
# floors' physical set resizes f1 and removes f2, and the only checks in
# their fan-out are rf2/D's. The other twenty checks of each scene, ten
# late and ten early, are outside it.
set export [assemble floors $work_dir/export]
set pin_map [id_map $export/pins.tsv]
set physical $work_dir/physical
optimize $export $physical physical
if {![file exists $physical/changes.tsv]} {
  finish
}
set kinds [lmap row [read_table $physical/changes.tsv] {string cat [dict get $row kind] " " [dict get $row inst]}]
check [expr {[lsort $kinds] eq {{remove_buffer f2} {resize f1}}}] "fixture: floors physical resizes f1 and removes f2 ($kinds)"

set prediction {}
foreach scene [scenes_of $export] {
  foreach row [read_table $physical/predicted_$scene.tsv] {
    set key [list $scene [resolve $pin_map [dict get $row pin]] [dict get $row kind] [dict get $row el] [dict get $row rf] [dict get $row tag]]
    dict set prediction $key [list [dict get $row start] [dict get $row predicted]]
  }
}

# AFTER EXPORT
# A copy of the start in which every check reads its predicted slack,
# except the planted ones below. f1 takes its new master, so the after
# export carries another netlist hash, as a real one does.
set after $work_dir/after
file delete -force $after
file copy $export $after
check [rewrite $after/instances.tsv "\tf1\tINVx2_ASAP7_75t_SL\t" "\tf1\tINVx1_ASAP7_75t_SL\t"] \
  "fixture: f1 is INVx1_ASAP7_75t_SL in the after export"

# Each planted check is set from its predicted or start slack plus an
# offset, or deleted. re/D is outside the fan-out, so its -1.5 ps is
# reroute noise.
set planted {
  {func_slow rf2/D setup late r clk} {predicted -12.0}
  {func_slow rf2/D hold early f clk} {predicted -6.0}
  {func_slow re/D setup late r clk} {start -1.5}
  {func_fast rf2/D hold early r clk} delete
}
foreach scene [scenes_of $export] {
  lassign [table_parts $after/checks_$scene.tsv] header columns rows
  set kept {}
  foreach row $rows {
    lassign $row pin kind el rf tag
    set key [list $scene [resolve $pin_map $pin] $kind $el $rf $tag]
    if {![dict exists $prediction $key]} {
      check 0 "fixture: $key has a predicted slack"
      continue
    }
    lassign [dict get $prediction $key] start predicted
    set slack $predicted
    if {[dict exists $planted $key]} {
      set plan [dict get $planted $key]
      if {$plan eq "delete"} {
        continue
      }
      lassign $plan base offset
      set slack [expr {[set $base] + $offset}]
    }
    lappend kept [list $pin $kind $el $rf $tag [format %.4f $slack]]
  }
  write_table $after/checks_$scene.tsv $header $columns $kept
}
rehash $after
check [expr {[netlist_hash $after] ne [netlist_hash $export]}] "fixture: the after export has its own netlist hash"

# MATCHING
set tables [run_errors $export $physical $after --changes $physical/changes.tsv]
set counts {}
foreach table $tables {
  if {"matched" in [lindex $table 0]} {
    set counts $table
  }
}
check [expr {$counts ne ""}] "a table gives the matched rows"
lassign $counts columns rows
set matched [lsearch -exact $columns matched]
set one_side [lsearch -all -regexp $columns {only}]
check [expr {[llength $one_side] > 0}] "the matching table has a column of rows found on one side only ($columns)"
foreach {scene predicted_rows after_rows matched_rows only_rows} {
  func_slow 24 24 24 0
  func_fast 24 23 23 1
} {
  set row [lsearch -inline -index 0 $rows $scene]
  if {$row eq ""} {
    check 0 "$scene: the matching table has a row"
    continue
  }
  check [expr {[lindex $row 1] == $predicted_rows && [lindex $row 2] == $after_rows}] \
    "$scene: $predicted_rows predicted and $after_rows after rows ([lrange $row 1 2])"
  check [expr {[lindex $row $matched] == $matched_rows}] "$scene: $matched_rows rows matched ([lindex $row $matched])"
  set only 0
  foreach index $one_side {
    incr only [lindex $row $index]
  }
  check [expr {$only == $only_rows}] "$scene: $only_rows rows found on one side only ($only)"
}

# ERRORS IN THE FAN-OUT
# Route margins are 10 ps setup and 5 ps hold, so -12 and -6 ps are each
# one check beyond. Nothing is near its floor at the default 30 and 20 ps.
set error_rows [error_tables $tables]
check [expr {[llength $error_rows] == 3}] "with --changes, three error tables follow the matching table ([llength $error_rows])"
lassign $error_rows main near_floor noise
foreach {scene analysis count worst beyond} {
  func_slow late 2 -12.0 1
  func_slow early 2 -6.0 1
  func_fast late 2 0.0 0
  func_fast early 1 0.0 0
} {
  expect_errors $main $scene $analysis $count $worst $beyond "fan-out"
}
foreach scene {func_slow func_fast} {
  foreach analysis {late early} {
    expect_errors $near_floor $scene $analysis 0 - 0 "near the floor, default limits"
  }
}

# REROUTE NOISE
foreach {scene analysis count worst} {
  func_slow late 10 -1.5
  func_slow early 10 0.0
  func_fast late 10 0.0
  func_fast early 10 0.0
} {
  expect_errors $noise $scene $analysis $count $worst 0 "noise outside the fan-out" 0.0
}

# NEAR THE FLOOR
# Every floor here is the 2 ps swap margin. With limits of 290 ps setup and
# 80 ps hold, rf2/D setup r at func_slow and hold f at both scenes are near
# their floors, and the other rf2/D checks are not.
foreach {scene kind el rf limit near} {
  func_slow setup late r 290 1
  func_slow setup late f 290 0
  func_fast setup late r 290 0
  func_fast setup late f 290 0
  func_slow hold early f 80 1
  func_slow hold early r 80 0
  func_fast hold early f 80 1
} {
  lassign [dict get $prediction [list $scene rf2/D $kind $el $rf clk]] start slack
  set above [expr {$slack - min($start, 2.0)}]
  check [expr {($above < $limit) == $near}] \
    "fixture: $scene rf2/D $kind $rf is predicted [format %.2f $above] ps above its floor"
}
set tables [run_errors $export $physical $after --changes $physical/changes.tsv --near-floor-setup 290 --near-floor-hold 80]
set near_floor [lindex [error_tables $tables] 1]
foreach {scene analysis count worst beyond} {
  func_slow late 1 -12.0 1
  func_slow early 1 -6.0 1
  func_fast late 0 - 0
  func_fast early 1 0.0 0
} {
  expect_errors $near_floor $scene $analysis $count $worst $beyond "near the floor, 290 and 80 ps"
}

# WITHOUT THE CHANGE SET
# The main table then covers every check that moved, re/D's noise included.
set error_rows [error_tables [run_errors $export $physical $after]]
check [expr {[llength $error_rows] == 1}] "without --changes, one error table ([llength $error_rows])"
foreach {scene analysis count worst beyond} {
  func_slow late 3 -12.0 1
  func_slow early 2 -6.0 1
} {
  expect_errors [lindex $error_rows 0] $scene $analysis $count $worst $beyond "every check"
}

finish
