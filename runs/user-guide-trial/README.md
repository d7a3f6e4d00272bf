# Trial of the user guide

We followed doc/user_guide.rst as a block owner new to the tool would, on a clean clone of the guide's branch (`git clone` into an empty folder, empty `build/`), on the small test block tests/cases/tiny and on the reduced linkctl. Every command below ran in the clone with `FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk`, on at most 4 cores of the 15-core machine, which ran a full-size stock flow and other jobs beside it (load average 37 to 41).

The reduced start was not built in the clone. `make start-small` had just rebuilt it from the same sources (2b4ea81, 3,947 s on 6 cores), so we copied its `build/linkctl_small` into the clone with `cp -a` in place of the guide's `make start-small` step. Every other step ran as the guide gives it.

## Steps

| step | command | wall | result |
|---|---|---|---|
| engine | `make engine JOBS=4` | 43 s | built |
| tiny block | `make -C tests/cases/tiny tiny TINY_JOBS=3` | under 9 min, not timed exactly | routed |
| tool on tiny, plain command (first form of the guide) | `openroad -no_init -no_splash -exit run.tcl` | 419 s, 1.58 GB peak | 33.38% below the start, 5 resizes, 73 buffer removals, 104 swaps |
| tool on tiny, plain command (Liberty lists from the flow) | the same | 265 s, 1.30 GB peak | the same change list and figures |
| bad input on tiny | the same with the SEQ libraries left out of the fast corner | under 1 min | stopped with `corner fast has no Liberty view of DFFLQNx2_ASAP7_75t_R, which another corner has`, `report.txt` alone in the output folder |
| replay on tiny's start | `tympanum::replay -changes recover_out/changes.tcl` with the run's options | 443 s | 78 physical lines and 104 swaps matched, none skipped, netlist and figures equal to the run's |
| start's signoff run | `make build/judge/linkctl_small/start/signoff/report.json JUDGE_CORES=4` | 221 s | report and activity written (FAIL verdict on the start's own setup slack of -1.8 ps, which the target accepts) |
| tool on the reduced linkctl | `make recover-small RECOVER_CORES=4` | 2,136 s (2,121 s in the tool) | 35.59% below the start by its own export, final check clean |
| replay on the reduced start | `make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/linkctl/config_small.mk NUM_CORES=4 "DONT_USE_CELLS=..." WORK_HOME=... RUN_LOG_NAME_STEM=replay RUN_SCRIPT=$PWD/replay.tcl REPLAY_START=... REPLAY_MODES=... REPLAY_CHANGES=build/recover/linkctl_small/changes.tcl REPLAY_OUT=... REPLAY_ACTIVITY=... run` with the guide's replay.tcl | 1,234 s | 100 physical lines and 1,576 swaps applied, 1 line skipped, route and final check clean |

## The reduced linkctl's run, read as the guide says

The tool's own figures, from report.txt and figures.tsv of `build/recover/linkctl_small` (not judged by signoff in this trial):

| figure | start | result |
|---|---|---|
| standard-cell leakage at func_fast | 14.116 uW | 9.093 uW (-35.6%) |
| setup WNS at func_slow | -1.77 ps | -0.96 ps |
| setup TNS at func_slow | -3.30 ps | -1.70 ps |
| least hold slack, func_fast and lowrate_fast | +11.44 ps, +15.33 ps | +12.43 ps, +12.43 ps |
| pins over a slew or capacitance limit, every scene | 0 | 0 |
| standard-cell area | 1,061.61 um2 | 1,054.63 um2 |

The physical set held 91 buffer removals and 9 resizes. Its routed round rerouted 98 of 98 changed nets with no marker and no open net, rewired none of the 115 held clock nets and broke no check, so it was kept. The swap set added 1,575 swaps and 2 Vt lowerings, one swap wave and the first final check broke nothing, and nothing was reverted. `changes.tcl` has 1,677 lines after its header, and `left_alone.tsv` gives 6,723 candidates with their reasons (4,269 no_option, 1,195 clock, 1,078 no_slack, 181 macro_pin). 276 of the no_slack rows name one check, the max-delay bound of `u_core.replay_count[0]$_DFFE_PN0P_/D` under `rx_clk@4`, which the guide now uses as its example. The routed round took 1,524 s of the 2,121 s, against 357 s for the reduced block's round in runs/linkctl_small-recover on 6 threads of a less loaded machine.

## Replay on the start

The replay went as the guide says: the routed round rerouted the same 98 nets with no marker, kept all 100 physical changes, and the swaps passed the final check with none reverted. It did not give the run's netlist exactly. One line was skipped:

    1248	swap	place1820	Inf	vanished	no instance has signature Inf

The engine gave place1820 the signature `91152792e5139118`, decimal digits and one `e`. The Tcl layer wrote the change list's `-sig` through an `expr` conditional, which read it as a number and wrote `Inf`, and read it back the same way. place1820 therefore stayed BUFx2_ASAP7_75t_L in the replay where the run had made it BUFx2_ASAP7_75t_R, the one line of difference between the two netlists, and the replay's leakage at func_fast was 9,092,881 pW against the run's 9,092,531 pW. About one signature in 1,300 has this form (any one of 14 inner places holds the e and the other 15 are decimal digits). The fix (tcl/changes.tcl) keeps the signature out of `expr` on both sides. A round trip of that signature through `write_change_list` and `read_change_list` in tclsh gave `Inf` before the fix and the signature after it. The replay was not run again with the fix, and no Tcl test covers the case yet.

## What the guide got wrong, and the fixes

- The plain command's example read the Liberty files with a glob over the platform folder (`asap7sc7p5t_*_{R,L,SL}VT_FF_nldm_2*`). That folder holds two editions of `asap7sc7p5t_SIMPLE_RVT_FF` (211120 and 250407), and the glob read both, along with the AO and OA libraries that the tiny block's flow leaves out (20.9 s of loading against 1.9 s). On the tiny block the change list and every figure came out the same either way, but the tool then timed with other files than the flow. The guide now takes the lists from the flow's own configuration with ORFS's `print-SLOW_LIB_FILES` and `print-FAST_LIB_FILES`, and the second tiny run used them.
- The guide said that `flow/recover.tcl` reads the Liberty lists that ORFS sets. The asap7 platform sets no `SLOW_LIB_FILES` or `FAST_LIB_FILES`. A block's configuration must set them with `CORNERS = slow fast`, as `flow/linkctl/settings.mk` does, and the guide now shows those lines.
- The ORFS `run` example gave no `RUN_LOG_NAME_STEM`, so the log's name was left to ORFS, and it did not say that the platform overrides `DONT_USE_CELLS` from a block's configuration. Both are in the guide now.
- The guide said that a normal engine pass follows a replay on a new drop. The specification asks for it, but `tympanum::replay` does not run one. The guide now says so.
- `make engine` compiles with 8 jobs unless `JOBS` is given, which the guide did not say.
- The guide said that a `vt_lower` line names the check that it repairs. Both of the trial's `vt_lower` lines carry `-check -`, because the engine's change set leaves that column empty. The guide now says so, and the specification's `-check CHECK` is not met. The engine has named the check since c9d7bc8.
- The guide's list of figures left out `activity_unannotated`, which report.txt prints at the leakage scene, and its example round line came from no run. Both now follow the trial's report.

## Unchecked

- The guide's figures for 45,000 cells are taken from runs/linkctl-recover and runs/linkctl-release and were not measured again.
- A replay on a new netlist drop, and the judge on the trial's result, were not run in this trial, so the result's figures above are the tool's own.
- The replay on the start was not repeated after the signature fix.
- Peak memory of the reduced run was not measured. On the tiny block the OpenROAD process and its children peaked at 1.3 to 1.6 GB.
