# The reduced core is hardly taller than a memory, so a row along the top would split the
# logic into columns joined only over a memory. The two memories stand against the left and
# right edges instead, the left one mirrored, so that both face their pins (all on the left
# edge, M4) into one region of logic between them.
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
if { [llength $memories] != 2 } {
  error "linkctl: macros_small.tcl places two memories, found [llength $memories]"
}

lassign $memories left right
set y [expr {([$core yMin] + [$core yMax] - [[$left getMaster] getHeight]) / 2}]
set x_left [expr {[$core xMin] + $units}]
set x_right [expr {[$core xMax] - [[$right getMaster] getWidth] - $units}]
place_macro -macro_name [$left getName] -location [list [expr {$x_left / $units}] [expr {$y / $units}]] -orientation MY
place_macro -macro_name [$right getName] -location [list [expr {$x_right / $units}] [expr {$y / $units}]] -orientation R0
puts "linkctl: 2 memories placed at the left and right edges"
