set design greedy_batches
set clock_ports {clk}
set duties {a 0.5 b 0.5}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_L}
set wires {n_b {0.02 5.0}}

# LOADS
# l0 to l79 hang off one BUFx2, so every Vt raise among them lowers the
# load on n_a and speeds up the others. l64 to l79 drive tighter ports,
# whose slack covers their own raise only once several of l0 to l63 have
# taken RVT. m0 to m15 rank below every l, because the heavy n_b slows
# their inputs. The netlist is written
# here and read from a scratch file, to keep 96 near-identical lines out of
# the case.
set candidates {}
set cells {}
set ports {}
for {set k 0} {$k < 80} {incr k} {
  lappend cells "  INVx1_ASAP7_75t_SL l$k (.A(n_a), .Y(y$k));"
  lappend ports y$k
  dict set candidates l$k {masters {INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_R}}
}
for {set k 0} {$k < 16} {incr k} {
  lappend cells "  INVx1_ASAP7_75t_SL m$k (.A(n_b), .Y(z$k));"
  lappend ports z$k
  dict set candidates m$k {masters {INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_R}}
}

set channel [file tempfile netlist /tmp/greedy_batches.v]
puts $channel "module greedy_batches (clk, a, b, [join $ports {, }]);
  input clk, a, b;
  output [join $ports {, }];
  wire n_a, n_b;

  BUFx2_ASAP7_75t_SL drv_a (.A(a), .Y(n_a));
  BUFx2_ASAP7_75t_SL drv_b (.A(b), .Y(n_b));
[join $cells \n]
endmodule"
close $channel
set netlist_scratch 1
