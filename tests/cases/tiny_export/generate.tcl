set here [file dirname [file normalize [info script]]]
source [file join $here .. .. .. tcl tests tiny_inputs.tcl]
source [file join $repo tcl tympanum.tcl]
if {![file exists $tiny_results/6_final.odb]} {
  puts "tiny block not built: run make tiny"
  exit 1
}

set out [file join $repo build tiny_export]
file delete -force $out
if {[catch {tympanum::export {*}$tiny_options -out $out} message]} {
  puts "export failed: $message"
  exit 1
}

puts "written [file join $out export]"
