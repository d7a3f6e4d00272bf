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
| `make start-small`, `make start` | linkctl through the stock flow, reduced and full size |
| `make recover-small`, `make recover` | the tool on the reduced or full-size start |
| `make baseline-small`, `make baseline` | the stock tools' own post-route power recovery on the start |
| `make judge-small`, `make judge` | signoff on start, result, no-edit run and baseline, then every bar |
| `make e2e-small` | the reduced chain end to end, as CI runs it |
| `make faults` | the planted faults of tests/faults/table.tsv |
| `make model` | the Murphi models of the link protocol (outside CI) |

`make full` (all of the full-size targets from a clean checkout) is not written yet.

## Status

Every figure below names the run that made it. The runs are recorded under `runs/`. The second reduced run used the tool and flow at commit 9e814dd, with the flow settings committed in 01dd6ed, which changed only comments and the memory rule that its start was built with.

The reduced linkctl (two memories, 8,283 standard cells, runs/linkctl_small-start) went through the stock flow, the tool (one pass, one routed round) and the judge. In the second recorded run (runs/linkctl_small-recover, section Second run), the tool kept 1,551 Vt swaps and cut standard-cell leakage at the fast corner by 36.6% by its own export's figure. The judge passed every bar on it: leakage 8.648 uW against 13.64 uW at the start and 12.65 uW for the baseline (-7.3%), no hold or setup miss in any scene, no new electrical violation, and the same cell area. The first run, on an earlier build of the same start, passed every bar of the judge with a cut of 30.3% against the baseline's 6.6%.

| part | state |
|---|---|
| tool specification, review table | written (doc/spec.rst, doc/design_review.rst) |
| link protocol models | `make model` passes, three models under five minutes each (doc/link_protocol.rst) |
| linkctl RTL and bench | both configurations pass signoff's design, bench, coverage and mutant checks and the bench on the synthesized netlist |
| engine | unit tests pass (`make unit`) |
| Tcl layer | its tests pass on the small routed block (`make tcl-test`) |
| judge | its self-test passes, with a failing case for every bar |
| planted faults | four open rows, all caught by `make faults`: two in the engine, one in the Tcl layer, one in the func SDC (tests/faults/table.tsv); two earlier rows were shown equivalent |
| full-size linkctl | start not yet frozen, tool not yet run |
| cryptoeng | not built |

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason:

1. **Full size not run.** The full-size linkctl start (44,457 cells after synthesis, twelve memories) has been through the stock flow six times while its core clock and floorplan were set from the reports. No start has been frozen, so its start and baseline figures, the tool's run on it, the no-edit runs (R12, twice), the run-time budget (R13) and `make full` (R14) are all still open.
2. **CI time.** `make test` takes about an hour against the 20-minute aim (R15). The reduced stock flow takes 17 to 19 minutes where 6 were planned, because the reduced configuration has 8,283 cells (3,000 to 5,000 planned), and the baseline's ECO detailed route of about 1,200 nets takes 20 minutes on 2 cores (runs/linkctl_small-recover). No check was cut to fit.
3. **Physical round reverted on the reduced block.** In both recorded runs the physical set (about 185 buffer removals and 22 resizes) routed cleanly but was discarded. Two hold buffers removed in series took a hold check from +39.3 ps to -1.0 ps where the engine predicted +8.9 ps. The removal estimate is optimistic on the early (hold) side and pessimistic on the late side (47 ps predicted against 11.6 ps in engine.removal). With one routed round in CI, a blamed change leaves no round to reroute in, so all the savings so far are swaps.
4. **Margins not yet moved to the measured figures.** The engine's optimistic error at the 99.9th percentile was 6.3 ps at func_slow in the swap round against a 2 ps swap margin, so the first swap wave broke 27 to 46 checks that were then reverted (tool specification, Margins).
5. **Fresh extraction after swaps.** A fresh extraction of the swapped block moved check slacks by up to 1.6 ps against the checkpoint's parasitics, which the swap waves time with. The final check catches what this breaks and reverts it, up to three times, but the cause (the extraction reading the swapped masters) is not understood.
6. **Unclocked checks not seen.** Checks whose only path has no launch clock (the reset ports, timed by set_max_delay alone) get no export rows, so neither the engine nor the round comparison watches them. They had 468 ps of slack on the reduced block.
7. **Clock nets rewired.** The detailed router rewired 20 clock nets that were held out of the reroute. Clock-pin arrivals stayed within 0.64 ps of the start, which the round comparison checks.
8. **Real-layout fixtures for R6 and R7** (a disturbed +1 ps hold path repaired end to end, a removal 1 fF under a capacitance limit, an obstruction over a resized pin) are not built. Those cases are covered only by hand-written exports in tcl/tests/attribution.tcl.
9. **Not built yet:** cryptoeng (the second test block), the netlist drop of linkctl with its replay and the engine pass after it (R11 on a resynthesized drop), and a second pass (`-passes 2`), which has never run.
10. **Signoff groups run by the judge.** The judge runs signoff's timing and layout groups only, so DRC, LVS, equivalence and the frozen-logic check are not run on the tool's results.
11. **Small test block under load.** tests/cases/tiny takes 3 to 4.5 minutes to build under load, against the 3 minutes planned for it.
12. **Dead code in the engine.** The leakage model's branch for conditions that tied pins make constant is never reached, because no caller passes constant pins (planted fault 1 was shown equivalent for that reason).
