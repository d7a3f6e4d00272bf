# Tiny block, planted coupling victims

We ran the whole tool on the tiny test block (`make tiny`) four times with `plant.tcl`, which sets `tympanum::round_hook` to raise one pin's slew in a routed round's export over its 320 ps limit, as coupling would, on a net that the round did not reroute and whose driver no change touched. The pin is chosen as the one with the most aggressors in the round's layout. Tcl layer of 4f34c25, engine of daf40bf, `-rounds 2`, 3 threads.

| mode | planted | what the run did |
|---|---|---|
| once | _0892_/A (net _0241_, driven by a register) at 325 ps, first round only | class `coupling` (`driver_register`), 12 aggressor nets. The second round held _0241_ with 30 spacing shapes and was kept with all 78 changes. 33.8% below the start. |
| always | the same pin at 325 ps in every round | the second round held the victim and still found it, so the 12 changes that rewired its aggressors were reverted with the reason `coupling`. The third round (66 changes) found it again with no aggressor left, so the 66 changes were given up with `given up: coupling victim slew at _0892_/A in func_slow (driver_register) after pass1_round3`, and the swaps ran on the start. |
| swap | a3[13]$_DFF_PN0_/RESETN (driven by the BUFx2_ASAP7_75t_R place152) at 320.5 ps, first round only | class `swap`. The round was kept with the victim as an obligation (target 320 ps), the swap set lowered place152 to LVT (predicted 293.2 ps, `vt_lower ... -check {func_slow slew a3[13]$_DFF_PN0_/RESETN -}`), and the final check passed. |
| grow | _0892_/A at 325 ps in the start's export E0 and 327 ps in the round | 2 ps of growth, within the 3.54 ps bound and on no change: kept as noise, the round kept. |

In the `once` run the held spacing moved the rerouted wires off the victim's next track. We compared the victim's wire segments with the new segments of the rerouted nets on the same layer, centre line to centre line:

| round | same-layer segments one track away | two tracks away |
|---|---|---|
| first, no hold | _0236_, _0454_, _0469_ (M3) | _0086_ (M2), _0236_, _0294_, _0474_ (M3) |
| second, victim held | none | _0086_ (M2), _0236_, _0294_, _0454_ (M3) |

The aggressor search still names the same 12 nets in the second round, because it counts segments two tracks away and crossings on the layers above and below, which the spacing does not remove. A victim that still fails after its hold therefore has every such neighbour's change reverted, not only the nearest.

The slews here are planted in the exports, so the runs show the sorting, the hold, the revert and the giving up, but not a real coupling victim mended by the spacing. No such victim has been found on the tiny or the reduced block: the reduced start has no pin over a limit, and no check with no change on its path broke in the reduced run's round.
