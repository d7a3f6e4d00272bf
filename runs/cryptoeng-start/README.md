# Full-size cryptoeng, stock-flow start

`make start-cryptoeng` takes the full-size cryptoeng (five round stages, 35,438 cells after synthesis) through ORFS on asap7 with flow/cryptoeng/config.mk, which uses linkctl's settings and hooks. The start was built by the second trial below, at 880 ps, and is frozen at the sources and settings of 9bcc65d, which no later commit changes. `make start-cryptoeng` reports the build up to date (every stage key matches). The figures are in figures.tsv, which flow/linkctl/start_figures.py generated from signoff's run of the timing, layout, logic, decks, bench, power and IR groups (signoff.txt).

| figure | value |
|---|---|
| clock | clk 880 ps |
| setup at SS | +1.5 ps, no endpoint failing (TNS 0) |
| setup at TT, FF | +240.6 ps, +348.4 ps |
| hold at FF, TT, SS | +13.3 ps, +23.5 ps, +34.8 ps |
| standard-cell leakage at FF (signoff's power check, test=workload) | 143.23 uW |
| placed cells | 42,715 (RVT 11,534, LVT 8,176, SLVT 23,005: 73.0% LVT or SLVT) |
| cell area | 4,948.6 um2 in a core of 6,569.7 um2 (75.8%, from 65% at the floorplan) |
| slew, capacitance | no violation in any scene; no fanout limit is set |
| stock flow | 3,018 s on 5 cores beside other work (load average 18 to 33) |

signoff passed every check that it ran: size, structure, equiv, rtl, crossings, placement, grid, routing, power, IR, electrical, slack, parasitics, corners, clocks, SDC, constrained, exceptions, bench, LVS and DRC. The DRC deck ran on 36 of the die's 81 windows, and 8,929 markers in 15 rules that stock blocks also break were not judged, as signoff's notes say. asap7 has no LVS deck, so signoff traced the GDS's metal and vias to the cells' pins. The testbench is not in this tree yet. The bench, power and IR checks ran in a copy of this tree with tb/cryptoeng_tb.sv and tb/cryptoeng_model.sv of 9e4a3f0 added, and every bench run passed on this RTL. Coverage, mutants, gate-level simulation and the design check (which needs the bench files) were not run.

Its sources and settings are frozen: `make start-frozen-cryptoeng` compares the stage keys that flow/linkctl/run.sh hashes from the RTL, constraints and flow settings with tests/cases/cryptoeng_start/keys.txt, which match the keys of the build above. The check failed once with a comment line added to flow/cryptoeng/func.sdc. It is not yet a step of CI.

placement.png shows the placement (flow/cryptoeng/placement_png.py): SLVT cells red, LVT orange, RVT grey.

## Trials

| trial | period | after the tree's repair (flow) | after global route (flow) | setup at SS (signoff) | hold at FF | cells, Vt mix | wall time |
|---|---|---|---|---|---|---|---|
| 1 | 800 ps | -73.1 ps, 1,343 endpoints | not reached | not run | +15.2 ps (flow) | not measured | stopped after 20 minutes (synthesis 86 s, placement 147 s, tree and repair 468 s) |
| 2 | 880 ps | -17.9 ps, 15 endpoints | -20.8 ps | +1.5 ps | +13.3 ps | 42,715, 73.0% LVT or SLVT | 3,018 s |

**Trial 1, 800 ps.** The period was first set from the synthesized netlist (mapped for 600 ps), whose worst path took 845 ps at SS with ideal clocks and no wires. The repair after the tree took the worst slack from -111.8 ps to -72.5 ps and then gave up (RSZ-0062) with 1,343 endpoints failing. Its worst path runs from the last stage through the round logic and the recirculation multiplexer into stage 0:

    Startpoint: stage_state[517]$_DFFE_PN_   (stage 4)
    Endpoint:   stage_state[100]$_DFFE_PN_   (stage 0)
     213.3   clock network delay (propagated)
     274.5 v stage_state[517]$_DFFE_PN_/QN (DFFHQNx2_ASAP7_75t_SL)
     ...     24 more cells, every one SLVT
    1037.1 ^ _49516_/Y (OAI21x1_ASAP7_75t_SL)
     965.9   data required time
     -71.2   slack (VIOLATED)

Every cell on the path was already SLVT, so no Vt swap was left, and the path of 823.8 ps with 9.9 ps of setup, 20 ps of uncertainty and 17.5 ps of clock skew needs 871 ps. The trial was stopped at global route, since no later stage could bring a path of all-SLVT cells within 5% of 800 ps. The fix was the period: 880 ps, 1% above that path.

**Trial 2, 880 ps.** Before its repair the tree stage read -99.6 ps (the placement came out slower than in trial 1), and the repair left -17.9 ps on 15 endpoints. Global route's repair (915 s) took 1,125 failing endpoints to -17.9 ps on 151, power recovery resized 751 cells and ended at -18.9 ps, and the slew repair after it at -20.8 ps. Detailed routing then gained 22 ps, as signoff's closing notes lead one to expect: the flow's final report gave +1.5 ps at the slow corner, and signoff's extraction the same. The tree stage took 521 s, global route 1,349 s and detailed routing 839 s.

| figure | trial 1 (800 ps) | trial 2 (880 ps) |
|---|---|---|
| worst setup slack, after the tree's repair | -73.1 ps | -17.9 ps |
| failing endpoints, after the tree's repair | 1,343 | 15 |
| worst setup slack at SS, signoff | not run | +1.5 ps |

A period between 871 and 880 ps was not tried. The two trials' repaired paths differ by about 25 ps from placement alone, so 880 ps is within that noise of the flow's limit.

## Reduced configuration

`make start-cryptoeng-small CRYPTOENG_SMALL_CORES=4` built cryptoeng_small (one round stage, 10,598 cells after synthesis) at 880 ps in 1,352 s on 4 cores, beside signoff's run of the full-size start (figures-small.tsv). Global route's repair (434 s) and power recovery (140 s) and detailed routing (442 s) took most of it. signoff's timing, layout, logic, bench and power groups passed on it: setup at SS +15.0 ps, hold at FF +12.1 ps, 12,696 placed cells, 73.5% of them LVT or SLVT, 38.01 uW of standard-cell leakage at FF. That is far over the few minutes that CI's reduced stock flow should take. The reduced configuration is already the smallest that the design allows, and its time goes to the single-threaded repair and to detailed routing, as with the reduced linkctl.

## linkctl through the shared flow script

flow/linkctl/run.sh now finds each stage's hook scripts through the configuration's ORFS variables and tags its log with the configuration's folder, so that cryptoeng runs through it unchanged. The stage keys of linkctl and linkctl_small are the same as before (`LINKCTL_DRY=1`). `make start-small LINKCTL_SMALL_CORES=4` was run in two clean copies side by side, one of e312616 (before the change) and one of this tree, in 950 s and 953 s. Every database from 1_synth.odb to 6_final.odb, 6_final.def, 6_final.v and 1_2_yosys.v came out byte-identical, as did 6_final.spef apart from its *DATE line and 6_final.gds apart from the timestamps of its library and structure records. The full-size linkctl was not rebuilt.
