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
