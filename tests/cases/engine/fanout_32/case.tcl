set clock_ports {clk}
set candidates {
  b {masters {BUFx2_ASAP7_75t_SL} removable buffer}
}

# LOADS
# drv drives b and eight register inputs, b drives the rest, so b's
# removal leaves a net of merged_loads register inputs. fanout_33 sets
# merged_loads before it reads this file.
if {![info exists merged_loads]} {
  set merged_loads 32
}
set design fanout_$merged_loads
set side_loads 8
set tree_loads [expr {$merged_loads - $side_loads}]

# Every register sits within 10 um of drv, on the star's short 0.3 fF wires.
set placement {drv {0 0} b {1 0}}
set cells {}
for {set k 0} {$k < $side_loads} {incr k} {
  lappend cells "  DFFHQNx1_ASAP7_75t_R p$k (.CLK(clk), .D(n_a), .QN());"
  dict set placement p$k [list [expr {2 + $k}] 1]
}
for {set k 0} {$k < $tree_loads} {incr k} {
  lappend cells "  DFFHQNx1_ASAP7_75t_R t$k (.CLK(clk), .D(n_t), .QN());"
  dict set placement t$k [list [expr {2 + $k % 8}] [expr {2 + $k / 8}]]
}

set channel [file tempfile netlist /tmp/$design.v]
puts $channel "module $design (clk, d);
  input clk, d;
  wire n_a, n_t;

  BUFx4_ASAP7_75t_SL drv (.A(d), .Y(n_a));
  BUFx2_ASAP7_75t_SL b (.A(n_a), .Y(n_t));
[join $cells \n]
endmodule"
close $channel
set netlist_scratch 1
