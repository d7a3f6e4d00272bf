# Deck repair on the reduced linkctl

`make e2e-small` of 0871489 (branch of the deck repair, merged in 4b1cd69) ran on the frozen reduced start, beside the full-size release run, at a load average of 8 to 21 on 15 cores.

The round of 140 resizes and removals rerouted 175 nets and had 15 new markers of the flow's deck in the rules that stock blocks break. Three repairs left 3. The third gained nothing, so no more were made, and the round was kept with the 3 reported (repair_lines.txt).

| after | new markers | repair | nets routed again | held | keep-outs | wall s |
|---|---|---|---|---|---|---|
| the round's route | 15 (8 M4.S.5, 4 V5.M6.AUX.2, 2 M4.S.3, 1 M1.S.2) | | | | | 69 |
| repair 1 | 7 (4 V5.M6.AUX.2, 2 M4.S.5, 1 M1.S.2) | 1 | 8 | 5 | 14 | 257 + 59 |
| repair 2 | 3 (2 V5.M6.AUX.2, 1 M1.S.2) | 2 | 4 | 1 | 6 | 235 + 33 |
| repair 3 | 3 (the same) | 3 | 2 | 0 | 2 | 217 + 37 |

The judge passed every bar but `drc_windows/stock` (judge_excerpt.txt): 45.8% below the start, area 0.93% lower, no new marker in the other rules in 27 windows. The 3 markers left are not in the no-edit reroute, which has 12 new markers of its own in those rules, so the bar fails and stays listed as pending. Two are V5.M6.AUX.2 at both ends of one net's M6 hop. Each keep-out on V5 moved the hop by one M6 track and the marker came back at its new ends. The third is M1.S.2 at a pin, where no keep-out is put. The repairs added 840 s to the tool's 1,453 s, mostly three detailed routes of the whole block.

An earlier run of the same branch (c49922f, f29e7ee's predecessor) put keep-outs on M6 over the via markers. It went from 15 markers to 17 and then 15, with more V5.M6.AUX.2 after each repair, so the keep-out for via rules moved to the cut layer (f29e7ee). That run also made the round unclean on any marker left, which reverted every physical change of the reduced round, as the first deck check did (465f201). Markers left after the repairs are now reported and stay in the round (2affdac).

Not measured: the repair at full size, where a round reroutes about 3,300 nets.

`make e2e-small` of 913f879, with the repair changed after the first full-size attempt (no keep-out on V1, every pin kept clear, a repair's route stopped after 8 iterations), went from 15 to 9 and then 3 markers, the same 3 as above, and the judge gave the same figures (45.8% below the start, area 0.93% lower). Its no-edit reroute had 14 new markers in those rules, and repeats none of the 3. The discarding of a repair whose route is not clean did not come into play, and no test makes it happen.

## Repair below M5 (12140c8 and the commits before it)

Every V5 of the reduced start carries a V5.M6.AUX.2 marker (573 of 573 in the clips of the tool's deck check). The deck looks for the via's flush edges among the vertical edges of the horizontal M6, so no V5 can meet the rule, and a V5 that a reroute puts anywhere new is a new marker. Of the three nets on which the round put V5 pairs, _02270_ and net1777 had no M6 at the start, and _02743_ had one M6 hop whose ends the round moved by 0.53 um and one track.

Three ways of keeping the rerouted nets off M6 were run on this round (`make recover-small`, 4 threads, beside the full-size release run):

| try | result |
|---|---|
| the round's rerouted nets' guides moved below M5 | 2 guides moved, 8 V5 still on rerouted nets, 17 new markers (6 V5.M6.AUX.2) against 15 |
| the router's top layer set to M5 for the round's whole route | DRT-0155 on guides of untouched nets, and with every net's guides moved down, net1220 (M6 at the start) found no path near a memory (DRT-0255 after 43 iterations) |
| a repair of its own for the nets of new V5 markers, routed with the top layer at M5, nets whose guides reach M6 left alone (`-repair_top_layer M5`) | kept, below |

With the repair below M5 before each ordinary repair that has new V5 markers on nets not yet taken below it:

| after | new markers |
|---|---|
| the round's route | 15 (8 M4.S.5, 4 V5.M6.AUX.2, 2 M4.S.3, 1 M1.S.2) |
| repair below M5 (net1777; _02743_ left above) | 13 |
| repair 1 (7 nets) | 7, among them a V5 pair on net1225, which the router had ripped up |
| repair below M5 (net1225) | 5 |
| repair 2 | 3 |
| repair 3 | 3 (the V5 pair of _02743_ and the M1.S.2 at a pin of _04237_) |

The tool took 1,932 s and came out 45.83% below the start, as before. The same 3 markers are left as with the repairs alone. The two repairs below M5 remove the V5 pairs of nets that need no M6, and cost a detailed route of the whole block each (219 to 247 s here).

A first version lowered every net's guides for good; the ordinary repair after it then made 4 more V5 markers, so the guides are now put back after the route below M5. Keep-outs on V5 over 1 um around _02743_'s new vias, with holes at its vias of the start, only moved the vias to the edge of the keep-out (16.524 and 27.468 um against 15.948 and 28.524 um at the start), and were not kept.
