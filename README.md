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

**Reduced linkctl** (two memories, 32-bit paths, about 8,300 standard cells, runs/linkctl_small-start). Its stock flow takes 1,049 s at best where 6 minutes were planned, after three attempts (known issue 2). With the crossings bounded to the lesser func period (2b4ea81) the reduced start misses setup at SS by 1.8 ps (0.3% of the period) with 14.12 uW of standard-cell leakage at FF. On that start, CI's run of 52ce3f3 (runs/ci) passed every bar of the judge, the new ones included: standard-cell leakage at FF 9.129 uW, 35.3% below the start and 5.0% below the repaired baseline, setup WNS at SS -0.7 ps against -1.8 ps, hold clean in every scene, no new electrical violation, signoff's routing, LVS and DRC passing, no new marker of the flow's KLayout deck in the changed windows, the result's netlist proved equal to the start's, and cell area 0.66% below the start. On the earlier start (d2a69c8) the tool saved 41.8%.

**Full-size linkctl.** The start frozen so far (runs/linkctl-start, sources and settings of 671d4ef) was built before the crossings were bounded to the lesser func period (2b4ea81), and is being built again with the new bounds (known issues 1 and 3). On it, setup at SS misses by 8.0 ps (1.1% of the 720 ps line clock), hold is clean in every scene, 36.8% of 48,369 cells are LVT or SLVT, 51.21 uW of standard-cell leakage at FF. signoff's timing, layout, decks and logic groups pass on it but for that setup miss. The baseline (stock `repair_timing -recover_power 100` and ECO route, 3,448 s) was judged by signoff's timing and layout groups: 45.60 uW of standard-cell leakage at FF (11.0% below the start), with 441 pins over the slew limit and 498 failing setup endpoints at SS.

The tool has run five times on the start (runs/linkctl-recover). The first two never reached a judged result. The third, with path floors and the obligation repair, was the first to end clean by its own timing (30.6% below the start), and the judge passed it on every bar but one: two memory inputs that met by 140.6 ps at the start came out at -1.5 ps, because the tool read the SDC before the parasitics and so timed the port budgets 3.1 ps away from signoff. The fourth run (Tcl layer of b07ede8, engine of 973db5a, 3,469 s on 10 cores) read the scenes as signoff does, and the judge passed it on every bar (runs/linkctl-recover, judge-run4.txt): standard-cell leakage at FF 35.41 uW, 30.9% below the start and 22.3% below the baseline, hold clean in every scene (worst +12.3 ps at FF), setup WNS at SS -7.3 ps and TNS -19.9 ps against the start's -8.0 and -44.4 ps, no endpoint that met at the start failing, no new electrical violation, and cell area 1.7% lower. That judge ran signoff's timing and layout groups only. The GDS that the run wrote had none of the routing, because the stream's technology lacked the technology LEF; the database, DEF and netlist were whole, and signoff's equivalence, structure and crossing checks pass on the fifth run's netlist. The fix (f00bab8) streams the fifth run's DEF to a GDS that passes signoff's LVS, and the judge now runs LVS (known issue 1). The fifth run (Tcl layer of 910f46b, clock wires held through the route) was judged PASS on the same bars: 35.54 uW, 30.6% below the start, setup WNS -7.4 ps and TNS -36.8 ps at SS, hold worst +12.1 ps at FF. Its DEF streamed again with the fix passes signoff's LVS and DRC, and its netlist passes signoff's logic group (decks-run5.txt).

`make full` has run as one target from a clean checkout of fd1ac50 on 10 cores, in two invocations a day apart, up to the judge (runs/linkctl-release). Its stock flow, run in one OpenROAD session, rebuilt a start that misses setup at SS by 51.1 ps instead of the frozen start's 8.0 ps. On that start, which the tool was never tuned on, the judge passed 21 of 22 bars: standard-cell leakage at FF 37.57 uW, 28.5% below the start, setup WNS at SS -47.0 ps against -51.1 ps, hold clean in every scene, no new electrical violation, and signoff's LVS of the tool's GDS passing. It failed signoff's routing check on one corner-spacing violation (known issues 1 and 20). The one-session flow was the cause of the start's miss: global route resumed in a session of its own rebuilt the frozen start with every figure unchanged, and `make start` now runs it so (known issue 3).

| part | state |
|---|---|
| tool specification, review table, user guide | written (doc/spec.rst, doc/design_review.rst with the third review's T1 to T5 and F1, doc/user_guide.rst, tried as a new user on the reduced block in runs/user-guide-trial); margins set from measured errors (Margins) |
| link protocol models | `make model` passes, three models under five minutes each (doc/link_protocol.rst) |
| linkctl RTL and bench | both configurations pass signoff's design, bench, coverage and mutant checks and the bench on the synthesized netlist |
| engine | 25 unit tests pass (`make unit`), path floors, the obligation repair and unclocked checks among them; `make engine-threads-tiny` gives byte-identical change lists at 1, 2, 3 and 8 threads on the tiny block's export |
| Tcl layer | its fourteen tests pass on the small routed block (`make tcl-test`), the scene timing against signoff's reading, the held clock wires, the rule check after a routed round, the noise band, the fall-back, unclocked checks, replay in the run's order and the forwarded clock among them; three real-layout fixtures for R6 and R7 in `make tcl-fixtures` (outside CI) |
| judge | its self-test passes, with a failing case for every bar (the start's qualification, signoff's DRC, the deck on the changed windows, equivalence and LVS included) and for the noise script |
| planted faults | five open rows, all caught by `make faults`: three in the engine, one in the Tcl layer, one in the func SDC (tests/faults/table.tsv); one earlier row was shown equivalent |
| full-size linkctl | start frozen at 671d4ef and being built again with the crossing bounds of 2b4ea81; fourth and fifth tool runs judged PASS on the timing and layout bars, 30.9% and 30.6% below the start, their GDS without routing (known issue 1); `make full` reached the judge on a one-session rebuild of the start and failed one routing bar; no tool change of this landing has run at full size |
| cryptoeng | not built |

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason:

1. **No full-size result has passed every bar on a qualifying start.** The fourth and fifth runs on the frozen start passed every bar that the judge then measured (signoff's timing and layout groups), but their GDS carried no routing (fixed in f00bab8), and the fifth run's DEF streamed again passes LVS and DRC on the 36 windows that signoff samples (runs/linkctl-recover). The release run (runs/linkctl-release) failed one routing bar on a start that does not qualify. The judge now also checks that the start qualifies, runs signoff's DRC on the result and the flow's KLayout deck on every 10 um window where the result differs from the start, and proves the result's netlist equal to the start's; none of these has run on a full-size result. The start's constraints changed at 2b4ea81 (crossings bounded to the lesser func period), so the frozen start is being built again, and no tool run has been made on it. None of the tool's changes of this landing (the rule check after a routed round, held wires on a special net, no noise band on changed paths, unclocked checks, thread-independent commits) has run at full size.
2. **CI time and the reduced stock flow.** CI of 8401868 passed in 2,454 s, CI of 6be5d93 in 4,251 s and CI of 622aacf in 3,838 s, none with step times kept. `make test` now runs as a graph of steps and prints each step's wall time, cores and load average (runs/ci). Its first run, on 52ce3f3 beside a full-size stock flow at a load average of 9 to 25, passed in 4,292 s, 2,484 s of it the reduced stock flow, and a run on 9679401 at a load average of 8 to 22 passed in 3,836 s, 2,006 s of it the reduced stock flow. With the steps at the times recorded on a lighter load its longest path comes to about 2,500 s, within the 60 minutes that CI may take and over the 20-minute aim (R15). No run on an idle machine has been timed. The reduced stock flow takes 1,049 s at best (10 cores) where 6 minutes were planned, and three attempts have missed that aim (runs/linkctl_small-start). The first sized the reduced configuration at 8,283 cells where 3,000 to 5,000 were planned. The second found every parameter of the 32-bit configuration at its floor and set the stock flow's default to 10 cores. The third made the paths 16 bits wide (a485e3f): 26% fewer cells, but the stock flow took 2,733 s with the memories in a row and 2,244 s with them at the core's side edges, against 1,249 s for the 32-bit block on the same 5 cores beside the full-size release run, so the reduced block went back to 32-bit paths. In every run the resizer on one thread (repair after the tree and at global route, and power recovery, 500 to 800 s) and detailed routing (280 to 920 s) set the time, and neither shrank with the cell count. No check was cut to fit.
3. **`make full` has not run in one session.** The release run of `make full` (runs/linkctl-release, clean checkout of fd1ac50, 10 cores) reached the judge in two invocations a day apart, with a critical path of 26,013 s (7.2 hours) to the judge on a loaded machine. `make full` is now a graph of steps (tests/full.mk) that starts each step as soon as its inputs exist and ends with a table of each step's wall time and cores: the tool starts after a run of signoff's power check alone, the baseline and the start's signoff run go beside the tool, and the second no-edit reroute and the engine at one and eight threads follow the judge's inputs. On the step times recorded on a lightly loaded machine (stock flow 8,029 s, tool 4,122 s, no-edit reroute 2,762 s, its signoff run 1,081 s) the path to the judge's verdict is about 16,700 s (4.6 hours) and the whole target about 20,500 s (5.7 hours), so the 5-hour aim holds for the verdict and is missed for the whole target. Neither has been measured. The stock flow is half of it, and 70% of the stock flow is the resizer on one thread (repair after the tree 1,541 s, repair at global route 3,381 s, power recovery 671 s in the frozen start's run). Under load those stages run three to five times slower: the rebuild of the start at 2b4ea81 on 12 cores, beside other work at a load average of 10 to 45, took 1,509 s for placement (253 s in the frozen start's run) and 12,213 s for the tree stage (1,541 s), whose setup repair ran its 2,000 iterations to -17.7 ps on 10 endpoints and whose hold repair inserted 3,177 buffers, and was in global route's repair when this was written. That run cannot end within this landing's session, so no figure of the new start is recorded yet.
4. **Giving up a kept round.** A routed round is kept when its broken checks have no change on their paths, and they are left to the swap round. Where the swaps cannot repair one (a clock path, or a check that Vt lowering cannot speed up enough), the final check fails on no swap's path. The physical set is then given up with the reason `given_up`, naming that check, and the swaps are chosen again on the start (39f5018), which on CI's reduced start gave 41.6% below the start instead of a fall-back to the bare start. The physical saving is lost in that case. Since the noise band covers only checks with no change on their paths, a scene's WNS or TNS that falls with a swap on the path now breaks the final check and reverts that swap (T1), which may cost more swap waves at full size than before; not measured. The fall that a scene's WNS and TNS may take from untouched checks is capped at `-noise` (3 ps by default), not at the judge's allowance, which is the no-edit run's own change and is known only after the tool has ended (under 0.1 ps for WNS in the fifth full-size run).
5. **Merged-net estimate at high fanout.** The late wire estimate from the span underestimates the router's tree for nets of many loads (374 to 396 ps of slew against 225 ps predicted on three nets of 58 to 77 loads). Removals are now refused beyond 32 merged loads; the estimate itself is unchanged. Over every moved check the late error of the full-size trial reached 14.6 ps at the 99.9th percentile (runs/linkctl-trial), above the 10 ps route margin, though not near the floor.
6. **Fresh extraction after swaps.** A fresh extraction of the swapped block moved check slacks by up to 1.6 ps against the checkpoint's parasitics, which the swap waves time with. The final check catches what this breaks and reverts it, up to three times, but the cause is not understood.
7. **Clock arrivals move although the clock wiring is held.** Clock nets are fixed for the detailed route, so a routed round leaves their wiring exactly as at the start: 0 of 116 held nets rewired on the reduced block (runs/linkctl_small-clockwires) and 0 of 711 in the fifth full-size run's round. Before, the router rerouted every clock net with a non-default rule in every round, with or without edits (20 on the reduced block, 25 of the 28 rewired on the full-size block). The extracted capacitance of an unchanged clock net still moves where a rerouted signal net now runs beside it or has gone. On the reduced block's round the divider output u_core.u_clocks.divide_q gained 0.18 fF from two rerouted neighbours, which moved 2,211 lowrate clock-pin arrivals by 1.0 to 1.7 ps, and the fifth full-size run's round reported 13,676 clock-pin arrivals moved by more than 1 ps over its four scenes. The round comparison reports such moves and does not refuse the round for them, and checks on those clocks are still compared one by one.
8. **Coupling-only cases of R6 and R7 not shown on a real layout.** The real-layout fixtures run in `make tcl-fixtures`, outside CI. At 70f5bfe all three passed beside CI runs in 3,342 s after the small test block (hold_disturbed 503 s, cap_limit 605 s, pin_blockage 2,234 s): a +1 ps hold check that a removal on its path breaks, reverted and met in the result (hold_disturbed), a removal 1 fF under a capacitance limit refused with reason `electrical` (cap_limit), and a blockage over a resized pin whose route marker reverts the round (pin_blockage). Each fails with the check that it covers switched off. Two cases are not shown on a real layout: a hold check broken by coupling alone, because checks with no change in their fan-in moved by at most 0.08 ps in a routed round of the small block, and a removal that the reroute pushes over its limit, because with no margin the reroute left the merged net at 11.3 fF, under its 12.41 fF limit. The blocked pin cost the router about 60 iterations (45 minutes on the small block under load) before it gave up, and the same at full size could cost hours. A blockage on M1 alone is not seen by the router or its checker: the router lands a via on the pin through it.
9. **Not built yet:** cryptoeng (the second test block), the netlist drop of linkctl with its replay and the engine pass after it (R11 on a resynthesized drop; `tympanum::replay` runs no engine pass, and there is no make target for a replay), and a second pass (`-passes 2`) at full size. Two passes have run only on the tiny block (tcl/tests/passes.tcl, where the second pass kept 1 of 183 changes). That test found that the change list held only the last pass's changes, and it now holds every pass's.
10. **Relaxation keeps nothing at full size.** The Lagrangian relaxation stage kept no change on the full-size exports, so every saving there came from the greedy stage. Not investigated.
11. **Small test block under load.** tests/cases/tiny takes 3 to 4.5 minutes to build under load, against the 3 minutes planned for it.
12. **Placement picture.** The memories' instance names are drawn over their outlines in runs/linkctl-start/placement.png.
13. **Path floors after a full retime.** The engine's incremental commits leave a few pins slightly past their path floor, found only when the engine retimes the whole graph at the end (28 to 80 pins on the full-size exports), and restore does not act on them; the swap margin covers them. The rule bounds each pin's arrival but not the slower slew that a slowed side input hands on to a gate whose latest input is another one (1.9 ps on the path_floors case, which still stays above the margin).
14. **Reroute noise from one no-edit run.** Two no-edit reroutes of the same nets under router seeds 1 and 2 gave identical slacks at full size, so the second no-edit run of R12 adds nothing, and the judge's allowance comes from the one no-edit reroute against the start (up to 15.8 ps of setup slack on single endpoints in the third run's list). That no-edit reroute did not hold the clock wires. The fifth run's, which held them, moved single endpoints just as far but WNS and TNS by less than 0.1 ps.
15. **A mutant that no test catches.** signoff's mutant check on the reduced RTL passes at 29 of 30 (96.7%, 85% required, runs/linkctl_small-mutants): the receive buffer's write enable stuck at 1 (rtl/linkctl_ram.sv) survives. The memory model returns the old word during a write and each receive-buffer word is read once, so the word written at each read is overwritten before it is read again, and no stimulus at the ports has been found that shows it. The testbench's core reset and replay checks catch the two other mutants that survived before, the reset synchronizer's first stage left without reset and an ack that frees entries during a replay ignored.
16. **The judge's window deck passes stock rules.** The flow's KLayout deck on the changed windows lists, and does not judge, new markers in the rules that signoff's own list says stock blocks break, because every reroute adds some: the repaired baseline's reroute on the reduced block added 72 (40 M4.S.5, 22 V5.M6.AUX.2, 6 V1.S.4, 2 M1.S.6, 2 M5.S.5). A real spacing fault in those rules is left to signoff's routing check, which reads the router's own checker. Markers are matched by rule and box, so a stock marker that moves shows as one new and one gone. signoff's DRC is not run on the start, so the result must pass it outright. The deck takes about 300 s per clip of six windows under load, mostly a fixed cost per run.
17. **Existing electrical violations held to 0.01 fF.** The round comparison lets a pin that is over a limit at the start grow by no more than 0.01 fF, which is below the coupling noise of a reroute. On the cap_limit fixture a pin over its limit at the start, on a net that no change touched, grew from 23.22 to 23.27 fF, the kept round failed its final check there, and the whole physical set was given up (32.12% below the start instead of 33.38%). Such a pin is not new, so the judge would not have failed it.
18. **Markers and changes are matched by name.** A new marker of the rule check reverts the changes whose cell or rerouted net it names. A marker that names no changed cell or net (a cell that the legalizer moved, for example) reverts every change of the round, with a reason that names no net.
19. **Tracing an unclocked check.** The trace of a check tagged `unclocked` takes the worst path to its pin. Where an endpoint has both a clocked and an unclocked path it may trace the clocked one.
20. **The thread test does not fail before its fix.** `engine.threads` compares 1, 2, 3 and 8 threads on the tiny block's own export, where the earlier engine never gave a difference either. The thread dependence it guards against was shown only on the reduced export (1,716 and 1,715 changes before the fix, 1,716 and 1,716 after), which is not part of CI.
21. **Replay skips shared hold buffers on a drop.** On the small block's renamed drop, 50 of 187 lines were skipped as `not_unique`, mostly hold buffers whose signature another cell shares. The rule that skips them (the engine's `fixed` reason) repeats the fixed part of the engine's own candidate rule, so the two could drift apart.
