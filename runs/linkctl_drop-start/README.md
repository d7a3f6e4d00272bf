# Full-size linkctl drop: the start

The sections up to Growth by stage describe the drop of 1615191's sources. The drop of the current sources is in the last section, The drop of def08e5's sources.

The drop is linkctl built again from the revised RTL (coalesced acks, designs/linkctl_drop.json) by the same stock flow and configuration lines as the start. `make start-drop LINKCTL_CORES=12` on a clone of 1615191, on a replaced machine with an empty build folder, built it end to end in 7,427 s. Its stage keys are the ones that tests/cases/linkctl_drop_start/keys.txt now freezes, and `make start-frozen` checks them. The reduced drop and the reduced start ran beside it on 3 cores for the first hour.

| stage | wall time |
|---|---|
| synthesis | 62 s |
| placement | 179 s |
| clock tree and its repair | 3,643 s |
| global route, its repair and power recovery | 2,305 s |
| detailed route | 1,063 s |
| finish and GDS | 152 s |

The flow's own timing after the tree's repair was -9.46 ps of setup and -22.86 ps of hold (RSZ-0064, 3,586 s in `repair_timing`). Global route's repair (1,523 s) and the stock power recovery (572 s) ended at -36.50 ps of setup and +13.30 ps of hold in the flow's session of both corners.

## Signoff

`signoff run signoff/linkctl_drop.toml --record` (614 s on 7 cores, signoff-1615191.txt) passes 24 checks, LVS, DRC, equivalence, crossings, power, IR drop, gate-level simulation, the bench and the mutants among them. It fails two, both of which a start may carry:

    fail setup/func/SS: -0.017362 ns (at least 0), in_data[20] to u_core.u_replay_ram.g_macro[0].u_sram/wd_in[20]; 18 of 8403 endpoints miss, by 0.1482 ns in all
    fail slew/func/SS: 3 pins over; worst error_count[4] 0.2867 ns (at most 0.25), error_count[13] 0.2834 ns (at most 0.25)

The run wrote the block's 14 main figures to runs/signoff.csv. figures-1615191.tsv holds its figures (flow/linkctl/start_figures.py), beside the full-size start of the same sources (runs/linkctl-start, figures-d028c79.tsv):

| figure | start (d028c79's sources) | drop |
|---|---|---|
| setup at SS, func | -21.1 ps, 50 endpoints, TNS -418.4 ps | -17.4 ps, 18 endpoints, TNS -148.2 ps |
| setup at SS, lowrate | -1.9 ps | +1.7 ps |
| hold at FF, func / lowrate | +20.1 ps / +24.4 ps | +3.4 ps / +13.0 ps |
| standard-cell leakage at FF | 52.02 uW | 61.37 uW |
| cells, LVT / SLVT | 54,963, 12,009 / 6,728 (34.1%) | 55,793, 12,415 / 8,619 (37.7%) |
| cell area | 6,736.9 um2 | 6,796.9 um2 |
| pins over the slew limit at SS | 16 | 3 |
| stock flow | 9,317 s on 9 cores beside CI | 7,410 s on 12 cores |

The drop's start qualifies: setup at SS misses by 2.2% of the 0.8 ns core period, hold is clean in every scene, and 37.7% of its cells are LVT or SLVT. Synthesis gave it 47,037 cells against the start's 47,289, and the flow then added 8,756 where it added 7,674 to the start. Its 55,793 cells (55,493 without the 300 tie cells) lie 0.9% above the 55,000 cells for which the tool is specified. Its standard-cell leakage is 18% above the start's, mostly from 1,891 more SLVT cells. Where the flow put them was not examined.

placement.png shows the drop's placement (flow/linkctl/placement_png.py on its GDS).

## Repaired baseline

`make baseline-drop JUDGE_CORES=6` ran the judge's signoff groups on the drop's start (601 s) and built its repaired baseline: the stock recovery on the extracted start (608 s), the flow's repair (79 s), reroute (1,321 s) and stream, then the same signoff groups (588 s). figures-baseline-1615191.tsv holds its figures:

| figure | drop start | repaired baseline |
|---|---|---|
| standard-cell leakage at FF | 61.37 uW | 53.26 uW (13.2% lower) |
| setup at SS, func / lowrate | -17.4 ps / +1.7 ps | -7.6 ps (23 endpoints) / -4.1 ps (3 endpoints) |
| hold at FF, func / lowrate | +3.4 ps / +13.0 ps | +9.1 ps / +18.8 ps |
| pins over the slew limit at SS / FF | 3 / 0 | 4 / 1 |
| cells, LVT or SLVT | 55,793, 37.7% | 55,847, 34.5% |
| cell area | 6,796.9 um2 | 6,783.5 um2 |

The stock recovery alone takes the drop 13.2% below its start, where it took the start of the same sources 5.2% below (runs/linkctl-start). It raised 1,803 SLVT cells. Why the recovery finds so much more on the drop than on the start was not examined. The baseline breaks the endpoint rule that the tool's result must keep: three lowrate endpoints that met at the start now fail, and it adds slew violations.

## Growth by stage

flow/stage_cells.tcl read each stage's database of the drop, and stages.tsv (flow/stage_growth.py) gives the cells and leakage by class and stage. Leakage there is OpenSTA's at FF with its default activity, so the totals sit above signoff's. Of the 8,756 cells that the flow added, 7,362 are hold cells: 6,991 from the repair after the tree, which ended at -22.86 ps of hold in the flow's timing, and 374 from global route's repair. The start of the same sources has no such table, so the stage at which the drop gained its 1,891 more SLVT cells cannot be compared with it.

## The drop of def08e5's sources

def08e5 changed the drop's RTL as the start's (runs/linkctl-tx-reset). `make start-drop LINKCTL_CORES=6` on a clone of 961c1b6, with an empty build folder on a replaced machine, built the stock layout in 7,460 s beside the full-size start (8 cores) and a local CI run (synthesis 56 s, placement 192 s, clock tree and its repair 2,245 s, global route, its repair and power recovery 2,177 s, detailed route 2,573 s, finish 164 s, GDS 31 s).

**The stock layout does not qualify.** signoff's whole run on it (signoff-def08e5-stock.txt, figures-def08e5-stock.tsv) gave hold at FF -11.7 ps in func and -2.0 ps in lowrate, both at `u_core.u_replay_ram.g_macro[0].u_sram/ce_in` from `in_valid`, a path that already held eight hold buffers. A start must be clean on hold. In the flow's log, global route's hold repair took the replay memories' inputs from -39.0 ps to -5.1 ps at that pin in 60 iterations and then stood there for 90 more with 2 resizes, ending with RSZ-0064; detailed routing took it to -11.7 ps. The last hold buffer before the pin (BUFx8) also drives `g_macro[1]`'s `ce_in` (+1.5 ps) and a branch to `g_macro[3]`'s (+2.2 ps), so a buffer there would delay all three.

**ECO.** `make eco-plan ECO_CONFIG=config_drop` (flow/linkctl/eco_plan.tcl on the stock layout extracted by flow/rcx.tcl, about one minute) planned no Vt swap, since setup at SS (-30.9 ps, 3.9% of the 800 ps core period) lies inside the -36 ps target, and a chain of BUFx2_ASAP7_75t_R hold buffers of its own in front of each endpoint below 5 ps of hold slack at FF: 2 at `g_macro[0]`'s `ce_in` (setup slack 126.5 ps at SS), 1 at `g_macro[1]`'s (115.9 ps) and 1 at `g_macro[3]`'s (63.5 ps), at 10 ps a buffer. The stage eco (flow/linkctl/eco.tcl, flow/linkctl/config_drop.eco.tcl) inserted them at the pins, legalized them with every other cell locked, and routed the 6 nets that they made or split with the detailed router over the rest of the layout as it lay (1,174 s; 102 violations after the first pass, none after the third iteration). Its first run was killed by the kernel when the machine's memory ran out beside `make full` on the start and a signoff run; it was run again from the kept stock layout. The keys in tests/cases/linkctl_drop_start/keys.txt cover the list and both scripts.

signoff's whole run on the drop after its ECO (`signoff run signoff/linkctl_drop.toml --record`, 6 cores, 729 s, signoff-def08e5.txt, figures-def08e5.tsv) passes 24 checks, LVS, DRC, equivalence, crossings, power, IR drop, gate-level simulation, the bench (5,078 core cycles in the workload run) and the mutants among them, and fails the two that a start may carry:

    fail setup/func/SS: -0.030898 ns (at least 0), in_data[105] to u_core.u_replay_ram.g_macro[3].u_sram/wd_in[9]; 11 of 8398 endpoints miss, by 0.1617 ns in all
    fail slew/func/SS: 16 pins over; worst error_count[10] 0.3165 ns (at most 0.25), error_count[11] 0.2945 ns (at most 0.25)

| figure | drop of 1615191's sources | stock layout of def08e5's | drop of def08e5's (after the ECO) |
|---|---|---|---|
| setup at SS, func | -17.4 ps, 18 endpoints, TNS -148.2 ps | -30.9 ps, 10 endpoints, TNS -137.6 ps | -30.9 ps, 11 endpoints, TNS -161.7 ps |
| setup at SS, lowrate | +1.7 ps | +6.0 ps | +6.5 ps |
| hold at FF, func / lowrate | +3.4 / +13.0 ps | -11.7 / -2.0 ps | +5.4 / +15.1 ps |
| standard-cell leakage at FF | 61.37 uW | 71.02 uW | 71.02 uW |
| cells, LVT or SLVT | 55,793, 37.7% | 58,279, 41.6% | 58,283, 41.5% |
| cell area | 6,796.9 um2 | 6,966.6 um2 | 6,966.9 um2 |
| pins over the slew limit at SS / FF | 3 / 0 | 16 / 18 | 16 / 18 |

The drop qualifies: setup at SS misses by 3.9% of the core period, hold is clean in every scene, and 41.5% of its cells are LVT or SLVT. After the ECO one more setup endpoint fails at SS and TNS is 24 ps worse. An STA session run by hand on the stock and the ECO'd layout (eco-endpoints-def08e5.txt; OpenROAD, signoff's SS extraction of each, the func SDC with signoff's SDC helper, giving the same worst slack as signoff) lists the failing endpoints. The one added is `u_core.u_replay_ram.g_macro[3].u_sram/ce_in`, from `u_tx_link.tail[5]`: +63.5 ps on the stock layout, -26.5 ps after the ECO. The ECO's one BUFx2 in front of that pin drives 12.4 fF of wire to it, for 95.7 ps of delay and 104 ps of slew at SS, where the planner takes 10 ps for a hold buffer; the ten other endpoints moved by -0.2 to +2.6 ps. The drop has 58,283 cells, 6.0% above the 55,000 for which the tool is specified, and 1.0% more than the start of the same sources (57,701); its standard-cell leakage is 5.7% above the start's. placement.png shows it (flow/linkctl/placement_png.py on its GDS).

### Repaired baseline

`make baseline-drop JUDGE_CORES=4` ran the judge's signoff groups on the drop, the stock recovery on the extracted drop, the flow's repair and the reroute, then the same signoff groups, beside the start's baseline and a local CI run. In its own timing the stock recovery took the leakage at FF from 1,634.7 to 1,620.7 uW (memories included, 13.9 uW) and left 3,284 failing setup endpoints and 217 pins over the slew limit; on the start of the same sources it took 2.1 uW (runs/linkctl-start). figures-baseline-def08e5.tsv holds its figures:

| figure | drop | repaired baseline |
|---|---|---|
| standard-cell leakage at FF | 71.02 uW | 62.83 uW (11.5% lower) |
| setup at SS, func / lowrate | -30.9 ps (11 endpoints) / +6.5 ps | -8.6 ps (35 endpoints) / -2.7 ps (1) |
| hold at FF, func / lowrate | +5.4 / +15.1 ps | +20.5 / +23.4 ps |
| pins over the slew limit at SS / FF | 16 / 18 | 3 / 0 |
| cells, LVT or SLVT | 58,283, 41.5% | 58,340, 38.9% |
| cell area | 6,966.9 um2 | 6,952.1 um2 |

The stock recovery takes the drop 11.5% below its start where it took the start of the same sources 1.5% below. Its logs show why the counts differ: on the start, `repair_timing -recover_power 100` stopped with RSZ-0142 (500 successive tries yielded negative slack) after about 2,900 iterations and 1,491 resized cells, with the worst path held at -21.7 ps; on the drop it ran through about 8,900 iterations without that stop and resized 3,594 cells. It began on the start with 35 failing setup endpoints and -556 ps of TNS, on the drop with 11 and -162 ps; whether that is why its tries on the start failed was not traced.
