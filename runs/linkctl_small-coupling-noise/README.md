# Reduced linkctl, coupling noise of a no-edit reroute

The tool lets an existing electrical violation on a net that no change touched grow by the coupling noise of a reroute. We measured that noise on the reduced start (6_final.odb with MD5 aa2104a21fed1ec16b361c18228e531c, built by `make start-small` at e312616), with the Tcl layer of fcda04f and on 4 cores.

- `make recover-small RECOVER_CORES=4` ran the tool in one routed round: 23 resizes and 118 buffer removals, 141 nets rerouted with a clean route, then 1,317 swaps (5.76 uW of standard-cell leakage at FF against 10.68 uW at the start, by the tool's own figures). It took 563 s.
- The judge's no-edit reroute (`build/judge/linkctl_small/noedit/layout/linked`) destroyed and rerouted the same 141 nets with no cell changed, the clock wires held.
- `make coupling-noise-small` exported the no-edit layout as the tool exports its start (OpenRCX with the platform's rules, every scene in OpenSTA) and ran `judge/coupling_noise.tcl` against the tool's own export E0 of the start. Only pins whose net the no-edit run did not reroute are counted.

| scene | kind | pins | grown > 0.01 | largest growth | 99.9th percentile | largest fall |
|---|---|---|---|---|---|---|
| func_slow | slew (ps) | 23,896 | 3,095 | 3.54 | 1.06 | -2.07 |
| func_slow | cap (fF) | 7,674 | 350 | 0.32 | 0.11 | -0.19 |
| func_fast | slew (ps) | 23,896 | 2,336 | 1.98 | 0.68 | -1.62 |
| func_fast | cap (fF) | 7,674 | 336 | 0.32 | 0.10 | -0.20 |

The lowrate scenes give the same figures as func at each corner (coupling_noise.txt). No untouched pin was over a limit in either export, so the reduced start shows the noise but not an existing violation growing.

The largest growth of both kinds is on one net, _00858_, which the register u_core.u_rx_framer.held_word[22] drives from QN. Neither the net nor the register's other nets were rerouted. Its capacitance rose by 0.32 fF from rerouted neighbours and the slew at its load _10944_/A by 3.54 ps at SS, so this is coupling alone and not a slew handed on from a rerouted net upstream. The release's victim, error_count[13] on the full-size block, gained 3.08 ps of slew and 0.35 fF of wire capacitance the same way, within the slew figure measured here.

We set the defaults of `-coupling_slew` and `-coupling_cap` to the largest growth at either corner, 3.54 ps and 0.32 fF. The full-size measurement (`make coupling-noise` after `make recover` and the no-edit reroute) is pending. One no-edit reroute is one sample, and a larger block with more rerouted nets may well show more.
