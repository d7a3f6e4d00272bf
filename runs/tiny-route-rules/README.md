# Small test block, spacing beside held clock wires

The full-size release run kept a routed round with one corner-spacing violation on M4 between the held clock net clknet_leaf_200_net535_regs and net9782, a net that a buffer removal had merged (runs/linkctl-release). The router had reported no marker. We reproduced the case on the small test block (tests/cases/tiny, 6_final.odb) and tried three ways of holding the clock wires for the detailed route.

## The case

An M4 piece of 200 nm was added to a signal net on the track beside the end of a held clock wire, its end 20 nm past the clock wire's end. The M4 rule asks for 40 nm between convex corners (LEF58_CORNERSPACING), so the piece breaks it, and the router's checker, run afresh with `drt::check_drc`, reports it as the judge saw it:

    violation type: Corner Spacing
        srcs: net:_0124_ net:clknet_1_0__leaf_clk_a
        bbox = (9.1550, 13.1280) - (9.1640, 13.1520) on Layer M4

The checker reported the marker whether either net's wire was ROUTED or FIXED. The start has no marker in that place.

## The router and the held wires

With the piece in place, we ran `global_route -start_incremental`, `global_route -end_incremental` and detailed_route on three threads, holding the clock nets in each way, and ran the checker afresh on the result.

| clock wires during the route | violations, first pass | violations, last pass | checker afterwards | clock nets rewired | other nets changed |
|---|---|---|---|---|---|
| ROUTED | 50 | 0 | no marker | 16 | 1 (the planted net) |
| FIXED, as the tool held them | 0 | 0 | Corner Spacing on M4, kept | 0 | 0 |
| FIXED, shapes also on a special net | 2 | 0 | no marker | 0 | 1 (the planted net) |
| detached, shapes on a special net | 2 | 0 | no marker | 0 | 1 (the planted net) |

With the wires ROUTED the router also reports the spacing markers between the clock nets' pin-access wiring and the M1 and M2 rails that runs/linkctl_small-clockwires describes, and reroutes those clock nets. With the wires FIXED it reports nothing near them and keeps the violation. A special net's shapes are fixed metal to the router, like the rails, so it keeps its spacing to them and never rips them up. The held wires now stay FIXED, which keeps the router's incremental passes from ripping up nets that it did not route, and their shapes are copied onto a special net for the route. Detaching the wires instead worked as well on this case, but it lets the router rip up any routed net after its third pass, and it was not kept.

These routes were run by hand scripts that are not kept. tcl/tests/route_rules.tcl repeats the FIXED case and the kept hold on its own planted net, and `make tcl-test` runs it.

## The rule check

Every routed round is now also checked by `drt::check_drc` on its written database and on the start, each in a process of its own, over the tiles that hold the rerouted nets and changed cells (tool specification, Physical round). On the tiny block's round of 30 removals it found no new marker in about 5 s. With the piece planted on a net that one of those removals merged, it found Corner Spacing on M4 against the held clock net clk_a, and that removal was the change to revert, while the router's own count of the round stayed at zero.

| tcl/tests/route_rules.tcl | held FIXED alone | held FIXED with the special net |
|---|---|---|
| planted round: rule check finds the marker, its removal blamed | yes | yes |
| planted start, router's first pass | 0 violations | 2 violations |
| planted start, router's last pass | 0 | 0 |
| rule check after the route | Corner Spacing on M4 left | no marker |
| test | 2 expectations failed | passed |

The first column ran the test with the two hold procedures of 2b4ea81 put back over the new code.

## Cost

On the tiny block each call of the checker took about 2 s whatever the number of tiles, and a round's check took 4 to 6 s beside 1.5 to 3 minutes of editing and routing. On the reduced linkctl's start (6_final.odb of the stock flow, 54 um square, 14,745 instances, 8,458 nets) the check of the start and of an identical round over the whole die took 77 s, two processes of two threads each, with the machine's load near 23 on 15 cores. In one process the router's first call (reading the design and one tile) took 10.6 s, and the four rows of 17 um tiles 17, 24, 21 and 7 s. The 17 um tiles gave 2 markers that the 21.3 um tiles did not repeat, so the check ended with none.

## A round on the reduced linkctl

One routed round was run by hand on the reduced linkctl's start, with the round's own worker and the kept hold: 60 hold buffers removed (the first 60 of the 410 by name), three threads, the machine's load near 40 on 15 cores. The router reported 49 violations after its first pass and none after its second, rerouted 60 of the 60 changed nets, left no open net and no marker, and rewired none of the 113 held clock nets. Detailed routing took 1,582 s. The rule check over the round's 59 boxes then found no marker in the round or the start (84.7 s, two processes of two threads). The round's GDS stream failed in that hand run, because its platform folder held no GDS of fakeram7_256x32, so the worker stopped after writing the database and the rule check was run on the written database by hand.

## Not checked

No reduced or full-size tool run has been made with the special net or the rule check, and no round has been compared with the FIXED hold alone on the reduced block. The full-size cost is not measured: its die has about four times the reduced block's tiles.
