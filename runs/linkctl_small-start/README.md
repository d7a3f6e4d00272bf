# Reduced linkctl, stock-flow start

`make start-small` took the reduced linkctl (two fakeram7_256x32, 32-bit paths) through ORFS on asap7 with the configuration in flow/linkctl/config_small.mk, sources and settings of ef79d64 with the core count of 10 that flow/linkctl.mk now sets. The end-to-end run below judged the tool against this start. The figures come from signoff's run with the timing and layout groups (`--only timing,layout`, as flow/judge.mk runs it), the Vt mix from the tool's first export.

| figure | value |
|---|---|
| clocks | core 650 ps, tx 550 ps, rx 550 ps; lowrate core 1,300 ps |
| setup slack at SS, func / lowrate | +5.6 ps / +6.0 ps |
| hold slack at FF, func / lowrate | +7.0 ps / +7.0 ps |
| hold slack at SS | +38.4 ps |
| standard-cell leakage at FF, memories out | 13.64 uW |
| standard cells with signal pins | 8,283 (RVT 4,487, LVT 2,061, SLVT 1,735: 46% LVT or SLVT) |
| cell area | 1,052.82 um2 |
| utilization | 71.6% of the core, macros included |
| max-transition, max-capacitance, fanout | no violation |
| signoff checks run | placement, macros, grid, routing, power, ir, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions: all pass |

The netlist and placement are those of the earlier run of the same configuration (see the last section). Only the detailed route differs a little, because the router's result depends on its thread count.

## Step times

| stage | this run, 10 cores | 5 cores | earlier run, 6 cores |
|---|---|---|---|
| synthesis | 49 s | 39 s | 50 s |
| floorplan | 16 s | 9 s | 25 s |
| placement | 82 s | 25 s | 28 s |
| clock tree and repair | 184 s | 162 s | 147 s |
| global route and repair | 438 s | 523 s | 449 s |
| detailed route | 280 s | 427 s | 410 s |
| finish | 23 s | 31 s | 27 s |
| GDS | 27 s | 34 s | 28 s |
| floorplan to GDS | 1,049 s | 1,210 s | 1,122 s |

Every run shared the 15-core machine with other jobs (a load average of 12.5 during this one). The session reads the Liberty files in its first stage, which is synthesis here and floorplan in the earlier run. Global placement took 82 s on 10 cores against 25 s on 5 because its threads competed with the other jobs.

The six minutes planned for CI are not met. Ten cores saved 130 s in detailed routing and 20 s in pin access. The resizer runs on one thread and takes about half of the run (560 s, 580 s and 508 s in the three runs), so more cores do not shorten it.

## Where the time goes

Global route and repair, 438 s:

| command | wall | |
|---|---|---|
| pin_access | 24 s | 3.6 CPU minutes over 374 unique instance patterns |
| repair_timing | 125 s | 436 endpoints failing by up to 43.9 ps at the start, 23 by up to 16.7 ps at the end |
| repair_timing -recover_power 100 | 266 s | about 1,150 endpoints visited, 577 cells resized |
| global routes, repair_design, legalization | 23 s | |

- The timing repair works on global-route parasitics, which are pessimistic on this block. The global route is 37,065 um long against 26,215 um after detailed routing. The clock-tree step had ended at -10.6 ps on placement parasitics, and the routed, extracted block meets by +5.6 ps. After iteration 450 of 920 the worst endpoint (replay_count[6], behind the rx FIFO's read pointer) stays at -16.0 ps, and the remaining iterations take TNS from -610 ps to -179 ps.
- Power recovery visits each endpoint with positive slack, tries one downsize or Vt raise on its worst path and times both corners after each try, about 0.2 s an endpoint. Run again on the finished global-route database, it took 235 s with global-route parasitics and 225 s with placement parasitics, so the time goes into timing updates, not into the incremental router. The full-size start's recovery took 586 s for about 1,850 endpoints before it stopped after 500 failed tries, so its cost follows the endpoints more than the cells.

Detailed route, 280 s:

| iteration | violations after | CPU | wall |
|---|---|---|---|
| pin access | | 4.4 min | 33 s |
| 0 | 1,311 | 9.3 min | 73 s |
| 1 | 110 | 13.0 min | 93 s |
| 2 | 59 | 4.4 min | 44 s |
| 3 | 0 | 0.9 min | 28 s |

- The router kept 7.7 and 8.4 threads busy in the first two iterations and 2 in the last.
- Global congestion is low (27% of M2 and 28% of M3 in use). Most first-iteration violations are end-of-line keep-out, spacing and shorts at the pins on M2 and M3 (456 of the 1,311 are M2 end-of-line keep-out), so the router's work is pin access, not congestion.
- We raised the global-route adjustment of M2 and M3 from the platform's 0.25 to 0.5 and 0.4 on the earlier start's global-route database, two threads each. The first iteration then left 1,076 violations instead of 1,288, but the CPU time of the first three iterations fell only from 27.0 to 25.4 minutes. We kept the platform's value.

Clock tree and repair, 184 s: the repair after the tree takes 169 s on one thread. Setup starts at -67.4 ps on 258 endpoints and ends at -10.6 ps. Hold starts at -73.3 ps on 140 endpoints and ends at +2.3 ps. The finished block has 394 hold buffers in 199 chains, and two thirds of the chains start at an input port, whose minimum input delay is zero at the mean clock arrival.

## Why the block keeps 8,283 cells

Every parameter of the reduced configuration is already at the least that the RTL and its sizing allow (linkctl specification, Sizes):

| parameter | reduced | least |
|---|---|---|
| DATA_WIDTH | 32 | 32, the memories' word and the CRC trailer |
| PKT_WORDS | 2 | 2 |
| RX_BANKS | 1 | 1 |
| TX_FIFO_DEPTH | 4 | 4, for a frame of 3 entries |
| RX_FIFO_DEPTH | 8 | 6 at line rate, rounded to a power of two |

We tried RX_FIFO_DEPTH = 4, which synthesizes to 5,846 cells against 6,881. The testbench then fails workload, errors, lowrate and far_end_restart. The rx line (550 ps) outruns the core (650 ps) over the pointer round trip, so data frames meet a full FIFO and are dropped and naked. The bench refuses the naks of the clean workload run, and in the reset runs the block naks about 200 of 300 packets, against at most one with 8 entries.

Synthesized with its hierarchy kept, the reduced top shows where the cells are (buffers included):

| unit | cells |
|---|---|
| rx FIFO, 8 entries of 46 bits | 1,894 |
| tx_link | 1,095 |
| CRC-32 of the tx framer | 1,074 |
| CRC-32 of the rx framer | 1,074 |
| rx_link | 797 |
| tx FIFO, 4 entries of 34 bits | 721 |
| rx framer without its CRC | 611 |
| tx framer without its CRC | 366 |
| core, link start-up, clocks and reset synchronizers | 452 |

Flat synthesis gives 6,881 cells. The flow removes the 382 synthesis buffers and adds 692 placement buffers, 394 hold buffers, 239 tie cells (nearly all on the unused set or reset pin of an asynchronous flop), 179 clock-tree cells, 174 port buffers and about 100 repair buffers. Other synthesis scripts (without -noabc, ABC's speed script, the platform's adder map) gave 6,610 to 6,710 cells, 3 to 4% fewer, so the reduced block keeps the full-size block's synthesis settings.

A block of 3,000 to 5,000 cells therefore needs an RTL change: the two CRC-32 units and the rx FIFO alone synthesize to about 4,000 cells. Such a block would still spend about 160 s in steps that shrink little with it (synthesis, reading Liberty, the two pin-access runs, finish and GDS).

## End to end on this start

`make e2e-small`, with the tool on 6 cores beside the baseline on 4 and the judge on 7, so that the chain used at most 10 cores:

| step | wall |
|---|---|
| stock flow, synthesis included (10 cores) | 1,129 s |
| start's signoff run | 176 s |
| tool (6 cores) beside the baseline and its signoff run (4 cores) | 826 s, 845 s |
| start leakage, engine against signoff | 0 s (-0.004%) |
| result's signoff run | 213 s |
| judge, with the no-edit reroute (401 s) and its signoff run (76 s) | 551 s |
| all | 2,914 s |

The judge passed every bar. Standard-cell leakage at FF is 7.947 uW against 13.64 uW at the start (-41.7%) and the baseline's 12.65 uW. No endpoint misses hold or setup in any scene, there is no new electrical violation, and cell area is 0.63% below the start. The tool kept its routed round (99 changes, 98 nets rerouted, no broken check).

Detailed routing runs four times in the chain, each time over the whole block: in the stock flow, in the tool's round (most of its 355 s of edit and route), in the baseline (561 s on 4 cores) and in the no-edit run (388 s). The no-edit reroute of 98 nets took 23 CPU minutes against 28 for the first full route, because the router's iterations work over the whole block, not only over the rerouted nets. Together with the single-threaded repair and recovery of the stock flow and the baseline, this is why the chain took 2,914 s, against 1,200 s planned for the whole of CI.

## Earlier run

The earlier record of this start was built from the same sources and settings on 6 cores beside other work. It had setup slack at SS of +5.6 ps (func) and +5.8 ps (lowrate), every other figure as above, and the step times of the table (1,122 s from floorplan to GDS, 50 s of synthesis). Nothing in the configuration was found that makes the block smaller or its flow much shorter without an RTL change, so only the default core count of `make start-small` changed, from 6 to 10 (flow/linkctl.mk).

Not run on this start: DRC, LVS, equivalence, gate-level simulation and the other function and logic checks.

placement.png shows the placement (flow/linkctl/placement_png.py): SLVT cells red, LVT orange, RVT grey, memories blue. The memories' instance names are drawn over their outlines.

## Third attempt: 16-bit paths

The third attempt made the reduced block narrower (a485e3f). The RTL took DATA_WIDTH = 16, with the CRC-32 trailer in two line words (high half first) and each buffer's word in the low half of one fakeram7_256x32. PKT_WORDS, the FIFO depths and the clocks stayed as they were, and an rx FIFO of 4 entries failed the lowrate run again. `linkctl_top` synthesized from the old and the new RTL gave netlists that were byte-identical but for source-line attributes, so the full-size start was not touched. Both bench configurations passed every run, and signoff's design, bench, coverage and mutants groups passed on the reduced RTL.

Flat synthesis gave 5,020 cells against 6,881. The CRC units halved (527 cells each against 1,074), the rx FIFO fell from 1,894 to 1,306 cells and the tx FIFO from 721 to 422.

Both runs below used `make start-small LINKCTL_SMALL_CORES=5` beside the full-size release run on the same 15-core machine, with a one-minute load average of about 8 to 11 throughout.

| stage | 32-bit, memories in a row (5 cores) | 16-bit, memories in a row | 16-bit, memories at the side edges |
|---|---|---|---|
| synthesis | 39 s | 62 s | 80 s |
| floorplan | 9 s | 10 s | 28 s |
| placement | 25 s | 26 s | 54 s |
| clock tree and repair | 162 s | 661 s | 146 s |
| global route and repair | 523 s | 1,176 s | 919 s |
| detailed route | 427 s | 732 s | 924 s |
| finish and GDS | 65 s | 56 s | 77 s |
| all | 1,249 s | 2,733 s | 2,244 s |

| figure | 32-bit | 16-bit, row | 16-bit, side edges |
|---|---|---|---|
| standard cells with signal pins | 8,283 | 6,093 | 6,018 |
| cell area | 1,052.8 um2 | 766.4 um2 | 759.7 um2 |
| setup slack at SS, func | +5.6 ps | -12.6 ps | +11.0 ps |
| hold slack at FF | +7.0 ps | +13.6 ps | +10.1 ps |
| routed wire | 26,215 um | | 15,572 um |

The first 16-bit run kept the memories in one row along the top. The core had shrunk to 45.8 um a side while each memory stays 42 um tall, so the memories split the logic into columns joined only over the receive memory. Repair after the tree ran 1,500 iterations to -28.6 ps, and repair at global route swung between -27 and -40 ps for over a thousand iterations on a path from the rx FIFO's read pointer in one column to replay_count[0] in the next. The second run stood the memories against the left and right edges, the left one mirrored, so that both face their pins into one region of logic (flow/linkctl/macros_small.tcl of a485e3f). Repair after the tree then took 120 s and the block met setup at SS by 11.0 ps, but repair at global route (351 s), power recovery (454 s) and detailed routing (924 s, 41 CPU minutes in its first three iterations against 27 for the 32-bit block) still took longer than for the 32-bit block.

The judge passed every bar on the first 16-bit start (`make e2e-small`, 3,115 s beside the release run): standard-cell leakage at FF 6.804 uW against 10.71 uW at the start (-36.5%) and the baseline's 10.66 uW, hold clean in every scene, setup at SS -7.8 ps against the start's -12.6 ps, signoff's LVS passing and cell area 0.95% below the start. No e2e run was made on the second.

The narrower block did not shorten its stock flow in either run, so the reduced configuration went back to 32-bit paths and its memories back to one row (the commit after a485e3f). The RTL for 16-bit words was taken out with it, since no configuration used it. The testbench kept one change: the far end damages the words of its frames in turn, position by position for each kind of frame. With a random position, seed 1 never hit the first of the two trailer words, and an rx framer that checked only the low half of the CRC passed every run. Both configurations pass every run with the change.

Three attempts have now missed the six minutes. The best figure stays 1,049 s (32-bit paths, 10 cores, above). What limits it is the resizer on one thread (repair after the tree, repair at global route and power recovery, 500 to 800 s in every run) and detailed routing (280 to 920 s), which did not shrink with the cell count. No run on an idle machine has been timed, and the load of the machine confounds every comparison above.

## Global route in a session of its own

With global route started in a new OpenROAD session (`flow/linkctl/run.sh`, the change that rebuilt the full-size frozen start, runs/linkctl-release), the reduced start was built again on 3 cores beside the full-size runs (2,912 s). signoff measured setup at SS +1.5 ps in both modes, hold at FF +6.2 ps, 13.44 uW of standard-cell leakage at FF and 8,292 cells (45.5% LVT or SLVT), against +5.6 ps, +7.0 ps, 13.64 uW and 8,283 cells in one session. `make e2e-small` on it passed every bar of the judge: 7.823 uW after the tool, 41.8% below the start, against the baseline's 12.51 uW, with signoff's routing and LVS checks passing and cell area 0.76% lower.

## Crossings bounded to the lesser func period

At 2b4ea81 every crossing between the core domain and a line clock is bounded to the lesser of the two func periods (550 ps on the reduced block), where the tx-to-core and rx-to-core crossings had been bounded to the core period (650 ps). The reduced start was built again with `make start-small LINKCTL_SMALL_CORES=6` on a machine at a load average of 25 to 45 (3,924 s: tree 527 s, global route 2,221 s, detailed route 980 s), and judged by signoff's whole configuration.

| figure (signoff) | global route in its own session (d2a69c8) | crossings at 550 ps (2b4ea81) |
|---|---|---|
| setup at SS, func | +1.5 ps | -1.8 ps, 2 endpoints, TNS -3.3 ps |
| setup at SS, lowrate | +1.5 ps | +1.5 ps |
| hold, worst at FF | +6.2 ps | +11.4 ps (func), +15.3 ps (lowrate) |
| standard-cell leakage at FF | 13.44 uW | 14.12 uW |
| cells | 8,292 | 8,396 |
| LVT or SLVT | 45.5% | 46.2% |

Every check of signoff but the slack check passes. The start misses setup at SS by 0.3% of the 550 ps period, within the 5% that a start may miss, so it stays a qualifying start. Its standard-cell leakage at FF rose by 0.68 uW (5.1%). Which of the stock flow's steps spent it was not looked into.

`make e2e-small` at 2b4ea81 on this start (4,261 s on 4 cores for the tool and the judge, beside other runs at a load average of 20 to 45) passed every bar of the judge as it stood then:

    PASS  leakage/start                    9.097 uW at FF against 14.12 uW at the start, 35.6% lower (at least 12%)
    PASS  leakage/baseline                 9.097 uW against the baseline's 13.27 uW, which is 6.0% below the start
    PASS  hold/func_FF                     0 of 1385 endpoints fail, worst +12.4 ps
    PASS  setup_wns/func_SS                -1.0 ps against -1.8 ps at the start, 0.0 ps worse allowed (-1.8 ps in the no-edit run)
    PASS  setup_tns/func_SS                -1.7 ps against -3.3 ps at the start, 0.1 ps worse allowed (-3.4 ps in the no-edit run)
    PASS  signoff/lvs                      signoff's lvs check: pass, pass at the start
    PASS  area                             1054.630 um2 of cells against 1061.614 um2 at the start (-0.66%)
    JUDGE PASS

The saving fell from 41.8% on the earlier start to 35.6% on this one. Why was not looked into; the tighter crossing bounds are the only change to the start's inputs.

## With the receive link's entry register (07e5286)

The receive link now registers each rx FIFO entry before decoding it (linkctl specification, Receive link), which changes the start. CI's run of f2cec83 (runs/ci) built it in 1,000 s on 10 cores beside other work. signoff's timing, layout and LVS run of the judge gives setup at SS met in both modes (+7.7 ps), hold at FF +12.9 ps, 10.68 uW of standard-cell leakage at FF, 7,995 placed cells (7,755 standard cells by the judge's count, 39.2% LVT or SLVT) and 1,029.6 um2 of cells. The judge's start bars pass. The tool ended 46.0% below this start.

A trial that also gave the tx framer an entry stage at its input, to take the tx FIFO's read multiplexer off the CRC register, was not kept: its reduced start, from the same flow, left four hold misses at FF on the replay memory's address inputs (worst -7.6 ps), and the judge stopped on the start's hold bar. The hold repair's 30 ps margin at the tree stage is not always kept through routing on these memory inputs, so whether a changed block's start qualifies is known only after its stock flow has run.

## The start from the mended sources (d028c79)

The mended RTL (runs/linkctl-link-faults) and the core ports timed from the `core_clk_out` pin change every stage key, so the start was built again, by the local CI run of d028c79 on a clean clone (runs/ci), on 10 cores beside a full-size build. placement.png is this start. Its figures come from signoff's run in that CI run (the judge's groups) and from the judge:

| figure | 07e5286 start | d028c79 start |
|---|---|---|
| setup at SS, func / lowrate | met / met | -4.1 ps (u_tx_fifo.mem, 0.6% of the period) / +12.8 ps |
| hold at FF, func / lowrate | clean | -19.7 ps on 6 endpoints / -11.3 ps on 4, `in_valid` to the replay memory's address |
| hold at TT, func | clean | -4.6 ps on 1 endpoint |
| standard-cell leakage at FF | 10.68 uW | 12.0 uW |
| standard cells | 7,755, 39.2% LVT or SLVT | 7,963, 41.1% LVT or SLVT |
| cell area | | 1,053.8 um2 |
| flow time | | 723 s on 10 cores |

The start does not qualify, on its hold misses. In the flow's log, the hold repair after the tree began at -105 ps on the replay memory's write data and took it to -7.3 ps, and the repair after global routing stopped with RSZ-0064 on `addr_in[4]` at -16.9 ps against its 15 ps margin without a change. The edge at `core_clk_out` leads the replay memory's clock by about 51 ps at FF (111 ps against 162 ps on this layout), and the memory's hold time of 50 ps adds to it.

Two earlier forms were built on the way, neither kept:

- Core ports on a generated clock at `core_clk_out` (the first form of the mended constraints): setup at SS -17.9 ps on the tx FIFO's read side, hold +0.3 ps at FF, by signoff's timing group. In the flow's session of both corners the generated clock took its latency from the slow corner, so the flow repaired hold misses that signoff does not see (-134 ps at error_count[8] in the flow, +104 ps in a session of one corner) and added hold buffers for them.
- The same with `core_clk_out`'s port buffer moved onto the register tree's nearest leaf net after the tree: the forwarded edge then trailed the registers by the port buffer's delay, and the form was dropped before routing.

The reduced drop built with the first form met setup (+0.4 ps) and hold (+4.9 ps) at SS and FF by signoff's timing group; it has not been built with the final form.

## What stopped the hold repair, and the setup margin (d6e3195)

The global-route stage was run again by hand on the tree database of the d028c79 start above (ORFS `run` with a script of the stage's own commands up to the repair, on 4 cores), with the resizer's `repair_hold` and `journal` debug output on. After the setup repair the flow's own timing gave worst setup +0.61 ps and hold -16.93 ps at `u_replay_ram` `addr_in[4]` (signoff: -19.7 ps). The worst hold path runs `in_valid`, `hold1641`, `input286`, `_07222_`, `_07280_`, `_07283_`, `_07375_`, `_07376_` to the pin; the setup-critical path from `in_valid` leaves `input286` through `_07271_` and joins again at `_07375_`.

- The repair chose `input286`'s output (7 loads, their best setup slack 97.4 ps), then `_07222_` and `_07283_`, and put a buffer at each. The journal took every one back: the resizer judges a driver by the best setup slack among the loads that it delays, and `input286`'s loads include `_07271_`, the head of the setup-critical branch, so the buffer lowered the worst setup slack. The repair ended with RSZ-0064 and no buffer kept, as in the flow.
- `repair_timing -hold -allow_setup_violations` put two buffers on `in_valid` itself: hold +3.3 ps, setup -35.1 ps (TNS -2,697 ps). Not usable.
- The setup repair to a 40 ps margin first (496 resizes, 408 of them Vt, 98 buffers, area +0.7%, worst setup +30.7 ps), then the hold repair at its 15 ps margin: 12 hold buffers kept, hold +15.4 ps and setup +6.7 ps in the flow's timing, TNS 0.

d6e3195 gave the reduced configurations (start and drop) `SETUP_SLACK_MARGIN = 40`, which the flow uses at the floorplan, tree and global-route stages. That was not the trial: the flow's one repair call then ran its hold repair with the same 40 ps setup margin, which bars a buffer on any load whose setup slack is within the margin plus the hold miss. The local CI run of d6e3195 built the start in 1,940 s: hold at FF -1.9 ps on `addr_in[4]` (the flow's hold repair ended at -4.0 ps, RSZ-0064, after the setup repair ended at +34.0 ps), setup at SS +27.7 ps. The reduced drop built with it missed hold at FF by 16.4 ps on `addr_in[1]` from `in_valid` (signoff's timing group). That CI run was stopped.

a7fbace keeps the trial's order instead: a global-route hook of the reduced configurations (flow/linkctl/pre_grt_margin.tcl, with `LINKCTL_GRT_SETUP_MARGIN = 40`) runs `repair_timing -setup -setup_margin 40` ahead of the flow's own repair, which keeps its margins (setup 0, hold 15 ps). The stage replayed by hand on d028c79's tree database ended the hook's setup repair at +29.7 ps (615 resizes, 127 buffers) and the flow's hold repair at +13.0 ps with one buffer. run.sh keys global route on the hooks that the hook runs; the full-size keys are unchanged (`make start-frozen`). The hook stops with `pre_grt_margin.tcl: the configuration sets no LINKCTL_GRT_HOOKS or LINKCTL_GRT_SETUP_MARGIN` when either is unset (seen with `tclsh flow/linkctl/pre_grt_margin.tcl` and both unset, status 1); no CI test covers it.

## The start of a7fbace

Built by the local CI run of a7fbace on a clean clone (runs/ci), 1,970 s on 10 cores at a load of about 21 beside `make full`. placement.png is this start. Figures from signoff's run in that CI run, by flow/linkctl/start_figures.py:

| figure | d028c79 start | a7fbace start |
|---|---|---|
| setup at SS, func / lowrate | -4.1 ps / +12.8 ps | -8.6 ps (12 endpoints, TNS -68.4 ps, `u_tx_fifo.mem`, 1.3% of the period) / +15.1 ps |
| hold at FF, func / lowrate | -19.7 ps / -11.3 ps | +8.4 ps / +8.4 ps, on `u_replay_ram` `addr_in[4]` |
| hold at TT, func | -4.6 ps | +24.2 ps |
| standard-cell leakage at FF | 12.0 uW | 15.70 uW |
| placed cells, LVT or SLVT | 7,963 standard cells, 41.1% | 8,356 placed, 47.3% (4,404 RVT, 1,833 LVT, 2,119 SLVT) |
| cell area | 1,053.8 um2 | 1,069.3 um2 |
| slew, capacitance violations | | none |

The start qualifies: setup at SS within 5% of the period, hold clean in every scene, more than a tenth LVT or SLVT. The hook's setup repair resized 615 cells at global route (526 of them Vt swaps) and the stock power recovery after the flow's repair resized 820, so standard-cell leakage at FF rose by 31% over the d028c79 start; the tool's share below the start on this block is against that larger figure. The stock power recovery took the flow's worst setup slack from +8.3 to -16.1 ps on the tx FIFO's storage before it stopped (RSZ-0142), which is where the start misses setup at SS.

## The reduced start rebuilt on a replaced machine

`make start-small LINKCTL_SMALL_CORES=3` of 9073e37 (the stage keys of a7fbace, now in tests/cases/linkctl_small_start/keys.txt) took 1,177 s on 3 cores beside the full-size drop's stock flow. signoff's whole run on it (`signoff run signoff/linkctl_small.toml --record`, 370 s, signoff-9073e37.txt) gives every figure of the a7fbace start again: setup at SS -8.566 ps on the same 12 tx FIFO endpoints, hold +8.406 ps at FF, 15.699 uW, 8,356 placed cells with 47.3% LVT or SLVT, 1,069.3 um2 (figures-9073e37.tsv). 26 checks pass, the planted faults of the configuration (3 of 3) and the mutants (28 of 30) among them. It fails `slack` on that setup miss, which a start may carry (1.3% of the period). The run wrote the block's 14 main figures to runs/signoff.csv.

## The reduced drop of a7fbace

`make start-drop-small` of a7fbace (the drop's file lists, the same configuration lines, the global-route hook among them) took 1,917 s on 3 cores at the lowest priority beside `make full` and a local CI run. signoff's timing group (`signoff run signoff/linkctl_drop_small.toml --only timing`) passes: setup +6.3 ps, hold +4.1 ps, 3,019 timed endpoints, crossings bounded to 0.55 ns. The same drop built with `SETUP_SLACK_MARGIN = 40` (d6e3195) had missed hold at FF by 16.4 ps on the replay memory's `addr_in[1]` from `in_valid`. The layout, LVS and power groups were not run on it.

`make start-drop-small` of 1615191 (the same stage keys as a7fbace, now frozen in tests/cases/linkctl_drop_small_start/keys.txt) rebuilt it on a replaced machine in 1,383 s on 3 cores beside the full-size drop's stock flow. Every figure of signoff's timing group came out as above. The whole signoff run (`signoff run signoff/linkctl_drop_small.toml --record`, 378 s on 3 cores, signoff-drop-1615191.txt) passes all 26 checks that apply, LVS, DRC, power, IR drop, gate-level simulation and the mutants (28 of 30) among them. Its 14 main figures are the first rows of runs/signoff.csv, which that run wrote. The run before it without `--record` failed only the record check, since the file held no row for this block.

`make baseline-drop-small` gives the repaired baseline of this drop (figures-drop-baseline-1615191.tsv, 836 s for recovery, reroute and stream, 107 s for its signoff run):

| figure | drop start | repaired baseline |
|---|---|---|
| standard-cell leakage at FF | 16.966 uW | 15.835 uW (6.7% lower) |
| setup at SS, func and lowrate | +6.3 ps | +0.4 ps |
| hold at FF | +4.1 ps | +15.2 ps |
| placed cells, LVT or SLVT | 8,468, 45.0% | 8,485, 42.0% |
| cell area | 1,095.3 um2 | 1,095.0 um2 |
| slew, capacitance violations | none | none |

The drop's start qualifies as the start does: setup met at SS, hold clean in every scene, 45.0% of its cells LVT or SLVT (figures-drop-1615191.tsv).

## The starts of def08e5's sources

def08e5 mends two faults in the RTL (runs/linkctl-tx-reset): an INIT_ACK owed in a tx reset is lost with the tx FIFO instead of being held, and the tx FIFO's line half enters a core reset at once, so its write pointer is back to two stages. The RTL and the constraints' comments changed every stage key of both reduced configurations, and tests/cases/linkctl_small_start/keys.txt and linkctl_drop_small_start/keys.txt now hold the new ones. `make start-small` and `make start-drop-small` (3 cores each, one after the other, beside both full-size builds at a load of 12 to 24) built them in 1,353 s and 1,427 s.

signoff's whole runs (`signoff run signoff/linkctl_small.toml --record`, `signoff/linkctl_drop_small.toml --record`, with the bench of d3bc233 and its new run `stream`) give SIGNOFF PASS on both: 27 checks on the start, the planted constraint faults (3 of 3) and the mutants (28 of 30) among them, and 26 on the drop (signoff-def08e5.txt, signoff-drop-def08e5.txt). The first whole run on the start failed only `faults`, because the patch of core_period_bound no longer applied to the changed comment above its line; 30d42f0 moved its context and the case passes. The runs wrote both blocks' rows in runs/signoff.csv, the stream figures among them.

| figure | start of a7fbace's sources | start of def08e5's | drop of a7fbace's | drop of def08e5's |
|---|---|---|---|---|
| setup at SS, func / lowrate | -8.6 ps / +15.1 ps | +3.8 ps / +8.3 ps | +6.3 ps / +6.3 ps | +14.0 ps / +30.9 ps |
| hold at FF, func / lowrate | +8.4 ps / +8.4 ps | +3.4 ps / +10.6 ps | +4.1 ps / +4.1 ps | +8.3 ps / +9.4 ps |
| standard-cell leakage at FF | 15.699 uW | 15.720 uW | 16.966 uW | 16.621 uW |
| placed cells, LVT or SLVT | 8,356, 47.3% | 8,513, 42.7% | 8,468, 45.0% | 8,389, 49.3% |
| cell area | 1,069.3 um2 | 1,084.3 um2 | 1,095.3 um2 | 1,070.5 um2 |
| slew, capacitance violations | none | none | none | none |

Both qualify: setup met at SS, hold clean in every scene, over 40% of the cells LVT or SLVT. The start meets setup at SS where the earlier one missed it by 8.6 ps on the tx FIFO's storage; why was not traced. placement.png now shows the start of def08e5.

The repaired baselines (`make build/judge/linkctl_small/start/signoff/report.json baseline-small`, `make baseline-drop-small`, 2 cores each; figures-baseline-def08e5.tsv, figures-drop-baseline-def08e5.tsv):

| figure | start | its baseline | drop | its baseline |
|---|---|---|---|---|
| standard-cell leakage at FF | 15.720 uW | 14.881 uW (5.3% lower) | 16.621 uW | 14.577 uW (12.3% lower) |
| setup at SS, func / lowrate | +3.8 / +8.3 ps | +1.6 / +1.6 ps | +14.0 / +30.9 ps | +4.8 / +6.2 ps |
| hold at FF, func / lowrate | +3.4 / +10.6 ps | +3.9 / +12.5 ps | +8.3 / +9.4 ps | +14.1 / +14.1 ps |
| placed cells, LVT or SLVT | 8,513, 42.7% | 8,524, 39.7% | 8,389, 49.3% | 8,425, 42.7% |
| cell area | 1,084.3 um2 | 1,083.7 um2 | 1,070.5 um2 | 1,074.9 um2 |

The drop's baseline is 12.3% below it where the start's is 5.3% below, and the flow's logs give the reason. In the stock flow the power recovery at global route stopped early on the drop (RSZ-0142, 500 successive tries yielded negative slack, after 622 resized cells) and ran to its end on the start (747 resized cells), so the drop left the flow with more to recover. The baseline's own recovery then resized 907 cells on the drop and 479 on the start, and took 2.76 and 1.03 uW of leakage at FF (memories included). The drop's figures are from `make start-drop-small LINKCTL_SMALL_CORES=4` and `make baseline-drop-small JUDGE_CORES=4` run again on d098064's tree (995 s and about 9 minutes beside a local CI run): the same setup and hold at the start (+14.0 and +8.3 ps) and the same 2.04 uW between the drop and its baseline. The start's are from the local CI run of 50e69e1. Why the drop's recovery at global route failed 500 tries in a row was not traced.

CI's end-to-end run builds the reduced start again from the same keys and judges the tool on it (runs/ci).
