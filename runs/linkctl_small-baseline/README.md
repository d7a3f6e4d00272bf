# Baseline of the reduced linkctl: recovery alone, and recovery then repair

The baseline is the stock tools' own post-route power recovery on the routed start (`repair_timing -recover_power 100` with the start's extracted parasitics), then the same ECO reroute as the tool's. On the full-size start it left 441 pins over the slew limit and 498 failing setup endpoints at SS, which is no usable result. `flow/baseline.tcl` now follows the recovery with the flow's own repair steps (`repair_design`, then `repair_timing` for setup and then hold, through ORFS's helpers and settings) before the ECO route. `make baseline-raw-small` still builds the recovery alone.

Both were run on the same reduced start (crossings bounded at 550 ps, 14.12 uW of standard-cell leakage at FF) and judged by signoff's timing and layout groups. The raw one is the baseline of the `make e2e-small` run at 2b4ea81 (runs/linkctl_small-start, last section), the repaired one that of CI's run of 52ce3f3 (runs/ci). Both ran beside other work.

| figure (signoff) | start | recovery alone | recovery, then repair |
|---|---|---|---|
| standard-cell leakage at FF | 14.12 uW | 13.271 uW (-6.0%) | 13.411 uW (-5.0%) |
| setup at SS, func | -1.8 ps, 2 endpoints | -3.1 ps, TNS -37.8 ps, 22 endpoints | +0.1 ps |
| setup at SS, lowrate | +1.5 ps | -2.9 ps, TNS -21.0 ps, 14 endpoints | +0.1 ps |
| hold, worst at FF | +11.4 ps | +12.3 ps | +12.0 ps |
| pins over the slew limit at SS | 0 | 212 | 0 |
| cell area | 1,061.61 um2 | 1,058.79 um2 | 1,061.44 um2 |

The repair took back 0.14 uW of the recovery's 0.85 uW and cleared every slew violation and setup miss, so the repaired baseline meets setup where the start misses by 1.8 ps. In the repaired run on 4 cores the recovery took 207 s and the repair 25 s. The judge now compares the tool with the repaired baseline. On the full-size start the repaired baseline has not been run.
