# tympanum-pwr

tympanum-pwr is a post-route leakage recovery tool for routed ASAP7 blocks of up to 55,000 cells. It raises threshold voltages, downsizes cells and removes needless buffers, hold cells and inverter pairs, so that standard-cell leakage at the fast corner falls by at least 12% while sign-off timing holds in every mode at both corners. The result is judged after reroute and extraction by other tools in a fresh process.

The tool is a Tcl package (`tcl/`) that runs inside OpenROAD and a C++17 engine (`engine/`) that runs as a separate process. They meet only through the export folder and the change set, whose formats are fixed in the tool specification (`doc/spec.rst`).

Two test blocks prove it: linkctl, a link controller of about 45,000 cells with twelve SRAMs and three clocks (`rtl/`, `tb/`, `doc/linkctl.rst`), and cryptoeng, a pipelined AES-128 engine planned at about 25,000 cells (`doc/cryptoeng.rst`), whose full-size start is built and frozen.

## Layout

| path | holds |
|---|---|
| `engine/` | the C++ engine and its unit tests |
| `tcl/` | the Tcl package: check, export, physical round, swap round, outputs, replay |
| `rtl/`, `tb/`, `designs/` | linkctl and its testbench, and signoff's design descriptions |
| `flow/` | ORFS configurations, SDC for each mode, the baseline script, the placement and changes pictures |
| `signoff/` | signoff configurations and the pending list |
| `model/` | the Murphi models of the link protocol |
| `judge/` | the judge, which compares two signoff results bar by bar |
| `tests/cases`, `tests/fixtures` | the project's own test inputs, and files taken from elsewhere |
| `tests/faults/` | the planted-fault table and its harness |
| `doc/` | tool specification, linkctl and cryptoeng specifications, link protocol note, design review table |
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
| `make judge-selftest` | the judge on hand-written report files, and the window deck on small drawn layouts |
| `make start-small`, `make start` | linkctl through the stock flow, reduced and full size (`LINKCTL_CORES`, default 8) |
| `make start-cryptoeng-small`, `make start-cryptoeng` | cryptoeng through the same stock flow, reduced and full size (`CRYPTOENG_SMALL_CORES`, `CRYPTOENG_CORES`, default 8) |
| `make recover-small`, `make recover` | the tool on the reduced start, or on the full-size start of `BLOCK` |
| `make baseline-small`, `make baseline` | the stock tools' own post-route power recovery on the start |
| `make drc-clips-small`, `make drc-clips` | the flow's KLayout deck on every clip of the start, kept for the judge |
| `make start-drop-small`, `make start-drop` | the linkctl netlist drop through the same stock flow, reduced and full size |
| `make baseline-drop-small`, `make baseline-drop` | signoff's timing, layout and LVS groups on a drop's start and its repaired baseline, in build/judge-drop |
| `make start-frozen` | the stage keys of every linkctl start, ECO lists included, against tests/cases/NAME/keys.txt |
| `make eco-plan ECO_CONFIG=config` | writes a linkctl configuration's ECO list (`flow/linkctl/CONFIG.eco.tcl`) from its stock layout: Vt twins in place on the worst setup paths, hold-buffer chains at hold misses; run.sh's stage eco applies it (outside CI) |
| `make judge-small`, `make judge` | signoff on start, result, no-edit run and baseline, the deck on the result's changed windows and on the no-edit layout in the same windows, then every bar |
| `make e2e-small` | the reduced chain end to end, as CI runs it, ending with a table of each step's wall time and cores |
| `make faults` | the planted faults of tests/faults/table.tsv |
| `make model` | the Murphi models of the link protocol (outside CI) |
| `make noise`, `make noise-small` | a second no-edit reroute under another router seed, and the slack differences between the two |
| `make engine-threads` | the engine's swap phase on the full-size export of `BLOCK` at one and eight threads |
| `make full` | the full-size chain of `BLOCK` in one target, outside CI: the stock flow, the tool beside the baseline, a signoff run of each layout as soon as it exists, the deck on the result's and the no-edit layout's windows, the judge, then the engine at one and eight threads, the second no-edit reroute and the reroute noise, ending with a table of each step's wall time and cores |
| `make full-png` | the result's placement with the tool's changes marked by kind under a legend, drawn by the block's own `flow/BLOCK/changes_png.py`, which names the block's memories |

The full-size targets without a suffix work on the block `BLOCK`, linkctl by default (`make full BLOCK=cryptoeng`). A block's ORFS configuration is `flow/BLOCK/config.mk` with one SDC for each mode in `flow/BLOCK/MODE.sdc`, its start is built into `build/BLOCK` by `make start-BLOCK` (linkctl's by `make start`) and its signoff configuration is `signoff/BLOCK.toml`. Its modes are set in `flow/judge.mk`, and its stock flow may take the chain's cores through a setting of its own (`CRYPTOENG_CORES`, in `tests/tests.mk`). Each block's chain logs to a folder of its own (`build/full` for linkctl, `build/full-BLOCK` for another) and writes under `build/judge/BLOCK`, `build/recover/BLOCK` and `build/activity/BLOCK`, so two chains never share a folder. Only the engine's build in `build/engine` is shared.

`tympanum-engine replay` and `tympanum-engine errors` give the engine's prediction error against a later export, which is how the margins of the specification are measured.

## Status

Every figure below names the run that made it. The runs are recorded under `runs/`. The latest figures come from the four linkctl starts built from the sources of def08e5, the full-size two with the ECOs of 52c9664 (stage keys unchanged to the commit of this README), with signoff's whole runs and the repaired baselines (runs/linkctl_small-start, runs/linkctl-start, runs/linkctl_drop-start), from `make full` of d098064 on the full-size start of these sources (runs/linkctl-release, judge-d098064.txt; later commits change only records and docs), from the local CI runs of 961c1b6 and b1ee43c (the reduced start of these sources judged, runs/ci), from the bench and model runs of the tx-reset mends (runs/linkctl-tx-reset), from the drops' starts rebuilt from the sources of 1615191 and the reduced start rebuilt from those of 9073e37 on a replaced machine, with signoff's whole run and the repaired baselines (runs/linkctl_drop-start, runs/linkctl_small-start), from `make full` of b455184 on the full-size start of the mended sources (runs/linkctl-release, judge-b455184.txt), from the local CI runs of a7fbace and 31236cd (the reduced start with the global-route setup margin, runs/ci, runs/linkctl_small-start), from the local CI run of d028c79 on a clean clone (the reduced start from the mended linkctl sources, runs/ci, runs/linkctl_small-start), from the bench, model and constraint runs of the linkctl mends (runs/linkctl-link-faults), from the full-size start of d028c79's sources and its signoff timing group (runs/linkctl-start), the second attempt at release 1.1 (`make full` of 1382617, fast-forwarded to e3a3591 before its tool step, judged, runs/linkctl-release), from the local CI run of b5deb19 (runs/ci), from `make full` of e9bcc35 (full size, release 1.0), from the first attempt at release 1.1 (`make full` of 6ea12ec, fast-forwarded to f400e7c before its tool step, stopped in the tool, runs/linkctl-release), from development runs on the release start rebuilt from the sources of e312616, with the tool of 93971ac (runs/linkctl-start, runs/linkctl-relaxation, runs/linkctl-coupling-noise), from `make e2e-small` of 0871489 (the deck repair, runs/linkctl_small-deck-repair), from the signature measurements of 3999dc7 (runs/linkctl-drop-signatures) and from the local CI run of 96aca1e on a clean clone (reduced block, runs/ci: every bar but the listed stock-rule one, 45.8% below the start, area 0.93% lower, 3,776 s beside the release run).

**linkctl's sources changed after both releases' runs** (runs/linkctl-link-faults, runs/linkctl-tx-reset). Since def08e5 an INIT_ACK owed in a tx reset is lost with the tx FIFO, with the renumbering of one sent, where before it waited for the release and could leave after the far end's quiet time, and the tx FIFO's line half enters a core reset at once, so its write pointer has two synchronizer stages again and the reduced block's data frames leave every 6.5 `tx_clk` cycles on average, as before the reset mends, where the third stage had slowed them to 7.4. Each has a directed bench case that fails on afe9aea (`init_ack_in_tx_reset`, run `stream`), and the message model has a tx reset with its counterexample. Every start of linkctl has been rebuilt from these sources, and all four qualify, the full-size two after an ECO each (known issue 27). On the reduced start, the local CI run of 961c1b6 judged the tool OPEN on the pending stock-rule markers alone, with every other bar passing: 8.415 uW, 46.5% below the start and 43.5% below the repaired baseline, area 1.91% lower (runs/ci). On the full-size start, `make full` of d098064 ran its whole chain in 12,472 s and the judge passed 29 of 30 bars and gave OPEN on the pending stock-rule markers alone: standard-cell leakage at FF 34.12 uW, 49.2% below the start (67.18 uW) and 48.4% below the repaired baseline (66.18 uW), hold clean (+12.7 ps at FF), setup at SS -21.4 ps against the start's -21.7 ps with no endpoint that met failing, no new electrical violation, cell area 5.20% below the start with 515 downsizes and 4,656 buffer removals kept (4,358 of them hold buffers), signoff's placement, routing, parasitics, LVS and DRC passing, no new deck marker in other rules, equivalence proved; 382 new markers in the rules that stock blocks break, 362 of them not in the no-edit reroute (known issue 16). The two no-edit reroutes gave identical slacks, and the engine the same changes at one and eight threads (runs/linkctl-release). Its start was built in the session before, so it is not a release run. No tool run or judge has run on the drops. Before that, six RTL faults are mended in the release files and the drop's revision: an rx reset during the decode of a far-end INIT_REQ kept the expected number, an INIT_ACK waited without bound behind a packet that the core stalled, the other domain's reset reached the core halves of both FIFOs unsynchronized, a cut right after a DATA header was neither counted nor naked, a valid ACK that freed nothing masked a timer expiry, and a NAK's replay of the packet in progress went uncounted. Each has a directed bench case that fails on the earlier RTL, and the message model now lets a core stall inside a packet. The core ports are timed from the `core_clk_out` pin, the crossing bounds are the lesser func period (0.72 ns, 0.55 ns reduced), only the top bit of each binary pointer may cross, and the dont-use list is part of the frozen start's keys. Every figure of the releases below is of the start built from the earlier sources. On the start of the mended sources (b455184's `make full`, runs/linkctl-release) the judge passed 30 of 31 bars and gave OPEN on the pending stock-rule markers: standard-cell leakage at FF 32.24 uW, 38.0% below the start (52.02 uW) and 34.6% below the repaired baseline (49.31 uW), hold clean (+11.9 ps at FF), setup at SS -19.9 ps against the start's -21.1 ps (2.6% of the period) with no endpoint that met failing, no new electrical violation, cell area 2.01% below the start with 305 downsizes and 1,676 buffer removals kept, signoff's placement, routing, parasitics, LVS and DRC passing, no new deck marker in other rules, equivalence proved; 242 new markers in the rules that stock blocks break, 225 of them not in the no-edit reroute (known issue 16). The reduced start of these sources qualifies since a7fbace (below), and both drops' starts qualify (known issue 27): the full-size drop, built from its frozen keys on a replaced machine, misses setup at SS by 17.4 ps (2.2% of the period) with hold clean and 37.7% LVT or SLVT (runs/linkctl_drop-start).

**Release 1.0 is made at e9bcc35.** `make full` from a clean checkout of e9bcc35, with an empty build folder on an otherwise idle machine, rebuilt the full-size linkctl start, ran the tool and the baseline on it, and its judge passed every one of its 31 bars in fresh processes, 4.0 hours after the start (runs/linkctl-release, judge-e9bcc35.txt). Met: the start qualifies (setup at SS 4.4% of the period, 40.3% LVT or SLVT, hold clean); standard-cell leakage at FF 36.03 uW, 43.6% below the start (63.89 uW) and 38.1% below the repaired baseline (58.18 uW); hold clean in both modes at both corners; setup WNS and TNS at SS better than the start in both modes, with no endpoint that met failing; no new slew, capacitance or fanout violation; cell area unchanged; signoff's placement, routing, parasitics, LVS and DRC passing; no new marker of the flow's KLayout deck in the 117 changed windows; the result's netlist proved equal to the start's. Open: the result holds Vt raises only, because the tool gave up its routed round of resizes and buffer removals for 3.08 ps of slew that coupling added at an output port already over its limit (known issue 17); `make full` exited with a failure after the judge, because the second no-edit reroute has no rerouted net to measure (known issue 3); CI time and the reduced stock flow (known issue 2).

**Release 1.1 is not made.** `make full` of d098064 on the start of def08e5's sources and `make full` of b455184 on the mended sources (above) leave it open on the same bar; neither was a release run, since each start was built in an earlier session, and b455184's second no-edit reroute was not run. Its second attempt (`make full` from a clean clone of 1382617, fast-forwarded to e3a3591 before the tool ran, on a loaded machine, runs/linkctl-release, judge-e3a3591.txt) kept the physical changes for the first time at full size: 565 downsizes and 3,014 buffer removals with 7,023 Vt raises. The judge passed 30 of 31 bars: standard-cell leakage at FF 36.02 uW, 43.6% below the start and 38.1% below the repaired baseline; setup at SS better than the start in both modes (WNS -28.7 ps against -32.0 ps); hold clean (+11.8 ps at FF); no new electrical violation; cell area 3.69% below the start; signoff's placement, routing, parasitics, LVS and DRC passing; no new deck marker in other rules; equivalence proved. The coupling growth that gave up the release 1.0 round (error_count[13], +3.08 ps) was kept within the measured noise bound and reported. It failed `drc_windows/stock`: 507 new markers in rules that stock blocks break, 456 of them not in the no-edit reroute (known issue 16). The judge came 4.98 hours after the start.

**The second release is not made.** It needs release 1.1 on linkctl with the physical changes kept, cryptoeng and the linkctl netlist drop, each passing every bar from a clean checkout. What is built toward it, none of it yet run as a full-size chain:

- Coupling victims are handled where they are (tool specification, Coupling victims): victims of a routed round are sorted by the engine's repair prediction (`--repair-only`), an electrical victim whose driver may change is an obligation of the swap round (a port's own buffer may take a Vt lowering), any other has its wires held a track apart in the next round and then its aggressors' changes reverted with the reason `coupling`, and the growth of an existing violation on an untouched pin within the measured reroute noise is kept and reported. Four Tcl tests on the small block cover a register-driven victim, aggressors found in the layout, growth within the bound and a port buffer's repair; each fails on the code of e312616. The noise bound is measured on no-edit reroutes of both blocks, and the full size's sets it: 5.96 ps of slew and 0.76 fF on the rebuilt release start (runs/linkctl-coupling-noise), against 3.54 ps and 0.32 fF on the reduced block (known issue 17).
- The window deck judges every new marker: one in a rule that stock blocks break counts unless the no-edit reroute has it too, and the judge's self-test shows the bar failing on a planted marker. The tool now runs the same deck on each routed round and repairs its new markers by routing the marked nets again beside held, widened neighbours and keep-outs (Tcl tests deck_rules and deck_repair). On the reduced block the repairs take the round's 15 new markers to 3, fewer than the 12 of the no-edit reroute, but the bar still fails on those 3, which judge/pending lists (known issue 16). At full size the first attempt at release 1.1 found 501 and its first repair stuck in the router, which is fixed and not yet run there.
- Signatures name registers by instance (rule 2), so 2,017 of the release run's 11,140 changes match the drop as built to global route, against 609 before (known issue 25).
- The release start is frozen (runs/linkctl-start): rebuilt on a replaced machine, signoff gave every figure again; `make start-frozen` in CI checks that its sources and settings are unchanged. Its growth over ce67e4e's start is explained by class and stage: synthesis of the revised RTL mapped 3,464 more logic cells to SLVT (+22 uW at synthesis), and the hold repair added 1,695 more hold cells.
- Replay on a drop hands its matched lines to the engine as committed changes on the drop's own export (`-replay`, `optimize --committed`), with one reason for every line that does not land and a count of lines on another signature; Tcl test replay_drop on a renamed copy of the small block. A real RTL revision for the drop is written (coalesced acks in revised copies of the core, tx link and rx link, doc/linkctl.rst), with its bench checks passing at both sizes; its full-size start qualifies (runs/linkctl_drop-start), and its chain has not run (known issues 9 and 25).
- cryptoeng: RTL, testbench with its own reference model, specification, flow and a frozen full-size start (runs/cryptoeng-start, runs/cryptoeng-bench); `make full BLOCK=cryptoeng` builds its chain but has not run (known issues 9 and 24).
- The relaxation stage is out of the run (known issue 10), names and signatures that Tcl reads as numbers survive every reader (Tcl test numeric_names), and the thread test has a committed case on which the earlier engine gives a different change list (known issue 20).

**Reduced linkctl** (two memories, 32-bit paths, about 7,800 standard cells, runs/linkctl_small-start). Its stock flow takes 1,000 to 1,049 s where 6 minutes were planned, after three attempts (known issue 2). Since the receive link registers each rx FIFO entry before decoding it (07e5286), the reduced start meets setup at SS in both modes, with 10.68 uW of standard-cell leakage at FF and 39.2% of 7,755 cells LVT or SLVT (14.12 uW and -1.8 ps at 2b4ea81). On the start of 07e5286's sources, CI's run of f2cec83 (runs/ci) passed every bar of the judge: standard-cell leakage at FF 5.769 uW, 46.0% below the start and 35.7% below the repaired baseline (8.972 uW), setup at SS met in both modes as at the start, hold clean in every scene (worst +12.2 ps at FF), no new electrical violation, signoff's routing, LVS and DRC passing, no new marker of the flow's KLayout deck in the 27 changed windows, the result's netlist proved equal to the start's, and cell area 0.92% below the start. The first start built from the mended sources (local CI run of d028c79) missed hold at FF by up to 19.7 ps on the replay memory's address from `in_valid`, where the flow's hold repair took back every buffer that it tried (runs/linkctl_small-start). Since a7fbace the reduced configurations run a setup repair to a 40 ps margin at global route ahead of the flow's own repair, which then has the slack to delay those paths. The start of a7fbace, built by its local CI run (runs/ci, runs/linkctl_small-start), qualifies: setup at SS -8.6 ps (1.3% of the period), hold +8.4 ps at FF, 15.7 uW of standard-cell leakage at FF (31% above d028c79's start, from the margin's Vt swaps) and 45.7% of 8,104 standard cells LVT or SLVT. On it the judge passed every bar but the pending `drc_windows/stock` (27 new markers, 11 of them GATE.S.1, known issue 16): 7.727 uW, 50.8% below the start and 46.0% below the repaired baseline (14.3 uW), setup at SS -1.3 ps against -8.6 ps, hold +8.4 ps at FF, no new electrical violation, signoff's routing, LVS and DRC passing, no new deck marker in other rules, equivalence proved, and area 2.38% below the start. The start of def08e5's sources (runs/linkctl_small-start) meets setup at SS in both modes (+3.8 ps), with hold +3.4 ps at FF, 15.720 uW and 42.7% of 8,513 cells LVT or SLVT. On it the local CI run of 961c1b6 gave JUDGE OPEN on the pending `drc_windows/stock` alone (23 new markers, 20 of them not in the no-edit reroute): 8.415 uW, 46.5% below the start and 43.5% below the repaired baseline (14.89 uW), setup met at SS in both modes, hold +3.3 ps at FF, no new electrical violation, signoff's routing, LVS and DRC passing, equivalence proved, and area 1.91% below the start (runs/ci).

**Full-size linkctl.** The start of def08e5's sources (runs/linkctl-start) qualifies after an ECO of 15 Vt swaps on the tx framer's CRC paths, which took the stock layout's setup miss at SS from 52.4 ps (7.3% of the tx period) to 21.7 ps (3.0%); it has 57,701 cells and 67.18 uW, and no tool run or judge has run on it (known issue 27). The release start (runs/linkctl-start, figures-e9bcc35.tsv) was built by `make full` of e9bcc35 in 7,571 s on 12 cores: 53,362 cells, 40.6% of them LVT or SLVT, 63.90 uW of standard-cell leakage at FF, setup at SS -32.0 ps on the rx FIFO's write data (4.4% of the 720 ps rx period), hold +28.2 ps at FF, 11 pins over the slew limit at SS. The tool ran on it in 4,145 s on 9 cores. Its routed round (3,579 resizes and buffer removals, 3,333 nets rerouted, no new marker of the rule check, none of 741 held clock nets rewired) broke no timing check, but raised the slew at the output port error_count[13], 324.78 ps at the start against its 250 ps limit, by 3.08 ps through coupling onto the port's unchanged net; that is over the 1% of the limit that the round comparison allows, so the round was given up at the final check and the swaps were chosen again on the start: 7,561 Vt raises, which the judge passed on every bar (above). The baseline's stock recovery left 3,020 failing setup endpoints and 1,079 pins over the slew limit in its own timing, and the flow's repair steps after it met setup there and left 13; signoff gives it -17.8 ps at SS and 58.18 uW. The engine gave the same change list at one and eight threads on this start's export (runs/linkctl-release). Before this, `make full` of ce67e4e had passed 30 of 31 bars on a rebuilt start that missed setup at SS by 6.2% of the period (runs/linkctl-release, judge-ce67e4e.txt), which the receive link's entry register (07e5286) removed.

The start frozen before release 1.0 (sources of 671d4ef, runs/linkctl-start, History) was built before the crossings were bounded to the lesser func period, and the tool's first five full-size runs below ran on it.

The tool has run five times on the start (runs/linkctl-recover). The first two never reached a judged result. The third, with path floors and the obligation repair, was the first to end clean by its own timing (30.6% below the start), and the judge passed it on every bar but one: two memory inputs that met by 140.6 ps at the start came out at -1.5 ps, because the tool read the SDC before the parasitics and so timed the port budgets 3.1 ps away from signoff. The fourth run (Tcl layer of b07ede8, engine of 973db5a, 3,469 s on 10 cores) read the scenes as signoff does, and the judge passed it on every bar (runs/linkctl-recover, judge-run4.txt): standard-cell leakage at FF 35.41 uW, 30.9% below the start and 22.3% below the baseline, hold clean in every scene (worst +12.3 ps at FF), setup WNS at SS -7.3 ps and TNS -19.9 ps against the start's -8.0 and -44.4 ps, no endpoint that met at the start failing, no new electrical violation, and cell area 1.7% lower. That judge ran signoff's timing and layout groups only. The GDS that the run wrote had none of the routing, because the stream's technology lacked the technology LEF; the database, DEF and netlist were whole, and signoff's equivalence, structure and crossing checks pass on the fifth run's netlist. The fix (f00bab8) streams the fifth run's DEF to a GDS that passes signoff's LVS, and the judge now runs LVS (known issue 1). The fifth run (Tcl layer of 910f46b, clock wires held through the route) was judged PASS on the same bars: 35.54 uW, 30.6% below the start, setup WNS -7.4 ps and TNS -36.8 ps at SS, hold worst +12.1 ps at FF. Its DEF streamed again with the fix passes signoff's LVS and DRC, and its netlist passes signoff's logic group (decks-run5.txt).

`make full` has run as one target from a clean checkout of fd1ac50 on 10 cores, in two invocations a day apart, up to the judge (runs/linkctl-release). Its stock flow, run in one OpenROAD session, rebuilt a start that misses setup at SS by 51.1 ps instead of the frozen start's 8.0 ps. On that start, which the tool was never tuned on, the judge passed 21 of 22 bars: standard-cell leakage at FF 37.57 uW, 28.5% below the start, setup WNS at SS -47.0 ps against -51.1 ps, hold clean in every scene, no new electrical violation, and signoff's LVS of the tool's GDS passing. It failed signoff's routing check on one corner-spacing violation (known issues 1 and 20). The one-session flow was the cause of the start's miss: global route resumed in a session of its own rebuilt the frozen start with every figure unchanged, and `make start` now runs it so (known issue 3).

| part | state |
|---|---|
| tool specification, review table, user guide | written (doc/spec.rst, doc/design_review.rst with the third review's T1 to T5 and F1, doc/user_guide.rst, tried as a new user on the reduced block in runs/user-guide-trial); margins set from measured errors (Margins) |
| link protocol models | `make model` passes, three models under five minutes each, the message model with a core that stalls inside a packet, tx resets around the start-up exchange and the check that no INIT_ACK reaches an end that is up; `make -C model mutant` stops all 16 mutants with their listed errors (doc/link_protocol.rst, runs/linkctl-link-faults, runs/linkctl-tx-reset) |
| linkctl RTL and bench | the RTL of def08e5 passes all 42 bench runs at both sizes and in the drop's revision, with a directed case for each mended fault that fails on the earlier RTL; signoff's whole run gives SIGNOFF PASS on the reduced start and the reduced drop, the bench, coverage, mutants (28 of 30), gate-level simulation, crossings and planted constraint faults among its checks (runs/linkctl_small-start, runs/linkctl-tx-reset) |
| engine | its unit tests pass (`make unit`, 33 in ctest), the signature rule 2, the electrical obligations and committed changes among them, path floors, the obligation repair and unclocked checks among them; `make engine-threads-tiny` gives byte-identical change lists at 1, 2, 3 and 8 threads on the tiny block's export; `make engine-threads` gave the same change list at one and eight threads on the full-size export of ce67e4e's start |
| Tcl layer | its 25 tests pass on the small routed block (`make tcl-test`, in two CI steps), the deck check and its repair (deck_rules, deck_repair), the coupling victims, replay on a drop and numeric names among them, and the scene timing against signoff's reading, existing electrical violations under reroute noise, the held clock wires, the rule check after a routed round, the noise band, the fall-back, unclocked checks, replay in the run's order and the forwarded clock among them; three real-layout fixtures for R6 and R7 in `make tcl-fixtures` (outside CI) |
| judge | its self-test passes, with a failing case for every bar (the start's qualification, signoff's DRC, the deck on the changed windows, equivalence and LVS included) and for the noise script |
| planted faults | five open rows, all caught by `make faults`: three in the engine, one in the Tcl layer, one in the func SDC (tests/faults/table.tsv); one earlier row was shown equivalent |
| full-size linkctl | sources of def08e5: the start qualifies after an ECO of 15 Vt swaps (setup at SS 3.0% of the period, hold clean, 39.2% LVT or SLVT, 57,701 cells); `make full` of d098064 on it, 29 of 30 bars and OPEN on the pending stock-rule markers, 49.2% below the start and 48.4% below the repaired baseline, physical changes kept, every step of the chain run (known issue 27); mended sources: `make full` of b455184, 30 of 31 bars and OPEN on the pending stock-rule markers, 38.0% below a qualifying start (2.6% of the period, 33.7% LVT or SLVT, hold clean), physical changes kept; release 1.0: `make full` of e9bcc35 from a clean checkout, judged PASS on all 31 bars, 43.6% below the start and 38.1% below the repaired baseline, on a qualifying rebuilt start (4.4% of the period, 40.3% LVT or SLVT), with Vt raises only (known issue 17); earlier: `make full` of ce67e4e, 30 of 31 bars on a start that did not qualify; the fourth and fifth tool runs on the frozen start of 671d4ef, PASS on the timing and layout bars |
| cryptoeng | RTL, bench and reference model pass at both sizes and on the synthesized netlist, with signoff's design, bench, coverage and mutant checks (runs/cryptoeng-bench); the full-size start qualifies and is frozen (runs/cryptoeng-start); its chain has not run |
| linkctl netlist drop | the revision's RTL and bench pass at both sizes (doc/linkctl.rst); both starts of def08e5's sources qualify and are frozen, the full-size one after a hold ECO; with their repaired baselines (runs/linkctl_drop-start, runs/linkctl_small-start); its chain (replay, engine pass, judge) is open (known issues 9 and 25) |

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason:

1. **The released result has no physical change, and the start's margin is narrow.** Release 1.0 (`make full` of e9bcc35, runs/linkctl-release) holds 7,561 Vt raises only, because its routed round was given up for coupling growth at error_count[13]. The second release 1.1 attempt (runs/linkctl-release, judge-e3a3591.txt) kept that round, with the growth within the measured noise bound, and passed every bar but the stock-rule markers (known issue 16), so the released result still has no physical change. The release start misses setup at SS by 32.0 ps, 4.4% of the 720 ps rx period against the 5% that a start may miss; the margin depends on how the stock flow's power recovery and routing fall, and the same build routed again in a session of its own on 14 threads gives -33.7 ps, as an earlier build did (runs/linkctl-start). The stock flow rebuilt it exactly from clean clones of e9bcc35, e312616, 6ea12ec and 1382617.
2. **CI time and the reduced stock flow.** CI's own runs, with nothing else on the machine, passed in 4,046 s (45dc60c) and 3,087 s (ce67e4e), within the 60 minutes that CI may take and over the 20-minute aim (R15); CI keeps no output of a run that passes, so their step times are not known. `make test` prints each step's wall time, cores and load average (runs/ci). Its run on f2cec83, beside full-size runs at a load average of 13 to 27, passed in 2,369 s along the longest path of the reduced stock flow 1,000 s, activity 86 s, tool 771 s, no-edit reroute 447 s and its signoff run 64 s; the Tcl tests took 1,327 s beside it. The run of 76936ee on a nearly idle machine took 2,284 s, of which the tool with its deck repairs was 1,151 s (runs/ci). Every run with step times shows the reduced stock flow and the tool stretching with the machine's load (stock flow 1,000 to 2,734 s), which is what the jump between 8401868 (2,454 s) and 6be5d93 (4,251 s) appears to have been. The reduced stock flow takes 673 s at best (10 cores, CI of 64d79cd on a nearly idle machine) where 6 minutes were planned, and three attempts have missed that aim (runs/linkctl_small-start). The first sized the reduced configuration at 8,283 cells where 3,000 to 5,000 were planned. The second found every parameter of the 32-bit configuration at its floor and set the stock flow's default to 10 cores. The third made the paths 16 bits wide (a485e3f): 26% fewer cells, but the stock flow took 2,733 s with the memories in a row and 2,244 s with them at the core's side edges, against 1,249 s for the 32-bit block on the same 5 cores beside the full-size release run, so the reduced block went back to 32-bit paths. In every run the resizer on one thread (repair after the tree and at global route, and power recovery, 500 to 800 s) and detailed routing (280 to 920 s) set the time, and neither shrank with the cell count. No check was cut to fit. Since a7fbace the reduced flow's global route also runs the setup repair to 40 ps (290 s in the hook in CI of a7fbace, and the stock power recovery after it 522 s); the start took 1,970 s on 10 cores at a load of about 21, and CI of a7fbace and 31236cd took 5,679 s and 4,747 s beside `make full` (runs/ci). CI of 64d79cd, on a nearly idle replaced machine, passed in 3,236 s (54 minutes, against the 20-minute aim): the reduced stock flow 673 s and the tool 2,027 s, most of it in three deck repairs below M5, set its longest path (runs/ci). CI of 961c1b6, beside the full-size start and drop builds at a load of 8 to 28, passed in 3,306 s, with the reduced stock flow at 895 s and the tool at 1,733 s on its longest path (runs/ci). CI of b1ee43c, the first with run.sh's stage eco, passed in 4,919 s at nice 5 beside the full-size baselines (reduced stock flow 1,300 s, tool 2,704 s), with JUDGE OPEN on the pending bar alone and 8.425 uW, 46.4% below the start (runs/ci). CI of 50e69e1, beside a reduced drop rebuild, passed in 3,166 s (reduced stock flow 759 s, tool 1,745 s) with the same judged figures (runs/ci).
3. **`make full` fails after its judge when the tool reroutes nothing.** `make full` of e9bcc35 reached its judge in 14,559 s (4.0 hours) on an otherwise idle machine, within the 5-hour aim: the stock flow 7,571 s, the activity run 125 s, the tool 4,145 s and the deck on the result's 117 changed windows 2,712 s along its longest path, the baseline (3,939 s) and every signoff run beside them. It then exited with status 2: the second no-edit reroute refuses to run when the result has no rerouted net, since there is no reroute noise to measure, and the noise script and the engine's thread comparison, which waited on it, were not run by it (the thread comparison was run by hand). The thread comparison now runs before the second reroute and no longer waits on it; `make full` run again in the same clone with that order found every step up to the judge up to date, ran the comparison (same changes, 79.2 s at eight threads and 204.8 s at one) and then failed the second reroute as before (runs/linkctl-release). The noise of that reroute stays unmeasured for a result that reroutes nothing, and `make full` reports it as a failed step, not a pass. With physical changes kept, the no-edit reroute and its signoff run (about 2,800 s and 1,100 s in the fd1ac50 run) come onto the path, beside the window deck. `make full` of d098064, with physical changes kept and its start already built, ran every step with status 0 in 12,472 s at loads of 1 to 17, its judge at 11,113 s (runs/linkctl-release); a whole target with the stock flow in it has not been timed. The single-threaded resizer stages set the stock flow's time and stretch three to five times under load (7.2 hours for fd1ac50 on a loaded machine).
4. **Giving up a kept round.** A routed round is kept when its broken checks have no change on their paths, and they are left to the swap round. Where the swaps cannot repair one (a clock path, or a check that Vt lowering cannot speed up enough), the final check fails on no swap's path. The physical set is then given up with the reason `given_up`, naming that check, and the swaps are chosen again on the start (39f5018), which on CI's reduced start gave 41.6% below the start instead of a fall-back to the bare start. The physical saving is lost in that case. Since the noise band covers only checks with no change on their paths, a scene's WNS or TNS that falls with a swap on the path now breaks the final check and reverts that swap (T1), which may cost more swap waves at full size than before; not measured. The fall that a scene's WNS and TNS may take from untouched checks is capped at `-noise` (3 ps by default), not at the judge's allowance, which is the no-edit run's own change and is known only after the tool has ended (under 0.1 ps for WNS in the fifth full-size run).
5. **Merged-net estimate at high fanout.** The late wire estimate from the span underestimates the router's tree for nets of many loads (374 to 396 ps of slew against 225 ps predicted on three nets of 58 to 77 loads). Removals are now refused beyond 32 merged loads; the estimate itself is unchanged. Over every moved check the late error of the full-size trial reached 14.6 ps at the 99.9th percentile (runs/linkctl-trial), above the 10 ps route margin, though not near the floor.
6. **Fresh extraction after swaps.** A fresh extraction of the swapped block moved check slacks by up to 1.6 ps against the checkpoint's parasitics, which the swap waves time with. The final check catches what this breaks and reverts it, up to three times, but the cause is not understood.
7. **Clock arrivals move although the clock wiring is held.** Clock nets are fixed for the detailed route, so a routed round leaves their wiring exactly as at the start: 0 of 116 held nets rewired on the reduced block (runs/linkctl_small-clockwires) and 0 of 711 in the fifth full-size run's round. Before, the router rerouted every clock net with a non-default rule in every round, with or without edits (20 on the reduced block, 25 of the 28 rewired on the full-size block). The extracted capacitance of an unchanged clock net still moves where a rerouted signal net now runs beside it or has gone. On the reduced block's round the divider output u_core.u_clocks.divide_q gained 0.18 fF from two rerouted neighbours, which moved 2,211 lowrate clock-pin arrivals by 1.0 to 1.7 ps, and the fifth full-size run's round reported 13,676 clock-pin arrivals moved by more than 1 ps over its four scenes. The round comparison reports such moves and does not refuse the round for them, and checks on those clocks are still compared one by one.
8. **Coupling-only cases of R6 and R7 not shown on a real layout.** The real-layout fixtures run in `make tcl-fixtures`, outside CI. At 70f5bfe all three passed beside CI runs in 3,342 s after the small test block (hold_disturbed 503 s, cap_limit 605 s, pin_blockage 2,234 s): a +1 ps hold check that a removal on its path breaks, reverted and met in the result (hold_disturbed), a removal 1 fF under a capacitance limit refused with reason `electrical` (cap_limit), and a blockage over a resized pin whose route marker reverts the round (pin_blockage). Each fails with the check that it covers switched off. Two cases are not shown on a real layout: a hold check broken by coupling alone, because checks with no change in their fan-in moved by at most 0.08 ps in a routed round of the small block, and a removal that the reroute pushes over its limit, because with no margin the reroute left the merged net at 11.3 fF, under its 12.41 fF limit. The blocked pin cost the router about 60 iterations (45 minutes on the small block under load) before it gave up, and the same at full size could cost hours. A blockage on M1 alone is not seen by the router or its checker: the router lands a via on the pin through it.
9. **Not run yet:** release 1.1 with every bar passing (the second attempt failed only the stock-rule markers, known issue 16), the repairs as changed after it (2c4fdd1, b5deb19) at full size, the second no-edit reroute and noise script with physical changes kept (the second attempt was stopped in them), `make full BLOCK=cryptoeng`, and the drop's chain (its stock flow, `-replay` with its engine pass, the no-edit reroute and the judge), so none of the second release's bars has been measured. `make recover-replay` exists and has been checked only as a dry run, and the drop has no single target for its whole chain yet. A second pass (`-passes 2`) has run only on the tiny block (tcl/tests/passes.tcl, where the second pass kept 1 of 183 changes).
10. **Relaxation taken out of the run.** The Lagrangian relaxation stage kept no change on any full-size or reduced export, and was measured on the release start's export E0 of this session's rebuild of the e9bcc35 start: in both phases no iterate of 24 met every floor and electrical limit (549 to 15,000 checks below their floors in the swap phase), and greedy recovery alone gave the same change list byte for byte, in 69 s against 125 s. The cause is in the method as built: every cell chooses at once against slews and loads that its neighbours' choices change, the electrical limits have no price, and the doubling of unmet prices makes the iterates swing. The engine now runs greedy recovery and restore only, and `--iterations N` brings relaxation back for measurement (doc/spec.rst, Engine). A relaxation that prices the electrical limits and moves a bounded share of cells an iterate has not been tried.
11. **Small test block under load.** tests/cases/tiny takes 3 to 4.5 minutes to build under load, against the 3 minutes planned for it.
12. **The cryptoeng changes picture has drawn only a synthetic change list.** The changes picture of `make full-png` names each memory in its outline as the placement picture does (replay 0 to 3, rx bank/macro), and marks Vt raises, downsizes, Vt lowerings, upsizes and removals in colours of their own, under a legend that counts each kind. A removed cell is marked where the start's DEF placed it. It was drawn on the release 1.0 result (7,561 Vt raises, twelve memories named) and, with `BLOCK=linkctl_small FULL_PNG_SCRIPT=flow/linkctl/changes_png.py`, on the reduced result of a local CI run (1,316 Vt raises, 20 downsizes and 120 buffer removals, two memories named). No cryptoeng result exists yet (known issue 9), so `make full-png BLOCK=cryptoeng` was run on a change list written for the purpose against its frozen start, with 400 Vt raises, 10 Vt lowerings, 25 downsizes, 10 upsizes, 12 buffer removals and 4 inverter pairs, and a copy of the start's DEF without the removed cells as its result. cryptoeng has no memory, so its picture has no labels. A missing file, an unreadable GDS, a change line of an unknown kind or with a word too many, a double-quoted name and a removed cell that is still placed in the result each stop both scripts with the file and line named, and no picture is written. The pictures in runs/linkctl-release were drawn before this and have not been redrawn.
13. **Path floors after a full retime.** The engine's incremental commits leave a few pins slightly past their path floor, found only when the engine retimes the whole graph at the end (28 to 80 pins on the full-size exports), and restore does not act on them; the swap margin covers them. The rule bounds each pin's arrival but not the slower slew that a slowed side input hands on to a gate whose latest input is another one (1.9 ps on the path_floors case, which still stays above the margin).
14. **Reroute noise from one no-edit run.** Two no-edit reroutes of the same nets under router seeds 1 and 2 gave identical slacks at full size, so the second no-edit run of R12 adds nothing, and the judge's allowance comes from the one no-edit reroute against the start (up to 15.8 ps of setup slack on single endpoints in the third run's list). That no-edit reroute did not hold the clock wires. The fifth run's, which held them, moved single endpoints just as far but WNS and TNS by less than 0.1 ps.
15. **Mutants that no test catches.** signoff's mutant check on the mended reduced RTL and on the reduced drop passes at 28 of 30 (85% required, runs/linkctl-link-faults; 29 of 30 before the mends, runs/linkctl_small-mutants). The rx framer's reset synchronizer output stuck at 1 (rtl/linkctl_reset_sync.sv, `u_rx_reset`) survives since the mends: the rx FIFO's line half is now cleared by `rx_rst_n` itself, so a framer left out of reset pushes nothing during an rx reset, and a frame that it carries across the release reaches the core without its first entry and is ignored. No bench case has been found that tells the two apart. The receive buffer's write enable stuck at 1 (rtl/linkctl_ram.sv) survives as before. The memory model returns the old word during a write and each receive-buffer word is read once, so the word written at each read is overwritten before it is read again, and no stimulus at the ports has been found that shows it. The testbench's core reset and replay checks catch the two other mutants that survived before, the reset synchronizer's first stage left without reset and an ack that frees entries during a replay ignored.
16. **Stock-rule markers left after the deck repairs.** Every reroute adds markers of the flow's KLayout deck in the rules that signoff's own list says stock blocks break (the technology LEF cannot give them to the router): the repaired baseline's reroute on the reduced block added 72 (40 M4.S.5, 22 V5.M6.AUX.2, 6 V1.S.4, 2 M1.S.6, 2 M5.S.5). The judge fails the bar `drc_windows/stock` on a new marker of the result in those rules unless the no-edit reroute has one of the same rule whose box overlaps or touches it (the judge's self-test plants an M4.S.5 marker and shows both outcomes). The tool runs the same deck, cut to those rules, on each routed round's changed windows and repairs the new markers in the round (tool specification, Physical round, step 7). One no-edit reroute is one draw of the router's noise, and signoff's DRC is not run on the start, so the result must pass it outright.
    - **The deck flags every V5.** V5.M6.AUX.2 looks for the via's flush edges among the vertical edges of the horizontal M6, so all 573 V5 of the reduced start carry its marker, and a V5 that a reroute puts anywhere new is a new marker (runs/linkctl_small-deck-repair). The flow's deck is not ours to change, and the judge runs it as it is. The tool's repair below M5 (`-repair_top_layer M5`, which `make recover` and `make full` set) routes the nets of new V5 markers again with the router's top layer at M5, except nets whose start wires went above M5 (Tcl test deck_below_top). On the reduced block it removes the V5 pairs of the two nets that had no M6 at the start. The pair on a net that used M6 at the start stays: keep-outs moved its vias one track at a time, and keep-outs over 1 um with holes at the start's vias moved them to the keep-out's edge.
    - **Reduced block.** The round of 140 resizes and removals has 15 new markers (8 M4.S.5, 4 V5.M6.AUX.2, 2 M4.S.3, 1 M1.S.2), and the repairs leave 3: the V5 pair above and an M1.S.2 at a pin, where the via's M1 landing makes a notch with the pin and no keep-out is put because the cells' pins are on M1. The no-edit reroute, with 12 to 14 new markers of its own, repeats none of the 3, so the bar failed on the start of 07e5286's sources. On the start of def08e5's sources (local CI run of 961c1b6, runs/ci) the round of 286 resizes and removals had 33 new markers in its windows and three repairs left 21; the judge's windows give 23 (14 V5.M6.AUX.2, 8 M4.S.5, 1 V1.S.4), 20 of them not in the no-edit reroute, and judge/pending lists the reduced bar. A marker of GATE.S.1, the cells' gate spacing, cannot be repaired at all, since a repair routes nets again and moves no cell (11 were left on the start of a7fbace, none on this one). Each repair costs a detailed route of the whole block (220 to 290 s on 4 cores beside other runs).
    - **Full size.** In the second release 1.1 attempt (runs/linkctl-release) the round of 3,579 changes rerouted 3,333 nets and the deck found the same 501 new markers as in the first (252 M4.S.5, 187 V5.M6.AUX.2, 23 V1.S.4, 18 M5.S.5, 11 M1.S.6, 8 M4.S.3, 2 M4.S.4). The repair below M5 of that run left 75 of its 81 nets alone because their global route had guides on M6, although 2 of the 81 had M6 at the start; it left 491. The first ordinary repair routed 80 nets again and stopped after its 8 iterations with one end-of-line marker on M2 between a rerouted net and the special net that carries the held shapes, and was discarded, which ended the repairs. Both are changed since (the start's wires decide, and a marker against the held shapes alone goes to the rule check on the written layout), and neither change has run at full size. The round was kept with 491 new markers, and the judge's windows gave 507 (270 M4.S.5, 175 V5.M6.AUX.2, 23 V1.S.4, 18 M5.S.5, 11 M1.S.6, 8 M4.S.3, 2 M4.S.4), 456 of them not in the no-edit reroute, which has 262 new markers of its own. Every other bar passed. The repairs would have to leave about a tenth of the round's markers, and in places where the no-edit reroute has its own, for the bar to pass; the reduced block's repairs leave a fifth, and none of them where the no-edit reroute has one. Three different repair tactics have now been tried (keep-outs and widened neighbours, the via-layer keep-out, the route below M5), so this target counts as missed after three attempts, with the reduced block's 3 markers as its best figure, and judge/pending lists the bar for the full size, so that the judge gives OPEN for it and still fails on any other bar. On the start of the mended sources (`make full` of b455184) the round of 1,981 changes had 195 new markers; the repair below M5 routed 17 nets again and the first ordinary repair 73, which left 232 and gained nothing, and the judge's windows gave 242 (143 V5.M6.AUX.2, 72 M4.S.5, 9 M1.S.6, 9 V1.S.4, 8 M5.S.5, 1 M1.S.2), 225 of them not in the no-edit reroute, which has 251 of its own. The deck checks and repairs took 6,637 s of that tool run's 11,045 s. On the start of def08e5's sources (`make full` of d098064) the round of 5,171 changes had 356 new markers; the repair below M5 routed 28 nets again and the one ordinary repair 127, which left 358 and gained nothing, and the judge's windows gave 382 (214 V5.M6.AUX.2, 136 M4.S.5, 16 M5.S.5, 10 M1.S.6, 3 V1.S.4, 2 M4.S.3, 1 M4.S.4), 362 of them not in the no-edit reroute, which has 379 of its own; the deck checks and repairs took 2,704 s of that tool run's 6,892 s. The reduced block's row was taken out when the start of d028c79's sources left the tool no routed round to keep, because the judge fails a listed bar that passes, and it is back since the start of a7fbace qualifies and the round is kept again (below).
    - **Untested.** No test makes an ordinary repair's route unclean, and none makes a router marker against the held shapes alone, so the discard of such a repair and the rule check that decides it have not been seen to act. The route below the top layer is exercised on the tiny block only with M5, where the block has no V5, so that its nets have no via above M5 is shown only on the reduced block's runs. Once, in a test run at a load of about 15, both rule-check workers stopped after printing their GCELLGRID lines and hung until the test's time-out; the same job run again took 2.5 s, and the cause is not known.
17. **Existing electrical violations and reroute noise.** The round comparison held a pin that is over a limit at the start to 0.01 of growth, below a reroute's coupling noise. In `make full` of ce67e4e that gave up a whole routed round of 986 changes for 0.14 ps of slew at out_data[88] (262.60 ps at the start against its 250 ps limit), and on the cap_limit fixture a round for 0.05 fF. Such a pin is not new, so the judge would not have failed it. The comparison now lets an existing violation grow by 1% of its limit (26a8e74; Tcl test electrical_noise fails with the old bound). That share is not measured from reroutes; a change that makes an existing violation worse by less than it is not refused. In `make full` of e9bcc35 the bound was met by neither of two pins: the output port error_count[13] (324.78 ps at the start, 250 ps limit) and its output buffer's output (252.38 ps) grew by 3.08 and 2.86 ps at SS, with no change on their instances or nets and the port's net not rerouted; its extracted wire capacitance rose from 20.08 fF to 20.43 fF, coupling from rerouted neighbours. So the routed round of 3,579 changes was given up again and the release result holds Vt raises only; in the tool's timing the checkpoint with its swaps would have saved as much leakage as the swaps alone (35.98 uW against 35.91 uW), so the loss was the area and the physical changes, not leakage. The judge counts new violations only and would not have failed the round. The applier now handles such coupling victims in the round that finds them (tool specification, Coupling victims). The 1% share is replaced by a bound measured on no-edit reroutes, 5.96 ps of slew and 0.76 fF at full size (runs/linkctl-coupling-noise; 3.54 ps and 0.32 fF on the reduced block, runs/linkctl_small-coupling-noise), within which the growth of an existing violation on an untouched pin is kept and reported. A victim whose driver can take a lower Vt becomes an obligation of the swap round, and any other has its wires held a track apart in the next round and, if it still fails, its aggressors' changes reverted (runs/tiny-coupling-victims, with planted victims). In the second release 1.1 attempt (runs/linkctl-release) the round's ten electrical entries with no change near them (four pins, among them error_count[13] at +3.08 ps, in two or four scenes) all lay within the bound and were kept and reported, so no victim reached the swap round or the coupling fix, and those two paths have run on the small blocks only. A round can take one more routed round for the coupling fix, which the release's time budget does not include.
18. **Markers and changes are matched by name.** A new marker of the rule check reverts the changes whose cell or rerouted net it names. A marker that names no changed cell or net (a cell that the legalizer moved, for example) reverts every change of the round, with a reason that names no net.
19. **Tracing an unclocked check.** The trace of a check tagged `unclocked` takes the worst path to its pin. Where an endpoint has both a clocked and an unclocked path it may trace the clocked one.
20. **The thread test shows an order difference only.** `engine.threads` compares 1, 2, 3 and 8 threads on the committed case greedy_batches and on the tiny block's own export. On greedy_batches the engine before 43324da, whose greedy batch grew with the thread count, kept the same 96 swaps at every count but committed 16 of them in another order at 2, 3 and 8 threads than at one, so the test fails on it. A case whose kept set differs was not found: in the one tried, greedy recovery alone kept other cells at one and eight threads, but relaxation found the better set at both and its result was written. The tiny export gives no difference on either engine, and a difference in the kept set was shown only on the reduced export (1,716 and 1,715 changes before the fix, 1,716 and 1,716 after), which is not part of CI. `make engine-threads` on the full-size export of ce67e4e's start gave the same change list at one and eight threads.
21. **Replay skips shared hold buffers on a drop.** On the small block's renamed drop, 50 of 187 lines were skipped as `not_unique`, mostly hold buffers whose signature another cell shares. The rule that skips them (the engine's `fixed` reason) repeats the fixed part of the engine's own candidate rule, so the two could drift apart.
22. **The baseline's repair skips buffer removal.** At full size the flow's repair_timing after the stock recovery stopped with GRT-0703 when it removed a buffer on the routed start, and with RSZ-0074 when run on a global route of every net with global-route parasitics, as the flow's global-route stage runs it. The baseline's repair now runs every move but buffer removal (f2cec83). On ce67e4e's start the repaired baseline has 53.03 uW of standard-cell leakage at FF, 0.2% above the start: the stock recovery saved 0.5 uW and left 426 pins over the slew limit, and the repair added the leakage back.
23. **The deck on the changed windows is slow at full size.** On ce67e4e's result it took 3,203 s on 3 cores for 111 windows in 18 clips, beside other work, and the start's clips 3,000 s before it. It is the longest step after the tool in `make full`. In `make full` of b455184, beside a local CI run at a load of about 30, the start's clips took 5,046 s on 3 cores and one clip ran past the deck's 30-minute limit, which stopped the step and with it both window decks and the judge; run again at a lower load the step kept its 10 finished clips and ran the other 16 in 1,760 s. The limit is a wall time, so a loaded machine can stop the chain there; the deck on the result's 128 windows took 3,255 s and on the no-edit layout's 2,997 s. In `make full` of d098064, at loads of 1 to 17, the start's 26 clips took 2,804 s, the result's 130 windows 3,017 s and the no-edit layout's 2,907 s, and no clip reached the limit.
24. **cryptoeng is larger than planned, and its reduced flow is slow.** The full-size configuration has 5 round stages, each used twice (doc/cryptoeng.rst): 35,438 cells after synthesis and 42,715 placed, against the planned 25,000. 2 stages (17,811 after synthesis) would be nearer in count; 5 was kept because its 34,880 logic cells stay within signoff's size bar of 1.5 times the plan and it is the harder case for the tool. A 2-stage full-size build was started and stopped at global route (-22.4 ps at 880 ps in the flow's own timing) to keep the machine for CI, and is not recorded. The start is 54% SLVT with 143.2 uW of standard-cell leakage at FF. The reduced configuration (1 stage) takes 1,352 s through the stock flow on 4 cores and is not in CI; CI runs its testbench against the reference model at both sizes. cryptoeng runs linkctl's flow hooks unchanged, so its logs say linkctl and its configuration exports LINKCTL_SDC. The critical path was moved by about 25 ps between two trials from placement alone, not explained. The engine's prediction error on its reconvergent XOR logic (`tympanum-engine errors`) is not measured.
25. **Signatures survive the drop only in part.** The change list names each cell by a signature of its function and the registers, macro pins and ports within four cells, buffers not counted (tool specification, Change list). Since rule 2 of the signature (2e39ff3) a register is named by its instance, which keeps its RTL name, and no longer by its output net, which Yosys numbers anew on every run. Measured with the tools of 3999dc7 on the release start and the drop as built up to global route (runs/linkctl-drop-signatures), 2,017 of the release run's 11,140 changes match by name and signature or by a unique signature, against 609 by rule 1, of which 560 landed on cells whose registers within four cells differ from the line's own. Still 54% of the lines vanish, because resynthesis remaps logic that the revision does not touch (3,277 of the 5,478 lines on synthesized gates, and a change of one constant moves 41% of the logic signatures) and because the drop's flow inserts hold and repair buffers of its own (2,697 of the 4,872 lines on hold and placement buffers). Of the rest, 717 lines find their signature only on another master and 2,387 were shared in the start. Replay on the drop would therefore apply under a fifth of the released list, far from the few percent that the drop was to make vanish, and these counts take no exclusion, no floor of the drop and not its final netlist. The first full-size build of the drop was stopped in global route's repair, which held -29.9 ps on the tx FIFO's write data for 170 iterations, one cell deeper than the start's path. The revision now registers that choice and keeps the path at the start's depth. The revised drop's start, built end to end since, qualifies (U5, runs/linkctl_drop-start); the signature counts above were not measured again on it.
26. **Coupling fix, limits of what was built.** The extra routed round for the coupling fix lies outside the release's two-round budget, and the reduced block in CI, which makes one round, gets a second one whenever a victim needs the fix. An aggressor is any rerouted net within two tracks or crossing, so a hold that fails reverts the changes of every such neighbour, not only the nearest. The spacing shapes are built by a walk over every net and instance in Tcl, with other nets' wires found by their pins' box, whose cost and overlaps at full size are not measured. A victim on a timing path holds every unrerouted net on the path. Tracing an electrical entry to the driver's other nets may revert an innocent upstream change. OpenRCX's SPEF on the small block still named same-layer couplings of 0.03 and 0.004 fF and grounded only the crossings, so the reason for reading aggressors from the layout holds for crossings only. The tests plant a victim through `tympanum::round_hook`, a test seam in the applier. The engine's predicted slew after a lowering on a resistive wire (0.4 kohm, 30 fF) was 3.6 to 5.5 ps above OpenSTA's, so a victim may be reported `prediction_short` where a lowering would have met it.
27. **linkctl's starts of def08e5's sources: all four qualify, the full-size two after an ECO each, and the two starts are judged, the drops not.** The sources of def08e5 changed every stage key. `make start-frozen` checks the new keys of all four starts (tests/cases/NAME/keys.txt); those of the full-size two also cover their ECO lists and the scripts that apply them (run.sh's stage eco).
    - **Reduced start.** It qualifies as the stock flow built it: setup met at SS (+3.8 ps in func, +8.3 ps in lowrate), hold +3.4 ps at FF, 42.7% LVT or SLVT, 15.720 uW, and signoff's whole run gives SIGNOFF PASS on 27 checks; its repaired baseline is 14.881 uW, 5.3% lower (runs/linkctl_small-start). The local CI run of 961c1b6 built it again from its keys and judged the tool on it: OPEN on the pending stock-rule markers alone, 8.415 uW, 46.5% below the start (runs/ci). The reduced configurations carry a global-route hook (flow/linkctl/pre_grt_margin.tcl) that repairs setup to 40 ps ahead of the flow's own repair. Without it the flow's hold repair took back every buffer on `in_valid`'s branches to the replay memory, because it judges a driver by the best setup slack among the loads that it delays; the hook cost 31% more standard-cell leakage on the start of a7fbace, and the full size has no such hook.
    - **Reduced drop.** It qualifies as built (setup +14.0 ps at SS, hold +8.3 ps at FF, 49.3% LVT or SLVT, 16.621 uW), with SIGNOFF PASS on 26 checks. Its repaired baseline is 14.577 uW, 12.3% below it, against 5.3% for the start, because the flow's power recovery at global route stopped early on the drop (RSZ-0142 after 622 resized cells) and ran to its end on the start, which leaves the baseline's recovery more to find on the drop (907 resized cells against 479; runs/linkctl_small-start).
    - **Full-size start.** The stock layout misses setup at SS by 52.4 ps (7.3% of the 720 ps tx period) from the tx FIFO's read pointer to the tx framer's CRC, so it does not qualify as built. Its ECO (flow/linkctl/config.eco.tcl, written by `make eco-plan`) gives 15 cells on those paths their SLVT twins in place, with no cell moved and no wire changed. The start then misses by 21.7 ps (3.0%), with hold +15.0 ps at FF, 39.2% LVT or SLVT and 67.18 uW, and signoff's whole run fails only that miss and 32 pins over the slew limit at SS (runs/linkctl-start). Its repaired baseline (`make baseline`) is 66.18 uW, only 1.5% below it, with setup at SS -31.8 ps: the stock recovery stopped with RSZ-0142 (500 successive tries yielded negative slack) after 1,491 resized cells, where on the drop it ran to its end; why its tries failed was not traced. It has 57,701 cells, 4.9% above the 55,000 for which the tool is specified, 9,030 of them buffers of the flow's hold repair (most at the replay memories' write data), and 29% more standard-cell leakage than the start of d028c79's sources; which addition grew against that start was not found.
    - **Full-size drop.** The stock layout misses hold at FF by 11.7 ps (func) and 2.0 ps (lowrate) from `in_valid` to a replay memory's `ce_in`, where global route's hold repair stood at -5.1 ps for 90 iterations, so it does not qualify as built. Its ECO (flow/linkctl/config_drop.eco.tcl) puts chains of BUFx2 hold buffers in front of three memories' `ce_in` (2, 1 and 1), placed at the pins, legalized with every other cell locked, and routed with the nets that they split (6 nets). The drop then qualifies: setup at SS -30.9 ps (3.9% of the core period, with one more failing endpoint than before the ECO: `g_macro[3].u_sram/ce_in`, +63.5 to -26.5 ps, where the ECO's buffer drives 12.4 fF of wire for 95.7 ps at SS), hold +5.4 ps at FF, 41.5% LVT or SLVT, 71.02 uW, and signoff's whole run fails only that miss and 16 pins over the slew limit at SS (runs/linkctl_drop-start). Its repaired baseline (`make baseline-drop`) is 62.83 uW, 11.5% below it, with setup at SS -8.6 ps and hold +20.5 ps at FF, where the start's baseline is 1.5% below the start, because the stock recovery ran to its end here (3,594 resized cells) and stopped early on the start. It has 58,283 cells, 6.0% above the 55,000 for which the tool is specified.
    - **The ECOs.** Each is a closure step outside the stock flow, so neither full-size start is the stock flow's result alone, and the drop's ECO differs from the start's, so the two layouts no longer come from identical flows (the drop-settings check compares the configurations only). The planner times the func mode only and checks hold only on the pins of the cells that it swaps; signoff's runs on both results cover every scene. Its setup targets (-20 ps for the start, -36 ps, the bar itself, for the drop), its hold margin (5 ps) and its delay of a hold buffer (10 ps) were chosen, not measured, and one of the drop's buffers took 95.7 ps at SS; the worst hold slack at FF after the chains is +5.4 ps. flow/linkctl/eco.tcl refused a missing instance, a master that differs from the list's and a twin of another size when run by hand on three bad lists (runs/start-eco); it also refused a hold-buffer line on a missing pin and on an output pin (runs/start-eco); an input with no net was not tried, and none of these runs is in CI. start-frozen's self-test, in CI, fails a copy with a line taken from an ECO list.
    - **Judged at full size, the drops not.** `make full` of d098064 judged the tool on the full-size start: OPEN on the pending stock-rule markers alone, 49.2% below the start (runs/linkctl-release). The start was built in the session before by the same keys, not by the chain, so the run is not a release run. Neither drop has had a tool run or a judge (known issue 9).
    - **False hold misses in the flow.** The first form put the core ports on a generated clock at `core_clk_out`. In the flow's session of both corners that clock took its latency from the slow corner, so the flow repaired hold misses that signoff, one corner at a time, does not see: -134 ps at error_count[8] on the reduced block, and at full size a hold repair that stood at -170.1 ps for 2,180 iterations. The final form uses the core clock with `core_clk_out` as reference pin, which the flow's session times within 3 ps of signoff on one reduced layout. The tool's own export was checked against signoff on the first form only.
28. **Limits of the linkctl mends' verification.**
    - The INIT_ACK cases test one direction: our core stalls inside a packet while the bench's far end, which keeps the quiet time and restarts its tags at 0, resets twice. A bench with a second linkctl as the far end failed on the earlier RTL in both directions, but signoff's design check accepts only one instance of the block in the bench, so it was not kept. The turnaround measured by the bench of 5a35928 (at most 8.1 ns reduced, 15.0 ns full size) stays well inside the specification's bound (16.9 and 43.4 ns since def08e5), so the bound's worst case is not exercised.
    - `timer_under_acks` catches the earlier timer fault in 30 to 45% of its trials, depending on clock phase; its 12 trials failed on the earlier RTL at every seed tried, not with certainty.
    - The three signoff fault cases for the tightened constraints (signoff/linkctl_small.toml, `--only faults`) passed when run by hand and are not in CI.
    - The rx FIFO's write pointer keeps its third synchronizer stage, because its read half is a core half and enters an rx reset only at a `core_clk_out` edge. It costs the reduced release's workload run 38 core cycles: 3,542 against 3,504 for the RTL before the reset mends on the same bench (the drop's 2,954 and the transmit rate are back). The specification's earlier 3,498 came from an earlier bench, on which the RTL of 9abfd14 gives 3,498 where the present bench gives 3,504. A handshake in which the write half holds its pointer until the read half is known to be in reset would remove the stage, but it delays the write half's release after an rx reset, which the specification's rx reset timing does not allow, so it was not built (runs/linkctl-tx-reset). The full size takes 5,073 and 5,078 cycles.
    - An INIT_ACK lost in a tx reset costs the far end a retry period (410 ns at full size, 333 ns reduced), and one is also lost when its INIT_REQ is decoded in the three or four `core_clk_out` cycles after the release in which the tx FIFO's core half is still in reset. The stream run's reduced bound of 6.5 cycles equals the measured average, which is exact at the default clocks, so the check has no margin.
    - `double_reset` drives the double-reset case, but a copy of the RTL without the quiet time and without the wait for the first INIT_REQ passes it, because the far end's held INIT_ACK(0) also answers the new INIT_REQ(0). Only the message model fails without the quiet time.
    - In the message model a tx reset begins only while an INIT_REQ is on its way in or an INIT_ACK is owed, since free tx resets gave about 28 million states, unfinished after 15 minutes. An INIT_REQ of our own also waits through a tx reset. It is the latest request, and the retry period runs from its departure, so no earlier answer can still arrive, but the model, which has no tags, does not check this.
    - The model leaves out a stall at the reading end, both cores writing at once, more than two core resets and the INIT tags (doc/link_protocol.rst).
    - The rx FIFO's third stage lengthens the round trip from 23 to 24 ns, so the full-rate line delay is (205 - 24) / 2 = 90 ns each way, not 91 ns.
