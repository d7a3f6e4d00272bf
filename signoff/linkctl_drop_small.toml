include = "signoff/linkctl.limits.toml"
design = "designs/linkctl_drop_small.json"
cells = 7000

[vars]
tx_fifo_top = "2"   # top bit of the tx FIFO's pointers (4 entries)
rx_fifo_top = "3"   # top bit of the rx FIFO's pointers (8 entries)
result = "build/linkctl_drop_small/results/asap7/linkctl_small/base"   # the layout judged; flow/judge.mk points it at each run
synth = "build/linkctl_drop_small/results/asap7/linkctl_small/base/1_2_yosys.v"   # the reference of the equivalence proof; flow/judge.mk gives it the start's netlist

[timing]
max_delay_ns = 0.55

# The lowrate mode's divided core clock
[[timing.clock]]
name = "core_div"
modes = ["lowrate"]
period_ns = 1.3

[files]
synth = "$synth"
odb = "$result/6_final.odb"
gds = "$result/6_final.gds"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["flow/linkctl/func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "lowrate"
sdc = ["flow/linkctl/lowrate.sdc"]
corners = ["SS", "FF"]

[power]
mode = "func"
corner = "FF"
workload = "test=workload"
