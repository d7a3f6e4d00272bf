namespace eval tympanum {
  variable root [file dirname [file normalize [info script]]]
}
foreach part {util timing design state check export physical victims deck swap outputs changes drop recover} {
  source [file join $tympanum::root $part.tcl]
}
package provide tympanum 1.0
