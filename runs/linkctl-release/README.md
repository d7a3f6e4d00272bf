# Full-size chain from a clean checkout

`make full LINKCTL_CORES=10 FULL_RECOVER_CORES=10` ran on a fresh clone of fd1ac50 with an empty HOME and an empty build folder, on the 15-core machine beside the reduced block's third attempt (runs/linkctl_small-start), which used 5 cores. It was the first run of `make full` as one target and the first rebuild of the full-size start from committed files on a new machine.

## Steps

| step | wall | cores |
|---|---|---|
| engine | 25 s | 8 |
| stock flow (start) | 13,895 s | 10 |
| start's signoff run, beside the baseline | 1,096 s | 6 |
| baseline (stock power recovery and ECO route) | 4,258 s | 6 |
| tool | 6,179 s | 10 |
| result's signoff run beside the no-edit reroute | stopped | 6 and 6 |

The tool kept its routed round (1,666 changes, 1,873 nets rerouted, no router marker, none of the 711 held clock nets rewired, 2,109 s of edit and route) with one broken check left to the swap round. The engine then kept 4,561 swaps. The first final check found that check broken again with 13 swaps on its paths, the second passed, and the final check of the written block found no broken check and no electrical violation. By the tool's own timing the result's standard-cell leakage at FF is 28.44% below the start. This start was never used to tune the tool. The run was then stopped in the result's signoff run and the no-edit reroute, for lack of time, so the judge, the second no-edit reroute, the noise script and the engine at one and eight threads were not run, and no bar was measured by signoff on the result.

The stock flow took 13,851 s against 8,029 s for the frozen start on 8 cores, with every stage slower: placement 398 s (253 s), clock tree and repair 2,866 s (1,541 s), global route and repair 6,996 s (4,376 s), detailed route 3,126 s (1,599 s). The machine's one-minute load average stood at 8 to 14 for most of the run, so the single-threaded repair shared its cores with up to 15 other threads.

## The rebuilt start is not the frozen start

| figure | frozen start (8 cores, 671d4ef) | rebuilt start (10 cores, fd1ac50) |
|---|---|---|
| setup at SS, func | -8.0 ps, 11 endpoints, -44.4 ps in all | -51.1 ps, 89 endpoints, -1,678.0 ps in all |
| setup at SS, lowrate | -8.0 ps, 11 endpoints | -51.1 ps, 31 endpoints |
| hold at FF | +16.8 ps | +25.2 ps (func), +24.7 ps (lowrate) |
| hold at SS | +61.7 ps | +62.1 ps |
| standard-cell leakage at FF | 51.21 uW | 52.53 uW |
| standard cells | 48,369 (36.8% LVT or SLVT) | 48,371 (37.2% LVT or SLVT) |
| cell area | 6,147.4 um2 | 6,143.8 um2 |

The worst path is the frozen start's (tx_fifo's read pointer to the tx framer's CRC, crc[26]), 43 ps worse. A miss of 51.1 ps is 7.1% of the 720 ps line clock, beyond the 5% that the requirements allow a start, so this layout could not serve as a start. signoff's timing, layout and LVS checks pass on it but for that slack check (start_figures.tsv, generated from the run by flow/linkctl/start_figures.py).

The sources and settings are those of the frozen start. Two things differ: the core count (10 against 8), and the frozen start's stock flow ran in two invocations, the second resumed at global route. Which of the two changed the result was not separated, and no rebuild on 8 cores has been made. `make start` now refuses any core count but 8.

## Critical path

The chain's critical path is the stock flow, the start's signoff run, the tool, the result's signoff run beside the no-edit reroute, and the judge beside the second no-edit reroute, then the noise script and the engine at one and eight threads. From this run and the earlier step-by-step ones (runs/linkctl-start, runs/linkctl-recover):

| step | this run | earlier runs |
|---|---|---|
| stock flow | 13,895 s (10 cores, loaded) | 8,029 s (8 cores, two invocations) |
| start's signoff run | 1,096 s | about 16 minutes |
| tool | 6,179 s | 3,469 s and 4,122 s (10 cores) |
| result's signoff run beside the no-edit reroute | not reached | about 40 minutes (no-edit reroute) |
| judge beside the second no-edit reroute, noise, engine threads | not reached | about 30 minutes |

The chain took about 4.6 hours in the earlier step-by-step runs (8,029 + 960 + 3,469 + 2,400 + 1,800 s), and would take about 7 at this run's pace. The stage keys of the stock flow and make's own targets let `make full` resume where it stopped, if the build folder survives.
