set test_name electrical_noise
source [file join [file dirname [info script]] harness.tcl]
require_tiny

# EXISTING VIOLATIONS AND REROUTE NOISE
# The first full-size run with the rule check kept a routed round in which the
# output port out_data[88], 262.60 ps of slew at the start against its 250 ps
# limit, came out at 262.74 ps with no change on its net. The comparison called
# that a broken check, the swaps could not repair it, and the whole physical set
# was given up. Here one export of the tiny start is copied and its electrical
# table edited: a pin over its limit at the start grows by that much (noise), by
# 3% of its limit (broken), and a pin under its limit goes over (new, broken).
set out [fresh_dir electrical_noise]
lassign [run_command export [concat $tiny_options [list -out $out]]] status message
expect {$status == 0} "the export runs ($message)"
set start $out/export
if {![file exists $start/electrical_func_slow.tsv]} { finish_test }

proc edited {name values} {
  global out start
  set folder $out/$name
  file copy -force $start $folder
  file copy -force $start.figures $folder.figures
  set path $folder/electrical_func_slow.tsv
  set lines [split [string trimright [tympanum::read_file $path] \n] \n]
  set header [lrange $lines 0 1]
  set rows [lrange $lines 2 end]
  dict for {index value} $values {
    set row [split [lindex $rows $index] \t]
    lset rows $index [join [lreplace $row 3 3 $value] \t]
  }
  tympanum::write_file $path "[join [concat $header $rows] \n]\n"
  return $folder
}

set rows [tympanum::table_read $start/electrical_func_slow.tsv]
expect {[llength $rows] >= 2} "the start's table has [llength $rows] rows"
if {[llength $rows] < 2} { finish_test }
set limit0 [dict get [lindex $rows 0] limit]
set limit1 [dict get [lindex $rows 1] limit]
set over [format %.2f [expr {$limit0 + 12.60}]]
set reference [edited reference [dict create 0 $over]]
set noisy [edited noisy [dict create 0 [format %.2f [expr {$over + 0.14}]]]]
set grown [edited grown [dict create 0 [format %.2f [expr {$over + 0.03 * $limit0}]]]]
set new [edited new [dict create 0 $over 1 [format %.2f [expr {$limit1 + 0.5}]]]]

tympanum::write_file $out/none.def "NETS 0 ;\nEND NETS\n"
proc electrical {after} {
  global reference out
  set comparison [tympanum::compare_checks [dict create noise 3] $reference $after $out/none.def $out/none.def]
  lmap entry [dict get $comparison electrical] { expr {[lindex $entry 0] eq "func_slow" ? $entry : [continue]} }
}
set found [electrical $noisy]
expect {[llength $found] == 0} "a pin over its limit at the start that grows by 0.14 ps is reroute noise ($found)"
set found [electrical $grown]
expect {[llength $found] == 1} "the same pin grown by 3% of its limit is a broken check ($found)"
set found [electrical $new]
expect {[llength $found] == 1} "a pin that goes over its limit is a broken check ($found)"

finish_test
