# The relaxation stage on the release start's export

The engine's Lagrangian relaxation stage had kept no change on any full-size export (earlier known issue 10). We ran the engine on the export E0 that the tool wrote in this session's run on the rebuilt release start (`make recover` with the tool of 93971ac), once with relaxation (`--iterations 24`, the default then) and once without (`--iterations 0`), with the tool's margins. engine.txt has the lines.

| phase | relaxation | iterates that met every floor and limit | kept | greedy alone | wall |
|---|---|---|---|---|---|
| swap, 4 threads | 24 iterations | 0 of 24 (549 to 15,000 checks below their floors, electrical limits broken in all) | nothing | 36.03 uW, the same changes.tsv | 124.9 s with, 69.2 s without |
| physical | 24 iterations | 0 of 24 (197 to 6,649 checks below their floors) | nothing | the same changes.tsv | 41.8 s on 8 threads with, 21.0 s on 3 without |

The reduced block's engine logs of the e2e run behind known issue 16 gave the same picture: the physical phase kept nothing, and in the swap phase relaxation followed by greedy recovery and greedy recovery alone both ended at 5.768 uW.

The iterates swing. In the swap phase the leakage of the iterate went 16.1, 42.6, 39.7 and 43.6 uW at iterations 1, 2, 12 and 24 with 6,000 to 12,500 cells switched each time. Every cell chooses its master at once against slews and loads that its neighbours' choices then change, the electrical limits have no price in the Lagrangian, and an unmet check doubles its price each iteration. No iterate is ever feasible, and restore on the last one ends above greedy recovery's result.

The fix is to leave the stage out of the run: the engine now runs greedy recovery and restore only, and `--iterations N` runs relaxation again for measurement. The engine's unit tests pass with it; on the hand-made floors case, where relaxation had been feasible, the physical set holds the same two changes in the other order, and two tests that read that order now sort it. A relaxation that prices the electrical limits and moves a bounded share of cells an iterate was not tried.
