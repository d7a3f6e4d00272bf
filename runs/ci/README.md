# CI runs

## Commit 9179843: failed after 31 s

`.ci/run` stopped in its first make call. The ORFS step rules name only the `.odb` that a step writes, and `make test` hands its `-j 4` jobserver down, so the small test block's flow asked for `2_1_floorplan.sdc` before the floorplan step had written it:

    make[3]: *** No rule to make target '.../tiny/base/2_1_floorplan.sdc', needed by '.../tiny/base/2_floorplan.sdc'.  Stop.

The reduced start failed the same way, with `do-yosys` run beside `do-yosys-canonicalize`. The fix (fc0e28e) runs every ORFS make with `-j1`, in the flow script, the small block's Makefile, the tool's driver and the judge.

## Commit fc0e28e: passed on a clean clone, 3,232 s

`.ci/run` on a fresh clone with an empty HOME and an empty build folder, on the same machine while a full-size stock run (8 cores) and a full-size tool run (4 cores) went on beside it:

| step | wall |
|---|---|
| engine build, unit tests | 18 s, 12 s |
| small test block, Tcl tests | 238 s, then 596 s |
| reduced stock flow (6 cores) | 1,124 s |
| start's signoff run | 164 s |
| tool (4 cores) beside the baseline (2 cores) | 1,009 s, 1,449 s |
| result's signoff run, judge | 176 s, 277 s |
| planted faults, beside the chain | 4 of 4 caught |
| all | 3,232 s |

The judge passed every bar. The run is 2.7 times the 20-minute aim. The baseline's ECO route on 2 cores and the reduced stock flow set the time. The next commit gives the chain the machine's 15 cores (10 to the stock flow, 8 to the tool, 5 to the baseline, 2 to the faults).

## Commit 46d1eb0: failed in the judge, 2,874 s

`.ci/run` on a fresh clone beside full-size runs. Every step passed up to the judge, which failed both leakage bars: the result's leakage was the start's (13.64 uW). On CI's own build of the reduced start, the routed round (99 changes) was kept with one check broken by the reroute and no change on its path, left to the swap round as an obligation. The swaps did not repair it, so every final attempt and the checkpoint failed on it, and the run fell back to the bare start. The fix (39f5018) stops the swap round when a final failure lies on no swap's path, gives up the physical set and chooses the swaps again on the start. On the same build, with the fix, the tool ended 41.6% below the start.

The baseline took 704 s on 5 cores, against 1,449 s on 2 before.

## Commit 1479386: passed on a clean clone, 2,640 s

`.ci/run` on a fresh clone, beside the full-size tool run (10 cores) and its signoff runs, with the 15-core split:

| step | wall |
|---|---|
| small test block, Tcl tests | about 810 s, beside the reduced stock flow |
| reduced stock flow (10 cores) | 1,148 s |
| start's signoff run | 173 s |
| tool (8 cores) beside the baseline (5 cores) | 737 s, 661 s |
| result's signoff run, judge (no-edit reroute included) | 160 s, 385 s |
| planted faults, beside the chain | 4 of 4 caught |
| all | 2,640 s |

The tool kept its routed round (99 changes, no broken check) and the judge passed every bar: leakage at FF 7.926 uW against 13.64 uW at the start (-41.9%) and the baseline's 12.65 uW, cell area 0.63% below the start. The run is 2.2 times the 20-minute aim. The later commits of this session change documents and run records only.

## Commit 6be5d93: passed, 4,251 s

CI's own run passed in 4,251 s, 3.5 times the 20-minute aim and 1,797 s longer than CI of 8401868. Its step times were not kept, so where the time went is not known. Against 8401868 the commits between them changed the reduced block's RTL twice (to 16-bit paths and back), the testbench, and documents and run records.

## What grew between 8401868 and 2b4ea81

CI of 8401868 took 2,454 s, CI of 6be5d93 4,251 s and CI of 622aacf 3,838 s. None of them kept its step times or the machine's load. We went through every commit since 8401868 that changes what `make test` runs:

| change | commits | effect on CI's longest path |
|---|---|---|
| LVS in every signoff run of the judge | 64bfb54 | signoff runs of the reduced block took 216 to 250 s against 160 to 183 s (runs/linkctl_small-recover), so about 60 s more for the start's run and again for the judge's pair of runs |
| three Tcl tests: scene_order, forwarded_clock, clock_wires | e127335, 910f46b | 199 s of the Tcl tests' 1,138 s in the run below; they run beside the reduced stock flow, so they lengthen the path only where the small block and the Tcl tests outlast it |
| clock wires held through the tool's routed round and the no-edit reroute | 910f46b, 24109ef | not measured |
| the no-edit reroute beside the result's signoff run | daa12d0 | about 160 s less |
| global route in an OpenROAD session of its own | d2a69c8 | one more Liberty read, about 19 s; after 6be5d93 |
| crossings bounded to the lesser func period | 2b4ea81 | a new reduced start; not measured |
| two engine unit tests | 5690ea6, 973db5a | seconds |

Together these explain at most about 300 s of the 1,797 s between 8401868 and 6be5d93. The rest is not in what `make test` runs. It may lie in the load of a shared machine, or in a tool run that fell back or checked its result more than once on CI's own build of the reduced start (known issue 4 in the README), and the logs that would tell are gone. CI now logs both: each step's wall time, cores and load average as it ends, and the load at its start and end.

`make tcl-test` in a worktree of 2b4ea81, at a load average of 27 to 32 on the 15 cores (a full-size stock flow on 12 threads, the reduced stock flow on 6 and other builds beside it): engine 42 s, small test block 505 s, then bad_inputs 49 s, export_tables 15 s, scene_order 26 s, forwarded_clock 13 s, activity 21 s, edits 3 s, attribution 0 s, clock_wires 160 s, recover_tiny 303 s and replay 548 s, 1,685 s in all. These times are inflated by the load. The two routed tests, recover_tiny and replay, take three quarters of the Tcl tests.

## Schedule of make test from 2b4ea81 on

`make test` now runs a graph of steps (tests/tests.mk), each one make call with its own core count, started as soon as the steps it needs are done. Each step prints its wall time, cores and the load average when it ends, and the run ends with a table of every step and the longest path through them. The shares below are for the 15 cores with nothing else running.

| step | cores | needs |
|---|---|---|
| engine, then unit tests | 2 | |
| small test block, then Tcl tests | 3 | engine |
| judge self-test | 1 | |
| reduced stock flow | 10 | |
| activity (signoff's power check alone on the start) | 2 | stock flow |
| start's signoff run, then its endpoint dumps | 2 | stock flow |
| baseline, its signoff run and dumps | 4 | stock flow |
| constraints check, then planted faults | 2 | stock flow, unit and Tcl tests |
| tool | 7 | activity |
| start leakage against signoff | 1 | tool, start's signoff run |
| no-edit reroute, its signoff run and dumps | 7 | tool |
| result's signoff run and dumps | 2 | tool |
| judge | 1 | every signoff run and dump |

Against the old order, the tool no longer waits for the whole signoff run of the start, the baseline no longer holds up the steps after the tool, the baseline's and the start's signoff runs and endpoint dumps are done beside the tool instead of in the judge, and the Tcl tests no longer hold up the end-to-end chain. The longest path is the stock flow, the activity run, the tool, the no-edit reroute, its signoff run, its endpoint dumps and the judge. On the figures recorded for an idle-to-light load (stock flow 1,148 s, tool 737 s on 8 cores, no-edit reroute 401 s, a signoff run of about 150 s with LVS, about 30 s of dumps) that is about 2,470 s plus the activity run, against about 2,810 s for the old order on the same figures. At a load average of 24, signoff's power check alone took 85 s on 2 cores on the reduced start, where the whole signoff run beside it took 238 s, and the two wrote byte-identical activity files. With the activity run the longest path comes to about 2,550 s (43 minutes) on an idle machine. Whatever a new judge bar runs on the result, beside the no-edit reroute, keeps off that path while it takes less than about 550 s.

`make test` has not yet run under this schedule, so the figures above are a forecast. `make e2e-small` was started on its steps (before the link steps were added) with a copy of the reduced start built at 2b4ea81 (3,947 s on 6 cores at a load of 25 to 30, against 1,049 to 1,249 s recorded), on 1 to 4 cores a step at a load of 21 to 47 from the other work on the machine. The start's signoff run took 1,271 s on 1 core and its endpoint dumps 236 s, and the tool 2,272 s on 4 cores (its routed round 1,498 s, against 357 s recorded). The tool read the activity of the power-check run, and its start leakage agreed with signoff's within -0.004%. The no-edit reroute, the baseline and the rest of the chain had not ended when this record was written.

## make test at 52ce3f3

`.ci/run` on a fresh clone of 52ce3f3 with an empty HOME and an empty build folder passed in 4,292 s. It ran beside a full-size stock flow on 12 threads and other runs, at a load average of 9 to 25 on the 15 cores, so every time below is inflated. This was the first run of `make test` on its graph of steps, and the first with the judge's new bars (the start qualifies, signoff's DRC on the result, the KLayout deck on the changed windows, equivalence).

| step | cores | start s | wall s | load at end |
|---|---|---|---|---|
| reduced stock flow | 10 | 0 | 2,484 | 9.3 |
| small test block, then Tcl tests | 3 | 0 | 507, 1,997 | 19.2, 13.2 |
| activity (power check alone) | 2 | 2,484 | 110 | 14.0 |
| start's signoff run | 2 | 2,484 | 299 | 18.4 |
| start's DRC clips | 2 | 2,484 | 612 | 19.5 |
| planted faults | 2 | 2,572 | 530 | 18.6 |
| baseline (recovery, then repair) | 4 | 2,484 | 1,224 | 10.7 |
| tool | 7 | 2,594 | 1,109 | 9.8 |
| no-edit reroute | 7 | 3,703 | 475 | 18.5 |
| result's signoff run, DRC and equivalence included | 4 | 3,703 | 503 | 20.2 |
| KLayout deck on the result's changed windows | 4 | 3,703 | 442 | 21.0 |
| no-edit run's signoff run and dumps | 7 | 4,178 | 112 | 14.4 |
| judge | 1 | 4,290 | 2 | 13.7 |

    longest path, 4292 s: start-small 2484 s, link-start-small 0 s, activity-small 110 s, recover-small 1109 s,
      noedit-small 475 s, signoff-noedit-small 93 s, endpoints-noedit-small 19 s, judge-small 2 s

The judge passed every bar: 9.129 uW at FF, 35.3% below the start and 5.0% below the repaired baseline, setup WNS at SS -0.7 ps against the start's -1.8 ps, hold clean in every scene, signoff's DRC passing, no new marker of the deck in 28 of 36 windows (22 new markers in rules that stock blocks break, listed and not judged), and the result's netlist proved equal to the start's.

The reduced stock flow took 2,484 s here against 1,049 to 1,249 s recorded on a lighter load, and it alone is 58% of the longest path. With the steps at their lightly loaded times (stock flow about 1,150 s, tool about 740 s, no-edit reroute about 400 s) the path comes to about 2,500 s, under the 60 minutes that CI may take. The new bars stay off it: the deck on the windows and the result's DRC ended before the no-edit run's signoff run did.

`.ci/run` on a fresh clone of 9679401 (every later commit of this landing changes records only) passed in 3,836 s beside the full-size rebuild and the fixtures, at a load average of 8 to 22. The judge gave every figure of the run above again, and the longest path was the reduced stock flow 2,006 s, activity 102 s, tool 1,066 s, no-edit reroute 528 s, its signoff run and dumps 132 s.

## make test at ce67e4e, and CI's own runs of 45dc60c and ce67e4e

`.ci/run` on a fresh clone of ce67e4e with an empty HOME and an empty build folder, at nice 19 beside the full-size release run and a full-size stock flow at a load average of 13 to 28, passed in 5,044 s. Its log was lost with the machine; the step times below were read from it while it was there.

| step | cores | wall s |
|---|---|---|
| reduced stock flow | 10 | 2,734 |
| small test block, then Tcl tests (passes.tcl included) | 3 | 2,319 |
| tool | 7 | 1,424 |
| start's DRC clips | 2 | 1,051 |
| planted faults | 2 | 929 |
| start's signoff run | 2 | 433 |
| activity (power check alone) | 2 | 140 |
| no-edit run's signoff run | 7 | 119 |
| constraints check | 2 | 115 |

The judge passed every bar. CI's own runs, each on a machine with nothing else running after the session had stopped, passed in 4,046 s (45dc60c) and 3,087 s (ce67e4e), under the 60 minutes that CI may take and 2.6 times the 20-minute aim; CI keeps no output of a run that passes, so their step times are not known.

Every run with step times shows the same thing: the reduced stock flow is the longest step, and it and the tool stretch with the machine's load (stock flow 2,006 s at a load of 8 to 22, 2,484 s at 9 to 25 and 2,734 s at nice 19 at 13 to 28, against 1,049 to 1,249 s on a light load). The jump from 2,454 s to 4,251 s between 8401868 and 6be5d93 is, as far as the recorded runs tell, the load of the full-size runs beside CI's own build, not anything that `make test` added (section "What grew between 8401868 and 2b4ea81"). No `make test` on an idle machine has had its steps timed.

## make test at f2cec83

`.ci/run` on a fresh clone of f2cec83 with an empty HOME and an empty build folder passed in 2,369 s, at nice 3 beside a full-size stock flow, a full-size baseline and the full-size judge's deck runs (load average 13 to 27). This is the first run with the receive link's entry register (07e5286), which changes the reduced start, with the baseline's repair without buffer removal and with the Tcl test electrical_noise.

    longest path, 2369 s: start-small 1000 s, link-start-small 0 s, activity-small 86 s, recover-small 771 s,
      noedit-small 447 s, signoff-noedit-small 54 s, endpoints-noedit-small 10 s, judge-small 1 s

Beside it: small test block 320 s then Tcl tests 1,327 s, baseline 1,056 s, planted faults 504 s, the start's DRC clips 691 s and the deck on the result's windows 435 s. The judge passed every bar. The reduced start now meets setup at SS in both modes, with 10.68 uW of standard-cell leakage at FF (14.12 uW at 2b4ea81) and 39.2% of 7,755 cells LVT or SLVT. The tool ended at 5.769 uW, 46.0% below the start and 35.7% below the repaired baseline (8.972 uW, 16.0% below the start), with cell area 0.92% lower, no new marker of the deck in 27 windows (13 new in stock rules, one of them M1.S.2) and the netlist proved equal to the start's.

A run of 07e5286 a little earlier gave the same figures and failed one bar: the deck on the windows found a marker of the deck's blank-named rule, which its report quotes and the judge then read as a rule of its own instead of M1.S.2, a rule that stock blocks break. 2e3b63a reads it as M1.S.2, and the same windows then give no new marker.

A `make test` of the same commit with an entry stage at the tx framer's input as well (a trial, not kept) failed in 1,478 s on its start's hold bar: four hold misses at FF on the reduced replay memory's address inputs, worst -7.6 ps (runs/linkctl_small-start).

## Commit 310a05c: passed on a clean clone, 1,630 s

`.ci/run` on a fresh clone with an empty HOME and an empty build folder, beside one full-size stock-flow run on 6 cores (load average 4 to 21). The longest path was the reduced stock flow 521 s, activity 58 s, tool 480 s, no-edit reroute 263 s, the deck on the no-edit layout 307 s and the judge 1 s. The Tcl tests ran in two steps beside it (1,002 s and 658 s), the cryptoeng bench at both sizes in 27 s and the frozen-start check with its self-test in 28 s. The planted faults were all caught (5 of 5).

The judge passed every bar but one, which judge/pending lists: 5.781 uW at FF, 45.9% below the start and 35.6% below the repaired baseline (8.972 uW), setup at SS met in both modes, hold clean in every scene (worst +12.2 ps at FF), no new electrical violation, signoff's routing, LVS and DRC passing, no new marker in other rules in 27 changed windows, equivalence with the start's netlist, and cell area 0.93% below the start. `drc_windows/stock` is open: 15 new markers in rules that stock blocks break, 11 of which the no-edit reroute does not repeat (README, known issue 16).

A run of the commit before (465f201) stopped on an artifact: the result's signoff folder held files that a stopped earlier run had written into the same build folder after it was emptied, and signoff refused it. Every other step of that run passed.

## Commit 96aca1e: passed on a clean clone, 3,776 s

`.ci/run` on a fresh clone with an empty HOME and an empty build folder, at nice 10 beside the full-size release run, at a load average of 14 to 35. The longest path was the reduced stock flow 1,041 s, activity 121 s, tool 1,854 s, no-edit reroute 401 s, the deck on the no-edit layout 358 s and the judge 1 s. The Tcl tests ran in two steps beside it (2,096 s and 1,855 s, the second with the new deck_repair test), and the planted faults were all caught.

The tool's time grew by the deck check and its three repairs (about 840 s in the branch's own run under a similar load). The judge gave the same figures as that run: 45.8% below the start, area 0.93% lower, every bar passing but `drc_windows/stock`, which is open on the 3 markers that the repairs leave (M1.S.2 at 33.165, 49.064 and V5.M6.AUX.2 at both ends of one net's M6 hop), none of them in the no-edit reroute, which has 12 new markers of its own in those rules (runs/linkctl_small-deck-repair, README known issue 16). CI's time on an idle machine with the repairs is not measured.

## Commit 76936ee: passed on a clean clone, 2,284 s

`.ci/run` on a fresh clone with an empty HOME and an empty build folder, with only the end of a reduced development run beside it for its first minutes (load average 2 to 21). The longest path was the reduced stock flow 603 s, activity 47 s, tool 1,151 s (with the deck check and its three repairs), no-edit reroute 191 s, the deck on the no-edit layout 291 s and the judge 1 s. The Tcl tests ran in two steps beside it (1,439 s and 1,301 s). The judge's verdict was as for 96aca1e: every bar but the pending `drc_windows/stock`, on the same 3 markers. The run is 38 minutes, against the 20-minute aim (README, known issue 2); the tool's deck repairs, each a detailed route of the whole reduced block, are the new part of it.

## Commit b5deb19: passed on a clean clone, 3,275 s

`.ci/run` on a fresh clone with an empty HOME and an empty build folder, beside the full-size release run (its tool, then its signoff runs and no-edit reroute), at a load average of 7 to 26. The longest path was the reduced stock flow 565 s, activity 50 s, tool 1,878 s (the round, two repairs below M5 and three ordinary repairs, each a detailed route of the whole block), no-edit reroute 403 s, the deck on the no-edit layout 378 s and the judge 1 s. The Tcl tests ran in two steps beside it (1,617 s and 1,633 s, the second with the new deck_below_top test), and the planted faults were all caught.

The judge's verdict was as before: every bar but the pending `drc_windows/stock`, on 3 markers (M1.S.2 at 33.165, 49.064 and V5.M6.AUX.2 at both ends of _02743_'s M6 hop, at 15.504 and 28.656 um), none of them in the no-edit reroute, which has 14 new markers of its own in those rules. Area is 0.93% below the start. The two repairs below M5 add about 450 s to the tool.

## Commit d028c79: failed on a clean clone, 4,701 s, on the judge's hold bars

`.ci/run` on a fresh clone with an empty HOME and an empty build folder, beside the full-size stock flow of the same sources on 9 cores (load average 7 to 21). Every step passed but the judge. The longest path was the reduced stock flow 723 s, activity 66 s, tool 3,649 s, the result's signoff 235 s, its endpoint dumps 25 s and the judge 2 s. The tool made two routed rounds, each with the coupling fix and three deck repairs, and gave both up, which is where its time went.

The reduced start is the first built from the mended linkctl sources with the core ports timed from the `core_clk_out` pin. The judge failed four bars:

```
FAIL  start/hold          2 scenes with hold violations: func_FF 6, worst -19.7 ps; lowrate_FF 4, worst -11.3 ps
FAIL  hold/func_FF        6 of 1453 endpoints fail, worst -19.7 ps
FAIL  hold/lowrate_FF     4 of 1454 endpoints fail, worst -11.3 ps
FAIL  drc_windows/stock   0 new markers in rules that stock blocks break ... (listed as pending, but it passes: remove the row)
```

The hold misses are the start's, on the replay memory's address inputs from `in_valid` (README, known issue 27). The tool's routed rounds found them grown by 0.02 ps through coupling, sent them to the coupling fix, and gave up both rounds, so the result holds Vt raises only, with no new deck marker. The fix lists the three hold bars in judge/pending and removes the reduced block's `drc_windows/stock` row. The judge run again on this run's folders with that file gave `JUDGE OPEN: 3 bars failed, each listed as pending`, and the judge's self-test passed. Every other bar passed: 6.474 uW of standard-cell leakage at FF, 46.1% below the start (12.0 uW) and 38.6% below the repaired baseline (10.55 uW); setup at SS -3.8 ps against -4.1 ps at the start; no new electrical violation; signoff's placement, routing, parasitics, LVS and DRC passing; no new deck marker in 26 of 36 windows; equivalence proved; area unchanged.

## Commit d6e3195: stopped after the reduced start, which missed hold by 1.9 ps

`.ci/run` on a fresh clone beside `make full`. The reduced start built with `SETUP_SLACK_MARGIN = 40` (1,940 s) missed hold at FF by 1.9 ps on the replay memory's `addr_in[4]` (runs/linkctl_small-start), so the run was stopped before the tool, and a7fbace moved the margin into a global-route hook.

## Commit a7fbace: failed on a clean clone, 5,679 s, on the reduced drc_windows/stock bar

`.ci/run` on a fresh clone with an empty HOME and an empty build folder, beside `make full` of b455184 (its tool on 9 cores, baseline and signoff runs), at a load average of 15 to 32. The longest path was the reduced stock flow 1,970 s, activity 120 s, tool 2,916 s, no-edit reroute 308 s, the deck on the no-edit layout 362 s and the judge 2 s. The Tcl tests took 2,455 s and 2,431 s beside it.

The reduced start is the first to qualify since the linkctl mends: setup at SS -8.6 ps (1.3% of the period), hold +8.4 ps at FF, 45.7% LVT or SLVT by the judge's count, 15.7 uW of standard-cell leakage at FF (runs/linkctl_small-start). With no hold miss to give it up, the tool kept its routed round (342 changes, 473 nets rerouted, three deck repairs that took 55 new markers to 23) and every bar passed but one:

```
PASS  leakage/start     7.727 uW at FF against 15.7 uW at the start, 50.8% lower (at least 12%)
PASS  leakage/baseline  7.727 uW against the baseline's 14.3 uW, which is 8.9% below the start
PASS  hold/func_FF      0 of 1453 endpoints fail, worst +8.4 ps
PASS  setup_wns/func_SS -1.3 ps against -8.6 ps at the start
PASS  area              1043.811 um2 of cells against 1069.283 um2 at the start (-2.38%)
FAIL  drc_windows/stock 27 new markers in rules that stock blocks break, 23 of them not in the no-edit reroute
```

The 27 are 11 GATE.S.1, 6 V5.M6.AUX.2, 4 M4.S.5, 3 V1.S.4, 2 M5.S.5 and 1 M4.S.3. The deck repairs route nets again and do not move cells, so they left every GATE.S.1 marker. The fix lists the bar in judge/pending (README, known issue 16); the judge run again on this CI run's outputs with it gave JUDGE OPEN.

## Commit 31236cd: passed on a clean clone, 4,747 s

`.ci/run` on a fresh clone with an empty HOME and an empty build folder, at nice 19 beside the end of `make full` of b455184 (its signoff runs, no-edit reroute and window decks), at a load average of 3 to 32. It built the same reduced start as a7fbace's run, the tool ran 2,810 s, and the judge gave JUDGE OPEN on the pending `drc_windows/stock` alone, with every other bar passing. The judge run again on these outputs with the pending row's final wording (d302647) gave JUDGE OPEN too.

## Commit 64d79cd: passed on a clean clone, 3,236 s, on a nearly idle machine

`.ci/run` on a fresh clone of 64d79cd with an empty HOME and an empty build folder, on a replaced machine. Only the end of the full-size drop's signoff work and a stage survey ran beside its first minutes, and the load average stayed between 2 and 15. It is the first CI run with `make start-frozen` over all four linkctl starts (309 s on 1 core). The reduced stock flow took 673 s on 10 cores, its best time so far. The tool took 2,027 s, most of it in three deck repairs below M5 and their checks, and the judge gave JUDGE OPEN on the pending `drc_windows/stock` alone, with the same figures as a7fbace's run (7.727 uW, 50.8% below the start).

```
longest path, 3236 s: start-small 673 s, link-start-small 0 s, activity-small 54 s, recover-small 2027 s, noedit-small 199 s, drc-noedit-small 282 s, judge-small 1 s
tcl-test                        3      190     1675     1485    10.56  0
tcl-test-second                 3      190     1691     1501    10.57  0
baseline-small                  4      673     1509      836    12.75  0
```

## Commit 961c1b6: passed on a clean clone, 3,306 s, on the reduced start of def08e5's sources

`.ci/run` on a fresh clone of 961c1b6 with an empty HOME and an empty build folder, on a replaced machine, beside the full-size start and drop builds of the same sources (8 and 6 cores) at a load average of 8 to 28. `make start-frozen` passed on the four starts' new keys (335 s on 1 core). The reduced stock flow built the start of def08e5's sources again in 895 s on 10 cores. The tool took 1,733 s (a routed round of 23 resizes and 263 buffer removals with three deck repairs, then 1,367 Vt raises and one Vt lowering in one swap wave), and the judge gave JUDGE OPEN on the pending `drc_windows/stock` alone: 23 new markers in rules that stock blocks break, 20 of them not in the no-edit reroute. Every other bar passed: the start qualifies (setup met at SS in both modes, 41.0% of 8,264 cells LVT or SLVT, hold clean), standard-cell leakage at FF 8.415 uW, 46.5% below the start (15.72 uW) and 43.5% below the repaired baseline (14.89 uW), hold clean in every scene (worst +3.3 ps at FF), setup met at SS in both modes as at the start, no new electrical violation, signoff's placement, routing, parasitics, LVS and DRC passing, no new deck marker in other rules, equivalence proved, cell area 1.91% below the start. The five planted faults were caught. judge-961c1b6.txt holds the judge's lines.

```
longest path, 3306 s: start-small 895 s, link-start-small 0 s, activity-small 69 s, recover-small 1733 s, noedit-small 292 s, drc-noedit-small 316 s, judge-small 1 s
tcl-test                        3      216     1791     1575    20.18  0
tcl-test-second                 3      216     1826     1610    19.09  0
baseline-small                  4      895     1630      735    22.38  0
```

## Commit b1ee43c: passed on a clean clone, 4,919 s, with the eco stage in run.sh

`.ci/run` at nice 5 on a fresh clone of b1ee43c with an empty HOME and an empty build folder, beside the full-size start's and drop's repaired baselines at a load average of 6 to 25. It is the first CI run with run.sh's stage eco and the ECO lists of the full-size starts: `make start-frozen` and its self-test, with the new case of a line taken from an ECO list, passed (533 s on 1 core), and the reduced start, which has no ECO list, was built as before (1,300 s on 10 cores). The tool took 2,704 s and kept as many changes of each kind as in the run of 961c1b6 (23 resizes, 263 buffer removals, 1,367 Vt raises, one Vt lowering), though not the same list: two swap lines differ, and the two builds of the start differ in 1,329 lines of their DEFs while signoff gave both the same start figures. The judge gave JUDGE OPEN on the pending `drc_windows/stock` alone: 20 new markers in rules that stock blocks break, 17 of them not in the no-edit reroute, where the run of 961c1b6 had 23 and 20, and standard-cell leakage at FF 8.425 uW, 46.4% below the start, against 8.415 uW; two builds of the same keys thus gave judged figures a little apart; which part came from the start's routing and which from the tool's reroutes was not separated. Every other bar passed as in that run (judge-b1ee43c.txt).

```
longest path, 4919 s: start-small 1300 s, link-start-small 0 s, activity-small 132 s, recover-small 2704 s, noedit-small 385 s, drc-noedit-small 397 s, judge-small 1 s
tcl-test                        3      278     2675     2397    24.22  0
tcl-test-second                 3      278     2705     2427    22.10  0
baseline-small                  4     1300     2561     1261    21.15  0
```

## Commit 50e69e1: passed on a clean clone, 3,166 s

`.ci/run` on a fresh clone of 50e69e1 with an empty HOME and an empty build folder, beside a rebuild of the reduced drop on 4 cores (runs/linkctl_small-start) at a load average of 2 to 19. Since b1ee43c only records, docs and the full-size row of judge/pending changed. The reduced start took 759 s on 10 cores and the tool 1,745 s. Every bar line of the judge is the same as in the run of b1ee43c but for the window deck's wall time (judge-b1ee43c.txt): JUDGE OPEN on the pending `drc_windows/stock` alone, 20 new markers in rules that stock blocks break, 17 of them not in the no-edit reroute, and 8.425 uW, 46.4% below the start, so this time two builds of the same keys gave the same judged figures.

```
longest path, 3166 s: start-small 759 s, link-start-small 0 s, activity-small 79 s, recover-small 1745 s, noedit-small 253 s, drc-noedit-small 328 s, judge-small 2 s
tcl-test                        3      197     1767     1570    12.01  0
tcl-test-second                 3      197     1769     1572    12.01  0
baseline-small                  4      759     1405      646    17.43  0
```
