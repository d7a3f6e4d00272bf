# Coupling noise of a no-edit reroute at full size

The tool's run on this session's rebuild of the release start (`make recover` with the tool of 93971ac, whose round comparison is the release's) made a routed round of 3,579 resizes and removals that rerouted 3,333 nets, as the release run did. The judge's no-edit reroute (`make build/judge/linkctl/noedit/layout/linked` with the round folder as the result) destroyed and rerouted those 3,333 nets on the start with no cell changed. The layout was exported as the tool exports its start (tcl/export_run.tcl, 260 s on 4 threads), and judge/coupling_noise.tcl compared its electrical tables with the start's export E0 at every pin whose net was not rerouted (coupling_noise.txt).

| scene | kind | pins | grown | largest growth | 99.9th percentile | largest fall |
|---|---|---|---|---|---|---|
| func_slow, lowrate_slow | slew | 146,405 | 30,548 | 5.96 ps | 2.24 ps | -7.22 ps |
| func_slow, lowrate_slow | cap | 49,827 | 5,322 | 0.76 fF | 0.25 fF | -1.13 fF |
| func_fast, lowrate_fast | slew | 146,405 | 25,715 | 2.79 ps | 1.31 ps | -9.04 ps |
| func_fast, lowrate_fast | cap | 49,827 | 5,281 | 0.76 fF | 0.24 fF | -1.12 fF |

The largest slew growth is at _55527_/B, the largest capacitance growth at place8091/Y, neither on a rerouted net. Eleven of the pins that grew at SS were over their limit at the start. The reduced block's no-edit reroute of 141 nets gave 3.54 ps and 0.32 fF (runs/linkctl_small-coupling-noise), so the full size sets the tool's defaults: `-coupling_slew 5.96` and `-coupling_cap 0.76`. The release victim's growth, 3.08 ps at error_count[13], lies within them.

This is one reroute of one round. The tool with the coupling fix has not run at full size, so whether a kept round now survives at error_count[13] is not shown.
