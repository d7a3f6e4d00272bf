# Memories stand in rows along the top and the bottom of the core, or along the top alone
# where two rows would leave less than 30 um between them. Their pins are all on the left
# edge (M4), so each one keeps a channel on its left for the hold buffers that its inputs need.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set edge [expr {$units}]

set memories {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend memories $inst
  }
}
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]
set height [[[lindex $memories 0] getMaster] getHeight]

if { [$core dy] >= 2 * $height + 30 * $units } {
  set top_count [expr {([llength $memories] + 1) / 2}]
} else {
  set top_count [llength $memories]
}
set rows [list [lrange $memories 0 [expr {$top_count - 1}]] [lrange $memories $top_count end]]
foreach row $rows side {top bottom} {
  if { ![llength $row] } {
    continue
  }
  set pitch [expr {double([$core dx]) / [llength $row]}]
  set slot 0
  foreach inst $row {
    set master [$inst getMaster]
    set x [expr {[$core xMin] + ($slot + 1) * $pitch - [$master getWidth] - $edge}]
    if { $side eq "top" } {
      set y [expr {[$core yMax] - [$master getHeight] - $edge}]
    } else {
      set y [expr {[$core yMin] + $edge}]
    }
    place_macro -macro_name [$inst getName] -location [list [expr {$x / $units}] [expr {$y / $units}]] -orientation R0
    incr slot
  }
}
puts "linkctl: [llength $memories] memories placed"
