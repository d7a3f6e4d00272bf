# tympanum-engine

The engine reads an export folder, decides which cells to swap, resize or remove, and writes the change set with the reason for every candidate it leaves alone. The formats, the command line and the constraints are those of the tool specification (doc/spec.rst). This note covers how the engine is built and how it works inside.

## Building

```
cmake -S engine -B build/engine
cmake --build build/engine -j 4
ctest --test-dir build/engine
```

It needs a C++17 compiler, CMake and zlib (the ASAP7 Liberty files are gzipped). No other library is used. `engine.selftest` checks the building blocks against figures worked by hand, and the tests under engine/tests run the engine on the cases in tests/cases/engine.

## Sources

| file | holds |
|---|---|
| liberty.cc, liberty_reader.cc | Liberty reader and NLDM lookup |
| expression.cc | Liberty boolean expressions and their probabilities |
| leakage.cc | state-dependent leakage, weighted as OpenSTA weights it |
| spef.cc | SPEF reader and RC tree reduction |
| design.cc | export reader and the design model |
| timer.cc | incremental timer in differences from OpenSTA |
| optimizer.cc | Lagrangian relaxation, greedy recovery, restore |
| replay.cc, errors.cc | replay of a change set, and predicted slack against a later export |
| signatures.cc | change-list signatures |
| parallel.cc, run_stats.cc, hash.cc, tsv.cc, text_file.cc | thread pool, wall time and memory, SHA-256 and FNV-1a, tables, file input |

## Timer

We never trust our own absolute delays. At the start every arrival and slew is OpenSTA's, and each pin keeps an offset between OpenSTA's value and the engine's model (NLDM tables at the lumped load of pin plus wire capacitance, times the SDC derate). After a change the model is evaluated again and the offset added back, so only the difference of the model enters the result. Errors of the lumped load against OpenSTA's effective capacitance largely cancel.

Arrivals are kept for each tag (launch clock, or launch clock and path-delay exception) at each pin, rise and fall, late and early. Each entry also carries a bound: the latest (late) or earliest (early) arrival that keeps every check downstream at its floor, and a second bound with the route margin added for physical changes. A move is evaluated by propagating arrivals and slews forward from the cells it touches. Propagation stops at a pin that stays within its bound once its slew no longer changes, because the bound already covers everything beyond it. A committed move propagates until the changes die out and then updates the bounds backward.

A tag in the export can merge several OpenSTA tags of one clock (launch registers with different CRPR credit, or a port and a register), so the worst arrival and the tightest required of an entry may belong to different paths. A check is therefore held at the lesser of its exported slack less the arrival change and the entry's required less its arrival. The second term bounds every merged path, and it is pessimistic by the difference at the start, which `verify` prints as the pairing gap.

Clock-network pins, pins on combinational loops and pins with no Liberty view keep their exported timing. The engine adds to the exported clock nets every net that reaches a Liberty clock pin back through buffers, inverters and clock gates, and every net fed from a clock net through combinational cells, so that a clock-tree cell is never changed even where the export misses it.

## Optimizer

In the swap phase the engine runs relaxation followed by greedy recovery, and greedy recovery alone, from the same start, and keeps the lower leakage. The physical phase runs them once in sequence, since a removal changes the graph. Restore runs after each stage on a full retime.

The swap phase meets its obligations before anything else, one at a time on one thread. A slew obligation's lowering is committed to read its prediction and taken back when it falls short or breaks a check, and the lowered cell is then held like any other repair, with the pin's limit lowered to the target so that later raises cannot spend it.

Greedy recovery times batches of 512 candidates in parallel and commits them in rank order, each timed again against the commits before it. The batch size is fixed and every parallel loop writes only its own items, so a run gives the same files at any thread count. `engine.threads` checks this on the routed tiny block's own export, which `make tiny-export` writes to build/tiny_export; `make engine-threads-tiny` runs it.

On a 55,000-cell replica of a small block (two scenes) the swap phase takes about 90 s on four threads and 0.6 GB.

## Checks against OpenSTA

`tympanum-engine table` and `tympanum-engine cell-leakage` print single lookups for comparison with `report_dcalc` and `report_power`. `tympanum-engine verify` retimes the unchanged export and fails if any slack moves by more than 0.01 ps.
