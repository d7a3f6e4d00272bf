set block [ord::get_db_block]

# MEMORY CLOCKS
# Each memory's clock pin joins the leaf net of the register tree whose driver is nearest
# to it. A buffer of its own, even a copy of a leaf buffer, clocked the memories 80 ps after
# the registers around them, because their clock pin is as heavy as 40 flops.
proc linkctl_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV)x} [[$inst getMaster] getName]
}

proc linkctl_leaf_drivers {root} {
  set leaves {}
  set nets [list $root]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if { ![$pin isInputSignal] } {
        continue
      }
      set inst [$pin getInst]
      if { ![linkctl_tree_cell $inst] } {
        continue
      }
      set out [[$inst getFirstOutput] getNet]
      if { $out eq "NULL" } {
        continue
      }
      set sinks 0
      foreach load [$out getITerms] {
        if { [$load isInputSignal] && ![linkctl_tree_cell [$load getInst]] } {
          incr sinks
        }
      }
      if { $sinks } {
        lappend leaves $inst
      }
      lappend nets $out
    }
  }
  return $leaves
}

set count 0
foreach entry $::linkctl_memory_clocks {
  lassign $entry name root_name
  set memory [$block findInst $name]
  set leaves [linkctl_leaf_drivers [$block findNet $root_name]]
  if { ![llength $leaves] } {
    error "no leaf buffer below $root_name for memory $name"
  }
  set clock_pin [$memory findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  $clock_pin connect [[$best getFirstOutput] getNet]
  incr count
}
puts "linkctl: $count memory clock pins hung on the register tree"

# REPAIR AFTER THE TREE
# The SDC is read again so that port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
source $::env(LINKCTL_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
