# Change-list signatures on the linkctl drop

A change-list line applies on a new netlist where its name and signature match, or to the one instance of its master that carries a signature that was unique where the line was made. Rule 1 of the signature named a register by the net on its output and counted every cell, buffers too, toward the bound of four. On the synthesized netlists of the drop's revision 86.8% of the full-size start's cells lost their signature (known issue 25), so replay on the drop would have landed few lines.

We measured first, on the netlists already built: the release start (its ORFS results and the tool's export E0 of the release run), the drop's synthesized netlist, the full-size drop as built up to global route (5_1_grt.odb written out as Verilog, its detailed route having been stopped) and the synthesized one-constant change. The objects a change list touches are the release run's 7,561 swaps (changes.tcl) and its 3,579 resizes and removals (engine_pass1_physical/changes.tsv): 5,478 on synthesized gates, 2,610 on hold buffers, 2,262 on placement buffers, 476 on input buffers, 38 on output buffers and 276 on other repair buffers and tie cells.

- Register instance names survive. All 7,881 register instances of the start keep their names, Yosys cell-type suffix included, in the drop and in the one-constant change.
- Register output nets do not. 7,879 of the 7,881 are numbered (`_05972_`). 7,867 of the 7,889 output-net names that the start and the drop after global route share name another register in the drop, so rule 1 matched lines on unrelated cells: 560 of its 609 matched lines share less than half of the registers and ports within four cells (by instance names) with the line's own cell. Hold buffer hold13285, whose only register within four cells is `u_core.u_rx_fifo.mem[7][138]`, matched hold13688, whose only one is `mem[7][134]`.
- Gate names carry nothing. 98.9% of the start's `_NNNN_` names exist in the drop's synthesized netlist, but only 35.3% of those on a cell of the same family.
- Under a one-constant change the output nets keep their names (99.7%) and still 45% of the rule 1 signatures move, because ABC remaps logic across the whole block.

Rule 2 (2e39ff3, with `flow/linkctl/netlist_signatures.py` at 3999dc7) names a register by its instance, a macro by its instance and pin, a port by its name, and walks through buffers without counting them, so that the flow's own hold and repair buffers do not move the bound. The hashed text starts with the rule's number, so no rule 1 signature matches. Both tools give the same signature for all 53,374 cells of the release start, by both rules, from the export and from 6_final.v, and for all 945 cells of the tiny block's export. The engine test `signatures` fails on the rule 1 engine where a register's output net is renamed. figures.txt has the script's lines.

| netlists compared | rule 1 | rule 2 |
|---|---|---|
| release lines matched on the drop after global route (of 11,140) | 609 (47 by name, 562 unique) | 2,017 (128 by name, 1,889 unique) |
| of them vanished | 8,677 | 6,013 |
| master changed / not unique / ambiguous | 196 / 1,648 / 10 | 717 / 2,387 / 6 |
| cells whose signature the drop after global route lacks | 82.9% | 54.1% |
| logic with a signature of its own found once there | 8.4% | 35.1% |
| cells lost, synthesized start and drop | 86.8% | 58.2% |
| cells lost, synthesized start and one-constant change | 45.3% | 45.3% |
| reduced: CI's 1,456 lines matched on the routed drop | 153 | 386 |
| reduced: cells lost, routed exports | 92.9% | 44.3% |
| lines that land on another cell of the start with its gate and buffer names shuffled | 4 | 2 |

The bound and the buffers were chosen by matching the release lines on the drop after global route with a variant of the script's walk, not kept in the repository. With buffers counted and registers named by instance, bounds of 1, 2, 3 and 4 cells matched 2,692, 2,574, 2,450 and 1,292 lines, with 45, 19, 11 and 4 lines landing on another cell of the shuffled start. With buffers not counted, bounds of 2, 3, 4, 6 and no bound matched 2,217, 2,065, 2,017, 1,156 and 1,526, with 9, 6, 2, 3 and 3. A shorter bound matches more lines on less: of the 2,574 lines matched with two cells and buffers counted, 591 share less than half of their four-cell cone with the target. We kept four cells and stopped counting buffers. Naming a register without its cell-type suffix (no suffix differs between these netlists) or every register by its pin as well changed no figure, and neither was taken.

Rule 2 is far from the few percent that the drop was to make vanish. 3,277 of the 5,478 gate lines vanish because resynthesis remaps untouched logic (a tx-side constant moves 17% of the signatures nearest the rx FIFO), and 2,697 of the 4,872 hold and placement buffer lines because the drop's flow inserts its own. All 476 input-buffer lines share their signature with the hold buffer behind them, and 717 lines find their signature only on a master that the drop's flow chose. On the synthesized netlists rule 2 loses more registers' own signatures than rule 1 (67% against 21% for the one-constant change), as a register's cone now runs through the buffer trees on its enable and reset pins into the logic behind them. That costs no line, because no line targets a register.

Not checked: the exclusions and floors of the drop, which need its export; the drop's final netlist (only global route's, whose cells later stages should not change); a one-constant change built past synthesis; replay of these lines in a run. The Tcl tests replay, replay_drop and numeric_names passed on the tiny block with rule 2.
