# Full-size linkctl, stock-flow start

`make start` took the full-size linkctl (twelve fakeram7_256x32, 42,975 cells after synthesis by signoff's count) through ORFS on asap7 with flow/linkctl/config.mk. This is the frozen start that the tool and the baseline run from. The sources and settings are those of 671d4ef. The figures come from signoff's run with the timing and layout groups (`--only timing,layout`, as flow/judge.mk runs it) and are listed in figures.tsv, which flow/linkctl/start_figures.py generated from that run.

| figure | value |
|---|---|
| clocks | core 800 ps, tx 720 ps, rx 720 ps; lowrate core 1,600 ps |
| setup at SS, func and lowrate | -8.0 ps on tx_fifo to the tx framer's CRC, 11 endpoints, -44.4 ps in all |
| setup miss against the period | 1.1% of 720 ps, within the 5% that the requirements allow |
| hold at FF, func and lowrate | +16.8 ps, no endpoint failing |
| hold at SS and TT | +61.7 ps, +37.4 ps |
| standard-cell leakage at FF, memories out | 51.21 uW |
| standard cells | 48,369 (RVT 30,591, LVT 11,735, SLVT 6,043: 36.8% LVT or SLVT) |
| cell area | 6,147.4 um2 |
| utilization | 69.4% of the core, memories included |
| max-transition, max-capacitance | no violation in any scene; Liberty and the SDC set no fanout limit |

signoff's timing and layout groups pass but for the setup miss above (placement, macros, grid, routing, power, ir, corners, parasitics, clocks, electrical, sdc, constrained, exceptions). Its decks and logic groups were run on the same layout, and are recorded below.

## Attempts

The full-size flow was run eight times while the floorplan and repair settings were set from the reports. The first four were stopped in placement or the clock-tree stage when a setting changed.

| run | settings | setup at SS | hold at FF | outcome |
|---|---|---|---|---|
| 5 | memories in one row along the top, hold repaired to 15 ps | -23.2 ps (flow's own report) | +13.4 ps (flow's own report) | 1,011 endpoints failed setup at global route. Its layout was overwritten by the next runs before signoff judged it |
| 6 | memories in two rows, top and bottom | - | - | 3,933 endpoints failed setup at global route, against 1,011 with one row, because the receive banks' address and data were split over 80 um. Stopped |
| 7 | one row, hold 15 ps | -31.3 ps (signoff) | -1.4 ps on two memory inputs (signoff) | not taken, for the hold misses at FF. Used for the tool's trial run (runs/linkctl-trial) |
| 8 | one row, hold repaired to 30 ps | -8.0 ps (signoff) | +16.8 ps (signoff) | the start |

In run 7, hold at the memories' inputs fell by up to 16 ps from global to detailed routing, so the margin was raised to 30 ps. The clock-tree stage's hold repair still stopped short of that margin (RSZ-0064, 2,405 endpoints), but global route's repair inserted 85 more hold buffers and met it. Setup also came out better than in run 7: global route's setup repair reached -24.4 ps against -31.9 ps before the power recovery, which then left it at -24.4 ps against -43.4 ps.

## Step times

On 8 cores beside other work, in two invocations (the second resumed at global route): synthesis 72 s, floorplan 11 s, placement 253 s, clock tree and repair 1,541 s, global route and repair 4,376 s (setup and hold repair 3,381 s, power recovery 671 s), detailed route 1,599 s, finish 146 s, GDS 31 s, 8,029 s in all. signoff's closing notes give about 100 minutes for a flat block of this size on 8 cores. Repair at global route takes most of the difference.

## Decks and logic

`signoff run signoff/linkctl.toml --only decks,logic` on the start passed every check it ran (size, structure, equiv, crossings, lvs, rtl, drc) in 816 s on 3 cores (decks_logic.txt). The DRC deck ran on 36 of the die's 169 windows, and 13,373 markers in 14 rules that stock blocks also break were not judged, as signoff's notes say. asap7 has no LVS deck, so signoff traced the GDS's metal and vias to the cells' pins. The frozen-logic check had nothing to judge, and the function group (bench, coverage, mutants, gate-level simulation) was not run on this start.

placement.png shows the placement (flow/linkctl/placement_png.py): SLVT cells red, LVT orange, RVT grey, memories blue. The memories' instance names are drawn over their outlines.

## Baseline

`make baseline JUDGE_CORES=4` on this start: the stock `repair_timing -recover_power 100` on the start with its extracted parasitics resized 2,889 cells in 712 s, and the ECO detailed route took 2,650 s, 3,448 s in all. signoff's timing and layout groups on the result:

| figure | start | baseline |
|---|---|---|
| standard-cell leakage at FF | 51.21 uW | 45.60 uW (-11.0%) |
| setup WNS at SS, func | -8.0 ps, 11 endpoints | -17.2 ps, 498 endpoints |
| pins over the slew limit at SS | 0 | 441 |
| cell area | 6,147.4 um2 | 6,123.1 um2 |
| LVT or SLVT cells | 36.8% | 33.6% |

## Rebuilt from committed files

On a replaced machine, `make start` in one OpenROAD session rebuilt this block 51.1 ps short at SS (runs/linkctl-release). The stages up to the tree of that rebuild, resumed from global route in a session of their own as this start was built, gave this start again: signoff's timing, layout and LVS checks reproduced every line of figures.tsv. `flow/linkctl/run.sh` now always starts global route in a new session.

## Crossings at the lesser func period

At 2b4ea81 the tx-to-core and rx-to-core crossings are bounded to 720 ps, the lesser of the two func periods, where they had been bounded to the 800 ps core period (linkctl specification, Clock crossings). This changes the start's constraints, so the start was built again.

Two rebuilds beside other work (at 2b4ea81 on a load average of 10 to 45, and at 45dc60c at nice 19 on 13 to 28) gave byte-identical 3_place.odb, 4_cts.odb and 4_cts.sdc, and neither reached a signoff figure before its session stopped (runs/linkctl-release). The stock flow of `make full` from a clean checkout of ce67e4e, on an otherwise idle machine at first and on 12 cores, built it end to end; the tool's sources were the only difference from 2b4ea81 and 45dc60c, so this is the same start. figures-ce67e4e.tsv holds its figures beside the frozen start's figures.tsv, from signoff's timing, layout and LVS run of the judge.

| figure | frozen start (671d4ef) | rebuilt start (ce67e4e) |
|---|---|---|
| setup at SS, func | -8.0 ps, TNS -44.4 ps, 11 endpoints | -49.4 ps, TNS -2,804 ps, 405 endpoints |
| setup at SS, lowrate | -8.0 ps, TNS -44.4 ps, 11 endpoints | -31.1 ps, TNS -1,360 ps, 239 endpoints |
| hold at FF | +16.8 ps | +22.6 ps |
| slew violations at SS | none | 1 pin in each mode |
| standard-cell leakage at FF | 51.21 uW | 52.93 uW |
| standard cells | 48,369, 36.8% LVT or SLVT | 48,617, 36.6% LVT or SLVT |
| cell area | 6,147.4 um2 | 6,154.7 um2 |
| stock flow | 8,029 s on 8 cores beside other work | 7,118 s on 12 cores (synthesis 41 s, floorplan 6 s, placement 159 s, clock tree and repair 2,968 s, global route and repair 2,995 s, detailed route 800 s, finish 96 s, GDS 27 s) |

**The rebuilt start does not qualify.** Its worst setup paths at SS in func mode run from the rx FIFO's read pointer through the FIFO's 32-entry read multiplexer to the receive buffer memories' address and write-data inputs (57 endpoints, worst -49.4 ps, 6.2% of the 800 ps core period, beyond the 5% that a start may miss). These are paths inside the core domain; no crossing bound applies to them. Every other group of failing endpoints stays within 5% of its period (the tx framer's CRC at -31.1 ps, 4.3% of 720 ps, is the next). In the stock flow's log, the tree stage's setup repair took the worst slack from -101.7 ps to -17.7 ps (10 endpoints), and its hold repair ran its 2,000 iterations and stopped at +24.0 ps against its 30 ps margin. Global route's repair then took 926 failing endpoints from -47.9 ps to -31.6 ps on the tx framer's CRC (20 endpoints, TNS -297 ps). Its power recovery kept that worst slack and took TNS to -44,720 ps, so that many paths, the receive buffer's inputs among them, were left near -31.6 ps. After detailed routing the flow's own report gave -39.0 ps and signoff's extraction -49.4 ps. The worst slack that global route's repair leaves is therefore what every path may be pushed to before routing; in the frozen start's run it was -24.4 ps.

The fix (07e5286) registers each FIFO entry at the receive link's input before it is decoded (linkctl specification, Receive link), so the read multiplexer ends at a register. The bench passes at both sizes with it. Its full-size start is built below.

## With the receive link's entry register (07e5286)

The start was built again from the sources of 07e5286 with `make start LINKCTL_CORES=4`, beside the `make full` run above and CI runs (load average 4 to 27): synthesis 43 s, floorplan 10 s, placement 245 s, clock tree and repair 2,963 s, global route and repair 5,605 s. To have a figure within the session, that run was stopped once global route's stage had written its database, and `make start LINKCTL_CORES=14` resumed it from detailed routing in a session of its own (route 965 s, finish 116 s, GDS 21 s). `make start` and `make full` run global route through finishing in one session, so their start may differ from this one; the core count alone has not changed a start before.

In the flow's log, global route's repair took 1,031 failing endpoints to -5.1 ps on 3 endpoints, and its power recovery then ended at -48.1 ps on the rx FIFO's write data (u_rx_fifo.mem, rx clock), having held -5.1 ps through its iterations.

signoff's timing group alone (`--only timing`, as the judge runs it, without the layout and LVS groups) on the routed start:

| figure | value |
|---|---|
| setup at SS, func and lowrate | -33.7 ps on u_rx_fifo.mem[24][108], 4.7% of the 720 ps rx period |
| hold at FF, SS, TT | +28.2 ps, +59.5 ps, +39.5 ps |
| setup at FF, TT | +204.0 ps, +132.2 ps |

By these figures the start qualifies on setup (within 5% of the period, 2.3 ps to spare) and on hold. Its LVT and SLVT share, leakage, cell count and the other layout figures were not measured, because the layout group was not run; the earlier rebuilds had 36.6% and more LVT or SLVT. It has not been frozen, and no tool run or judge has been made on it.

## The release start (make full of e9bcc35)

`make full` on a fresh clone of e9bcc35 (runs/linkctl-release) rebuilt the start from the same RTL, constraints and flow settings as 07e5286, on 12 cores with nothing else running, in 7,571 s (figures-e9bcc35.tsv, generated by flow/linkctl/start_figures.py from that run's signoff report). The clock tree stage's figures and global route's repair (-5.1 ps on 3 endpoints) and power recovery (-48.1 ps) came out as in the 07e5286 build above. After detailed routing in the same session, signoff's timing group gave setup at SS -32.0 ps on u_rx_fifo.mem[24][108] (4.4% of the 720 ps rx period) where the 07e5286 build, routed in a session of its own on 14 cores, gave -33.7 ps.

| figure | 07e5286 build (timing group only) | release start (e9bcc35) |
|---|---|---|
| setup at SS, func | -33.7 ps | -32.0 ps, TNS -733.6 ps, 44 endpoints |
| setup at SS, lowrate | -33.7 ps | -32.0 ps, TNS -733.2 ps, 43 endpoints |
| hold at FF, SS, TT | +28.2, +59.5, +39.5 ps | +28.2, +59.5, +39.5 ps |
| slew violations at SS | not measured | 11 pins (the error_count output ports among them) |
| standard-cell leakage at FF | not measured | 63.90 uW |
| standard cells | not measured | 53,362 placed, 40.6% LVT or SLVT (31,719 RVT, 12,205 LVT, 9,438 SLVT) |
| cell area | not measured | 6,623.2 um2 |

This start qualifies by the judge's own bar (4.4% of the period, 40.3% of 53,089 standard cells LVT or SLVT by the judge's count, hold clean) and is the start of release 1.0. Its sources and settings are those of e9bcc35, and the tool's code was not changed after the run. Against ce67e4e's rebuilt start it has 4,745 more placed cells (+9.8%) and 20.7% more standard-cell leakage at FF; where the stock flow added them (tree, global route or its power recovery) was not analysed.
