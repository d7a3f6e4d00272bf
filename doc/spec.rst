tympanum-pwr specification
==========================

tympanum-pwr lowers the standard-cell leakage of a routed ASAP7 block at the fast corner. It changes cells only: a cell can take a higher threshold voltage in the same footprint (a swap), a smaller drive of the same function (a resize), or, for a buffer, hold cell or inverter pair, be removed. A Vt lowering or an upsize is used only as a repair. Every kept change holds setup and hold in every mode at both corners after the block has been rerouted, extracted and timed again by other tools.

The tool is a Tcl package (``tympanum``, in ``tcl/``) that runs inside OpenROAD, and a C++ engine (``tympanum-engine``, in ``engine/``) that runs as a separate process. The Tcl layer drives the database, OpenSTA, the legalizer, the router and OpenRCX. The engine makes the decisions. They meet only through the files defined below, so each side is tested without the other.

Units everywhere are ps, fF, pW, um and kohm. Times in the SDC are in ps, as the asap7 platform's Liberty gives them.


Inputs
------

A run starts from the stock flow's routed block:

* the database (``.odb``), only read;
* the gate-level Verilog written from it;
* one SDC for each mode, with its derates (5% early and late, on cells and nets);
* Liberty for RVT, LVT and SLVT at each corner, macros' views included;
* parasitics for each corner (SPEF), or none, in which case the exporter extracts them;
* an activity file and its scope, optional: VCD or SAIF (by extension, optionally gzipped), or signoff's activity file, whose lines read ``set "::so::activity(PIN)" {DENSITY_PER_S DUTY}`` with ports by name and ``INSTANCE.PIN`` for cell pins. The last is read as data and applied with set_power_pin_activity and set_power_input_port_activity, as signoff applies it. The check stops when the file names no pin of the design, leaves a standard-cell input out, or holds a line that does not parse;
* the dont-use list (default: the platform's ``DONT_USE_CELLS``) and a dont-touch list (optional).

The command::

    tympanum::recover -odb FILE -verilog FILE \
        -mode {func flow/linkctl/func.sdc} -mode {lowrate flow/linkctl/lowrate.sdc} \
        -corner {slow slow LIB ...} -corner {fast fast LIB ...} \
        [-spef {slow FILE} -spef {fast FILE}] [-rcx_rules FILE] \
        [-activity FILE -activity_scope SCOPE] \
        [-dont_use PATTERNS] [-dont_touch PATTERNS] \
        [-threads 8] [-passes 1] [-rounds 2] [-deck_repairs 3] [-repair_top_layer LAYER] \
        [-swap_margin 6.5] [-route_margin_setup 10] [-route_margin_hold 5] \
        [-noise 3] [-electrical_margin 0.10] [-coupling_slew S] [-coupling_cap C] [-replay CHANGES] \
        -platform_dir DIR -out DIR

Each ``-corner`` gives the corner's name, its role (``slow`` or ``fast``) and its Liberty files. ``-platform_dir`` gives the LEF, the RC rules, the GDS layer map and the fill and tap masters. ``-out`` must not exist. ``-replay`` names a change list made on an earlier netlist of the block, whose lines the first pass takes as committed changes (Replay in a run). Related commands:

.. list-table::
   :header-rows: 1

   * - command
     - does
   * - ``tympanum::check``
     - the input check alone
   * - ``tympanum::export -out DIR``
     - check and export alone
   * - ``tympanum::replay -changes FILE``
     - applies a change list, then a physical round and the final check
   * - ``tympanum::noedit -nets FILE``
     - destroys and reroutes the listed nets with no cell changed, and writes the outputs


Scenes
------

A scene is a mode at a corner. Every scene is timed for setup, hold and the electrical limits.

.. list-table::
   :header-rows: 1

   * - scene
     - mode
     - corner
     - usually binds
   * - func_slow
     - func
     - SS Liberty, max RC
     - setup, max transition
   * - func_fast
     - func
     - FF Liberty, min RC
     - hold, leakage
   * - lowrate_slow
     - lowrate
     - SS Liberty, max RC
     - setup on the low-rate clock
   * - lowrate_fast
     - lowrate
     - FF Liberty, min RC
     - hold

ASAP7 has one set of RC rules, so max and min RC are the same extraction. A scene's name is ``MODE_CORNER``. Leakage is taken in the first mode at the fast corner.


One run
-------

The order below differs from a run that chooses swaps and physical changes together. Physical changes are chosen, applied and rerouted first. The swaps are then chosen again from the state that the reroute left, and applied last on the final extracted wires, where the in-session timing is exact and no reroute follows them.

1. **Check.** The block is routed with no open net. Every instance with signal pins has a Liberty view at both corners (taps, fillers and decaps have none and are exempt). Every mode's SDC reads with no unmatched name. The database matches the Verilog, supply nets aside (ORFS writes VDD and VSS as ports of the netlist). A failure stops the run with one message before anything is written.
2. **Export E0.** A saved copy of the block is extracted by OpenRCX with the platform's rules in a separate process, since extract_parasitics drops the router's patches from the database that it runs in. Each scene is timed in its own process in parallel. The exporter writes the export folder E0. A scene process reads the Liberty of its corner, the database and the parasitics, and only then the mode's SDC, with clocks propagated and on-chip variation, then the parasitics again so that the SDC's loads reach the reduced nets, in the order signoff reads them. The order matters because the SDC measures its port budgets from the clock tree's mean arrival, which moves by a few ps once the parasitics are in (3.1 ps on the full-size linkctl, runs/linkctl-recover).
3. **Physical set.** ``tympanum-engine optimize --phase physical`` reads E0 and proposes resizes and removals only, under the route margin. With ``-replay``, the matched physical lines of the list are given to it as committed changes.
4. **Physical rounds.** The set is applied, legalized, rerouted, written, extracted and timed (see Physical round). A broken check that is traced to a physical change reverts that change, and the next round reroutes. A broken check or electrical entry with no physical change on it is a coupling victim, and is sorted right after the round (Coupling victims). A victim that the engine predicts a swap can repair is left to the swap round as a repair obligation, and any other gets the coupling fix in the next routed round. At most ``-rounds`` routed rounds are made, and one more only for the coupling fix. Each round that ends with a clean route, no broken check traced to a physical change and no victim left to the coupling fix is kept as a checkpoint. If the last round is not kept, the run goes back to the last checkpoint, which is the start when there is none.
5. **Export E1** from the checkpoint, with its own extracted parasitics.
6. **Swap set.** ``tympanum-engine optimize --phase swap --reference E0`` reads E1 (with ``-replay``, and the swap lines matched on E1 as committed changes) and proposes Vt raises, and Vt lowerings where a check sits below its floor after the reroute. Floors are taken from E0, the start. Each check below its floor (an obligation) is repaired first, by lowering Vt on its worst path, cell by cell from the endpoint, until it holds. A lowering also loads the nets that drive the lowered cell, and where one of those drivers lies on another path that already misses its floor the pin bounds would refuse it for any loss at all. Such a lowering is therefore judged at the endpoints instead: it is kept when the obligation's slack rises by more than 0.01 ps and no check in any scene ends below the lesser of its floor and its slack before the lowering, with no new electrical violation. Path floors are then taken from the repaired arrivals where they are earlier (later, for hold) than the export's, so the Vt raises that follow cannot spend what the repair gained.
7. **Swap round.** The swaps are applied with replace_cell and every scene is timed with the checkpoint's parasitics, each scene in its own process, because OpenSTA's multi-scene timing in one session put the slow corner's clock latency up to 150 ps off a one-scene process on the small test block. A swap that breaks a check is reverted with its reason.
8. **Final check.** The database, DEF, Verilog and GDS are written, extracted in a separate process and timed in fresh processes. Every check is compared with the start. A final state that has not been routed, extracted and timed this way is never written as the result. If the final check fails, the swaps on the failing paths are reverted and step 8 is repeated, at most three times in all, then the run falls back to the checkpoint without swaps. A failure with no swap on its path lies in the checkpoint itself (a repair obligation that the swaps could not meet, or a clock path that no swap may touch). The physical set is then given up, the swaps are chosen again on the start's own export E0, and steps 7 and 8 run on the start. Every state that the run falls back to is final-checked before it is written, the checkpoint without swaps and the start with its new swaps alike. A checkpoint that still holds a repair obligation that the swaps did not meet fails its own final check on a path with no swap, so the run ends on the start's swaps and never writes that checkpoint. The changes given up with it are reported with the reason ``given_up`` and the failing check. If no state passes, the start without swaps included, the run stops with an error. A fresh extraction of the swapped block is not identical to the checkpoint's (check slacks moved by up to 1.6 ps on the reduced linkctl), so the final check can find misses that the swap waves did not.

Routed rounds, swap waves and the final check each start from a written checkpoint in a child process, since falling back to a checkpoint needs a fresh read of the database. Steps 2 to 8 form one pass. A second pass (``-passes 2``) starts from the result when the first saved more than 2% of the start's leakage. The change list holds the kept changes of every pass in the order applied, unless a pass fell back to the block as given, in which case it holds that pass's own changes only. Every step prints its wall time.


Constraints
-----------

The engine keeps all of the following, in every scene.

* **Floors.** Each endpoint check (setup, hold, recovery, removal, max and min delay, each launch clock on its own, unclocked paths under a path-delay exception included) has a floor equal to the lesser of its start slack and the margin. An endpoint that the start leaves tight is held where it is and never blocks the rest of the block.
* **Path floors.** Every pin keeps, for each launch clock and transition, the lesser of its slack in the export and the swap margin (plus the route margin for resizes and removals). A path that is already within the margin of its requirement is therefore never slowed, even where its endpoint's worst path is tighter still, and a path with more slack can be slowed down to the margin but no further. Without this rule a path into an endpoint that fails at the start could be slowed all the way to that endpoint's negative floor, where the engine's error alone decides whether the endpoint gets worse. The engine's ``--path-floors 0`` turns the rule off for measurement. Where relaxation is run for measurement (Engine), a relaxed state that breaks a path floor is given up.
* **Swap margin.** In both phases the floor uses the swap margin. Swaps are checked exactly before they are kept, so the swap margin covers only the engine's error against OpenSTA. The tool's default is 6.5 ps (Margins below). The engine's own command line defaults to 2 ps, which its tests use, and the tool always passes its margins.
* **Route margin.** A resize or removal is allowed only where every endpoint in its fan-out cone, and every endpoint in the fan-out of the nets whose load it changes, keeps the route margin above its floor (default 10 ps for setup, 5 ps for hold). Endpoints that fail at the start, or sit below the route margin, get swaps only.
* **Electrical.** No pin gets a new max-transition, max-capacitance or fanout violation, and an existing one gets no worse, apart from the coupling noise that a reroute adds to a net that no change touched (Coupling victims). A physical change keeps 10% below each limit, because its wire is estimated. A resize or removal is not made on a net that has a pin over a slew or capacitance limit, or within 10% of one, at the start, because the reroute of that net can move the value either way (reason ``electrical``). A removal is not made where its merged net would have more than 32 loads, because the router's tree for such a net outgrows the span-based wire estimate below and its far loads' slew is underestimated (reason ``electrical``, as a max_fanout refusal).
* **Area.** Total standard-cell area stays at or below the start.

The margins' defaults are a first setting. They are derived from measured errors once runs exist: the swap margin from the engine against OpenSTA before reroute, and the route margins from OpenSTA before reroute against OpenSTA after it, at the 99.9th percentile. The run that sets each one is named in Margins below.

After a routed round, after each swap wave and at the final check, the applier compares every check with the start. A hold check is broken when its slack is below the lesser of its start slack and zero. A setup check that met at the start is broken when it fails. A setup check that failed at the start is broken when it is worse than its start, unless it lost no more than ``-noise`` (the noise band of a rerun with no edits) and no change lies on its path. The band covers only what a reroute moves on a path that nothing changed, because the judge allows only the no-edit run's own change. A check within the band is therefore traced like a broken one, and any swap, resize, removal or repair found on its path makes it broken, including a physical change that the checkpoint carries into the swap round. A swap moves a check by an exact amount with no reroute after it, so a failing endpoint that loses 1.9 ps to a swap is broken although the band is 3 ps. Each scene's WNS and TNS may fall below the start's only as far as the checks within the band with no change on their paths explain, every other check that got worse being counted at its start slack, and never by more than the band.

The candidates for a change are the standard cells with signal pins, except those with a reason below. Registers, latches and clock gates are timed but never changed (their clock pins are on the clock network).


Export folder
-------------

Every file is tab-separated text. Its first line is the header::

    #tympanum-export  version=1  file=NAME  time=ps  cap=fF  power=pW  length=um  res=kohm  design=TOP  netlist=HASH

with the fields separated by tabs. ``NAME`` is the file's own name with its extension (``file=timing_func_slow.tsv``). The second line holds the column names. In the export, ``pin``, ``inst``, ``net`` and ``driver`` columns hold the ids of ``pins.tsv``, ``instances.tsv`` and ``nets.tsv``. The engine's own outputs start with the same header, with ``#tympanum-engine`` in place of ``#tympanum-export`` and the export's netlist hash, and name instances and pins instead of numbering them. A missing value is ``-``. ``netlist`` is the FNV-1a 64-bit hash (16 lowercase hex digits) of the netlist's canonical text: a line ``INSTANCE MASTER`` for each instance and a line ``NET PIN ...`` for each net with its connected pins sorted (ports by name), all lines sorted together bytewise and joined by newlines with no trailing newline. The engine refuses a folder whose version is not 1, whose units differ from the header above, whose files carry different netlist hashes, or whose files do not match the SHA-256 sums in the manifest. Pin names are ``INSTANCE/PIN`` for cell pins and the port's name for top ports.

.. list-table::
   :header-rows: 1

   * - file
     - columns
     - rows
   * - ``manifest.tsv``
     - kind, name, value
     - ``meta`` rows (version, design, netlist, scenes, corners, leakage_scene, activity, dont_use, created_by) and a ``file`` row for each other file with its SHA-256
   * - ``corners.tsv``
     - corner, role, kind, path
     - one row for each Liberty file (kind ``liberty``) and one for the SPEF (kind ``spef``, a copy in ``spef/CORNER.spef``)
   * - ``scenes.tsv``
     - scene, mode, corner, sdc
     - one row for each scene
   * - ``instances.tsv``
     - inst, name, master, x, y, orient, status, flags
     - every instance; inst counts from 0; x and y are the origin in um; flags is a comma list or ``-``
   * - ``pins.tsv``
     - pin, inst, name, dir, net
     - every signal pin, top ports with inst ``-1``; dir is ``in``, ``out`` or ``inout``; net ``-1`` when unconnected
   * - ``nets.tsv``
     - net, name, driver, clock, special
     - every net; driver is a pin id or ``-1``; clock is 1 where the net is on a clock network in some scene, including the nets through which a generated clock's source latency runs (from its source pin back through combinational cells to a register, a port or a clock net, leaving out inputs held constant by case analysis)
   * - ``parasitics_CORNER.tsv``
     - net, pin_cap, wire_cap
     - every signal net, as OpenSTA sees it with the SPEF read
   * - ``timing_SCENE.tsv``
     - pin, rf, el, tag, worst, arrival, required, slew
     - one row for each pin, transition (``r``, ``f``) and analysis (``late``, ``early``) and each tag that reaches it; ``worst`` is 1 on the tag that sets the pin's arrival
   * - ``checks_SCENE.tsv``
     - pin, kind, el, rf, tag, slack
     - every timing check at an endpoint, one row for each tag; an output port has rows only where OpenSTA ends a path at it, so a forwarded clock's port with no output delay has none
   * - ``electrical_SCENE.tsv``
     - pin, kind, limit, value
     - kind ``slew``, ``cap`` or ``fanout``, for every pin that has a limit
   * - ``activity.tsv``
     - pin, duty, density, origin, logic
     - every signal pin of a standard cell, at the leakage scene; logic is ``0`` or ``1`` where OpenSTA's logic simulation holds the pin in that scene's mode (tie cells, nets tied to a supply, case analysis and what they fix downstream), otherwise ``-``
   * - ``library.tsv``
     - master, corner, liberty, cell, area, family, vt, drive
     - every master in use or among the candidates, at each corner
   * - ``libpins.tsv``
     - master, corner, pin, dir, cap_rise, cap_fall, max_transition, max_capacitance
     - every pin of those masters, as OpenSTA reads them
   * - ``candidates.tsv``
     - inst, masters, removable, reason
     - every standard cell with signal pins; masters is the comma list of its family's masters allowed under the dont-use list, its own among them; removable is ``buffer``, ``inverter`` or ``-``; reason is ``-`` or a reason from the fixed list below

Instance flags: ``physical`` (no signal pin: tap, filler, decap), ``macro``, ``sequential``, ``clock_gate``, ``clock`` (drives a clock net), ``dont_touch``, ``port_buffer`` (a buffer whose input or output net is a top port's net), ``fixed``.

A tag is the launch clock's name, followed by ``@`` and an exception's number where the path is under a set_max_delay or set_min_delay, for example ``rx_clk@2``. The number is the command's place among the mode's set_max_delay and set_min_delay commands in the order they are read, from 1. OpenSTA carries the exception from its ``-from`` point, so the tag also appears at pins and checks that the ``-to`` point never reaches. Tags that differ only in OpenSTA's reconvergence pessimism pin or clock source are merged (worst arrival, tightest required). A path with no launch clock, such as one from a reset port that a set_max_delay alone bounds, takes ``unclocked`` for the clock's name (``unclocked@1``). Its checks are exported, held by the engine and compared by the applier like any other. An SDC clock named ``unclocked`` is refused. Pins on the clock network carry the clock's own arrival under the clock's name. A pin that carries several launch clocks has a row for each, because a change on a path that is not the worst one at the start can still break that path's own requirement. The required time of a tag at a pin is the one that OpenSTA propagates back for that tag. A check's kind is ``setup``, ``hold``, ``recovery``, ``removal``, ``max_delay``, ``min_delay``, ``output_setup``, ``output_hold``, ``gating_setup`` or ``gating_hold``. Late checks are setup-like and early checks hold-like.

Wire delays are not written. The engine takes a load's wire delay as the difference of the load's and the driver's arrivals for the same tag and transition, and its slew change likewise. For a buffer removal it reads ``spef/CORNER.spef`` for the path resistance from the driver to each load.

``family`` is the function part of an ASAP7 master's name (``NAND2`` in ``NAND2x1p5_ASAP7_75t_SL``), ``drive`` its drive part (``x1p5``) and ``vt`` its flavour (``R``, ``L``, ``SL``). Masters of one family share a Liberty function, which the engine checks.

The engine reads the NLDM tables and the leakage groups of the named cells from the named Liberty files. It stops if a pin capacitance that it reads differs from ``libpins.tsv`` by more than 0.1%. Most ASAP7 cells give leakage only for each input state. The engine weights the states by the probabilities of their ``when`` conditions, computed from ``activity.tsv`` with the pins taken as independent, as OpenSTA does. An output pin named in a condition (``A*B*!Y``) counts as one more independent variable whose probability is its exported duty, or that of its function where none is exported. OpenSTA weights such a condition with the simulated output duty, and on the reduced linkctl the engine was 0.62% under signoff with inputs alone and 0.003% under with outputs. A state whose condition is true for every value of the pins that ``logic`` leaves free is booked at its own value, and the other states of that supply pin are then not counted, as report_power does. An output with no ``logic`` value is held where its function's inputs all are. The duty of a held pin is left as exported, because OpenSTA reports the propagated or annotated duty for it and weights the remaining states with that. On the tiny test block, 104 pins are held in func mode (tie cells and the clock mux select under case analysis). They bring the engine from 0.044% to 0.003% under report_power with propagated activity, and from 0.060% to 0.0002% with an annotated activity file that gives the held pins other duties. On the reduced linkctl with signoff's activity, 485 pins are held and the engine's total does not move, because the simulation already gives them duties of 0 and 1. ``density`` is in transitions per ps. Its total for the start must agree with OpenSTA's report_power leakage at the fast corner within 0.5%.


Engine
------

::

    tympanum-engine optimize --export DIR --out DIR --phase physical|swap
                             [--reference DIR] [--threads 8]
                             [--swap-margin 2] [--route-margin-setup 10] [--route-margin-hold 5]
                             [--electrical-margin 0.10] [--obligations FILE] [--repair-only]
                             [--committed FILE] [--path-floors 1]
    tympanum-engine leakage --export DIR
    tympanum-engine signatures --export DIR --out FILE
    tympanum-engine verify --export DIR
    tympanum-engine replay --export DIR --changes FILE --out DIR [--threads 8]
    tympanum-engine errors --export DIR --predicted DIR --after DIR [--changes FILE] [--threads 8]
                           [--route-margin-setup 10] [--route-margin-hold 5] [--swap-margin 2]
                           [--near-floor-setup 30] [--near-floor-hold 20]

Two diagnostic commands read one Liberty cell and print what the engine computes, for tests and for comparison with OpenSTA::

    tympanum-engine table --liberty FILE --cell CELL --from PIN --to PIN --rf r|f --slew PS --load FF
    tympanum-engine cell-leakage --liberty FILE --cell CELL [--duty PIN=P,...] [--constant PIN=V,...]

``table`` prints ``delay D slew S`` for the arc's output transition ``rf`` at that input slew and load. ``cell-leakage`` prints ``leakage L`` in pW with each input's probability of 1 as given (0.5 where not given). ``--constant PIN=0|1,...`` holds pins as the logic simulation would.

``--reference`` names the start's export, from which the floors are taken (by pin, kind and tag); without it the export itself is the start. ``--obligations`` names the swap phase's obligations file (Obligations below). ``--committed`` names a file of changes that the engine must try first (Committed changes below). ``leakage`` prints ``leakage L pW`` and ``area A um2`` for the standard cells. ``signatures`` writes a file with the columns inst, name, master, signature, shared (the number of instances with that signature) and fixed (the reason, if any, why the engine changes the instance in no way: the exporter's reason, ``dont_touch``, or ``clock`` for a register, latch or clock gate or a cell with a pin on the clock network as the engine marks it). ``verify`` reads and checks a folder and prints its figures. The exit status is 0 on success, 2 on bad input (one line ``tympanum-engine: error: ...`` on stderr) and 1 on an internal failure. Every command prints its wall time and peak memory on its last line::

    tympanum-engine: wall 12.3 s, peak 245 MB, threads 8

The outputs of ``optimize``:

.. list-table::
   :header-rows: 1

   * - file
     - columns
   * - ``changes.tsv``
     - order, kind, inst, from, to, other, saving, signature, shared, committed
   * - ``left_alone.tsv``
     - inst, master, reason, detail
   * - ``predicted_SCENE.tsv``
     - pin, kind, el, rf, tag, start, predicted
   * - ``summary.tsv``
     - key, value
   * - ``obligations.tsv``
     - scene, pin, kind, tag, target, start, predicted, status, reason, repair (swap phase only)
   * - ``committed.tsv``
     - line, kind, inst, status, reason, detail (with ``--committed`` only)

A change's kind is ``swap``, ``resize``, ``remove_buffer``, ``remove_pair``, ``vt_lower`` or ``upsize``. ``other`` is the buffer's surviving input net for ``remove_buffer`` and the second inverter for ``remove_pair``. ``saving`` is the predicted leakage saving in pW at the leakage scene. ``signature`` and ``shared`` are those of the instance in the export (Change list). ``committed`` is the change-list line of a committed change and ``-`` for the engine's own. ``left_alone.tsv`` has one row for every candidate that is not changed. The summary holds at least ``leakage_start``, ``leakage_predicted``, ``area_start``, ``area_predicted``, a count for each kind, ``committed``, ``committed_applied``, ``path_floors``, ``wall_s``, ``peak_mb`` and ``threads``.

``replay`` reads a ``changes.tsv`` made for the same export, commits its rows through the timer in order with no optimization, and writes ``predicted_SCENE.tsv`` as ``optimize`` does. Given the ``changes.tsv`` of an ``optimize`` run, it writes that run's predicted files byte for byte. The one exception is a run that changed a cell on a removed buffer's nets before the removal and changed it again or undid it afterwards, because a row keeps only the cell's last master while the removal's estimate took the loads of the moment. A removal whose ``from`` is not the export's master is made from that master, because the run resized the cell before it removed it. The change set is bad input when its header names another design or netlist, or when a row names an unknown kind or instance, an instance that an earlier row named or removed, a ``from`` other than the export's master (removals aside), a ``to`` outside the cell's candidate masters, a ``to`` on a removal, an input net other than the buffer's, or two cells that are not an inverter pair.

``errors`` measures a prediction against a later export of the same block, made after the changes were applied, rerouted and extracted. ``--predicted`` is a folder written by ``optimize`` or ``replay`` for the start export ``--export``, and ``--after`` the later export. Checks are matched by pin, kind, analysis, transition and tag. A first table gives, for each scene, the rows of each side, the rows matched, the rows found on one side only and the rows without a slack. The main table gives, for each scene and analysis, the actual minus the predicted slack over the checks that moved by more than 0.01 ps (in the files' four decimals) in the prediction or after: the count, the worst, the 0.1st and 1st percentiles (nearest rank), the median, and the count below minus the route margin. Its 0.1st percentile is the 99.9th percentile of the optimistic error from which the route margins are set. ``--changes`` names the set that was applied. The main table then covers only the checks in its fan-out (the fan-out of each changed cell's outputs and of the drivers of its inputs), and two tables follow with the same columns:

* the checks of the main table that are predicted less than ``--near-floor-setup`` or ``--near-floor-hold`` above their floor, the lesser of the start slack and ``--swap-margin``;
* the reroute noise, the after slack minus the start slack, over every matched check outside the fan-out.

The predicted folder is bad input when a file is missing, when a header names another design, netlist or version, when a row is not a check of the start export or its ``start`` differs from the export's slack, or when a check of the start has no row. An after export of another design, or one that lacks a scene of the start, is bad input as well.

The timer works in differences from OpenSTA. Cell delays and slews come from the NLDM tables at the load of pin capacitances plus wire capacitance. A change alters the delays of its own arcs, of the arcs that drive its input nets and of the arcs that its output slew feeds. The arrival change is propagated forward and the required-time change backward through the whole affected region, for each tag, until the changes die out. A check's new slack is OpenSTA's slack plus that difference. Startpoint arrivals and clock arrivals at endpoints are fixed, because the clock network is never edited. A register's setup or hold time still moves with its data slew, through the check's own table, as it does in OpenSTA.

The optimizer has two stages: greedy recovery ranked by leakage saved per picosecond of the tightest slack used, and restore, which undoes changes in a broken check's fan-in cone, least saving first, until the check holds or nothing is left to undo. Restore then undoes, least saving first, the changes on the net of any pin left over an electrical limit. Removals are tried in the greedy stage like any other move. Each is tried on the state that the changes kept before it leave, so removals in series on one path are estimated together.

A Lagrangian relaxation stage ran ahead of greedy recovery until it was measured and left out of the run. It priced every check of every scene, let each cell choose its master against those prices, and kept an iterate only if no floor and no electrical limit broke. On the release start's export E0 (full-size linkctl, 53,362 cells) no iterate of 24 came near that: the swap phase switched 6,000 to 12,500 cells an iterate and left 549 to 15,000 checks below their floors with electrical limits broken, and the physical phase switched 200 to 700 and left 197 to 6,649. The cells choose at once against slews and loads that their neighbours' choices then change, the electrical limits carry no price, and doubling the price of an unmet check makes the iterates swing (16.1, 42.6, 39.7 and 43.6 uW at iterations 1, 2, 12 and 24). Relaxation kept nothing in either phase, and greedy recovery alone gave the same change list byte for byte, in 69 s where relaxation with both greedy runs took 125 s (swap phase, 4 threads). On the reduced linkctl's exports of CI's run it also kept nothing, and greedy recovery alone gave the same leakage (5.768 uW). On the hand-made floors case it only changed the order of the same two changes. ``--iterations N`` runs it again for measurement.

Greedy recovery times its candidates in batches of 512 on all threads, each against the state at the start of the batch, and then commits them one at a time in rank order (ties in instance order), timing each again against the changes committed before it. The batch size does not depend on ``--threads``, and nothing else that the optimizer decides does, so the outputs of ``optimize`` are the same, byte for byte, at any thread count.

The reroute decides the merged net's wire, and a long wire is the risk for setup while a short one is the risk for hold. A removal is therefore estimated apart for the two analyses. The span of a net is the half-perimeter of its driver's and loads' instance origins.

* **Late.** The merged net's wire capacitance is the sum of the pieces that it replaces, and at least its span times the block's median wire capacitance per um of span. The wire from the driver to the removed cell's input, with the resistance of any earlier merge on the way, is in series with the cell's whole tree, so each load of the tree gains that resistance times the tree's capacitance in delay and slew. A load that stays on the driver's net gains the lesser of its own path resistance and that one, times the added capacitance.
* **Early.** The merged net's wire capacitance is its span less 2 um (for pin offsets within cells) times the 0.1st percentile of wire capacitance per um of that reduced span, over the block's nets that span at least 4 um with macros and ports left out. It is never more than the sum of the pieces. Every load of the merged net is taken with no wire delay and no slew degradation from the driver.

Both figures per um are taken from the export's parasitics for each corner. Where fewer than 100 nets qualify, the early wire is zero and the late wire the sum of the pieces.


Obligations
~~~~~~~~~~~

In the swap phase the engine first meets its obligations: the checks that sit below their floor against ``--reference``, and the lines of the ``--obligations`` file. That file is tab-separated with one obligation a line, and a line that begins with ``#`` is a comment. A timing line names a check of ``checks_SCENE.tsv`` with all its transitions, and an electrical line names an entry of ``electrical_SCENE.tsv`` and the value that it must reach or go below (ps, fF or a count). Two lines, with the tabs shown as spaces::

    func_slow   u_core/r12/D    setup   core_clk
    func_slow   error_count[13] slew    -   327.28

A line with too few or too many fields, a field that is empty or holds a space, a target that is not a number of zero or more, an unknown scene, pin, kind or check, a pin with no entry of that kind, or a second target for one entry is bad input.

Timing obligations are repaired as in One run, step 6. A slew obligation is repaired by a Vt lowering of the driver of the pin's net, in the same family and drive, one flavour lower first, until the predicted slew at the pin meets the target. The predicted value is the exported one moved by the model's change since the start, as for the electrical constraint. A lowering that breaks no bound is kept. One that the path floors refuse is judged at the endpoints as a timing repair is, with no check below the lesser of its floor and its slack before it and no new electrical violation. A port's own buffer may take the lowering, because its exclusion covers removals only. The lowered cell is held for the rest of the run, and the entry may not grow past its target afterwards, nor an unmet one past its value after the repair. A cap or fanout obligation is only reported, since every Vt flavour of a drive has the same limit and load. Electrical obligations are repaired after the timing ones, in file order, and the lowering appears in ``changes.tsv`` as ``vt_lower`` with ``other`` naming the obligation as scene, kind, pin and tag (``func_slow slew error_count[13] -``).

``obligations.tsv`` has one row for each obligation, also when there are none (its column line alone). ``target`` is ``-`` for a timing line, ``start`` is the export's slack (the worst transition) or electrical value, and ``predicted`` is the value after every change of the run. ``status`` is ``met`` or ``unmet`` from that prediction. ``repair`` lists the cells changed for the obligation, comma-separated, or ``-``, and a slew obligation that an earlier lowering of the same driver already meets names that driver. An unmet obligation gives one reason, and a met one ``-``:

.. list-table::
   :header-rows: 1

   * - reason
     - meaning
   * - no_option
     - timing: no cell on the worst path may take a faster (setup) or slower (hold) flavour
   * - no_slack
     - the repair would break another check, or the obligation was met and later lost
   * - driver_register, driver_macro, driver_clock, driver_dont_touch
     - the net's driver is sequential, a macro or at a macro pin, on the clock network, or dont-touch
   * - driver_port
     - the net is driven by an input port
   * - driver_slvt
     - the driver already has the lowest flavour that its candidates allow
   * - capacitance, fanout
     - a cap or fanout obligation, which no swap can help
   * - prediction_short
     - even the lowest flavour is predicted short of the target

The summary's ``obligations`` and ``obligations_unmet`` count each transition of a timing check and each electrical line.

``--repair-only`` runs the obligation repair alone, with no Vt raise, relaxation or greedy recovery, then retimes every scene and writes the same files. Its ``changes.tsv`` holds only the repairs. The applier uses it on a routed round's export to sort the round's victims before the next round.


Committed changes
~~~~~~~~~~~~~~~~~

The committed file holds changes that were chosen elsewhere, the matched lines of a replayed change list, in the export's names. It is tab-separated with one change a line, and a line that begins with ``#`` is a comment::

    LINE  KIND  INST  FROM  TO  OTHER

``LINE`` is the line's number in its change list, and the numbers rise through the file. ``KIND`` is a kind of the engine's phase (``swap`` or ``vt_lower`` in the swap phase, ``resize``, ``upsize``, ``remove_buffer`` or ``remove_pair`` in the physical phase). ``FROM`` is the instance's master in the export and ``TO`` the new master, or ``-`` for a removal. ``OTHER`` is the second inverter of a pair, the buffer's input net or ``-`` for a buffer, and ``-`` for every other kind. A line with another number of fields, a field that is empty or holds a space, a kind of the other phase, an unknown instance or master, an instance named twice, a ``FROM`` other than the export's master, or a ``TO`` that is not the kind's move within the family (a raise or lowering of the Vt in the same drive, a smaller or larger drive in the same Vt) is bad input.

Before any other change, and before the obligations of the swap phase, each committed change is tried in file order on the state that the earlier ones left. It is checked as the engine's own moves are: the candidate rules and exclusions of the phase (including the route margin and the electrical exposure of a physical change), the candidate masters, the removal rules of the greedy stage, total area, and an incremental evaluation against every floor, path floor and electrical limit. A change that passes is applied and its instance is held for the rest of the run, so that relaxation, greedy recovery, the obligation repair and restore never change or undo it. A change that fails is refused with one reason of the report's list and a detail (``no_slack`` with the check, ``electrical`` with the limit and pin, ``area``, or an exclusion), and its instance stays a candidate for the engine's own moves. ``committed.tsv`` gives every line with ``applied`` or ``refused``. The outcome does not depend on ``--threads``.

The held changes are checked once, when they are applied. The full retime at the end can still find a check below its floor with only held changes in its cone, and restore then names the check and leaves it.


Physical round
--------------

1. ``global_route -start_incremental`` before any edit, so the router hears every change. Fillers are removed.
2. Resizes by replace_cell. Each removal is resolved to a database instance first, and the run stops if a name matches nothing. Buffers and inverter pairs are removed by reconnecting their loads to the driving net in the database and deleting the instance. remove_buffers is not used: with no argument it strips every buffer, the clock tree too, and inside the incremental-routing window it stops with GRT-0703 when two removed buffers share a net. Every instance that should be gone is checked to be gone.
3. Unchanged cells are set LOCKED around detailed_placement and PLACED again after it, so only resized cells move.
4. The wires of every net whose pins changed or moved are destroyed, then ``global_route -end_incremental`` and detailed_route. A net reported by DRT-1231 has its wires destroyed as well, and the route is run again once. Clock nets are held out of the reroute. Their wires are set FIXED for detailed_route and back to ROUTED after it, because the router never rips up a fixed net but rips up and reroutes any other routed net near a marker once its incremental passes are done. The router keeps no spacing to a FIXED wire of a regular net, so the shapes of every held wire are also copied onto one special net (``tympanum_held_wires``) for the route, which the router treats as fixed metal, like the supply rails, and keeps its spacing to. The special net is deleted after the route. A DRT-1231 on a held clock net stops the run.
5. The route is checked: no router marker, no open or unrouted net, the number of nets rerouted equals the number of changed nets, and every held clock net's wire is the one that it had before the route. Fillers are inserted again and global_connect is run. The database and DEF are written and the GDS streamed, before any extraction.
6. The rule check. The router's own checker (``drt::check_drc``) runs on the written database in a process of its own, over every tile that holds a rerouted net or a changed cell with a margin of 1 um, held wires and pins included. The start is checked over the same tiles in a second process beside it. Guides are dropped and every wire is read as routed, as signoff's routing check reads the layout. A tile is 7 by 7 gcells, with the gcell grid set to tiles of 17 um. The checker reports false markers where a tile's edge parts a via from its wire, so a marker counts only if it shows again with tiles of 21.3 um and of 13.1 um. A marker of the round is new unless the start has one of the same rule, layer and sources at an overlapping place. A report that cannot be read, or whose markers differ in number from the database's, stops the run. A new marker leaves the route unclean. The deck check follows it. The flow's KLayout deck, cut to signoff's list of rules that stock blocks break, runs on the round's GDS and on the start's. The start is streamed once for each pass with the round's own procedure, so that the two files differ only where the round changed them. The windows and clips are those of the judge's window deck (``judge/drc_windows.py``, which the check imports): every window of 10 um that a differing instance or top-level shape touches, cut into runs of eight along a row. Each clip runs in a KLayout process of its own, ``-threads`` of them at once, and the start's clips are kept for the later rounds of the pass. A marker of the round is new unless the start has one of the same rule whose box overlaps or touches it. A report that cannot be read, a KLayout failure, or a line of the deck that the cut does not understand stops the run.
7. The deck repair. New markers of the deck check are repaired in the round before they count, up to ``-deck_repairs`` times (3 by default). A repair is a detailed route in a process of its own on the round's database. For each marker, the nets among its sources that the round rerouted lose their wires and are routed again. The marker's other sources are held, as clock nets are, and their wires on M2 and above within 1 um of the marker are widened on the special net by one track pitch on every side, so that the rerouted wire cannot come back on the track beside them. Where every source was rerouted by the round, the first by name is held and widened so, and the others are routed again. A via rule's marker gets a keep-out of its box, grown by the cut's width and spacing, on its cut layer (V2 and above), so that the next via goes elsewhere. A metal rule's marker whose other sources cannot be held (a supply strap) gets a keep-out of its box grown by one track pitch on its metal layer above M1. The cut below M2 and M1 get no keep-out, because the cells' pins are there. The widening and keep-outs are cut back from every other net's wire and via and from every pin, those of the nets routed again included, because a shape over a pin's access leaves the router with markers that it cannot mend. A net to be routed again is never held. The repair's detailed route stops after 8 iterations. The route is then checked as in step 5. A repair whose route leaves a router marker, an open net or a rewired held net is discarded, the round's files from before it are put back, and no more repairs are made. A router marker whose only sources are one net and the special net is counted apart (``held_shape_markers`` in ``route.txt``), because the widenings and keep-outs on the special net are gone after the route and the marker may be against them alone. Such a repair is kept only if the rule check (step 6) on its written layout finds no new marker, and is discarded otherwise. In the first full-size release attempt with these repairs, the first ordinary repair routed 80 nets again and stopped after its 8 iterations with one marker, an end-of-line keep-out on M2 between a rerouted net and the special net, and was discarded with it. Otherwise the deck runs again on the windows where the repaired GDS differs from the GDS before the repair. The rule check runs again after the last repair. A marker outside those windows stands as the last check found it. Nets that the repair's route rewired besides those it was given are added to the round's rerouted nets. A marker that no rerouted net explains is not repaired. The repairs stop early when one leaves as many new markers as it found. A marker still new after the last repair is reported with the round and stays in it, and the round may still be kept. Reverting its changes would mean a new round routed from the start, which makes about as many new markers elsewhere: on the reduced linkctl, a round of 140 resizes and removals rerouted 175 nets and had 15 new markers, and three repairs left 3 (``make e2e-small`` of the deck repair's branch). The judge holds what is left against the no-edit reroute (Judging). With ``-repair_top_layer LAYER`` (a routing layer at or above every signal port pin of the block, which the input check makes sure of, because the router stacks vias from its top layer to any port pin above it and stops with DRT-0415 on a routed port net; none by default), a repair below that layer comes before each ordinary repair where it has work, and is not counted in ``-deck_repairs`` (with ``-deck_repairs 0`` no repair is made). It takes every new marker of a rule whose first layer is a cut layer above LAYER (one whose lower metal is LAYER or above), and routes the nets among its sources that the round or a repair rerouted, and that no earlier repair below the layer took, again with the router's top routing layer set to LAYER for that route and set back after it. A net whose wires at the start went above LAYER needs those layers and keeps its wires, and is listed by name in the repair's ``route.txt`` under ``repair_left_above``. The round's global route is no guide to this: in the first full-size release attempt with this repair it gave 75 of the 81 nets of the first repair below M5 guides on M6, while 2 of those 81 had wires above M5 at the start. The router refuses any net's guide above its top layer, so every signal net's guides above LAYER are moved to the highest layer at or below it that runs the same way, with their via layers, for that route, and put back after it. No net is held and no keep-out is made. The repair's route is checked as the others are, and a route that fails or is not clean is discarded and the deck repairs go on without it. Its plan and markers are kept in ``repair_below_LAYER_N``. The flow sets M5 on the ASAP7 platform, because the flow's deck flags every V5 whatever its shape: V5.M6.AUX.2 looks for the via's flush edges among the vertical edges of the horizontal M6, so all 573 V5 of the reduced linkctl's start carry its marker, and a V5 that a reroute puts anywhere new is a new marker. On that start 82 of 8,058 nets use M6. Of the three nets on which the round of the reduced block added V5 pairs, two had no M6 at the start. Moving only the rerouted nets' guides below M5 did not keep the router off M6 (it moved 2 guides, and the round still made 8 V5 on rerouted nets), and setting the top layer for the whole round's route failed: a net that used M6 at the start found no path near a memory. Each repair keeps its plan (``repairN/plan.txt``: the nets routed again, the nets held and the keep-outs) and its deck markers in the round's folder, and ``route.txt`` gives ``deck_markers_found``, ``deck_repairs`` and ``new_deck_markers`` (those left after the last repair).
8. The written copy is extracted in a separate process, and every scene is timed in a fresh process, in parallel. Each check, each pin's electrical limits, total area, each clock net's wiring and each clock pin's arrival (within 1 ps) are compared with the start.
9. A broken check is traced along its worst path, against every change and every net whose wiring differs from the start, clock nets included. Physical changes found are reverted with their reason. Where none is found, the check is a coupling victim (Coupling victims). A new marker of the rule check is treated like a broken check: each physical change whose cell, or a net that the change rewired, is a source of the marker is reverted with the reason ``routing marker RULE on LAYER between A and B at X Y um``, and the next round reroutes. The deck check's markers are not reverted (step 7). Their sources are read from the round's DEF: the nets whose shapes on the rule's layers lie within 30 nm of it (so that both edges of a short parallel run name both nets), a via counting for the nets whose wires meet its centre, and, for M1 and the layers below it, the changed cells that it touches. New markers of a rule within 60 nm of each other share their sources, because the two edges of a tip-to-tip marker lie 40 nm apart. A new marker that no change explains leaves the round unkept, and its changes are reverted.

Without the FIXED wires, every clock net with a non-default rule was rerouted in every round, with or without edits, because the router finds spacing markers between their pin-access wiring and the power rails on M1 and M2 that the start's own route did not report, and repairs them by rerouting those nets. With the FIXED wires alone, the router did not see spacing to them. The full-size release run kept one corner-spacing violation on M4 between a held clock net and a net that a buffer removal had merged, with no marker reported. On the small test block, with an M4 piece planted 20 nm past the end of a held clock wire, detailed_route with the wires FIXED reported no violation in any pass and kept it, while ``drt::check_drc`` found it. With the shapes on the special net as well, the router reported two violations in its first pass and mended them, and no clock wire changed. The rule check stays after every round, because it is the checker that signoff's routing check runs, and the router's own count is no proof. On the small test block it takes about 5 s for a round, beside 1.5 to 3 minutes of editing and routing. Over the whole die of the reduced linkctl (54 um square) it took 77 s on two threads a process, with the machine loaded, of which about 11 s was the router reading the design.

The deck check exists because the router's different solution around changed pins breaks rules that the technology LEF cannot express, which the judge holds against the no-edit reroute (Judging). On the reduced linkctl, a round of 141 resizes and removals added 13 markers of those rules that the start does not have (6 M4.S.5, 4 V5.M6.AUX.2, 2 M4.S.3, 1 M1.S.2), each on a new wire, patch or via of a rerouted net, and the no-edit reroute of the same nets, with their pins unchanged, repeated 4 of them. Only the stock rules run, because the router and the rule check hold the others: on one clip of six windows the cut deck took 26 s and the whole deck 84 s. The round took 106 s on 3 cores with the start's clips cold and 56 s with them kept.


Coupling victims
~~~~~~~~~~~~~~~~

A reroute moves wires beside nets that no change touched, and the coupling it adds can slow a path or raise a slew at a pin that nothing changed. In the release run on the full-size linkctl an output port, already 75 ps over its slew limit, gained 3.08 ps of slew from rerouted neighbours while its own net kept its wires, and the whole physical set was given up for it. Such entries are now handled in the round that finds them, so that their fix rides in the pass's next routed round and the swap round.

**Victims.** The comparison after a routed round gives the broken checks, those within the noise band included, and the electrical entries. An electrical entry is a pin over its limit that was within it at the start (a new violation), or that was over it at the start and is now more than 0.01 above its start value (ps, fF or loads). Each entry is traced, a check along its worst path and an electrical entry to the pin's instance, the pin's net, that net's driver and the driver's other nets. An entry with a physical change among these objects is blamed on it and the change is reverted, as in step 8. An entry with none is a victim, unless it is noise:

* a setup check that failed at the start and lost no more than ``-noise`` (Constraints);
* a pin over its limit at the start whose growth is within the coupling noise bound.

**Noise bound.** An existing violation on a pin whose instance, net and driver carry no change may grow by the coupling noise of a reroute: ``-coupling_slew`` ps of slew and ``-coupling_cap`` fF of capacitance, and no fanout. The defaults are the largest growth that a no-edit reroute gave at a pin whose net it did not reroute (Margins). Growth within the bound is kept after a routed round, after a swap wave and at the final check, and is reported with its pin, scene, start value and value (Report). Growth beyond the bound, or any growth where a change lies on the pin's instance, net or driver, is an electrical entry as above, and a new violation gets no bound. The bound replaces the 1% of the limit that earlier releases allowed without a measurement. A Vt lowering never raises a slew, so a ``vt_lower`` on the driver does not count as a change for this rule.

**Sorting.** The victims of a round are written as an obligations file, and the engine predicts their repair on the round's own export::

    tympanum-engine optimize --phase swap --export ROUND/export --reference E0 \
        --obligations FILE --repair-only --out ROUND/victims

It makes only the obligation repairs and writes ``obligations.tsv`` with each line's status. A victim whose line is ``met`` is of class ``swap``, and stays an obligation of the swap round if the round is kept. A victim whose line is ``unmet`` is of class ``coupling``, with the engine's reason (Engine, Obligations). The engine is not run for a round without victims. An ``obligations.tsv`` that is missing, cannot be read or leaves a victim out stops the run.

Each victim is one line of the obligations file (Engine, Obligations): a check by its scene, pin, kind and tag, and an electrical victim with its target. The target is the pin's start value plus the noise bound where the pin was over its limit at the start, and otherwise the limit. A capacitance or fanout victim has no swap repair, so it is always of class ``coupling``.

**Aggressors.** Every ``coupling`` victim has its aggressors found in the layout, from the round's DEF against the start's. The victim's wires are those of its net, and for a check those of every net on its traced path that the round did not reroute. An aggressor is a net that the round rerouted with a wire segment that the same net does not have in the start's DEF, where that segment runs on the victim wire's layer within two track pitches of it (centre line to centre line, with their runs overlapping), or crosses it on the layer above or below. The SPEF's coupling entries are not used, because OpenRCX folds every coupling under its threshold into ground capacitance and names no neighbour (the release victim gained 0.35 fF on 20 fF from many small couplings). A victim's aggressor changes are the changes that rewired an aggressor net: its cell is on the net at the start, or the net is the one into which a removal merged its loads.

**Coupling fix.** The next routed round applies the kept changes again and holds the wires of every ``coupling`` victim found so far in the pass the way clock wires are held (step 4): FIXED for the route and copied onto the special net ``tympanum_held_wires``. On that net, a held victim's wire on M2 and above is widened by one track pitch of its layer on every side, less every part that comes within the layer's minimum spacing of another net's wire on that layer, of a standard cell's pin (on M2, above the cells' M1 pins) or of a macro's outline. The router keeps its spacing to the special net, so every rerouted wire stays at least one free track away from the victim, while wires that are not rerouted are never overlapped and never ripped up. Routing blockages would keep the same distance, but they block every net, the victim's own pin access included, and would have to be deleted again before the database is written, whereas the special net is already deleted after every route.

**Revert.** A ``coupling`` victim that is a victim again after a round in which its wires were held (the same check, or the same pin and kind) has its aggressor changes, found again in that round's layout, reverted with the reason ``coupling`` and the detail ``coupling: victim KIND at PIN in SCENE``. The next round reroutes without them and still holds the victim.

**Rounds.** A round is kept as the checkpoint when its route is clean, no change is blamed and no victim is of class ``coupling``. Otherwise, while ``-rounds`` allows, the next round is made with the blamed changes reverted and the ``coupling`` victims held. Where the last round that ``-rounds`` allows has ``coupling`` victims, the aggressor changes of every one of them are reverted at once, held before or not, and one more round is made with all of that round's reverts and every ``coupling`` victim held. The pass makes that round at most once.

**Giving up.** If the pass's last round is not kept, its changes are reverted and the run goes back to the last checkpoint, the start when there is none. Where a ``coupling`` victim left that round unkept, the changes get the reason ``given_up`` and the detail ``given up: coupling victim KIND at PIN in SCENE (REASON) after ROUND``, naming the first such victim. A ``swap`` victim that the final check still finds unmet follows step 8 of One run.

**Planting a victim.** Where the variable ``tympanum::round_hook`` holds a Tcl command prefix when a run starts, the physical rounds call it with the round's name and export folder after the round's export is written and before its comparison. A test plants a victim with it: it raises a pin's value in the export's ``electrical_SCENE.tsv`` over the pin's limit, on a net that no change touches, and rewrites that file's sum in ``manifest.tsv``. A register-driven net gives a victim of class ``coupling`` (``driver_register``), and an SLVT driver's ``driver_slvt``. A test can also lower a limit in its own copy of the Liberty or SDC. The Tcl tests' ``plant_electrical`` does both. ``tympanum::find_aggressors`` takes the start's and the round's DEF, the nets of each victim and the round's rerouted nets, and returns each victim's aggressor nets, so a test can choose a victim that has some.

Change list
-----------

The change list is Tcl with one command for each kept change, in the order applied: physical changes first, then swaps and repairs. Its first line says that tympanum-pwr generated it and from which start. ::

    tympanum::change resize        INST FROM TO -sig SIG -unique U
    tympanum::change remove_buffer INST MASTER -net NET -sig SIG -unique U
    tympanum::change remove_pair   INST INST2 -sig SIG -unique U
    tympanum::change swap          INST FROM TO -sig SIG -unique U
    tympanum::change vt_lower      INST FROM TO -sig SIG -unique U -check CHECK

A line that a run with ``-replay`` took from the replayed list ends with ``-replay N``, the number of that line in its list (comments not counted).

A signature is the first 16 hex digits of the SHA-256 of the text ``2|FAMILY|B:NAMES|F:NAMES``, where 2 is the number of the signature rule. The backward names are the registers, macro pins and input ports reached from the instance's inputs through at most four combinational cells between them and the instance, and the forward names the registers, macro pins and output ports reached from its outputs likewise, each list sorted and joined by commas (an empty list leaves ``B:`` or ``F:`` alone). Buffers on the way are walked through but not counted among the four cells. A buffer is a cell with one input and one output whose Liberty function repeats the input. A register, latch or clock gate is named by its instance, a macro by its instance and the pin at which the walk meets it (``u_sram/addr_in[0]``), and a port by its name. ``tympanum-engine signatures`` computes them, with the number of instances that share each one (``shared``), and the engine's change sets carry both.

Synthesis derives a register's instance name from the RTL (``u_core.error_count[0]$_DFFE_PN0P_``), but numbers its output net anew on every run, so the net names nothing that lasts. Buffers are not counted because the flow inserts its own hold and repair buffers in every build, and a bound that counted them would move with each one. The bound stays at four cells. A shorter one lets more lines match on a drop, but on less. On the release start and the drop's netlist after global route, a bound of two cells with buffers counted matched 2,574 of the released lines against rule 2's 2,017, and 591 of those 2,574 landed on a cell that shares less than half of its registers and ports within four cells with the line's own (runs/linkctl-drop-signatures).

Rule 1, which earlier lists were written with, named a register by the net on its output and counted buffers. A list written under rule 1 still reads, but no instance carries a rule 1 signature now, so each of its lines is skipped as ``vanished``.

Measured with ``flow/linkctl/netlist_signatures.py`` at 3999dc7, which gives the engine's signature for every cell of the release start by both rules (runs/linkctl-drop-signatures). The full-size list holds the release run's 7,561 swaps and 3,579 physical changes, and the reduced one the 1,456 lines of a CI run on the reduced start. A line is counted as matched by name and signature or by a unique signature, without exclusions:

.. list-table::
   :header-rows: 1

   * - netlists compared
     - cells whose signature the second lacks, rule 1
     - rule 2
     - change-list lines matched, rule 1
     - rule 2
   * - release start and drop after global route, full size
     - 82.9%
     - 54.1%
     - 609 of 11,140
     - 2,017 of 11,140
   * - start and drop, synthesized, full size
     - 86.8%
     - 58.2%
     - not measured
     - not measured
   * - start and one-constant change, synthesized, full size
     - 45.3%
     - 45.3%
     - not measured
     - not measured
   * - reduced start and drop, routed and exported
     - 92.9%
     - 44.3%
     - 153 of 1,456
     - 386 of 1,456

Far more than a few percent of the list still vanishes on a drop, and the causes lie outside the rule. At full size, resynthesis remaps logic that the revision does not touch, so 3,277 of the 5,478 lines on synthesized gates find no cell with their signature. The drop's flow inserts hold and repair buffers of its own, so 1,054 of the 2,610 hold-buffer lines and 1,643 of the 2,262 placement-buffer lines vanish. Of the rest, 717 lines find their signature only on another master, which the drop's flow chose, and 2,387 carry a signature that was shared in the start (chains of hold buffers, and every input buffer with the hold buffer behind it).

``U`` is 1 where the instance was the only one with its signature in the netlist that the change was chosen on, and 0 where others shared it. A hold buffer and the port buffer that it drives, for example, reach the same registers and ports and share a signature. The ``-unique`` option was added after the first lists were written. A list without it still reads, and each of its lines counts as not unique, so it applies only where the name matches as well.

Replay follows the order of the run, so that every change is checked on the wires that the run checked it on.

1. The physical lines are matched on the start and go through the physical rounds, with their checks and reverts (Physical round).
2. The swap lines are matched on the export of the kept round and go through the swap round on its extracted wires: swap waves timed with that round's parasitics, then the final check.
3. If the kept round fails the final check on a path with no swap, its physical lines are given up, and the swap lines are matched and applied on the start, as in a run.

A line applies to the instance of the line's master that carries both its signature and its name. A line with ``-unique 1`` also applies to the one instance of that master that carries its signature under another name. Before a line applies, its target's exclusions are taken again from the export of the netlist being replayed and from the engine's ``fixed`` reason for it, and the line is skipped if any holds. The second inverter of a pair is the one cell that the first drives in that netlist, and it must pass the same exclusions. No instance takes two lines. A skipped line is written to ``replay_skipped.tsv`` with one reason, and the reasons are counted at the end of ``report.txt``.

.. list-table::
   :header-rows: 1

   * - reason
     - meaning
   * - vanished
     - no instance has the line's signature, or the first inverter of a pair drives no single cell
   * - master_changed
     - the instances with the signature have another master
   * - not_unique
     - the signature was shared (or not known to be unique) where the change was made, and no instance with it has the line's name
   * - ambiguous
     - several instances of the master have the signature and none has the name, or the target already took an earlier line
   * - dont_touch, clock, macro_pin
     - as in the report, derived afresh (``clock`` includes a pin on the clock network as the engine marks it)
   * - port_buffer
     - a removal whose target, or the second inverter of whose pair, is a port's own buffer
   * - no_option
     - the target may not take the line's new master under the dont-use list, or is not a removable cell of the line's kind

Replaying the list on the start gives the run's netlist, placement, wires and final figures.

Replay in a run
~~~~~~~~~~~~~~~

On a new netlist drop, ``tympanum::recover -replay CHANGES`` replays the list inside the drop's own run, so that one physical set, one pass of routed rounds and one swap round serve both. The physical lines are matched on E0 and the swap lines on the export that the swap set is chosen on (E1, or E0 again where the physical set is given up), by the rules above. The matched lines of each phase go to the engine as its committed file. The engine tries them first, against the drop's own floors and limits, and then makes its own changes around those it applied. From there the run goes on as any run: the routed rounds, the swap round and the final check may revert a committed change like any other. Only the first pass replays.

Every line of the list ends with exactly one outcome, and every line that is not applied is written to ``replay_skipped.tsv`` (order, kind, inst, signature, reason, detail) with one reason:

* skipped when matched, with a reason of the table above;
* refused by the engine, with the engine's reason from ``committed.tsv`` (``no_slack``, ``electrical``, ``area`` or an exclusion), and a detail that names the check or limit;
* ``reverted`` or ``given_up`` after the engine applied it, with the round's reason.

``report.txt`` ends with the lines in the list, the lines applied, the counts of each outcome by reason, and the number of applied lines whose change landed on an instance with another signature than the line's. That number compares the line's signature with the one that the engine gives the changed instance on the export it ran on, and it must be zero.


Report
------

``report.txt`` gives the leakage, timing, electrical and area figures before and after, the changes by kind, every round's result and every step's wall time. ``left_alone.tsv`` (inst, master, reason, detail) gives every candidate that was not changed, and every reverted change, with one reason from this list:

.. list-table::
   :header-rows: 1

   * - reason
     - meaning
   * - dont_touch
     - set in the database, the SDC or the command
   * - clock
     - the cell is on the clock network, or is a register, latch or clock gate
   * - macro_pin
     - the cell drives or is driven by a macro pin
   * - port_buffer
     - the buffer is a port's own buffer, which sign-off requires
   * - no_option
     - no candidate master saves leakage
   * - no_slack
     - a named check in a named scene has no room
   * - electrical
     - a slew, capacitance or fanout limit would break
   * - area
     - the change would push total area over the start
   * - reverted
     - the change broke a named check after reroute
   * - given_up
     - the change was kept in a checkpoint that then failed the final check on a named check with no swap on its path, or was in a last routed round that a named coupling victim left unkept, so the changes were given up together
   * - coupling
     - the change rewired an aggressor net of a named coupling victim that holding the victim's wires did not mend
   * - repaired
     - a check broken by the reroute was mended by the named repair

For each routed round, ``report.txt`` also counts the victims by class (``noise`` for growth within the coupling noise bound, ``swap`` and ``coupling``), the victims held and the changes reverted for coupling. A table of victims follows, one line each with its round, scene, pin, kind, start value, value, class, the engine's reason and its aggressor nets. Last comes every growth kept within the bound in the result (pin, scene, kind, limit, start value, result value, growth and bound).

``figures.tsv`` (figure, scene, start, result) holds the same figures for scripts. For each scene, ``slew_growth_kept`` and ``cap_growth_kept`` give the largest growth kept within the bound in the result (start 0), and ``slew_growth_pins`` and ``cap_growth_pins`` the number of pins with such growth.


Outputs
-------

The output folder holds ``final.odb``, ``final.def``, ``final.v``, ``final.gds``, ``spef/CORNER.spef``, ``changes.tcl``, ``report.txt``, ``left_alone.tsv``, ``figures.tsv``, ``rerouted_nets.txt`` (the nets that the run rerouted, for the no-edit run) and the export and engine folders of each step. A run that stops on bad input writes only ``report.txt`` with the error.


Judging
-------

A result is judged in a fresh process by signoff and OpenSTA, never by the tool's own figures. The start, the baseline, the result and the no-edit run are given the same signoff configuration, and each is dumped endpoint by endpoint by a fresh OpenSTA for each scene. ``make judge`` compares them and prints each bar with its figure. The judge passes only when every bar passes or is listed as pending with its reason.

.. list-table::
   :header-rows: 1

   * - bar
     - passes when
   * - ``start/setup/SCENE``
     - no setup endpoint of the start at the slow corner misses by more than 5% of its capture clock's period (an endpoint with no capture clock is held to the shortest period of its scene)
   * - ``start/vt``
     - at least 10% of the start's standard cells (LEF class CORE) are LVT or SLVT
   * - ``start/hold``
     - the start has no hold violation in any scene
   * - ``leakage/start``, ``leakage/baseline``
     - standard-cell leakage at the fast corner, memories left out, is at least 12% below the start's and below the baseline's
   * - ``hold/SCENE``
     - no hold violation, and every hold endpoint of the start is still timed
   * - ``setup_wns/SCENE``, ``setup_tns/SCENE``
     - at the slow corner, no worse than the start's by more than the no-edit run's own change
   * - ``setup_endpoints/SCENE``
     - no endpoint that met at the start fails, unless it also fails in the no-edit run
   * - ``electrical/KIND``
     - no new max-transition, max-capacitance or fanout violation
   * - ``signoff/CHECK``
     - signoff's placement, routing, parasitics, LVS and DRC checks pass on the result, or fail only in items that also fail at the start (DRC is not run on the start)
   * - ``drc_windows``
     - the flow's KLayout deck finds no marker in a window where the result differs from the start that it does not find at the start, rules that stock blocks break aside
   * - ``drc_windows/stock``
     - in a rule that stock blocks break, every new marker of the result in those windows has one of the same rule on the same place in the no-edit run
   * - ``equivalence``
     - signoff's equiv check proves the result's netlist equal to the start's
   * - ``area``
     - cell area is no larger than the start's

The start's bars come first, so that a start that does not qualify stops the judge by name and no other figure is read as a result. The judge refuses to run (exit 2) when an input is missing or a line of it does not parse, and a bar whose check could not run fails with the reason.

Signoff runs its timing and layout groups and its LVS check on every judged layout except the no-edit run, which needs only endpoint slacks and gets the timing and layout groups. The result also gets signoff's DRC check, which it must pass outright because the start's run leaves it out, and its equivalence check. signoff's configurations take the equivalence reference from the variable ``synth``, and the judge sets it to the start's ``6_final.v``. Vt swaps and resizes change only masters, and removals take out buffers and inverter pairs, so the proof compares the same registers.

signoff's DRC check runs the flow's KLayout deck on 36 windows of 10 um or a fifth of the die, whichever is more, so most of a full-size die goes unchecked. The judge therefore also runs ``judge/drc_windows.py``. It compares the result's GDS with the start's, instance by instance and top-level shape by shape, and keeps every window of signoff's grid that a difference touches, within a margin of 0.6 um. The windows are found from the two layouts rather than from ``changes.tcl`` and ``rerouted_nets.txt``, so they hold every changed instance and rerouted net, and also any change that the tool did not list. The grid is cut into fixed runs of eight windows along a row. Each run that holds a kept window is written as one flat clip, with every shape that touches it kept whole so that no cut edge reads as a fault, and the deck runs on each clip of the result and of the start on a core of its own. A marker counts when it touches its clip's windows, and it is new when the start's clip has no marker of the same rule and box.

A new marker fails the bar. Every ECO reroute adds markers in the rules that stock blocks break (signoff's own list, which holds the cells' abutment rules, the M4 to M9 spacing rules that the technology LEF does not give the router and the supply grid's via rules), so a new marker in one of them is held against the no-edit run, as a failing setup endpoint is held against it. The deck therefore also runs on the no-edit layout, in the result's windows and clips, and such a marker of the result fails the bar ``drc_windows/stock`` unless the no-edit layout has a marker of the same rule whose box overlaps or touches its own. A marker box can be a line, which is why touching counts. The deck's rule names carry their layers, so the rule decides the layer too. A clip in which the no-edit layout does not differ from the start takes the start's kept markers, so that no-edit run costs deck time only where it rerouted. signoff's own DRC check still lists these rules without judging them, and the router's rules, which signoff's routing check runs afresh with fixed wires included, stay the bar for wire spacing between routed nets.

``make drc-clips`` runs every clip of the start ahead of the result and keeps it, stamped with the start's GDS, so that the judge runs only the result's and the no-edit layout's clips. The self-test draws small layouts. In one the result narrows an M2 wire, and the script must find that marker as new while it reuses the start's kept clip. In another the result shortens the parallel run of two M4 wires on adjacent tracks (M4.S.5, a stock rule), and the judge must pass it against a no-edit layout that has the same short run and fail it against one that has not.

The no-edit run destroys and reroutes the nets in ``rerouted_nets.txt`` with no cell changed, and is judged the same way.

The baseline is the stock tools' answer on the same start. ``flow/baseline.tcl`` runs ``repair_timing -recover_power 100`` on the routed start with its extracted parasitics at both corners, then the flow's own repair steps with the flow's settings (``repair_design``, then ``repair_timing`` for setup and hold, through the flow's helpers), legalizes, and reroutes the changed nets as the tool does. Each stage's figures, timed in the session on the start's parasitics, go to ``baseline_figures.tsv``. ``make baseline-raw`` builds and judges the recovery alone (``BASELINE_REPAIR=0``) for comparison. The leakage bar compares the result with the repaired baseline.


Margins
-------

Each margin is set from the engine's measured error against OpenSTA at the 99.9th percentile, on the optimistic side.

.. list-table::
   :header-rows: 1

   * - margin
     - default
     - measured, optimistic side at the 99.9th percentile
     - from
   * - swap
     - 6.5 ps
     - 6.3 ps at func_slow (reduced block, second run); 5.1 ps at func_slow, 7.1 ps worst (full size, first swap wave)
     - the engine against OpenSTA after a swap wave, same parasitics
   * - route, setup
     - 10 ps
     - 6.8 ps near the floor, 8.1 ps worst (full-size trial, present estimate); 4.2 ps near the floor (reduced block, third run)
     - the engine against OpenSTA after the routed round
   * - route, hold
     - 5 ps
     - 0.2 ps near the floor, 0.7 ps worst (full-size trial); 0.1 ps (reduced block, third run)
     - the engine against OpenSTA after the routed round
   * - noise
     - 3 ps
     - 1.6 to 2.8 ps (late), 1.8 to 3.7 ps (early) on checks with no change in their fan-in
     - OpenSTA before and after a routed round; the no-edit runs at full size are recorded in runs/linkctl-recover
   * - coupling, slew
     - 5.96 ps
     - 5.96 ps largest, 2.24 ps at the 99.9th percentile over 146,405 untouched pins (full-size linkctl, SS), 2.79 ps at FF; 3.54 ps and 1.06 ps over 23,896 pins (reduced block, SS)
     - ``judge/coupling_noise.tcl`` on the start's export E0 and the no-edit reroute's export
   * - coupling, capacitance
     - 0.76 fF
     - 0.76 fF largest, 0.25 fF at the 99.9th percentile over 49,827 untouched driver pins (full-size linkctl, both corners); 0.32 fF and 0.11 fF over 7,674 pins (reduced block)
     - as above

The coupling noise bound (Coupling victims) is the largest growth of a pin's slew or capacitance, over every scene, at a pin whose net the no-edit reroute did not reroute. ``judge/coupling_noise.tcl START_EXPORT NOEDIT_EXPORT REROUTED_NETS`` compares the two exports' ``electrical_SCENE.tsv`` pin by pin and prints, for each scene and kind, the pins compared, the largest growth and fall, and the 99.9th percentile of growth. A no-edit reroute has no change, so every pin off its rerouted nets is untouched. ``make coupling-noise-small`` (and ``make coupling-noise`` at full size) exports the judge's no-edit layout as the tool exports its start and runs the script. On the reduced block (runs/linkctl_small-coupling-noise) the tool's round rerouted 141 nets, and the largest growth of both kinds was on one register-driven net that neither the net nor its driver's inputs were rerouted on, which is coupling alone. At full size (runs/linkctl-coupling-noise) the no-edit reroute of the 3,333 nets of the tool's first routed round on the rebuilt release start gave 5.96 ps of slew at SS and 0.76 fF, at pins whose nets it did not reroute. The defaults are the largest figures of the two blocks, so the full size's. Each block gave one reroute, so each figure is one sample. The release victim's 3.08 ps at error_count[13] lies within the bound.

The runs are runs/linkctl_small-recover, runs/linkctl-trial and runs/linkctl-recover, and the figures come from ``tympanum-engine errors`` on their exports. Near the floor means predicted within 30 ps (late) or 20 ps (early) of the check's floor, where a margin decides whether a change is kept. The swap margin was raised from its first setting of 2 ps to cover both measurements. A swap that the margin misses is still caught by the swap round's exact timing and reverted, so a low swap margin costs waves (the full-size run's first wave broke 99 checks and reverted 432 swaps) and not correctness. The route margins cover the present estimate's error near the floor in both runs, so they stand. Over every moved check the late error of the full-size trial reached 14.6 ps at the 99.9th percentile, on checks far from their floor. The full-size run's first round (runs/linkctl-recover) merged three nets of 58 to 77 loads whose slew the estimate missed by about 150 ps, with late errors up to 65 ps downstream. Such removals are now refused (Constraints, Electrical). The noise band was raised from 2 ps to 3 ps, the largest late figure at the 99.9th percentile. At 2 ps the first full-size run (runs/linkctl-recover) fell back at its final check, because a lowrate output check of the forwarded clock, 810.8 ps short at the start and on no changed path, came out 2.02 ps worse after the reroute, and no swap can repair a clock path. That row was the forwarded clock's own arrival negated, which OpenSTA does not check, and the export no longer writes it.

The reduced block's second routed round (210 removals and 28 resizes, routed cleanly) was replayed through both estimates and compared with its extracted timing, over every check that moved. Predicted minus actual, optimistic side:

.. list-table::
   :header-rows: 1

   * - scene
     - analysis
     - earlier estimate, 99.9% / worst
     - present estimate, 99.9% / worst
   * - func_slow
     - late
     - 4.6 / 6.7 ps
     - 4.6 / 6.7 ps
   * - func_slow
     - early
     - 16.7 / 19.3 ps
     - 2.0 / 6.2 ps
   * - func_fast
     - late
     - 3.8 / 4.0 ps
     - 2.0 / 2.2 ps
   * - func_fast
     - early
     - 8.2 / 8.9 ps
     - 0.8 / 3.5 ps

The two checks that the earlier estimate let fail after the reroute (hold at -0.3 ps, predicted +7.5 ps) are predicted at -2.8 ps now and refused. The worst late error left is a resize of a driver of a 58 fF net, whose wire delay grows with the slower driver slew. The worst early error left is not in the arrival, which the engine predicts within 0.1 ps. OpenSTA's hold required time at that check moved by 6.2 ps with its clock arrival and slews unchanged, which points to the reconvergence credit of another launch path, and the merged tags do not follow it.
