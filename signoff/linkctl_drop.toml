include = "signoff/linkctl.limits.toml"
design = "designs/linkctl_drop.json"
cells = 45000

[vars]
tx_fifo_top = "4"   # top bit of the tx FIFO's pointers (16 entries)
rx_fifo_top = "5"   # top bit of the rx FIFO's pointers (32 entries)
result = "build/linkctl_drop/results/asap7/linkctl/base"   # the layout judged; flow/judge.mk points it at each run
synth = "build/linkctl_drop/results/asap7/linkctl/base/1_2_yosys.v"   # the reference of the equivalence proof; flow/judge.mk gives it the start's netlist

[timing]
max_delay_ns = 0.72

# The lowrate mode's divided core clock
[[timing.clock]]
name = "core_div"
modes = ["lowrate"]
period_ns = 1.6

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
