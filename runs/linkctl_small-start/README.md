# Reduced linkctl, stock-flow start

`make start-small` took the reduced linkctl (two fakeram7_256x32, 32-bit paths) through ORFS on asap7 with the configuration in flow/linkctl/config_small.mk. This is the start that the recorded tool run in runs/linkctl_small-recover (second run) was judged against. The figures come from signoff's run with the timing and layout groups (`--only timing,layout`, as flow/judge.mk runs it), the Vt mix from the tool's first export.

| figure | value |
|---|---|
| clocks | core 650 ps, tx 550 ps, rx 550 ps; lowrate core 1,300 ps |
| setup slack at SS, func / lowrate | +5.6 ps / +5.8 ps |
| hold slack at FF, func / lowrate | +7.0 ps / +7.0 ps |
| hold slack at SS | +38.4 ps |
| standard-cell leakage at FF, memories out | 13.64 uW |
| standard cells with signal pins | 8,283 (RVT 4,487, LVT 2,061, SLVT 1,735: 46% LVT or SLVT) |
| cell area | 1,052.82 um2 |
| utilization | 71.6% of the core, macros included |
| max-transition, max-capacitance, fanout | no violation |
| signoff checks run | placement, macros, grid, routing, power, ir, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions: all pass |

Step times of the run, on 6 cores beside other work: floorplan 25 s, placement 28 s, clock tree and repair 147 s, global route and repair 449 s, detailed route 410 s, finish 27 s, GDS 28 s, 1,122 s in all (build/linkctl_small/times.log). Synthesis took a further 50 s. The six minutes planned for CI are not met.

Not run on this start: DRC, LVS, equivalence, gate-level simulation and the other function and logic checks.

placement.png shows the placement (flow/linkctl/placement_png.py): SLVT cells red, LVT orange, RVT grey, memories blue.
