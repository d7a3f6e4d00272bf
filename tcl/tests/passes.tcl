set test_name passes
source [file join [file dirname [info script]] harness.tcl]
require_tiny

# TWO PASSES
# The change list of a run with two passes must take the start to the result:
# every cell whose master differs ends on the master of its last line, and
# every cell that is gone has a removal line.
set engine [engine_path]
expect {$engine ne ""} "the engine is built"
set out [file join $test_dir passes]
# REUSE keeps the output of an earlier run, to check it again.
if {![info exists ::env(REUSE)]} {
  set out [fresh_dir passes]
  set started [clock seconds]
  lassign [run_command recover [concat $tiny_options [list -engine $engine -passes 2 -rounds 2 -out $out]]] status message
  puts "passes: run took [expr {[clock seconds] - $started}] s"
} else {
  lassign {0 reused} status message
}
expect {$status == 0} "the run ends ($message)"
expect {[file isdirectory $out/export_pass2_e0]} "the second pass ran"

proc def_masters {path} {
  set masters {}
  set text [tympanum::read_file $path]
  set body [string range $text [string first "\nCOMPONENTS " $text] [string first "\nEND COMPONENTS" $text]]
  foreach {match name master} [regexp -all -inline -line {^\s*-\s+(\S+)\s+(\S+)} $body] {
    if {[string match FILLER* $name] || [string match TAP* $name]} continue
    dict set masters [string map {\\ {}} $name] $master
  }
  return $masters
}
set before [def_masters $out/work/start.def]
set after [def_masters $out/final.def]
expect {[dict size $before] > 0 && [dict size $after] > 0} "both DEFs list components ([dict size $before], [dict size $after])"

# REPLAYED BY HAND
set lines [tympanum::read_change_list $out/changes.tcl]
set replayed $before
foreach line $lines {
  switch [dict get $line kind] {
    remove_buffer { dict unset replayed [dict get $line inst] }
    remove_pair {
      dict unset replayed [dict get $line inst]
      dict unset replayed [dict get $line inst2]
    }
    default { dict set replayed [dict get $line inst] [dict get $line to] }
  }
}
set differ {}
dict for {name master} $after {
  if {![dict exists $replayed $name] || [dict get $replayed $name] ne $master} { lappend differ $name }
}
dict for {name master} $replayed {
  if {![dict exists $after $name]} { lappend differ $name }
}
set edited 0
dict for {name master} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $master} { incr edited }
}
expect {$edited > 0} "the run changed $edited cells"
expect {![llength $differ]} "the [llength $lines] lines take the start to the result ([llength $differ] cells differ: [lrange $differ 0 4])"

set report [tympanum::read_file $out/report.txt]
set counted 0
foreach {match count} [regexp -all -inline -line {^  (?:resize|swap|upsize|vt_lower|remove_buffer|remove_pair)\s+([0-9]+)$} $report] {
  incr counted $count
}
expect {$counted == [llength $lines]} "the report counts the same $counted changes as the change list"

finish_test
