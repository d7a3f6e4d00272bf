# Full-size chain from a clean checkout

## Release 1.1, second attempt: every bar but the stock-rule markers, with the physical changes kept

`make full` ran on a fresh clone of 1382617 with an empty HOME and an empty build folder, started at 00:31 UTC at the start of a session on a machine that had been replaced (build/ and /var/cache came back empty). The clone was fast-forwarded to e3a3591 at 02:08, during the stock flow's detailed route and before the tool's step, so that the tool ran with the repair below M5 (runs/linkctl_small-deck-repair). No commit in between changes an input of the stock flow. Development runs on the reduced and small blocks and a local CI run shared the machine from 00:40 on (load average 4 to 26), so the step times are those of a loaded machine. The run was stopped after the judge and the engine's thread comparison, during the second no-edit reroute, when the session's time ran out.

| step | cores | wall s | note |
|---|---|---|---|
| stock flow | 12 | 6,134 | the frozen start again: 53,362 cells, -32.0 ps at SS, +28.2 ps hold at FF |
| activity | 9 | 131 | |
| start's signoff run, endpoint dumps | 3 | 983, 106 | |
| start's DRC clips | 3 | 2,911 | |
| baseline, its signoff run, dumps | 3 | 4,078, 1,036, 94 | |
| tool | 9 | 7,002 | |
| no-edit reroute | 9 | 1,471 | |
| result's signoff run, dumps | 3 | 1,594, 106 | |
| no-edit run's signoff run, dumps | 12 | 623, 64 | |
| deck on the result's changed windows | 3 | 3,551 | 117 of 169 windows |
| deck on the no-edit layout's windows | 3 | 3,172 | |
| judge | 1 | 9 | JUDGE FAIL on drc_windows/stock |
| engine at eight and one threads | 8 | 143 | the same changes (41.8 s and 100.8 s) |
| second no-edit reroute, noise | | | stopped |

The judge ended 17,919 s (4.98 hours) after the start, along the stock flow, activity, tool, no-edit reroute and the deck on the no-edit layout. `make full` would have exited with a failure, since its judge failed.

**The tool** kept its routed round for the first time at full size: 565 resizes and 3,014 buffer removals with 7,023 Vt raises and 6 Vt lowerings, 43.55% below the start by its own timing. The round rerouted 3,333 nets with no router marker, no new marker of the rule check and none of 741 held clock nets rewired, in 1,157 s. Its comparison found no broken check and ten electrical entries with no change on their pins, instances or nets, every one within the coupling noise bound of 5.96 ps (error_count[13] +3.08 ps and output542/Y +2.86 ps at SS, the pins that gave up the release 1.0 round), so they were kept and reported, and the round became the checkpoint. The swap round made two waves and the final check passed.

The deck found 501 new markers in the rules that stock blocks break, as in the first attempt. The repair below M5 took 81 nets, left 75 of them alone because the round's global route had given them M6 guides (2 of the 81 had M6 at the start), routed 6 again in 816 s and left 491. The first ordinary repair routed 80 nets again beside their held neighbours and stopped after its 8 iterations with one marker, an end-of-line keep-out on M2 between net _06622_ and the special net that carries the held shapes, so it was discarded after 1,269 s and the repairs ended. Both causes are changed since (2c4fdd1: a net keeps its wires only where its start wires went above M5; b5deb19: a marker against the held shapes alone is left to the rule check on the written layout). Neither change has run at full size.

    pass1_round1: deck: 43261 markers of 48 rules in the round's windows, 43182 at the start, 501 new (M1.S.6 11, M4.S.3 8, M4.S.4 2, M4.S.5 252, M5.S.5 18, V1.S.4 23, V5.M6.AUX.2 187), wall 565.7 s
    pass1_round1: the repair below M5 routed 81 nets again beside 0 held nets and 0 keep-outs, 491 new markers of the deck left
    pass1_round1: the deck repair 1 left 1 router markers, 0 open nets and 0 held nets rewired, so it is discarded
    pass1_round1: 3579 changes applied, 0 not applied, 3333 nets rerouted of 3333 changed, 0 markers, 0 new markers of the rule check, 491 new markers of the deck (501 found, 1 repairs), 0 open nets, 0 of 741 held nets rewired, 0 victims held with 0 spacing shapes

**The judge** (judge-e3a3591.txt) passed 30 of its 31 bars:

| bar | result | start | baseline |
|---|---|---|---|
| start qualifies | setup at SS 4.4% of the period, 40.3% LVT or SLVT, hold clean | | |
| standard-cell leakage at FF | 36.02 uW, 43.6% below the start, 38.1% below the baseline | 63.89 uW | 58.18 uW |
| setup at SS, func | WNS -28.7 ps, TNS -606.3 ps, no endpoint that met failing | -32.0 ps, -733.6 ps | |
| setup at SS, lowrate | WNS -28.7 ps, TNS -605.8 ps, no endpoint that met failing | -32.0 ps, -733.2 ps | |
| hold, worst of every scene | +11.8 ps at FF, no failing endpoint | | |
| new slew, capacitance and fanout violations | none | | |
| signoff's placement, routing, parasitics, LVS and DRC | pass | | |
| the flow's deck on the 117 changed windows, other rules | no new marker | | |
| the flow's deck, rules that stock blocks break | **fail**: 507 new, 456 of them not in the no-edit reroute, which has 262 new of its own | | |
| equivalence with the start's netlist | pass | | |
| cell area | 6,378.7 um2, 3.69% below the start | 6,623.2 um2 | |

The 507 new stock-rule markers of the judge's windows are 270 M4.S.5, 175 V5.M6.AUX.2, 23 V1.S.4, 18 M5.S.5, 11 M1.S.6, 8 M4.S.3 and 2 M4.S.4. Release 1.1 is therefore not made (README, known issue 16).

changes-e3a3591.png (generated by `make full-png`, flow/linkctl/changes_png.py) shows the result's placement with the 7,023 Vt raises in green, the 565 downsizes in magenta, the 3,014 removed buffers in black where the start placed them and the 6 Vt lowerings in red. Most removals lie in the left half, under the receive memories.

## Release 1.1, first attempt: stopped in the tool's first deck repair

`make full` ran on a fresh clone of 6ea12ec with an empty HOME and an empty build folder, started at 18:30 UTC at the start of a session. The clone was fast-forwarded to f400e7c at 20:48, before the tool's step began (21:00), and the engine was built again there by hand, so that the tool ran with the deck check and its repair (4b1cd69) and the second signature rule (f400e7c). Neither commit changes an input of the stock flow (`make start-frozen` passed in CI on 96aca1e). Development runs and a local CI run shared the machine from 18:55 on (load average 7 to 35), so the step times are those of a loaded machine. The run was stopped at 22:50, 15,387 s after its start, in the tool's first deck repair.

| step | cores | start s | wall s | note |
|---|---|---|---|---|
| stock flow | 12 | 0 | 8,980 | clock tree 2,239 s, global route with repair and power recovery 4,588 s |
| activity | 9 | 8,980 | 135 | |
| start's signoff run, endpoint dumps | 3 | 8,980 | 1,668, 246 | |
| start's DRC clips | 3 | 8,980 | 4,206 | |
| baseline, its signoff run | 3 | 8,980 | 5,429, 978 | the signoff run was stopped |
| tool | 9 | 9,115 | 6,269 | stopped |

The stock flow rebuilt the frozen start: signoff gives 53,362 placed cells, setup at SS -32.0 ps in both modes and hold +28.2 ps at FF, as in figures-e9bcc35.tsv.

The tool's first routed round applied 3,579 resizes and removals and rerouted their 3,333 nets in 1,970 s, with no router marker, no open net and none of the 741 held clock nets rewired. The rule check took 284 s. The deck check took 823 s on 109 windows in 18 clips and found 501 new markers in the rules that stock blocks break:

    pass1_round1: deck: 43261 markers of 48 rules in the round's windows, 43182 at the start, 501 new (M1.S.6 11, M4.S.3 8, M4.S.4 2, M4.S.5 252, M5.S.5 18, V1.S.4 23, V5.M6.AUX.2 187), wall 813.5 s

The first repair's plan routed 217 nets again beside 130 held nets, with 482 keep-outs planned (8 markers named no rerouted net). Its detailed route went down to 18 violations in its first passes and then held at 18 through 19 iterations of about 2.5 minutes each, and it would have run all 64. The cause found in the plan: the V1.S.4 markers lie at pins of the nets routed again, and the repair put keep-outs on V1 there and cut its shapes back from every pin but those of the nets being routed again, so the router could not reach those pins. The reduced block has no V1 marker, which is why its runs did not show this. The run was stopped, since it could not reach the judge within the session.

The fix (this record's commit) puts no keep-out on the cut below M2, cuts every shape back from every pin, stops a repair's route after 8 iterations and discards a repair whose route is not clean, restoring the round's files from before it. It was run on the reduced block and the small test block only (runs/linkctl_small-deck-repair). At this run's pace the chain to the judge would take well over 5 hours: the first deck check alone took 823 s, and each repair costs a detailed route of the whole block and a deck check of the clips that it changes.

## Release 1.0: make full of e9bcc35

`make full` ran on a fresh clone of e9bcc35 with an empty build folder, started at 20:14 UTC at the start of a session on the 15-core machine with nothing else running. It rebuilt the start with the receive link's entry register, ran the tool and the baseline on it, and judged the result in fresh processes. The judge passed every one of its 31 bars (judge-e9bcc35.txt). The tool had never been run on this start before.

| step | cores | start s | wall s | note |
|---|---|---|---|---|
| engine | 2 | 0 | 20 | |
| stock flow | 12 | 0 | 7,571 | synthesis 51 s, floorplan 6 s, placement 158 s, clock tree and repair 2,093 s, global route, repair and power recovery 3,968 s, detailed route 1,105 s, finish 128 s, GDS 28 s |
| activity | 9 | 7,571 | 125 | |
| start's signoff run, endpoint dumps | 3 | 7,571 | 969, 90 | |
| start's DRC clips | 3 | 7,571 | 2,804 | |
| baseline, its signoff run and dumps | 3 | 7,571 | 3,939, 1,154, 93 | beside the tool |
| tool | 9 | 7,696 | 4,145 | |
| no-edit reroute | 9 | 11,841 | 0 | the result reroutes no net |
| result's signoff run, dumps | 3 | 11,841 | 1,125, 88 | |
| no-edit run's signoff run, dumps | 12 | 11,841 | 556, 46 | |
| deck on the result's changed windows | 3 | 11,841 | 2,712 | 117 of 169 windows |
| judge | 1 | 14,553 | 6 | JUDGE PASS |
| second no-edit reroute | 15 | 14,553 | 0 | failed: the result rerouted no net, so there is no reroute noise to measure |
| noise script, engine at one and eight threads | | | | not run by `make full`, which stops on the failed step; the engine's comparison was run by hand after it |

    longest path, 14559 s: start 7571 s, link-start 0 s, activity 125 s, recover 4145 s, link-result 0 s, drc-windows 2712 s, judge 6 s

The judge ended 14,559 s (4.0 hours) after the start, within the 5-hour aim, and `make full` exited with status 2, because the second no-edit reroute refuses to run when the result has no rerouted net: with no net rerouted there is no reroute noise to measure, and the step fails rather than report a zero. The engine's thread comparison, which `make full` runs after that step, was run by hand in the same clone (`make engine-threads`, below).

**The start** (runs/linkctl-start, figures-e9bcc35.tsv) qualifies: setup at SS misses by 32.0 ps on the rx FIFO's write data (u_rx_fifo.mem[24][108]), 4.4% of the 720 ps rx period, in both modes, with 44 failing endpoints and TNS -733.6 ps in func mode; hold is clean in every scene (+28.2 ps at FF); 21,370 of 53,089 standard cells (40.3%) are LVT or SLVT; 63.89 uW of standard-cell leakage at FF, by the judge's reading of signoff's power check.

**The tool** (report.txt of the run) applied a routed round of 3,579 changes (resizes and buffer removals), rerouted their 3,333 nets with no new marker of the rule check, no open net and none of the 741 held clock nets rewired. The comparison after it found no broken timing check, and four electrical entries with no change on their instances: the output port error_count[13] and its output buffer's output, over the 250 ps slew limit at the start with 324.78 ps and 252.38 ps at SS, came out at 327.86 ps and 255.24 ps in both modes. The port's net was not rerouted; its extracted wire capacitance rose from 20.08 fF to 20.43 fF, coupling from rerouted neighbours. The growth, 3.08 ps, is over the 1% of the limit (2.5 ps) that the round comparison allows an existing violation, and no swap can repair it, so the final check failed on it and the physical set was given up with its checkpoint ("slew limit at error_count[13] in func_slow"), and the swaps were chosen again on the start. The result holds 7,561 Vt raises, 43.7% below the start by the tool's own timing. The checkpoint with the physical set and its swaps would have reached 35.98 uW in the tool's timing against 35.91 uW for the swaps alone, so giving it up cost no leakage here; it cost the area and the physical changes themselves (known issue 17).

**The baseline.** The stock recovery (`repair_timing -recover_power 100`) took its own timing's standard-cell and memory leakage at FF from 1,620.3 uW to 1,610.0 uW and left 3,020 failing setup endpoints (TNS -29,476 ps) and 1,079 pins over the slew limit; the flow's repair steps then met setup in its own timing and left 13 pins over the slew limit (baseline_figures.tsv of the run), and the ECO route took 2,559 s. signoff gives the repaired baseline 58.18 uW of standard-cell leakage at FF, 8.9% below the start, with setup at SS at -17.8 ps.

**The judge** (judge-e9bcc35.txt):

| bar | result | start | baseline |
|---|---|---|---|
| start qualifies | setup at SS 4.4% of the period, 40.3% LVT or SLVT, hold clean | | |
| standard-cell leakage at FF | 36.03 uW, 43.6% below the start, 38.1% below the baseline | 63.89 uW | 58.18 uW |
| setup at SS, func | WNS -30.2 ps, TNS -664.6 ps, no endpoint that met failing | -32.0 ps, -733.6 ps | -17.8 ps |
| setup at SS, lowrate | WNS -30.2 ps, TNS -664.2 ps, no endpoint that met failing | -32.0 ps, -733.2 ps | |
| hold, worst of every scene | +28.2 ps at FF, 0 failing endpoints in four scenes | | |
| new slew, capacitance and fanout violations | none | 11 pins over the slew limit at SS | 13 pins at SS |
| signoff's placement, routing, parasitics, LVS and DRC | pass | | |
| the flow's KLayout deck on the 117 changed windows | no new marker (43,182 markers in those windows, as at the start) | | |
| equivalence with the start's netlist | pass | | |
| cell area | 6,623.2 um2, unchanged | | |

The no-edit run allowed no worsening (the result rerouted no net, so the no-edit reroute is the start itself).

**The engine at one and eight threads** (`make engine-threads`, run by hand after `make full`, on the tool's first export of this start): the same change list at one thread (190.8 s) and at eight (92.1 s).

Since `make full` ran the thread comparison only after the second no-edit reroute, and that step fails when the result reroutes nothing, the comparison now runs first, right after the judge's inputs, and the second reroute after it (tests/full.mk, after e9bcc35). `make full` run again in the same clone with that order found every step up to the judge up to date (304 s in all), ran the thread comparison (the same changes, 79.2 s at eight threads and 204.8 s at one) and then stopped on the second no-edit reroute as before, with status 2.

changes-e9bcc35.png (generated by `make full-png`, flow/linkctl/changes_png.py) shows the result's placement with the 7,561 swapped cells in green.

## make full from fd1ac50, in two invocations

`make full LINKCTL_CORES=10 FULL_RECOVER_CORES=10` ran on a fresh clone of fd1ac50 with an empty HOME and an empty build folder, on the 15-core machine. It was the first run of `make full` as one target and the first rebuild of the full-size start from committed files on a new machine. The first invocation ran beside the reduced block's third attempt (runs/linkctl_small-start) and was stopped for lack of time in the result's signoff run. A second invocation of `make full` in the same clone, the next day, found every finished step up to date and ran the rest. The tool's code (tcl/, engine/, judge/) is the same at fd1ac50 and 6be5d93.

### Steps

| step | wall | cores | invocation |
|---|---|---|---|
| engine | 25 s | 8 | first |
| stock flow (start) | 13,895 s | 10 | first |
| start's signoff run, beside the baseline | 1,096 s | 6 | first |
| baseline (stock power recovery and ECO route) | 4,258 s | 6 | first |
| tool | 6,179 s | 10 | first |
| result's signoff run, beside the no-edit reroute | 1,081 s | 6 | second |
| no-edit reroute | 2,762 s | 6 | second |
| judge (signoff on the no-edit run and the baseline, endpoint dumps), beside the second no-edit reroute | 2,081 s | 6 | second |
| reroute noise, engine at one and eight threads | run by hand after `make full` stopped on the judge's failure | 6, then 8 and 1 | second |

The second invocation shared the machine with the 8-core rebuild and the resumed global route described below. `make full` stops at a failing judge, so `make noise` and `make engine-threads` were run by hand after it in the same clone. The two no-edit reroutes gave identical slacks at every endpoint of the four scenes (noise.txt). On the tool's first export of this start the engine's swap phase kept 5,516 changes on eight threads (228.6 s) and 5,514 on one (412.8 s), so the change sets differ, as they did on the earlier exports.

### The judged result

The judge failed one bar of 22 (judge.txt). signoff's routing check found one corner-spacing violation on M4 between the held clock net clknet_leaf_200_net535_regs and net9782, a net that the tool had merged by removing a buffer (load_slew14881) and that its routed round rerouted. The router reported no violation, the start and the no-edit reroute of the same 1,873 nets pass the check, and the tool's own final check does not measure spacing. Every other bar passed:

| bar | result | start | baseline |
|---|---|---|---|
| standard-cell leakage at FF | 37.57 uW, 28.5% below the start | 52.53 uW | 52.27 uW |
| setup at SS, func | WNS -47.0 ps, TNS -1,421.4 ps, no endpoint that met at the start failing | -51.1 ps, -1,677.5 ps | -52.0 ps |
| setup at SS, lowrate | WNS -47.0 ps, TNS -692.4 ps | -51.1 ps, -730.7 ps | -52.0 ps |
| hold, worst of every scene | +12.2 ps at FF | +24.7 ps at FF | +24.7 ps at FF |
| new slew, capacitance and fanout violations | none | | 249 pins over the slew limit at SS |
| LVS of the written GDS | pass | pass | pass |
| cell area | 6,036.7 um2 (-1.74%) | 6,143.8 um2 | not compared |

This is the first full-size tool result whose GDS passed signoff's LVS in a judge run. The start is a rebuild that the tool was never tuned on, and it does not qualify as a start (below). The stock power recovery of the baseline saved 0.5% on it.

## A rebuild on 8 cores from 6be5d93

`make full` (8 cores by default) was started on a fresh clone of 6be5d93 with an empty build folder, beside testbench and mutant runs on up to 4 cores for its first hour. The stock flow's placement (3_place.odb) and tree (4_cts.odb) came out byte-identical to the 10-core run's, and after global route the instances, their cells and locations, and the route guides were identical. Repair at global route reached -23.51 ps (TNS -350.8 ps) and power recovery left -59.22 ps, the same figures as the 10-core run. The run was stopped in detailed routing, because its start was by then shown to be the 10-core start and the chain could not finish within the session. Step times: synthesis 119 s, floorplan 17 s, placement 404 s, clock tree and repair 2,994 s, global route and repair 5,409 s.

The core count therefore does not change the stock flow's result, and the 8-core rule in `make start` is not what sets the start.

## Why the rebuilt start misses setup

The frozen start was built in two invocations, the second resumed at global route, while `make start` runs every stage in one OpenROAD session. ORFS's global-route script reads 4_cts.odb and the SDC that the tree stage wrote only when no design is loaded, so a resumed session times the tree stage's written constraints and layer settings, and a single session carries on with the state that the tree stage's hook left.

To test this, the 10-core run's stages up to the tree were copied to a scratch build folder and the flow was run from global route in a session of its own (8 cores, beside the runs above):

| figure | one session (rebuilt start) | global route resumed | frozen start |
|---|---|---|---|
| after setup and hold repair at global route | -23.51 ps, TNS -350.8 ps | -24.40 ps, TNS -258.0 ps | -24.4 ps |
| after power recovery | -59.22 ps, TNS -6,683 ps | -24.38 ps, TNS -5,171 ps | -24.4 ps |
| setup at SS after routing (signoff) | -51.1 ps, 89 endpoints | -8.0 ps, 11 endpoints, TNS -44.4 ps | -8.0 ps, 11 endpoints, TNS -44.4 ps |

Power recovery in the single session took 36 ps from the worst path. In the resumed session it kept the worst slack where repair had left it, as in the frozen start's run. The resumed layout is the frozen start again: signoff's timing, layout and LVS checks on it gave every figure of runs/linkctl-start/figures.tsv unchanged (51.21 uW at FF, 48,369 cells with 30,591 RVT, 11,735 LVT and 6,043 SLVT, 6,147.37 um2, hold +16.8 ps at FF), with the stock flow's stages from global route taking 10,931 s beside the other runs.

`flow/linkctl/run.sh` now runs the stages up to the tree in one session and global route onward in a second, as the frozen start was built. The reduced block run so (3 cores, beside the full-size runs) met setup at SS by 1.5 ps, against 5.6 ps in one session, with 13.44 uW of standard-cell leakage at FF against 13.64 uW. No full-size `make start` has yet run end to end with the change, and the tool's result above comes from the single-session start.

## Critical path

The chain's critical path is the stock flow, the start's signoff run, the tool, the no-edit reroute beside the result's signoff run, and the judge beside the second no-edit reroute, then the noise script and the engine at one and eight threads. The baseline runs beside the start's signoff run and the tool, and is shorter than both together.

| step | this run | earlier runs |
|---|---|---|
| stock flow | 13,895 s (10 cores) | 8,029 s (8 cores, two invocations) |
| start's signoff run | 1,096 s | about 16 minutes |
| tool | 6,179 s | 3,469 s and 4,122 s (10 cores) |
| no-edit reroute beside the result's signoff run | 2,762 s | about 40 minutes |
| judge beside the second no-edit reroute | 2,081 s | about 30 minutes |
| noise, engine threads | not run | about 10 minutes |

On this run's figures the chain takes 26,013 s (7.2 hours) to the judge, more than a session leaves for it, so `make full` must resume across sessions, which it can only where the build folder survives. The stock flow is over half of it, and its clock tree and global route stages on this machine took about twice as long as the frozen start's (2,866 s and 6,996 s against 1,541 s and 4,376 s) on a loaded machine and on a lightly loaded one.

## make full from 45dc60c, stopped in the stock flow

`make full` (the step graph of tests/full.mk, 12 cores for the stock flow) was started on a fresh clone of 45dc60c with an empty build folder, to be the release run. It shared the machine with a second full-size stock flow and a CI run, and from its second hour ran at nice 19, at a load average of 13 to 28. Stage times of its stock flow: synthesis 91 s, floorplan 16 s, placement 615 s, clock tree and repair 7,790 s (repair_timing 7,669 s: setup repair on 567 endpoints from -101.7 ps through its 2,000 iterations to -17.7 ps on 10 endpoints, then hold repair on 2,510 endpoints with 3,177 buffers, stopped at +23.9 ps against its 30 ps margin). Its 3_place.odb, 4_cts.odb and 4_cts.sdc were byte-identical to those of the rebuild at 2b4ea81 (runs/linkctl-start), so the stock flow gives the same start to the tree whatever the load. It was in global route's repair when the session stopped, which ended it.

The other full-size stock flow, resumed from that rebuild's tree stage, took 10,685 s from global route to the GDS beside it (repair at global route 6,656 s, power recovery 920 s, detailed routing 2,189 s, finishing 281 s, GDS 53 s); it was stopped with the session in the tool's step, before any signoff figure of the new start was read.

On those times the stock flow alone comes to about 18,500 s (5.1 hours) at that load, and with the tool, the no-edit reroute, their signoff runs and the judge, about 8 hours, over what a session leaves. This was the second attempt at the 5-hour aim for `make full`, after the 7.2-hour run of fd1ac50 above; its cause is the load on the single-threaded resizer stages and the longer setup repair of the start with the 720 ps crossing bounds.

## make full from ce67e4e, on a rebuilt start that does not qualify

`make full` ran on a fresh clone of ce67e4e with an empty build folder, started at 14:08 UTC on a machine with nothing else running. From 16:25, about 2.3 hours in, other work ran beside it (a second full-size stock flow on 4 cores, two CI runs and signoff's function checks, at a load average of 10 to 27), so the step times after the stock flow are those of a shared machine. The chain ended after 14,135 s (3.9 hours) with its judge not run, because the baseline step had failed. The baseline was then fixed (f2cec83), its three steps run by hand in the same clone with the fixed flow/baseline.tcl, and the judge run by hand after them. So this is not one clean run, and the judge's verdict is on a start that does not qualify.

| step | cores | start s | wall s | note |
|---|---|---|---|---|
| stock flow | 12 | 0 | 7,139 | idle machine: synthesis 41 s, placement 159 s, clock tree and repair 2,968 s, global route and repair 2,995 s, detailed route 800 s |
| activity | 9 | 7,139 | 141 | |
| start's signoff run, endpoint dumps | 3 | 7,139 | 721, 95 | |
| start's DRC clips | 3 | 7,139 | 3,000 | |
| tool | 9 | 7,280 | 3,651 | |
| baseline | 3 | 7,139 | 649 | failed in its repair (GRT-0703) |
| no-edit reroute | 9 | 10,931 | 0 | the result reroutes no net |
| result's signoff run, dumps | 3 | 10,931 | 1,258, 113 | |
| no-edit run's signoff run, dumps | 12 | 10,931 | 632, 58 | |
| deck on the result's windows | 3 | 10,931 | 3,203 | 111 windows, 18 clips |
| baseline, its signoff run and dumps, by hand | 3 | 10,797 | 3,043, 891, 77 | f2cec83's flow/baseline.tcl |
| judge, by hand | 1 | | 5 | |
| engine at one and eight threads, by hand | 8, 1 | | 125, 171 | |

    longest path, 14134 s: start 7139 s, link-start 0 s, activity 141 s, recover 3651 s, link-result 0 s, drc-windows 3203 s

Had the baseline run as its step, it would have ended at about 11,000 s with its signoff run, off the longest path, and the judge would have ended at about 14,140 s (3.9 hours). The second no-edit reroute and the noise script were not run; the engine's thread comparison took 5 minutes.

**The start.** The stock flow rebuilt the start with the crossings at the lesser func period in 7,139 s (runs/linkctl-start, figures-ce67e4e.tsv). It misses setup at SS in func mode by 49.4 ps on the receive buffer memories' inputs, 6.2% of the 800 ps core period, and the judge's first bar stops on it by name.

**The tool.** Its routed round applied 986 changes and rerouted their 981 nets; the rule check after the round (287.5 s) found no new marker, and no held clock net was rewired. The comparison then found the output port out_data[88], over its 250 ps slew limit at the start with 262.60 ps, at 262.74 ps with no change on its net. The comparison held an existing violation to 0.01, so it was a broken check that no swap could repair, and the whole physical set was given up and the swaps chosen again on the start (report.txt: "slew limit at out_data[88] in func_slow"). The result is 3,347 Vt raises, 23.06% below the start by the tool's own timing. The comparison now allows an existing violation 1% of its limit (26a8e74, test electrical_noise).

**The baseline.** `make full`'s baseline step failed in the flow's repair_timing after the stock recovery: it removed a buffer, found no global-route segment at the buffer's pin to merge, and stopped with GRT-0703. The reduced start's baseline runs the same repair and had never stopped so. Ending and restarting incremental global routing before the repair (c6a3dda) did not help, and a global route of every net with global-route parasitics (c23c502) stopped with RSZ-0074 instead. The baseline's repair now skips buffer removal and keeps every other move (f2cec83), and so ran through: the stock recovery saved 0.5 uW of 53.0 uW (leaving 426 pins over the slew limit in its own timing), and the repair then added it back.

**The judge** (judge-ce67e4e.txt) failed one bar of 31, the start's qualification, and passed every other:

| bar | result | start | baseline |
|---|---|---|---|
| standard-cell leakage at FF | 40.74 uW, 23.0% below the start | 52.93 uW | 53.03 uW |
| setup at SS, func | WNS -49.1 ps, TNS -2,685.2 ps, no endpoint that met failing | -49.4 ps, -2,804.1 ps | |
| setup at SS, lowrate | WNS -30.6 ps, TNS -1,269.4 ps | -31.1 ps, -1,359.7 ps | |
| hold, worst of every scene | +24.2 ps at FF | | |
| new slew, capacitance and fanout violations | none | | |
| signoff's placement, routing, parasitics, LVS and DRC | pass | | |
| the flow's deck on the 111 changed windows | no new marker | | |
| equivalence with the start's netlist | pass | | |
| cell area | 6,154.7 um2, unchanged | | |

This is the first full-size result that the judge's DRC, window-deck and equivalence bars have measured, and the first full-size run of the rule check after a routed round, the clock wires held on a special net and the thread-independent commits. On the tool's first export of this start the engine's swap phase gave the same change list at one and eight threads (125.2 s and 170.7 s).

changes-ce67e4e.png (generated by `make full-png`, flow/linkctl/changes_png.py) shows the result's placement with the 3,347 swapped cells in green.
