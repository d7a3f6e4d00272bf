# The tree builder would put the memories on a macro tree of their own and clock them
# well ahead of the registers. Take their clock pins off the net here, and post_cts.tcl
# hangs them on the register tree once it is built.
set ::linkctl_memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    error "memory [$inst getName] has no clock net"
  }
  lappend ::linkctl_memory_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "linkctl: [llength $::linkctl_memory_clocks] memory clock pins taken off the tree"
