set design median_wire
set clock_ports {clk}
set macro_libs {fakeram7_64x21.lib}
set candidates {
  b {masters {BUFx2_ASAP7_75t_SL} removable buffer}
}
set placement {drv {0 0} b {1 0} ram {40 30}}

# INVERTER CHAIN
# 110 two-pin nets, each 5 um long with 1 fF of wire, set the block's
# median at 0.2 fF per um of span. The netlist is written here and read
# from a scratch file, to keep 110 near-identical lines out of the case.
set stages 110
set wires {n_a {0.001 0.3}}
set nets {}
set cells {}
for {set k 0} {$k < $stages} {incr k} {
  set in [expr {$k == 0 ? "a" : "w$k"}]
  set out w[expr {$k + 1}]
  lappend nets $out
  lappend cells "  INVx1_ASAP7_75t_SL c$k (.A($in), .Y($out));"
  dict set placement c$k [list [expr {5 * $k}] 10]
  dict set wires $out {0.02 1.0}
}
dict set placement rq [list [expr {5 * $stages}] 10]

set channel [file tempfile netlist /tmp/median_wire.v]
puts $channel "module median_wire (clk, a, d, q);
  input clk, a, d;
  output q;
  wire n_a, n_t, [join $nets {, }];
  wire \[20:2\] wd_open;
  wire \[5:0\] addr_open;
  wire ce_open, we_open;

[join $cells \n]
  DFFHQNx1_ASAP7_75t_R rq (.CLK(clk), .D(w$stages), .QN(q));

  BUFx2_ASAP7_75t_SL drv (.A(d), .Y(n_a));
  BUFx2_ASAP7_75t_SL b (.A(n_a), .Y(n_t));
  fakeram7_64x21 ram (.clk(clk), .ce_in(ce_open), .we_in(we_open), .addr_in(addr_open),
    .wd_in({wd_open, n_t, n_t}), .rd_out());
endmodule"
close $channel
set netlist_scratch 1
