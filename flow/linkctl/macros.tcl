# The memories stand in one row along the top of the core, spread over its width, with
# their pins (all on the left edge, M4) towards the gaps. Two rows at full size left 12 um
# channels at the pins but split the receive banks' address and data over 80 um: 3,933
# endpoints failed at global route, against 1,011 with one row.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set memories {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend memories $inst
  }
}
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]

set pitch [expr {double([$core dx]) / [llength $memories]}]
set slot 0
foreach inst $memories {
  set master [$inst getMaster]
  set x [expr {[$core xMin] + ($slot + 1) * $pitch - [$master getWidth] - $units}]
  set y [expr {[$core yMax] - [$master getHeight] - $units}]
  place_macro -macro_name [$inst getName] -location [list [expr {$x / $units}] [expr {$y / $units}]] -orientation R0
  incr slot
}
puts "linkctl: [llength $memories] memories placed"
