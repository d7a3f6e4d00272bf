source [file join [file dirname [info script]] harness.tcl]

# COMPETING MOVES
# In greedy_batches, l64 to l79 rank right after l0 to l63 and pass only
# once some of those are committed. A batch judged against the state at
# its start therefore keeps them in the first greedy pass when l0 to l63
# fill a batch of their own, and in the second when one batch holds all
# 96 moves, which moves them behind m0 to m15 in the change list. The
# batch size must not follow the thread count.
set case_export [assemble greedy_batches $work_dir/greedy_batches/export]
set first ""
foreach threads {1 2 3 8} {
  set out $work_dir/greedy_batches/swap_$threads
  set result [run_engine optimize --export $case_export --reference $case_export --phase swap --threads $threads --out $out]
  check [expr {[dict get $result status] == 0}] "greedy_batches on $threads thread(s) exits with 0"
  if {![file exists $out/changes.tsv]} continue
  set count [llength [read_table $out/changes.tsv]]
  if {$first eq ""} {
    set first $out
    check [expr {$count == 96}] "greedy_batches on one thread raises all 96 inverters ($count)"
    set order [lmap row [read_table $out/changes.tsv] { dict get $row inst }]
    check [expr {[lsearch -exact $order l64] > [lsearch -exact $order m15]}] \
      "one batch holds every move, so l64, which fails against the start, is committed after m15 ([lsearch -exact $order l64], [lsearch -exact $order m15])"
    continue
  }
  foreach name {changes.tsv left_alone.tsv} {
    check [expr {[read_bytes $first/$name] eq [read_bytes $out/$name]}] \
      "greedy_batches: $name at $threads threads is that of one thread, byte for byte ($count changes)"
  }
  same_predictions $case_export $first $out "greedy_batches at $threads threads"
}

# REAL EXPORT
# The tiny block as the tool's exporter wrote it, with the Liberty paths of
# the machine that wrote it replaced by this one's.
set case_dir [file normalize $cases_dir/../../../build/tiny_export]
if {![file exists $case_dir/export/manifest.tsv] || ![file exists $case_dir/export.figures]} {
  check 0 "the export of the tiny block is in $case_dir (make tiny-export)"
  finish
}
set export $work_dir/export
file copy $case_dir/export $export
set corners [read_bytes $export/corners.tsv]
regsub -all -line {\t/\S+/([^/\t]+\.lib(\.gz)?)$} $corners "\t$lib_dir/\\1" corners
set channel [open $export/corners.tsv w]
puts -nonewline $channel $corners
close $channel
set channel [open $export/manifest.tsv]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set channel [open $export/manifest.tsv w]
foreach line $lines {
  lassign [split $line \t] kind name
  if {$kind eq "file"} {
    set line "file\t$name\t[sha256 $export/$name]"
  }
  puts $channel $line
}
close $channel
set figures [read_bytes $case_dir/export.figures]

# CONSTANT PINS
# The exporter marks the pins that OpenSTA's logic simulation holds at the
# leakage scene: tie-cell outputs, the pins they drive, and the cone that the
# mode's case analysis fixes.
set zeros 0
set ones 0
set others {}
foreach row [read_table $export/activity.tsv] {
  switch -- [dict get $row logic] {
    0 { incr zeros }
    1 { incr ones }
    - {}
    default { lappend others [dict get $row logic] }
  }
}
check [expr {$zeros > 0 && $ones > 0 && ![llength $others]}] \
  "activity.tsv holds pins at 0 and at 1 and no other logic value ($zeros at 0, $ones at 1, others: $others)"

# The engine's start leakage agrees with report_power at the leakage scene,
# and only with the held states booked outright.
set sta_leakage [dict get $figures func_fast leakage_pw]
set result [run_engine leakage --export $export]
set with_held [output_value $result leakage]
near $with_held $sta_leakage [expr {1e-4 * $sta_leakage}] "leakage with held pins against report_power, within 0.01%"

set free $work_dir/free
file copy $export $free
set text [read_bytes $free/activity.tsv]
regsub -all -line {\t[01]$} $text "\t-" text
set channel [open $free/activity.tsv w]
puts -nonewline $channel $text
close $channel
set channel [open $free/manifest.tsv]
set manifest [read $channel]
close $channel
regsub {(\tactivity.tsv\t)[0-9a-f]+} $manifest "\\1[sha256 $free/activity.tsv]" manifest
set channel [open $free/manifest.tsv w]
puts -nonewline $channel $manifest
close $channel
set without [output_value [run_engine leakage --export $free] leakage]
check [expr {[is_number $with_held] && [is_number $without] && abs($without - $with_held) > 2e-4 * $sta_leakage}] \
  "weighting held pins by their duties instead moves the total by more than 0.02% ($without against $with_held pW)"

# THREAD COUNTS
# Each phase must give the same change list, reasons and predictions at every
# thread count, byte for byte.
foreach phase {swap physical} {
  set first ""
  foreach threads {1 2 3 8} {
    set out $work_dir/${phase}_$threads
    set result [run_engine optimize --export $export --reference $export --phase $phase --threads $threads --out $out]
    check [expr {[dict get $result status] == 0}] "$phase on $threads thread(s) exits with 0"
    if {![file exists $out/changes.tsv]} continue
    set count [expr {[llength [read_table $out/changes.tsv]]}]
    if {$first eq ""} {
      set first $out
      check [expr {$count > 50}] "$phase on one thread keeps more than 50 changes ($count)"
      continue
    }
    foreach name {changes.tsv left_alone.tsv} {
      check [expr {[read_bytes $first/$name] eq [read_bytes $out/$name]}] \
        "$phase: $name at $threads threads is that of one thread, byte for byte ($count changes)"
    }
    same_predictions $export $first $out "$phase at $threads threads"
  }
}

finish
