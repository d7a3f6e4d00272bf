set test_name activity
source [file join [file dirname [info script]] harness.tcl]
require_tiny

set engine [engine_path]
expect {$engine ne ""} "the engine is built"

# SIGNOFF ACTIVITY FILE
# Every pin of the tiny block gets a duty, outputs included. The output duties
# are made up, so they disagree with the probabilities of the cells' functions
# as a simulation with correlated inputs would.
foreach file [tiny_libraries FF] { read_liberty $file }
read_db $tiny_results/6_final.odb
set lines {}
set index 0
set first_input ""
foreach pin [get_pins */*] {
  set duty [format %.4f [expr {0.05 + 0.9 * (($index * 37) % 101) / 100.0}]]
  set name [string map {\\ {} / .} [get_full_name $pin]]
  lappend lines [format {set "::so::activity(%s)" {%g %s}} [string map {[ \\[ ] \\] $ \\$} $name] [expr {2e8 + $index * 1e6}] $duty]
  if {$first_input eq "" && [get_property $pin direction] eq "input"} {
    set first_input [llength $lines]
  }
  incr index
}
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input"} {
    lappend lines [format {set "::so::activity(%s)" {%g %s}} [get_full_name $port] 1e8 0.5]
  }
}
set applier {foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {}}
set scratch [fresh_dir activity_files]
file mkdir $scratch
tympanum::write_file $scratch/activity.tcl [join [concat $lines [list $applier]] \n]\n

# EXPORT WITH IT
set out [fresh_dir activity_export]
lassign [run_command export [concat $tiny_options [list -activity $scratch/activity.tcl -out $out]]] status message
expect {$status == 0} "the export reads the signoff activity file ($message)"
set folder $out/export
set origins {}
set outputs 0
if {[file exists $folder/activity.tsv]} {
  set directions {}
  foreach row [tympanum::table_read $folder/pins.tsv] {
    dict set directions [dict get $row pin] [dict get $row dir]
  }
  foreach row [tympanum::table_read $folder/activity.tsv] {
    dict incr origins [dict get $row origin]
    if {[dict get $directions [dict get $row pin]] eq "out"} { incr outputs }
  }
}
expect {[dict exists $origins user] && $outputs > 0} "activity.tsv holds the annotated duties, outputs too ($origins, $outputs outputs)"

# LEAKAGE AGREES
set status [catch {exec $engine leakage --export $folder} text]
regexp {leakage ([0-9.]+) pW} $text -> engine_leakage
set sta_leakage [expr {[file exists $out/export.figures] ? [dict get [tympanum::read_file $out/export.figures] func_fast leakage_pw] : 0}]
expect {!$status && [info exists engine_leakage] && abs($engine_leakage - $sta_leakage) < 0.005 * $sta_leakage} \
  "the engine's leakage is within 0.5% of OpenSTA's with annotated outputs ([expr {[info exists engine_leakage] ? $engine_leakage : {-}}] against $sta_leakage pW)"

# BAD FILES
proc bad_activity {name pattern text} {
  global tiny_options scratch
  tympanum::write_file $scratch/$name.tcl $text
  set out [fresh_dir activity_$name]
  lassign [run_command check [concat $tiny_options [list -activity $scratch/$name.tcl -out $out]]] status message
  expect {$status == 1 && [regexp -- $pattern $message]} "$name: the check stops with '$message'"
  expect {[lsort [glob -nocomplain -tails -directory $out *]] eq {report.txt}} "$name: only report.txt is written"
}
bad_activity garbled {line 3 is not an activity line} [join [lreplace $lines 2 2 {set "::so::activity(u1.A)" {fast 0.5}}] \n]
bad_activity other_design {names no pin or port of this design} {set "::so::activity(elsewhere.A)" {1e8 0.5}}
bad_activity partial {leaves 1 standard-cell inputs without activity} [join [lreplace $lines $first_input-1 $first_input-1] \n]
bad_activity unknown_format {is not VCD .* or a signoff activity file} "\$date today \$end\n"

finish_test
