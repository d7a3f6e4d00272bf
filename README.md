# tympanum-pwr

tympanum-pwr is a post-route leakage recovery tool for routed ASAP7 blocks of up to 55,000 cells. It raises threshold voltages, downsizes cells and removes needless buffers, hold cells and inverter pairs, so that standard-cell leakage at the fast corner falls by at least 12% while sign-off timing holds in every mode at both corners. The result is judged after reroute and extraction by other tools in a fresh process.

The tool is a Tcl package (`tcl/`) that runs inside OpenROAD and a C++17 engine (`engine/`) that runs as a separate process. They meet only through the export folder and the change set, whose formats are fixed in the tool specification (`doc/spec.rst`).

Two test blocks prove it: linkctl, a link controller of about 45,000 cells with twelve SRAMs and three clocks (`rtl/`, `tb/`, `doc/linkctl.rst`), and cryptoeng, a crypto engine of about 25,000 cells, which is not built yet.

## Layout

| path | holds |
|---|---|
| `engine/` | the C++ engine and its unit tests |
| `tcl/` | the Tcl package: check, export, physical round, swap round, outputs, replay |
| `rtl/`, `tb/`, `designs/` | linkctl and its testbench, and signoff's design descriptions |
| `flow/` | ORFS configurations, SDC for each mode, the baseline script |
| `signoff/` | signoff configurations and the pending list |
| `model/` | the Murphi models of the link protocol |
| `judge/` | the judge, which compares two signoff results bar by bar |
| `tests/cases`, `tests/fixtures` | the project's own test inputs, and files taken from elsewhere |
| `tests/faults/` | the planted-fault table and its harness |
| `doc/` | tool specification, linkctl specification, link protocol note, design review table |
| `doc/user_guide.rst` | the user guide: what a block must provide, how to run the tool and replay its change list, and how to read its results |
| `runs/` | figures and a short record of each run that decided something |

## Building and testing

The tools are those installed on the machine: OpenROAD and OpenSTA, Yosys, KLayout, ORFS in `$FLOW_HOME` (default `/opt/orfs/flow`) with its asap7 platform, signoff, cmake, g++ and zlib, and rumur (Debian's package) for the protocol models. `build/` holds every generated file; CI starts with it empty.

The test command, which CI runs through `.ci/run`:

    make test

Other targets:

| target | does |
|---|---|
| `make engine` | builds the engine in `build/engine` |
| `make unit` | the engine's unit tests (CTest) |
| `make tcl-test` | the small routed block and the Tcl layer's tests |
| `make judge-selftest` | the judge on hand-written report files |
| `make start-small`, `make start` | linkctl through the stock flow, reduced and full size (`LINKCTL_CORES`, default 8) |
| `make recover-small`, `make recover` | the tool on the reduced or full-size start |
| `make baseline-small`, `make baseline` | the stock tools' own post-route power recovery on the start |
| `make judge-small`, `make judge` | signoff on start, result, no-edit run and baseline, then every bar |
| `make e2e-small` | the reduced chain end to end, as CI runs it, ending with a table of each step's wall time and cores |
| `make faults` | the planted faults of tests/faults/table.tsv |
| `make model` | the Murphi models of the link protocol (outside CI) |
| `make noise`, `make noise-small` | a second no-edit reroute under another router seed, and the slack differences between the two |
| `make engine-threads` | the engine's swap phase on the full-size export at one and eight threads |
| `make full` | the full-size chain in one target, outside CI: the stock flow, the tool beside the baseline, a signoff run of each layout as soon as it exists, the judge, then the second no-edit reroute, the reroute noise and the engine at one and eight threads, ending with a table of each step's wall time and cores |

`tympanum-engine replay` and `tympanum-engine errors` give the engine's prediction error against a later export, which is how the margins of the specification are measured.

## Status

Every figure below names the run that made it. The runs are recorded under `runs/`.

**Reduced linkctl** (two memories, 32-bit paths, 8,283 standard cells, runs/linkctl_small-start). Its stock flow takes 1,049 s at best where 6 minutes were planned, after three attempts (known issue 2). At 64bfb54 the tool and the judge on the reduced start (runs/linkctl_small-recover, section Fifth run) passed every bar, signoff's LVS of the result's GDS among them: standard-cell leakage at FF 7.918 uW against 13.64 uW at the start (-42.0%) and 12.65 uW for the baseline (-7.3%), no hold or setup miss in any scene, no new electrical violation, and cell area 0.63% below the start. With global route in a session of its own (d2a69c8) the reduced start meets setup at SS by 1.5 ps, and `make e2e-small` on it passed every bar: 7.823 uW, 41.8% below the start (runs/linkctl_small-start, last section).

**Full-size linkctl.** The start is frozen (runs/linkctl-start, sources and settings of 671d4ef): setup at SS misses by 8.0 ps (1.1% of the 720 ps line clock), hold is clean in every scene, 36.8% of 48,369 cells are LVT or SLVT, 51.21 uW of standard-cell leakage at FF. signoff's timing, layout, decks and logic groups pass on it but for that setup miss. The baseline (stock `repair_timing -recover_power 100` and ECO route, 3,448 s) was judged by signoff's timing and layout groups: 45.60 uW of standard-cell leakage at FF (11.0% below the start), with 441 pins over the slew limit and 498 failing setup endpoints at SS.

The tool has run five times on the start (runs/linkctl-recover). The first two never reached a judged result. The third, with path floors and the obligation repair, was the first to end clean by its own timing (30.6% below the start), and the judge passed it on every bar but one: two memory inputs that met by 140.6 ps at the start came out at -1.5 ps, because the tool read the SDC before the parasitics and so timed the port budgets 3.1 ps away from signoff. The fourth run (Tcl layer of b07ede8, engine of 973db5a, 3,469 s on 10 cores) read the scenes as signoff does, and the judge passed it on every bar (runs/linkctl-recover, judge-run4.txt): standard-cell leakage at FF 35.41 uW, 30.9% below the start and 22.3% below the baseline, hold clean in every scene (worst +12.3 ps at FF), setup WNS at SS -7.3 ps and TNS -19.9 ps against the start's -8.0 and -44.4 ps, no endpoint that met at the start failing, no new electrical violation, and cell area 1.7% lower. That judge ran signoff's timing and layout groups only. The GDS that the run wrote had none of the routing, because the stream's technology lacked the technology LEF; the database, DEF and netlist were whole, and signoff's equivalence, structure and crossing checks pass on the fifth run's netlist. The fix (f00bab8) streams the fifth run's DEF to a GDS that passes signoff's LVS, and the judge now runs LVS (known issue 1). The fifth run (Tcl layer of 910f46b, clock wires held through the route) was judged PASS on the same bars: 35.54 uW, 30.6% below the start, setup WNS -7.4 ps and TNS -36.8 ps at SS, hold worst +12.1 ps at FF. Its DEF streamed again with the fix passes signoff's LVS and DRC, and its netlist passes signoff's logic group (decks-run5.txt).

`make full` has run as one target from a clean checkout of fd1ac50 on 10 cores, in two invocations a day apart, up to the judge (runs/linkctl-release). Its stock flow, run in one OpenROAD session, rebuilt a start that misses setup at SS by 51.1 ps instead of the frozen start's 8.0 ps. On that start, which the tool was never tuned on, the judge passed 21 of 22 bars: standard-cell leakage at FF 37.57 uW, 28.5% below the start, setup WNS at SS -47.0 ps against -51.1 ps, hold clean in every scene, no new electrical violation, and signoff's LVS of the tool's GDS passing. It failed signoff's routing check on one corner-spacing violation (known issues 1 and 20). The one-session flow was the cause of the start's miss: global route resumed in a session of its own rebuilt the frozen start with every figure unchanged, and `make start` now runs it so (known issue 3).

| part | state |
|---|---|
| tool specification, review table | written (doc/spec.rst, doc/design_review.rst); margins set from measured errors (Margins) |
| link protocol models | `make model` passes, three models under five minutes each (doc/link_protocol.rst) |
| linkctl RTL and bench | both configurations pass signoff's design, bench, coverage and mutant checks and the bench on the synthesized netlist |
| engine | 24 unit tests pass (`make unit`), path floors and the obligation repair among them |
| Tcl layer | its eleven tests pass on the small routed block (`make tcl-test`), the scene timing against signoff's reading, the held clock wires, the rule check after a routed round and the forwarded clock among them |
| judge | its self-test passes, with a failing case for every bar (LVS included) and for the noise script |
| planted faults | four open rows, all caught by `make faults`: two in the engine, one in the Tcl layer, one in the func SDC (tests/faults/table.tsv); two earlier rows were shown equivalent |
| full-size linkctl | start frozen and recorded, and rebuilt from committed files with global route in its own session; fourth and fifth tool runs judged PASS on the timing and layout bars, 30.9% and 30.6% below the start, their GDS without routing (known issue 1); `make full` reached the judge on a one-session rebuild of the start and failed one routing bar (known issues 3 and 20) |
| cryptoeng | not built |

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason:

1. **Full-size result not judged whole.** The fourth and fifth runs passed every bar that the judge then measured (signoff's timing and layout groups), but their GDS, like every GDS that the tool wrote before f00bab8, carried no routing: signoff's LVS found 911,360 wires, vias and pins of the database missing and 47,270 of 47,272 nets open on the fifth run's GDS. The database, DEF and netlist were whole. The fifth run's DEF streamed again with the fix passes LVS (7 of 7 items) and DRC (3 of 3 items, on the 36 windows that the deck samples). The release run (runs/linkctl-release) is the only full-size tool run made with the fix: its GDS passes LVS in the judge, but its routing fails (known issue 20), and it ran on a rebuilt start that misses setup by 7.1% of the period, so no full-size result has yet passed every bar on a qualifying start.
2. **CI time and the reduced stock flow.** CI of 8401868 passed in 2,454 s, a clean-clone run of 1479386 took 2,640 s, and CI of 6be5d93 passed in 4,251 s (runs/ci), 2.0 to 3.5 times the 20-minute aim (R15). The reduced stock flow takes 1,049 s at best (10 cores) where 6 minutes were planned, and three attempts have missed that aim (runs/linkctl_small-start). The first sized the reduced configuration at 8,283 cells where 3,000 to 5,000 were planned. The second found every parameter of the 32-bit configuration at its floor and set the stock flow's default to 10 cores. The third made the paths 16 bits wide (a485e3f): 26% fewer cells, but the stock flow took 2,733 s with the memories in a row and 2,244 s with them at the core's side edges, against 1,249 s for the 32-bit block on the same 5 cores beside the full-size release run, so the reduced block went back to 32-bit paths. In every run the resizer on one thread (repair after the tree and at global route, and power recovery, 500 to 800 s) and detailed routing (280 to 920 s) set the time, and neither shrank with the cell count. No run on an idle machine has been timed. No check was cut to fit.
3. **`make full` takes longer than a session.** The release run of `make full` (runs/linkctl-release, clean checkout of fd1ac50, 10 cores) reached the judge in two invocations a day apart. Its critical path to the judge took 26,013 s (7.2 hours): the stock flow 13,895 s, the start's signoff run 1,096 s, the tool 6,179 s, the no-edit reroute 2,762 s beside the result's signoff run, and the judge 2,081 s beside the second no-edit reroute. A release therefore resumes across sessions, which works only where the build folder survives. The judge failed, so the noise script and the engine at one and eight threads ran after it by hand. That run's stock flow, in one OpenROAD session, rebuilt a start 51.1 ps short at SS (7.1% of the period, beyond the 5% a start may miss). A rebuild on 8 cores from 6be5d93 was identical to it through global route, so the core count is not the cause. Resuming global route in a session of its own, as the frozen start was built, rebuilt the frozen start with every figure unchanged, and `flow/linkctl/run.sh` now does so. No full-size `make start` or `make full` has yet run end to end with that change.
4. **Giving up a kept round.** A routed round is kept when its broken checks have no change on their paths, and they are left to the swap round. Where the swaps cannot repair one (a clock path, or a check that Vt lowering cannot speed up enough), the final check fails on no swap's path. The physical set is then given up and the swaps are chosen again on the start (39f5018), which on CI's reduced start gave 41.6% below the start instead of a fall-back to the bare start. The physical saving is lost in that case. A setup TNS that falls beyond the noise band with no check broken still ends on the checkpoint without swaps; with path floors no full-size run has come near it (the third to fifth runs ended with TNS better than the start's).
5. **Merged-net estimate at high fanout.** The late wire estimate from the span underestimates the router's tree for nets of many loads (374 to 396 ps of slew against 225 ps predicted on three nets of 58 to 77 loads). Removals are now refused beyond 32 merged loads; the estimate itself is unchanged. Over every moved check the late error of the full-size trial reached 14.6 ps at the 99.9th percentile (runs/linkctl-trial), above the 10 ps route margin, though not near the floor.
6. **Fresh extraction after swaps.** A fresh extraction of the swapped block moved check slacks by up to 1.6 ps against the checkpoint's parasitics, which the swap waves time with. The final check catches what this breaks and reverts it, up to three times, but the cause is not understood.
7. **Unclocked checks not seen.** Checks whose only path has no launch clock (the reset ports, timed by set_max_delay alone) get no export rows, so neither the engine nor the round comparison watches them. They had 468 ps of slack on the reduced block.
8. **Clock arrivals move although the clock wiring is held.** Clock nets are fixed for the detailed route, so a routed round leaves their wiring exactly as at the start: 0 of 116 held nets rewired on the reduced block (runs/linkctl_small-clockwires) and 0 of 711 in the fifth full-size run's round. Before, the router rerouted every clock net with a non-default rule in every round, with or without edits (20 on the reduced block, 25 of the 28 rewired on the full-size block). The extracted capacitance of an unchanged clock net still moves where a rerouted signal net now runs beside it or has gone. On the reduced block's round the divider output u_core.u_clocks.divide_q gained 0.18 fF from two rerouted neighbours, which moved 2,211 lowrate clock-pin arrivals by 1.0 to 1.7 ps, and the fifth full-size run's round reported 13,676 clock-pin arrivals moved by more than 1 ps over its four scenes. The round comparison reports such moves and does not refuse the round for them, and checks on those clocks are still compared one by one.
9. **Real-layout fixtures for R6 and R7** (a disturbed +1 ps hold path repaired end to end, a removal 1 fF under a capacitance limit, an obstruction over a resized pin) are not built. Those cases are covered only by hand-written exports in tcl/tests/attribution.tcl.
10. **Not built yet:** cryptoeng (the second test block), the netlist drop of linkctl with its replay and the engine pass after it (R11 on a resynthesized drop), and a second pass (`-passes 2`), which has never run.
11. **Signoff groups run by the judge.** The judge runs signoff's timing and layout groups and its LVS check, so DRC, equivalence and the frozen-logic check are not run on the tool's results by the judge. They were run by hand on the full-size start (runs/linkctl-start), and the logic group (equivalence, structure, crossings, RTL) passed on the fifth run's netlist (runs/linkctl-recover).
12. **Engine results depend on the thread count.** On the reduced block's export the swap phase at one and eight threads kept 1,753 and 1,752 swaps, 0.08% of the saving apart, and on the full-size export 5,419 and 5,425, because changes found in parallel batches are committed in a different order. On the fifth run's export with the engine of 973db5a the swap phase kept 5,387 swaps on eight threads and 5,382 on one (89.1 s and 237.2 s, runs/linkctl-recover). On the release run's export of the rebuilt start it kept 5,516 changes on eight threads and 5,514 on one (runs/linkctl-release).
13. **Relaxation keeps nothing at full size.** The Lagrangian relaxation stage kept no change on the full-size exports, so every saving there came from the greedy stage. Not investigated.
14. **Small test block under load.** tests/cases/tiny takes 3 to 4.5 minutes to build under load, against the 3 minutes planned for it.
15. **Dead code in the engine.** The leakage model's branch for conditions that tied pins make constant is never reached, because no caller passes constant pins (planted fault 1 was shown equivalent for that reason).
16. **Placement picture.** The memories' instance names are drawn over their outlines in runs/linkctl-start/placement.png.
17. **Path floors after a full retime.** The engine's incremental commits leave a few pins slightly past their path floor, found only when the engine retimes the whole graph at the end (28 to 80 pins on the full-size exports), and restore does not act on them; the swap margin covers them. The rule bounds each pin's arrival but not the slower slew that a slowed side input hands on to a gate whose latest input is another one (1.9 ps on the path_floors case, which still stays above the margin).
18. **Reroute noise from one no-edit run.** Two no-edit reroutes of the same nets under router seeds 1 and 2 gave identical slacks at full size, so the second no-edit run of R12 adds nothing, and the judge's allowance comes from the one no-edit reroute against the start (up to 15.8 ps of setup slack on single endpoints in the third run's list). That no-edit reroute did not hold the clock wires. The fifth run's, which held them, moved single endpoints just as far but WNS and TNS by less than 0.1 ps.
19. **A mutant that no test catches.** signoff's mutant check on the reduced RTL passes at 29 of 30 (96.7%, 85% required, runs/linkctl_small-mutants): the receive buffer's write enable stuck at 1 (rtl/linkctl_ram.sv) survives. The memory model returns the old word during a write and each receive-buffer word is read once, so the word written at each read is overwritten before it is read again, and no stimulus at the ports has been found that shows it. The testbench's core reset and replay checks catch the two other mutants that survived before, the reset synchronizer's first stage left without reset and an ack that frees entries during a replay ignored.
20. **A routing violation beside a held clock net.** In the release run the tool's routed round left one corner-spacing violation on M4 between the held clock net clknet_leaf_200_net535_regs and net9782, which a buffer removal had merged and the round rerouted (runs/linkctl-release, judge.txt). The router reported no violation, the no-edit reroute of the same 1,873 nets with the same clock wires held passes signoff's routing check, and the tool's final check did not measure spacing, so the tool kept the round. The clock wires were retyped FIXED for the route, and the router keeps no spacing to such wires: on the small test block it ran a full pass beside an M4 piece planted 20 nm past the end of a held clock wire, reported nothing and kept the violation. The held wires stay FIXED and their shapes are now also copied onto a special net for the route, which the router treats as fixed metal, and it then sees and mends that violation. Every routed round is also checked again by the router's own checker over the rerouted nets and changed cells, and a marker that the start does not have reverts the changes that carry it, with the marker as the reason (tcl/tests/route_rules.tcl, tool specification, Physical round). No full-size run has been made with either change.
