include = "signoff/cryptoeng.limits.toml"
design = "designs/cryptoeng.json"
cells = 25000

[vars]
result = "build/cryptoeng/results/asap7/cryptoeng/base"   # the layout judged
synth = "build/cryptoeng/results/asap7/cryptoeng/base/1_2_yosys.v"   # the reference of the equivalence proof

[timing]
max_delay_ns = 0.88

[files]
synth = "$synth"
odb = "$result/6_final.odb"
gds = "$result/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/cryptoeng/func.sdc"]
corners = ["SS", "TT", "FF"]

[power]
mode = "func"
corner = "FF"
workload = "test=workload"
