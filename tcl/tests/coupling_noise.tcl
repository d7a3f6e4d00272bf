set test_name coupling_noise
source [file join [file dirname [info script]] harness.tcl]
require_tiny

# THE NOISE SCRIPT ON EDITED EXPORTS
# One export of the tiny start stands for the start and, with one slew raised
# by 0.5 ps, for a no-edit reroute. The script must find that growth when the
# pin's net was not rerouted, leave it out when it was, and refuse bad input.
set out [fresh_dir coupling_noise]
lassign [run_command export [concat $tiny_options [list -out $out]]] status message
expect {$status == 0} "the export runs ($message)"
set start $out/export
if {![file exists $start/electrical_func_slow.tsv]} { finish_test }

set names [tympanum::pin_names $start]
set objects [tympanum::pin_objects $start]
set pin ""
foreach row [tympanum::table_read $start/electrical_func_slow.tsv] {
  if {[dict get $row kind] ne "slew"} continue
  set name [dict get $names [dict get $row pin]]
  if {[lindex [dict get $objects pins $name] 1] ne ""} {
    set pin $name
    set value [dict get $row value]
    break
  }
}
expect {$pin ne ""} "a slew entry with a net is found ($pin)"
set net [lindex [dict get $objects pins $pin] 1]
set other [lindex [lsearch -all -inline -not [dict keys [dict get $objects inst_nets]] [lindex [dict get $objects pins $pin] 0]] 0]
set other_net [lindex [dict get $objects inst_nets $other] 0]

set noedit $out/noedit
file copy $start $noedit
plant_electrical $noedit func_slow $pin slew [format %.4f [expr {$value + 0.5}]]
tympanum::write_file $out/other.txt "$other_net\n"
tympanum::write_file $out/own.txt "$net\n"
tympanum::write_file $out/none.txt ""

proc noise {args} {
  global repo
  set status [catch {exec tclsh [file join $repo judge coupling_noise.tcl] {*}$args} text options]
  set code [expr {$status ? [lindex [dict get $options -errorcode] 2] : 0}]
  list $code $text
}

lassign [noise $start $noedit $out/other.txt] code text
expect {$code == 0 && [string first "bound slew 0.500 ($pin in func_slow)" $text] >= 0} "0.5 ps of growth at $pin is the slew bound ($code: [lindex [split $text \n] end-2])"
lassign [noise $start $noedit $out/own.txt] code text
expect {$code == 0 && [regexp {bound slew 0.000} $text]} "with $net rerouted the pin is left out ($code: [lindex [split $text \n] end-2])"

# BAD INPUT
lassign [noise $start $noedit $out/none.txt] code text
expect {$code == 2} "an empty list of rerouted nets is refused ($code: $text)"
lassign [noise $start $out/missing $out/other.txt] code text
expect {$code == 2} "a missing export is refused ($code: $text)"
set broken $out/broken
file copy $noedit $broken
set path $broken/electrical_func_slow.tsv
set lines [split [string trimright [tympanum::read_file $path] \n] \n]
lset lines 2 [join [lreplace [split [lindex $lines 2] \t] 3 3 x] \t]
tympanum::write_file $path "[join $lines \n]\n"
lassign [noise $start $broken $out/other.txt] code text
expect {$code == 2} "a value that is not a number is refused ($code: $text)"

finish_test
