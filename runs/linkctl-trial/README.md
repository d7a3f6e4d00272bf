# Full-size trial run of the tool

Before the full-size start was frozen, the tool ran on the routed result of an earlier stock run of linkctl (hold repaired to 15 ps). Signoff's timing group found that layout 31.3 ps short of setup at SS (tx_fifo to the tx framer's CRC) and 1.4 ps short of hold at FF on two memory inputs (in_data[79] to a replay memory's wd_in[15]), so it was not taken as the start. The run served to see the tool at size. It used the Tcl layer of 71d5a40 and an engine built from 9179843, with the earlier removal estimate, on 4 cores beside other work, and two routed rounds. It was stopped in its first swap wave when the frozen start was ready.

## Steps

| step | wall |
|---|---|
| load and input check | 70 s |
| export E0 (extraction 20 s, design 40 s, four scenes 169 s) | 233 s |
| engine, physical set (911 changes, 1.32% of leakage predicted) | 27 s, 1,442 MB |
| round 1: edit and route, 1,046 nets | 1,956 s |
| round 1: export, comparison, tracing | 426 s |
| round 2: edit and route, 943 nets | 1,896 s |
| round 2: export, comparison, tracing | 495 s |
| engine, swap set | 83 s, 3,208 MB |

Both rounds routed every changed net with no marker and no open net. Round 1 broke 236 checks and left 306 pins over the slew limit, and 98 changes were reverted. Round 2 broke 28 checks, left 84 pins over the limit and blamed 11 changes. The detailed route of an ECO at this size takes half an hour on 4 cores, however few the nets, so two rounds take most of the 2.5-hour budget of the specification.

## Prediction error of the routed round

Round 1's change set was compared, check by check, with the extracted timing after the reroute: the engine's own prediction, and the same change set replayed through the estimate of 4c1b2f4 (separate late and early estimates for a merged net). Actual minus predicted slack, over the checks that moved, in ps (negative is optimistic):

| scene | analysis | earlier estimate, worst / 0.1% | present estimate, worst / 0.1% | present, near the floor, worst / 0.1% |
|---|---|---|---|---|
| func_slow | late | -67.0 / -41.5 | -18.4 / -14.6 | -8.1 / -6.8 |
| func_slow | early | -51.5 / -39.7 | -18.7 / -7.5 | +0.9 (3 checks) |
| func_fast | late | -73.5 / -47.4 | -24.6 / -19.1 | no check |
| func_fast | early | -26.9 / -22.6 | -11.0 / -4.7 | -0.7 / -0.2 |

Near the floor means predicted within 30 ps (late) or 20 ps (early) of the check's floor. The route margins of the specification (10 ps late, 5 ps early) cover the present estimate's error there, though not over all moved checks. errors_earlier_estimate.txt (the run's own prediction) and errors_present_estimate.txt (the same changes through `tympanum-engine replay`) are the output of `tympanum-engine errors` (3361b73) on the run's exports, with lowrate and the reroute noise.

The earlier estimate predicted every one of the 234 checks that its changes broke at or above its floor plus the route margin. The present one predicts all 234 below zero, and never above the actual slack. Its remaining optimistic error is on the late side, where the router's new Steiner tree shares more resistance with the added loads than the driver-to-buffer wire that the estimate charges. On the early side, OpenSTA's effective capacitance makes the driver of a resistive merged net faster than the lumped load gives.

All 306 electrical misses were max-transition on two merged nets (four sibling buffers removed on one net, and two buffers on another), whose pins were clear of the limit at the start. The present estimate predicts both above the 10% electrical margin, and its physical set no longer contains either change.

Checks with no changed cell in their fan-in moved by at most 3.0 ps (late) and 4.9 ps (early) at func_slow, and by 15.3 ps (early) at lowrate_slow, where the divider's clock net moved (below). Two tight memory inputs were broken by that noise alone (+1.16 to -0.22 ps and +0.08 to -0.09 ps).

## Faults found

- The net from the divider register to the clock mux carries the lowrate mode's divided clock, but was not flagged as a clock net. A rerouted neighbour took 1.5 fF from it, which moved lowrate clock arrivals at 2,681 registers by up to 17.4 ps. The exporter now walks back from each generated clock's source pin (3e7c672, d1779d3).
- Tags named an exception twice (core_clk@2@2) where OpenSTA's tag carried it twice. Fixed in 3e7c672.
- The relaxation stage keeps no change at this size, so every physical saving comes from the greedy stage. Not investigated.
