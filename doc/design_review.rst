Design review
=============

The plan was reviewed by working concrete cases through it: normal runs, limits, errors and mode changes, and the budgets. Each row gives the failing case, its severity, the fix that the plan and the specification now carry, and the test or run that covers it. A row whose cover is marked *open* has its fix written but not yet shown by a run; the README lists it among the known issues.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Taps, fillers and decaps have LEF views and no Liberty, so a check that asks every instance for Liberty stops every run.
     - critical
     - Liberty is required only of instances with signal pins. Physical-only cells are flagged ``physical`` in the export and left out of the leakage sum.
     - tcl/tests/bad_inputs.tcl: the small block's start with taps and fillers passes, and a corner without a Liberty view, an unmatched SDC name, an unrouted block and a stale SPEF each stop with one message and leave the database unchanged. The reduced linkctl's start passes the check (runs/linkctl_small-recover).
   * - R2
     - The applier edited and legalized before ``global_route -start_incremental``. The router then had no dirty nets and detailed routing left opens.
     - critical
     - ``-start_incremental`` before any edit, then the ECO order of the physical round.
     - tcl/tests/recover_tiny.tcl: 106 of 106 changed nets rerouted, no marker, no open. The reduced run rerouted 203 of 203 with no marker (runs/linkctl_small-recover). signoff's routing check on a kept physical round is *open*: the reduced run's round was reverted.
   * - R3
     - extract_parasitics in the editing session drops the router's patches from the database that is later written.
     - critical
     - The database, DEF and GDS are written right after detailed routing, and only a saved copy is extracted, in a separate process, in the export too.
     - tcl/tests/recover_tiny.tcl: outputs written before extraction, which runs in its own process, and the final DEF keeps every net's wiring. signoff's routing check passed on the reduced result (judge bar signoff/routing).
   * - R4
     - NOR2x1_ASAP7_75t_SL averages 4,949 pW at FF but 1,281 pW with both inputs high. An engine that books the average reports savings that the judge does not see.
     - major
     - Each input pin's duty is exported from the workload's activity, and the engine weights the Liberty states as OpenSTA does.
     - engine.cell_leakage and engine.leakage_total against OpenSTA; e2e-leakage-small: the engine's start leakage is 0.003% under signoff's on the reduced linkctl (runs/linkctl_small-recover).
   * - R5
     - An endpoint at +4 ps setup, or an SRAM input at +2 ps hold, is below the 10 ps and 5 ps margins at the start, so relaxation has no feasible point and restore never ends.
     - critical
     - Each endpoint's floor is the lesser of its start slack and the margin. Restore stops when its cone has nothing left to undo. Every pin also keeps the lesser of its own slack and the margin (path floors), so a side path into an endpoint that fails at the start is not slowed to that endpoint's negative floor, and checks that the reroute left below their floor are repaired first and keep what the repair gained.
     - engine.floors: the engine ends, keeps the free cone's savings and leaves the +4.01 ps setup and +2.01 ps hold endpoints alone. engine.path_floors: a +2.9 ps side path into a -5.0 ps endpoint is left alone and a +40 ps path is slowed to the margin and no further. engine.obligations: a repair refused by the pin bounds is kept when every endpoint holds, refused when another failing endpoint would drop, and not spent by the raises that follow.
   * - R6
     - The ECO route moves a clock trunk and a synchronizer's hold goes from +3 to -1 ps with no change on the path. The only repairs were speed-ups.
     - critical
     - Clock nets are held out of the reroute by fixing their wires for the detailed route, with their shapes also on a special net so that the router keeps its spacing to them (F1), and their wiring and every clock pin's arrival are compared with the start. A broken check is traced against every net whose wiring differs. Hold is repaired by a Vt raise or a downsize in the swap round. A final state that was not routed, extracted and timed is never written.
     - tcl/tests/clock_wires.tcl: a routed round on the small test block leaves every clock net's wiring as it was (it rewired 15 before the fix). tcl/tests/attribution.tcl (hand-written exports): a hold miss whose path carries only a rerouted clock net becomes a swap-round obligation. Coupling from rerouted neighbours still moves clock arrivals, up to 1.7 ps in the reduced run (runs/linkctl_small-clockwires). tcl/tests/hold_disturbed.tcl (``make tcl-fixtures``, small test block): the hold check at a1[1] is brought to +1.0 ps at func_fast by its own clock uncertainty, and the engine refuses each of the three buffers before it (no_slack, within the route margin). The removal of hold212 is then added to the physical set, as an estimate that missed would add it. After the reroute the check reads -10.7 ps, the round reverts the removal with the check named, the second round is clean, and the result holds by +1.0 ps in every scene. With the hold checks left out of the tool's comparison the fixture fails, and the result ships the check at -10.7 ps. A hold check broken with no change next to its path, which goes to the swap round, is not shown on a real layout: checks with no change in their fan-in moved by 0.08 ps at most in the small block's routed round.
   * - R7
     - A buffer removal leaves a driver at 44 fF against a 46.08 fF limit and the reroute adds 3.5 fF, or the router leaves markers. Only endpoint slack was compared.
     - critical
     - After each route, no new marker and no open net. Electrical limits are compared at every pin. Physical changes keep 10% below each limit.
     - tcl/tests/attribution.tcl: a capacitance miss reverts the removal that merged its net; route markers and opens are checked after each route in recover_tiny. tcl/tests/cap_limit.tcl (``make tcl-fixtures``): the small block's Liberty limits (46 fF and more) are beyond its nets, so its SDC sets a design limit of 12.41 fF, 1 fF above the 11.41 fF net that removing place146 merges onto a1[7]/QN. The engine removes place146 with no margin and refuses it with the 10% margin (electrical), and the tool's run leaves it in place with no new violation. With the engine given no margin the fixture fails. With no margin the round removes it and the reroute leaves a1[7]/QN at 11.3 fF, so a removal that the reroute pushes over its limit is not shown on a real layout. The fixture found that a limit moved by the reroute with no change on the pin's nets (place152/Y, already over the limit at the start, 23.22 to 23.27 fF) was handed to the swap round as an obligation, which the engine rejected, and the run stopped. Only timing checks are handed over now, and such a round fails the final check, so the swaps are chosen again on the start. tcl/tests/pin_blockage.tcl (``make tcl-fixtures``): an M1 and V1 blockage is laid over pin B of NAND2x1_ASAP7_75t_SL, the master that the engine's resize of _0848_ takes, clear of the start's wiring, so the start checks clean. detailed_route leaves one V1 short on the blocked pin after all of its iterations (49 minutes on the small block beside other work), and the route check finds the marker. The marker is not traced to a net, so all 78 changes of the round are reverted with it (the reroute left 1 markers), not only the resize. The result has no new marker in a fresh check_drc and no open net. With every routed round taken as clean the fixture fails, and the result ships the resize with a V1 cut short on its pin. With an M1 blockage alone the router lands a via on the pin through it, and neither the router nor check_drc reports a marker.
   * - R8
     - The rx-to-core FIFO's read mux carries a core arrival at +50 ps and an rx arrival under a set_max_delay at +100 ps. A Vt raise adds 110 ps to the rx path, which one merged arrival per pin does not see.
     - major
     - The export and the timer keep one arrival for each launch clock and each max-delay exception (a tag). A path with no launch clock, a reset port that only a set_max_delay bounds, has the tag ``unclocked`` with its exception.
     - engine.timer_two_clock: a swap on the clk_rx side that takes a max-delay check from +8.05 to -4.55 ps is rejected, and the clk_core swaps are kept. engine.unclocked: raises that take a reset port's unclocked max-delay check from +0.95 to -2.92 or -2.59 ps are refused, and the clocked swaps are kept. tcl/tests/unclocked.tcl: the small block's 48 reset checks bounded from the port are exported, and the comparison breaks the one that a bound 5 ps tighter fails. The reduced linkctl start's export has the 16 reset synchronizer checks in every scene, +472.6 ps at func_slow.
   * - R9
     - A buffer 30 um from its driver drives 20 loads over 40 um. After removal the driver's 969 ohm segment carries the whole tree, about 26 ps against an estimate of 5.
     - major
     - The removal estimate puts the driver-to-buffer wire, read from the SPEF, in series with the buffer's tree.
     - engine.removal: the estimate includes the series wire (47 ps predicted against 11.6 ps from OpenSTA, pessimistic). The early side was optimistic in the reduced run (two hold buffers in series, +8.9 ps predicted, -1.0 ps after reroute), so the late and early sides are now estimated apart (tool specification, Engine), with engine.removal_hold, removal_chain, removal_side_load, removal_electrical and removal_median. Replayed on the full-size trial's routed round, the present estimate predicts all 234 checks that the round broke below zero (runs/linkctl-trial). Its late error on checks near the floor is 8.1 ps at the 99.9th percentile.
   * - R10
     - remove_buffers skips buffers between two port nets with a warning, and an unmatched list becomes empty, which strips every buffer, the clock tree too.
     - major
     - Each name is resolved to an instance first and the run stops on a miss. Removed instances are checked to be gone. Inverter pairs are removed by reconnection.
     - tcl/tests/edits.tcl: an inverter pair and a hold buffer are removed, a buffer between two port nets stays with its reason, and a misspelt name stops the edit with the fixture unchanged. remove_buffers is not used (GRT-0703 inside the incremental window).
   * - R11
     - A line that swaps ``_18342_`` applies after resynthesis to an unrelated gate that took the name.
     - major
     - Each line carries a signature of the instance's family and bounding registers, macro pins and ports, a register named by its instance. Replay matches by signature, with the name as tie-breaker, and skips with a reason.
     - tcl/tests/replay.tcl: replay on the start gives the output netlist exactly; on a drop with 751 renamed gates no line lands on an instance with another signature. engine.signatures: a register whose output net is renamed keeps every signature, which the first rule failed. runs/linkctl-drop-signatures: on the drop's netlist after global route, the first rule's numbered output nets landed 560 of its 609 matched lines on cells with other registers, and rule 2 matches 2,017 of the 11,140 released lines. Replay of the resynthesized linkctl drop in a run is *open* (second release).
   * - R12
     - At a start with WNS -20 ps, a side path slowed to its start slack is moved a few ps more by the reroute, and rounds of speed-up repairs cost more leakage than was saved.
     - critical
     - Resizes and removals need the route margin. Cones of endpoints that fail at the start or sit below the route margin get swaps only. Repairs are area-checked.
     - The no-edit reroute of the third full-size run's 1,823 nets ran twice, under router seeds 1 and 2 (``make noise``, runs/linkctl-recover): the two gave the same slack at every endpoint of every scene, so a reroute of a given net list is repeatable and its noise is the difference from the start's route. Against the start the no-edit reroute moved setup slacks by up to 15.8 ps (12.9 ps at the 99.9th percentile) and hold by up to 3.8 ps, WNS by 0.3 ps and TNS by 1.4 ps at SS, with no endpoint changing sign. That run did not hold the clock wires, which the tool and its no-edit reroute now do. The reroute noise on checks with no change in their fan-in, from the routed rounds' exports, was 1.6 to 2.8 ps late and 1.8 to 3.7 ps early at the 99.9th percentile (tool specification, Margins). The reduced run's baseline broke 23 endpoints that its own no-edit reroute did not, which points at the stock power recovery and not at router noise.
   * - R13
     - Two passes with export, engine and several routed rounds take more than two hours.
     - major
     - Swaps need no reroute. At most two routed rounds a pass. A 2.5-hour budget for the whole run.
     - The full-size runs logged every step (runs/linkctl-recover). With path floors the swap waves stopped breaking checks, and the third and fourth runs ended after one wave and one final check in 3,061 s and 3,469 s on 10 cores beside other work, within the 2.5-hour budget. One routed round takes 25 to 30 minutes with its export and comparison, and each swap wave or final check about 8 to 9 minutes. The engine took 36 to 51 s (physical) and 84 to 97 s (swap) on 10 threads, at most 3.3 GB. ``make engine-threads`` on the fifth run's export: the swap phase took 89.1 s on eight threads and 237.2 s on one.
   * - R14
     - ``make full`` and the netlist drop in series take about seven hours, and large engines crowd two chains.
     - critical
     - The released change list is committed as a test input with its generator. The start's sign-off runs beside the tool. The engine's memory budget is 4 GB.
     - *open*: ``make full`` ran as one target from a clean checkout of fd1ac50 on 10 cores, in two invocations a day apart, and reached the judge (runs/linkctl-release): stock flow 13,895 s, start's signoff run 1,096 s beside the baseline, tool 6,179 s, no-edit reroute 2,762 s beside the result's signoff run, judge 2,081 s beside the second no-edit reroute. The critical path is these five steps, 26,013 s (7.2 hours) to the judge, so a release run resumes across sessions. The judge failed one bar of 22, one corner-spacing violation of the routed round, and passed leakage (28.5% below the start) and every timing bar. A rebuild on 8 cores from 6be5d93 was identical through global route, and the rebuilt start's 51.1 ps setup miss came from running global route in the tree stage's session. Global route resumed in a session of its own rebuilt the frozen start with every figure unchanged, and ``make start`` now runs it so. The netlist drop and the committed change list are not built. ``make full`` is now a graph of steps (tests/full.mk) that starts the tool after a run of signoff's power check alone, runs the baseline, the start's signoff run and the start's DRC clips beside the tool, and prints each step's wall time and cores. ``make full`` of e9bcc35, from a clean checkout on an otherwise idle machine, reached its judge's verdict in 14,559 s (4.0 hours: stock flow 7,571 s, activity 125 s, tool 4,145 s, deck on the changed windows 2,712 s on the longest path) and the judge passed every bar; it then stopped on the second no-edit reroute, which has nothing to measure when the result reroutes no net (runs/linkctl-release). With physical changes kept, the no-edit reroute and its signoff run join the path, which has not been timed. The netlist drop and the committed change list are not built, so the row stays open.
   * - R15
     - The reduced block with two memories, three clocks and CRC-32 takes 16 to 26 minutes through flow, tool and sign-off before any planted fault.
     - major
     - The reduced configuration is sized so that its stock flow takes six minutes or less. CI makes one pass with one routed round. The flow-settings fault is planted where a check catches it without a new stock run.
     - *open*: CI prints each step's wall time. Clean-clone runs took 3,232 s and 2,640 s beside full-size runs (runs/ci), against the 20-minute aim, because the reduced stock flow takes 17 to 19 minutes (6 planned). Three attempts missed the six minutes (runs/linkctl_small-start): the sizing, the parameters at their floor with 10 cores, and 16-bit paths, which cut the cells by 26% but not the flow's time, so the block kept its 32-bit paths. The resizer on one thread and detailed routing set the time. The chain gets the machine's 15 cores, and the judge's no-edit reroute runs beside the result's signoff run. ``make test`` is now a graph of steps with its own cores (tests/tests.mk), and its first run, on 52ce3f3 beside a full-size stock flow at a load average of 9 to 25, passed in 4,292 s, 2,484 s of it the reduced stock flow (runs/ci).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After the swap round an endpoint sits at 2 ps. The physical round's reroute moves it to -3 ps, its swaps are reverted, the second reroute breaks another endpoint at 2 ps, and the run writes no block although the swap round had left a clean one.
     - critical
     - The physical round comes first. Swaps are chosen again from the rerouted state and applied last on the final extracted wires, where the timing is exact and no reroute follows. Each clean routed round is a checkpoint, and a failed round falls back to the last one.
     - The run order is built: tcl/tests/recover_tiny.tcl, and the reduced run, whose blamed routed round fell back to the start while 1,505 swaps chosen afterwards were kept (runs/linkctl_small-recover).
   * - S2
     - A tx reset alone returns the read pointer of the core-to-tx FIFO to 0 while the write pointer stays at 5, and tx sends five stale words again.
     - major
     - A single reset clears both sides of every FIFO that touches its domain through a synchronized handshake, and the ports behind it stay not ready until both sides are clear.
     - Each FIFO half is held in reset by both domains' resets (linkctl specification, Resets). The bench runs tx_reset, rx_reset and core_reset each alone in mid-traffic, with an access in the first cycle after release.
   * - S3
     - After resynthesis the gate ``_20417_`` is renumbered ``_20418_``, and a replay by name skips most lines although their gates still exist.
     - major
     - Replay matches by signature where it is unique among instances of the master, and uses the name only to break ties. A normal engine pass follows on the replayed block, with floors from the drop's own start.
     - tcl/tests/replay.tcl matches by signature with the name as tie-breaker. The engine pass after a replay on a new drop is *open* (second release).
   * - S4
     - In the lowrate mode the ports are timed to an internal divided clock. The user sees valid and ready for two cycles of the undivided clock and counts two transfers where the block takes one.
     - major
     - The block brings out the phase of the divided clock, the ports are constrained against it, and the testbench decides transfers from that port alone.
     - core_clk_out is a port (linkctl specification, Core boundary timing); the bench's lowrate run decides transfers from it alone, with one-cycle valid pulses on and off its edge. The mode constraints time every core port from core_clk_out, and signoff's sdc check refuses core-port budgets counted from the registers' mean arrival (the fault mean_arrival_ports of signoff/linkctl_small.toml). The first reduced start built with them (local CI run of d028c79) missed hold at FF by up to 19.7 ps on the replay memory's address from in_valid; with the reduced configurations' setup repair to 40 ps at global route, the start of a7fbace meets hold (+8.4 ps at FF) and setup within 1.3% of the period at SS (runs/linkctl_small-start).
   * - S5
     - Greedy recovery removes a hold cell, raises a gate's Vt and removes a second hold cell, each step legal in sequence. The swap round reverts the Vt raise, the physical set is not recomputed, and both hold cells go, leaving hold at -6 ps after a full reroute.
     - critical
     - The two sets are chosen in sequence. The physical set is chosen, applied and rerouted first, and the swap set is chosen from a new export of the state that the reroute left.
     - The two sets are chosen in sequence: the reduced run chose its swap set from the export of the routed round (runs/linkctl_small-recover).

Third review
------------

The changed run order (physical round first, swaps chosen again and applied last on the final wires, checkpoints and fall-back) and replay by signature were reviewed again by working cases through the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The start misses setup at func_slow with WNS -8.0 ps at endpoint E. A raise in E's cone is predicted to leave E at -8.0 ps, and the swap round times it at -9.9 ps. The final check allowed a check that failed at the start, and each scene's WNS and TNS, the 3 ps noise band, so the state was kept, while the judge allows only the no-edit run's own change and fails the WNS bar.
     - critical
     - The band covers only reroute moves on paths that nothing changed. A failing check that lost no more than the band is traced, and a swap, or a physical change that the checkpoint carries, on its path makes it broken. A scene's WNS and TNS may fall only as far as the untouched checks within the band explain, and never by more than the band.
     - tcl/tests/noise_band.tcl: the 1.9 ps loss to a swap is blamed on the swap and fails the WNS and TNS, the same loss off every changed path is noise, a checkpoint's resize on the path leaves it unexplained, and two untouched checks that lose 2 ps each fail the TNS. The comparison of the earlier final check passes the swapped case with no broken check and no figure.
   * - T2
     - A round is kept as a checkpoint while a check that coupling broke is left to the swaps as an obligation. If the final check then fails three times on paths with swaps, the run falls back to the checkpoint without swaps, which still holds the broken check.
     - critical as written, already handled
     - Every state that the run falls back to is final-checked before it is written. A checkpoint with an unmet obligation fails on a path with no swap, so its physical set is given up and the run ends on the start with swaps chosen again. The specification now says so (One run, step 8).
     - tcl/tests/fallback.tcl: a routed checkpoint of the engine's physical set on the small block, with unrecorded raises that break a setup check it cannot repair, ends on the start's own swaps with none of the checkpoint's 77 physical changes and the check met.
   * - T3
     - Hold buffer hold41 drives port buffer output12 to port tx_valid, both BUFx2_ASAP7_75t_R with one signature. The run removes hold41. On a drop whose flow adds no hold buffer there, output12 is the only instance with that signature, so replay removes the port's own buffer and reports hold41 as replayed.
     - major
     - The engine counts the instances that share each signature, and each line of the change list records with ``-unique`` whether its own was unique in the netlist that the change was chosen on. A line that was not unique applies only where its name matches as well. Before a line applies, its target's exclusions (dont-touch, clock, macro pin, port buffer, allowed masters) are taken again from the replayed netlist's own export and the engine's reading of it, and the second inverter of a pair is found there.
     - tcl/tests/replay.tcl: the pair, written as a change list, is skipped as ``not_unique``, and as ``port_buffer`` when recorded unique. The matching before the fix applied the same line to output12. On the small block's renamed drop, a removal line with a port buffer's signature is skipped both ways and the port buffer stays, and a swap line that lands on a clock buffer is skipped as ``clock``. engine.signatures checks the counts and the fixed reasons.
   * - T4
     - Round 2 reverted five of round 1's changes, and the swaps were checked on round 2's wires. A replay that applies every line and routes once leaves those nets on their start wires, a check beside one falls from +0.6 to -1.4 ps, and the trace reverts an innocent resize.
     - major
     - Replay goes in the order of the run. The physical lines go through the physical rounds from the start. The swap lines are matched on the kept round's export and go through the run's own swap round, with its waves on that round's extracted wires and then the final check. A kept round that fails the final check on a path with no swap gives way to the swaps on the start, as in a run. Replay already routed the physical lines before the swaps, but sent the swaps straight to a final check of its own, with one retry and no fall-back.
     - tcl/tests/replay.tcl: a run on the small block with a hold route margin of -30 ps, whose first round breaks 125 checks and reverts 61 changes and whose second round is kept with 99 physical changes, is replayed on the start. The replay gives the run's netlist, all 1,893 components and 963 nets of the run's DEF unchanged, and the same final figures, and its final check passes. The same comparison finds 196 nets in which the run differs from the start. Replay as it was before the fix reproduced this run just as exactly, so the test guards the order and has not been seen to fail on it.
   * - T5
     - A synchronizer hold check with no cell on its path fails the final check because coupling moved its capture clock. The physical set is given up, and each of its changes could only be reported as ``reverted``, which claims that it broke a check after reroute.
     - minor
     - Changes given up with their checkpoint get the reason ``given_up``, whose detail names the failing check, and the report names it once for the pass.
     - tcl/tests/fallback.tcl: every physical change of the given-up checkpoint that the start's swaps do not change again (62 of 77) has the reason ``given_up`` naming a broken check, and the report names it.

Fourth review: the second release
---------------------------------

One reviewer, given the requirements, the plan with its section on the second release, the tool specification and the known issues, worked cases through it by reading. Five findings, all taken into the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - A slew victim driven by a register, an SRAM, a clock buffer or an SLVT cell, and any capacitance victim, cannot be repaired by a Vt lowering of its driver, so the physical set is given up as in release 1.0.
     - major
     - An existing violation on a pin whose instance, net and driver carry no change may grow by the coupling noise measured on a no-edit reroute (``-coupling_slew``, ``-coupling_cap``), and is reported. A victim that the engine's repair prediction leaves unmet goes to the coupling fix in the next round.
     - tcl/tests/victim_register.tcl: a victim on a register's output, planted after the first round, is sorted to the coupling fix (``driver_register``) and the second round, which holds its wires, is kept. tcl/tests/victim_noise.tcl: growth within ``-coupling_slew`` is kept and reported in report.txt, and the round is not given up. tcl/tests/victim_port_buffer.tcl: a port buffer's slew victim is repaired by a ``vt_lower`` naming it, and the buffer stays. Each fails on the code of e312616. engine tests victims_*: the repair, its reasons and ``--repair-only``. runs/linkctl-coupling-noise: 5.96 ps and 0.76 fF on the no-edit reroute of the full-size round's 3,333 nets, the defaults; runs/linkctl_small-coupling-noise: 3.54 ps and 0.32 fF on the reduced block. A full-size run with the fix is *open*.
   * - U2
     - Aggressors were to be read from the SPEF's coupling entries, but OpenRCX folds every coupling under its threshold into ground capacitance, so the release victim, which gained 0.35 fF from many small couplings, would show none.
     - major
     - Aggressors are the rerouted nets with a wire segment that the start's DEF does not have, within two track pitches of a victim wire on its layer or crossing it on the layer above or below.
     - tcl/tests/victim_aggressors.tcl: wires added beside and across two victims on a copy of the small block, extracted by the tool's own job, give a victim that grows with no SPEF coupling to any added piece, and the search names exactly the crossing nets; it fails on the code of e312616, and with a search that reads the SPEF's coupling entries. That run also showed OpenRCX naming same-layer couplings of 0.03 and 0.004 fF and grounding only the crossings. runs/tiny-coupling-victims: 12 aggressor nets found in the layout for a planted victim. No real victim of this kind has been seen on either test block.
   * - U3
     - Victims that the swaps could not meet were known only after the last routed round, so their fix needed a third round, export and swap round, whose reroute could lay the aggressors beside the victim again.
     - major
     - Victims are sorted right after each routed round by the engine's ``--repair-only`` prediction on its export. The next round holds the victim's wires as fixed metal with a track of spacing on the special net, and a victim that still fails has its aggressors' changes reverted with the reason ``coupling``. Where the last round of ``-rounds`` has such victims, their aggressors are reverted at once and one more round is made, once a pass.
     - runs/tiny-coupling-victims: a held victim's second round had no rerouted wire on the next track where the first had three, and was kept. A victim that stays is reverted for and then gives up the set by name. tcl/tests/victim_register.tcl: in the second round no rerouted wire runs within one track of the held victim, where the first had three, and the round is kept in two routed rounds.
   * - U4
     - With a coupling round, ``make full`` of linkctl comes to about 17,900 s against its 5-hour budget, and the drop, replayed as a whole pass and then followed by a second pass and a no-edit reroute, to about 19,300 s. Side by side the chains stretch three to five times.
     - major
     - The drop's matched lines go to the engine on the drop's export E0 as committed changes (``-replay``, ``optimize --committed``), so one physical set, one pass and one swap round serve the replay and the pass. The chains run one after another, each on the whole machine. The relaxation stage, which kept nothing, is out of the engine's run (swap phase 69 s against 125 s on the release start's export).
     - engine tests committed and committed_bad_input; tcl/tests/replay_drop.tcl: 133 of 187 lines applied through the engine on a renamed copy of the small block, 52 skipped and 2 refused with their reasons, none on another signature; each fails on the code of 43817a9. The step tables of both chains against their budgets are *open*: neither chain has run.
   * - U5
     - The release start misses setup at SS by 4.4% of the period, and a revision that touches the receive side can land past 5% (an earlier build missed by 6.2%), so the judge stops at the drop's start and the drop cannot be shown.
     - major
     - The revision's RTL is fixed at the failing path until its start qualifies, and a period changes only with its reason recorded. The revision (coalesced acks) keeps its new logic off the rx FIFO's write data and the tx framer's CRC.
     - The first full-size build of the revision held -29.9 ps in global route's repair on u_tx_fifo.mem, one cell deeper than the start's path, and was stopped. The revision's RTL was changed to register the choice, which keeps that path at the start's 24 cells (linkctl specification, the netlist drop). runs/linkctl_drop-start: the revised drop built end to end from the mended sources qualifies, setup at SS -17.4 ps (2.2% of the period), hold clean, 37.7% LVT or SLVT.

Found in runs
-------------

These cases were found by runs of the tool after the reviews, and are kept in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The full-size release run kept a routed round with a corner-spacing violation on M4 between the held clock net clknet_leaf_200_net535_regs and net9782, which a buffer removal had merged and the round rerouted. The clock wires were retyped FIXED for the route, the router kept no spacing to them and reported no marker, and no check of the tool measured spacing.
     - critical
     - For the route the shapes of every held clock wire are also copied onto one special net, which the router treats as fixed metal and keeps its spacing to, while the wires stay FIXED so that they are never ripped up. After every routed round the router's checker runs on the written database over the rerouted nets and changed cells, beside the same check of the start. A marker that the start does not have reverts the changes whose cells or rewired nets carry it, with the marker as the reason.
     - tcl/tests/route_rules.tcl: an M4 piece of a merged net planted 20 nm past the end of a held clock wire in a routed round is found as Corner Spacing on M4, and the removal that merged the net is the one reverted, with that marker as its reason, while the router's count of the round stays at zero. With the piece planted before the route, detailed_route with the held wires sees the violation in its first pass and mends it with no clock wire changed. With the wires held FIXED alone the same test fails: the router reported no violation in any pass and the rule check found the marker after the route. A round without a check region, and a start that cannot be read, stop the check. tcl/tests/clock_wires.tcl: every held clock net's wiring comes back unchanged. A full-size run with the rule check is *open*.
