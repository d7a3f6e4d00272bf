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
