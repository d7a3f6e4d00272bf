tympanum-pwr user guide
=======================

tympanum-pwr takes a block that the stock flow has routed and lowers its standard-cell leakage at the fast corner, while setup and hold hold in every mode at both corners. It changes cells only. A cell can take a higher threshold voltage in the same footprint (a swap), a smaller drive of the same function (a resize), or be removed where it is a buffer, a hold cell or an inverter pair. Resizes and removals are made first and the block is rerouted around them. The swaps are then chosen again on the rerouted and extracted wires, and applied last with no reroute after them.

The tool is a Tcl package that runs inside OpenROAD and a C++ engine that runs as a separate program. A run is one Tcl command. It reads the start database and never writes it, and everything that it makes goes into a new output folder. A state that has not been rerouted, extracted and timed again is never written as the result. The tool specification (Inputs, One run, Report) is the authority on what a run does, and this guide is the block owner's view of it.

The tool's own figures are no sign-off. We judge every result in a fresh process with signoff and OpenSTA, as described under Judging the result.


What the block must provide
---------------------------

The start is the stock flow's routed block with its repair steps and power recovery on, and all three Vt flavours allowed. The tool knows nothing about a block beyond these inputs.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - input
     - option
     - notes
   * - routed database
     - ``-odb``
     - The flow's ``6_final.odb``, routed with no open net. It is only read.
   * - gate-level Verilog
     - ``-verilog``
     - Written from that database (``6_final.v``). It must match the database, supply ports aside. Without it the comparison is skipped.
   * - one SDC for each mode
     - ``-mode {NAME FILE}``, once for each mode
     - Every object name must match the design. The derates come from the SDC (the test blocks use 5% early and late, on cells and nets). Leakage is taken in the first mode given.
   * - Liberty
     - ``-corner {NAME ROLE FILE ...}``, once for each corner
     - ROLE is ``slow`` or ``fast``, and one corner of each role is needed. The files are the RVT, LVT and SLVT libraries of that corner and the macros' views. Every instance with signal pins needs a view at every corner. Taps, fillers and decaps have none and are exempt.
   * - parasitics
     - ``-spef {CORNER FILE}``, optional
     - Without them the tool extracts a saved copy of the block with OpenRCX in a process of its own, with the rules of ``-rcx_rules`` (default ``rcx_patterns.rules`` in the platform folder).
   * - platform folder
     - ``-platform_dir``
     - ``$FLOW_HOME/platforms/asap7``: LEF, RC rules, KLayout technology and layer map, fill and tap masters.
   * - activity
     - ``-activity FILE``, ``-activity_scope SCOPE``, optional
     - VCD or SAIF (by extension, optionally gzipped), or signoff's ``activity/activity.tcl``. Leakage in ASAP7 depends on the input state, so the activity should be the workload that the leakage is judged on. Without it OpenSTA's default activity is used.
   * - dont-use and dont-touch
     - ``-dont_use``, ``-dont_touch``, optional
     - Glob patterns of masters and of instance names. The dont-use default is the platform's ``DONT_USE_CELLS`` from its ``config.mk``, which leaves out any patterns that a block's own configuration adds, so give those here.

No signoff configuration is needed by the tool itself. It is needed to judge the result, and the test blocks' configurations are in ``signoff/``.


Running it
----------

Build the engine once, from the repository's root::

    export FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk
    make engine

``JOBS`` sets the number of compile jobs (8 by default). The engine is written to ``build/engine/tympanum-engine``, where the Tcl layer finds it. ``-engine`` or the variable ``TYMPANUM_ENGINE`` names another one.

**The command.** A run is one call of ``tympanum::recover`` in a fresh OpenROAD process. It must read the same Liberty files as the stock flow timed the block with, memories included. We take them from the flow's own configuration, because the platform folder holds more than one edition of some libraries (``asap7sc7p5t_SIMPLE_RVT_FF`` has a ``211120`` and a ``250407`` file) and a glob over it reads both::

    make -s -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/config.mk print-SLOW_LIB_FILES > slow_libs.txt
    make -s -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/config.mk print-FAST_LIB_FILES > fast_libs.txt

A script for a block of two modes (``run.tcl``)::

    source /path/to/tympanum-pwr/tcl/tympanum.tcl

    proc flow_list {path} {
        set channel [open $path]
        set words [lrange [read $channel] 1 end]
        close $channel
        return $words
    }

    tympanum::recover -odb results/6_final.odb -verilog results/6_final.v \
        -mode {func func.sdc} -mode {lowrate lowrate.sdc} \
        -corner [list slow slow {*}[flow_list slow_libs.txt]] \
        -corner [list fast fast {*}[flow_list fast_libs.txt]] \
        -activity activity.vcd.gz -activity_scope tb/dut \
        -platform_dir /opt/orfs/flow/platforms/asap7 -threads 8 -out recover_out

and it is run with::

    openroad -no_init -no_splash -exit run.tcl

The output folder must not exist. The run prints a line for every step with its wall time, and ends with the report in ``recover_out/report.txt``.

**Under the block's ORFS configuration.** ``flow/recover.tcl`` makes the same call from the variables of the block's ORFS configuration: ``SLOW_LIB_FILES``, ``FAST_LIB_FILES``, ``RCX_RULES``, ``DONT_USE_CELLS`` and ``PLATFORM_DIR``. The asap7 platform sets the last three. The block's configuration must set the two Liberty lists itself, with ``CORNERS = slow fast``, as the test blocks do (``flow/linkctl/settings.mk``)::

    export CORNERS        = slow fast
    export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
    export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

The script takes the rest from ``RECOVER_START`` (the folder of ``6_final.odb`` and ``6_final.v``), ``RECOVER_MODES`` (pairs of mode and SDC), ``RECOVER_OUT``, and optionally ``RECOVER_ACTIVITY``, ``RECOVER_ACTIVITY_SCOPE``, ``RECOVER_THREADS``, ``RECOVER_ROUNDS``, ``RECOVER_PASSES`` and ``RECOVER_ENGINE``. It runs through ORFS's ``run`` target::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/config.mk NUM_CORES=8 \
        WORK_HOME=$PWD/recover_flow RUN_LOG_NAME_STEM=recover \
        RUN_SCRIPT=/path/to/tympanum-pwr/flow/recover.tcl RECOVER_START=$PWD/results \
        RECOVER_MODES="func $PWD/func.sdc lowrate $PWD/lowrate.sdc" RECOVER_OUT=$PWD/recover_out run

``WORK_HOME`` is a scratch folder for ORFS, and the log goes to ``logs/asap7/DESIGN/base/recover.log`` under it. The asap7 platform sets ``DONT_USE_CELLS`` itself, so a block that adds patterns of its own does so on make's command line (``"DONT_USE_CELLS=..."``), and the same must be given here.

**The test blocks.** ``make recover`` and ``make recover-small`` run the tool in this way on the full-size and the reduced linkctl. Each reads signoff's activity of its start, so the start's signoff run comes first. On the reduced block, from a clean checkout::

    make engine
    make start-small LINKCTL_SMALL_CORES=4
    make build/judge/linkctl_small/start/signoff/report.json JUDGE_CORES=4
    make recover-small RECOVER_CORES=4

The result is in ``build/recover/linkctl_small``, and the log of the run in ``build/recover/flow/linkctl_small/logs``.


Options
-------

Every command of the package takes the options below. ``-odb``, ``-platform_dir`` and ``-out`` are required, and so are at least one ``-mode`` and a slow and a fast ``-corner``.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - option
     - default
     - meaning
   * - ``-threads N``
     - 8
     - engine threads, and the number of timing and extraction processes run side by side
   * - ``-passes N``
     - 1
     - passes over the block. A second starts only when the first saved more than 2% of the start's leakage. Two passes have run on the tiny test block only (tcl/tests/passes.tcl), never on a test block of the specification's size.
   * - ``-rounds N``
     - 2
     - routed rounds in a pass at most. A round that is not kept reverts the changes that broke checks and routes again. One more round may follow, once, for the coupling fix of the last round's victims.
   * - ``-swap_margin PS``
     - 6.5
     - slack that a swap must leave above each check's floor, for the engine's error against OpenSTA
   * - ``-route_margin_setup PS``, ``-route_margin_hold PS``
     - 10, 5
     - slack that a resize or removal must leave in its fan-out, for the reroute
   * - ``-electrical_margin F``
     - 0.10
     - fraction below each slew, capacitance and fanout limit that a physical change must keep
   * - ``-noise PS``
     - 3
     - how far a setup check that failed at the start may fall after a reroute where no change lies on its path. A scene's WNS and TNS may fall only by what such untouched checks lost, and never by more than this band. A check with a swap or a physical change on its path gets no band.
   * - ``-coupling_slew PS``, ``-coupling_cap FF``
     - 5.96, 0.76
     - how far a pin already over its slew or capacitance limit at the start may grow where no change lies on its instance, net or driver. The defaults are the largest growth that a no-edit reroute of the full-size linkctl gave, which is above the reduced block's (tool specification, Margins).
   * - ``-rcx_rules FILE``
     - the platform's
     - OpenRCX rules used where no SPEF is given, and for every extraction after a change
   * - ``-engine FILE``
     - ``build/engine/tympanum-engine``
     - the engine program
   * - ``-changes FILE``
     - none
     - the change list, for ``tympanum::replay``
   * - ``-replay FILE``
     - none
     - a change list made on an earlier netlist of the block, replayed inside this run (Replay on a new drop)
   * - ``-nets FILE``
     - none
     - the nets to reroute, for ``tympanum::noedit``

The margins' defaults were set from measured errors on the test blocks (tool specification, Margins). A smaller margin costs swap waves and reverts, not correctness, because every change is timed again before it is kept. Other commands of the package:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - command
     - does
   * - ``tympanum::check``
     - the input check alone
   * - ``tympanum::export``
     - the input check and the export folder (in ``OUT/export``)
   * - ``tympanum::replay -changes FILE``
     - applies a change list (Replaying a change list)
   * - ``tympanum::noedit -nets FILE``
     - reroutes the listed nets with no cell changed, for the judge's no-edit run

The engine can be run on its own on an export folder, which is how its errors and margins are measured. ``tympanum-engine`` with no command prints its commands, and the tool specification (Engine) gives every option. Its ``optimize`` defaults to a 2 ps swap margin for its tests, and the Tcl layer always passes its own margins.


Time and memory
---------------

At about 45,000 cells (the full-size linkctl, 48,369 cells and twelve memories) a run with one pass and one kept routed round took the times below, on 10 threads of a 15-core machine shared with other jobs.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - step
     - fourth run
     - fifth run
   * - load, input check, export
     - 366 s
     - 354 s
   * - engine, physical set
     - 50 s
     - 51 s
   * - routed round (edit, legalize, reroute of 1,832 nets)
     - 1,461 s
     - 1,217 s
   * - routed round (export and comparison)
     - 450 s
     - 452 s
   * - engine, swap set
     - 84 s, 3,222 MB
     - 99 s, 3,212 MB
   * - swap waves and final check
     - 470 s and 512 s
     - 520 s, 606 s and 667 s
   * - whole run
     - 3,469 s
     - 4,122 s

The run in ``make full`` of ce67e4e (runs/linkctl-release), on 9 threads, took 3,651 s: load, check and export 238 s, the routed round of 986 changes 661 s with 288 s more for the rule check over the rerouted nets, its export and comparison 326 s and tracing 50 s, then a swap wave and a final check (about 500 s each, the engine included), and, after its physical set was given up, the swaps chosen again on the start with another wave and final check. Each routed round now costs the rule check, about five minutes at this size. The release run, ``make full`` of e9bcc35 (runs/linkctl-release), took 4,145 s on 9 threads of an otherwise idle machine for the release start of 53,362 cells: load, check and export 312 s, the physical set 39 s, the routed round of 3,579 changes and 3,333 rerouted nets 970 s with 272 s for the rule check, its export, comparison and tracing 425 s, the swap set 86 s (3,441 MB), a swap wave and a final check (about 490 s each), and, after its physical set was given up, the swaps chosen again on the start (70 s, 3,547 MB) with another wave and final check.

Both runs are recorded in runs/linkctl-recover, where the second run, with three swap waves and three final checks, took 6,249 s. The release run of ``make full`` (runs/linkctl-release), on a rebuilt start and a loaded machine, took 6,179 s on 10 threads. The reduced linkctl (about 8,300 standard cells) took 2,121 s on 4 threads of a machine at a load average near 40, 1,524 s of it in the routed round of 98 nets, and its output folder took 370 MB (runs/user-guide-trial).

The OpenROAD session peaked at 15.4 GB of resident memory in the second run (runs/linkctl-recover). The engine needs at most 3.3 GB for the swap set and 1.7 GB for the physical set. The scene processes' memory was not recorded at this size. Eight engine threads were 2.3 to 2.7 times as fast as one.


Reading the results
-------------------

The output folder holds the result and the records of the run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - holds
   * - ``final.odb``, ``final.def``, ``final.v``, ``final.gds``
     - the edited and rerouted block
   * - ``spef/CORNER.spef``
     - its parasitics at each corner
   * - ``report.txt``
     - figures before and after, changes by kind, each round's result and each step's wall time
   * - ``figures.tsv``
     - the same figures for scripts
   * - ``left_alone.tsv``
     - every candidate that was not changed, and every change given up, with its reason
   * - ``changes.tcl``
     - the kept changes, in the order applied
   * - ``rerouted_nets.txt``, ``clock_nets.txt``
     - the nets that the run rerouted and the clock nets that it held, for the no-edit run
   * - ``export_*``, ``engine_*``, ``pass*``, ``work``
     - the export and engine folders of each step, kept for diagnosis

**report.txt.** The figures come first, with the start and the result side by side for each scene, in ps, pW and um2. ``leakage_pw`` is the standard-cell leakage in the first mode at the fast corner. ``setup_wns``, ``setup_tns``, ``hold_wns`` and ``hold_tns`` are taken over failing checks only, so a scene that meets them shows 0. ``setup_worst`` and ``hold_worst`` are the least slack of any check, and the ``slew_violations``, ``cap_violations`` and ``fanout_violations`` rows count pins over a limit. ``activity_unannotated`` counts the standard-cell pins that the activity file left without activity, and must be 0 where an activity file is given. ``area_um2`` is the standard-cell area. Then come the kept changes by kind, the count of changes reverted and of candidates left alone, and a line for each routed round::

    pass1_round1: clean route 1, 0 broken checks, 0 within the noise band, 0 electrical, 0 changes blamed,
      0 clock nets rewired, 0 clock arrivals moved, kept, 0 checks left to the swap round
    pass1_round1 victims: 0 noise, 1 swap, 0 coupling; 0 victim nets held, 0 changes reverted for coupling

A round is kept when its route is clean and no broken check is traced to one of its changes. A clean route has no open net, no marker of the router's own, and no marker of the router's rule check over the rerouted nets and changed cells that the start does not have at the same place. Clock arrivals that moved by more than 1 ps are reported and do not refuse a round, because each check on those clocks is still compared. The checks left to the swap round are the obligations that it repairs first.

The second line of each round counts its victims, the checks and limits that got worse with no change on them. ``noise`` is growth of a limit within ``-coupling_slew`` or ``-coupling_cap``, which is kept. ``swap`` victims are those that the engine predicts a Vt lowering can repair, and they go to the swap round. ``coupling`` victims cannot be repaired by a swap (a register, macro or clock driver, a driver already SLVT, a capacitance limit, or a prediction short of the need). The next round holds their wires as fixed metal with a free track on each side, and if they still fail after that, the changes that rewired their neighbours (aggressors) are reverted. The table ``coupling victims`` lists each one with its round, start value, value, class, the engine's reason and its aggressor nets, and the table ``growth kept within the coupling noise bound`` lists every pin of the result whose existing violation grew within the bound. Pins in that table have a violation that the start had too, so the judge does not count them, but a long table is worth a look. The last lines give each step's wall time.

**figures.tsv** has the columns figure, scene, start and result, with the names above. ``slew_growth_kept`` and ``cap_growth_kept`` give, for each scene, the largest growth kept within the coupling noise bound, and ``slew_growth_pins`` and ``cap_growth_pins`` the number of such pins.

**left_alone.tsv** has the columns inst, master, reason and detail, one row for every candidate that is not changed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reason
     - meaning
   * - dont_touch
     - set in the database or by ``-dont_touch``
   * - clock
     - the cell is on the clock network, or is a register, latch or clock gate
   * - macro_pin
     - the cell drives or is driven by a macro pin
   * - port_buffer
     - the buffer is a port's own buffer
   * - no_option
     - no allowed master of its family saves leakage
   * - no_slack
     - a check has no room for the change. The detail gives the scene, the kind of check, its pin and its tag, which is the launch clock followed by ``@N`` where the path falls under the mode's Nth set_max_delay or set_min_delay.
   * - electrical
     - a slew, capacitance or fanout limit would break, or is within the margin at the start
   * - area
     - the change would push total area over the start
   * - reverted
     - the change was made and taken back because it broke a check. The detail gives the change and why, for example ``swap to X, reverted: setup at PIN in func_slow``, or ``routing marker RULE on LAYER between NET and NET at X Y um`` for a new marker of the rule check.
   * - given_up
     - the change was kept in a routed round whose checkpoint then failed the final check on a path with no swap, or in the pass's last routed round when a coupling victim left it unkept, so the whole physical set went. The detail names the failing check or the victim. The change itself broke nothing.
   * - coupling
     - the change rewired an aggressor net of a coupling victim that still failed with its wires held. The detail names the victim.

A long list of ``no_slack`` rows on one check points at a path that the start leaves tight, which holds its whole fan-in where it is. On the reduced linkctl, 276 of 1,078 such rows named one max-delay check of the rx-to-core crossing (``func_slow max_delay u_core.replay_count[0]$_DFFE_PN0P_/D rx_clk@4``).

**changes.tcl** is Tcl with one command for each kept change, physical changes first, then swaps and repairs. Its first line names the start that it was made on. ::

    tympanum::change resize        INST FROM TO -sig SIG -unique U
    tympanum::change remove_buffer INST MASTER -net NET -sig SIG -unique U
    tympanum::change remove_pair   INST INST2 -sig SIG -unique U
    tympanum::change swap          INST FROM TO -sig SIG -unique U
    tympanum::change vt_lower      INST FROM TO -sig SIG -unique U -check CHECK

``-net`` is the net that the buffer's loads join. ``vt_lower`` is a repair of a check that the reroute left below its floor, and its ``-check`` names that check by scene, kind, pin and tag. The signature ``SIG`` is a hash of the cell's function and of the registers, macro pins and ports that bound its cone within four cells each way, buffers not counted and registers named by instance (tool specification, Change list), so a line can find its cell again after the gates are renamed. A list written before this rule still reads, but its lines match nothing. Every line also carries ``-unique 1`` where its signature was the only one in the netlist that the change was chosen on, and ``-unique 0`` where other cells shared it (a hold buffer and the port buffer that it drives often do). The tool reads the file as data in a safe interpreter. It is not meant to be sourced into a session, and ``tympanum::replay`` is the way to apply it.


Replaying a change list
-----------------------

``tympanum::replay`` applies a change list to a block in the order of the run and takes it through the same checks. The physical lines are matched on the block and go through the physical rounds, with their checks and reverts. The swap lines are then matched on the kept round's export and go through the run's own swap round on that round's extracted wires, with its swap waves, final check and fall-back. It takes the options of ``tympanum::recover`` and ``-changes``. Give it the same modes, corners, activity, dont-use list and margins as the run that made the list. Under the block's ORFS configuration, a script like this one (``replay.tcl``) does it::

    source /path/to/tympanum-pwr/tcl/tympanum.tcl
    set start $::env(REPLAY_START)
    set options [list -odb $start/6_final.odb -verilog $start/6_final.v \
        -corner [list slow slow {*}$::env(SLOW_LIB_FILES)] -corner [list fast fast {*}$::env(FAST_LIB_FILES)] \
        -rcx_rules $::env(RCX_RULES) -dont_use $::env(DONT_USE_CELLS) -platform_dir $::env(PLATFORM_DIR) \
        -threads 4 -rounds 1 -changes $::env(REPLAY_CHANGES) -out $::env(REPLAY_OUT)]
    foreach {mode sdc} $::env(REPLAY_MODES) {
        lappend options -mode [list $mode $sdc]
    }
    if {[info exists ::env(REPLAY_ACTIVITY)]} {
        lappend options -activity $::env(REPLAY_ACTIVITY)
    }
    tympanum::replay {*}$options

``-rounds`` should be the run's own (1 for the reduced linkctl). The script is run through ORFS's ``run`` target as above, with ``RUN_SCRIPT`` naming it and ``REPLAY_START``, ``REPLAY_MODES``, ``REPLAY_CHANGES``, ``REPLAY_OUT`` and ``REPLAY_ACTIVITY`` set on the make command line.

On the start that the list was made on, replay gives the run's netlist. On a new netlist drop, synthesis renumbers gates and nets. A line applies to the instance of its master that carries both its signature and its name, and a line with ``-unique 1`` also to the one instance of that master that carries its signature under another name. Before a line applies, its target's exclusions (dont-touch, clock, macro pin, port buffer, allowed masters) are derived again on the drop. ``changes.tcl`` in the output folder lists what was applied, each line with the ``-unique`` of the line replayed, and ``replay_skipped.tsv`` (order, kind, inst, signature, reason, detail) lists every line that was not:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reason
     - meaning
   * - vanished
     - no instance has the line's signature
   * - master_changed
     - instances with the signature exist, but of another master than the line's ``FROM``
   * - ambiguous
     - several instances of the master have the signature, and none has the line's name
   * - not_unique
     - the line's signature was shared where it was made, and no instance of the master carries both the signature and the line's name
   * - dont_touch, clock, macro_pin, port_buffer, no_option
     - the target found on the drop is excluded there, with the meaning of the reasons in ``left_alone.tsv``

``tympanum::replay`` makes no new choices, and it is the way to reproduce a run on the start that the list was made on.


Replay on a new drop
--------------------

On a new netlist drop we replay the old list inside the drop's own run, so that the replay and the tool's own changes share one physical set, one pass of routed rounds and one swap round::

    tympanum::recover {*}$options -replay old/changes.tcl

The lines are matched as above, the physical lines on the drop's export E0 and the swap lines on the export that the swap set is chosen on. The matched lines go to the engine as committed changes. The engine tries each first, against the drop's own floors, margins and limits, refuses those that do not fit with a reason, and then adds its own changes around the rest. A committed change that the engine applied is never undone by the engine, but the routed rounds and the final check may still revert it, as any change.

``replay_skipped.tsv`` gives every line that did not land, with one reason: a matching reason from the table above, the engine's reason when it refused the line (``no_slack`` with the check, ``electrical``, ``area``), or ``reverted`` and ``given_up`` when a round took it back. The end of ``report.txt`` counts the lines in the list, the lines applied and each outcome by reason, and the lines applied to an instance with another signature than the line's, which must be zero. In ``changes.tcl`` a line that came from the replay ends with ``-replay N``, its number in the old list.

Under ORFS, ``make recover-replay`` runs the same script as ``make recover`` with the replay::

    make recover-replay REPLAY_BLOCK=linkctl REPLAY_START=DROP/results/asap7/linkctl/base \
        REPLAY_CHANGES=old/changes.tcl REPLAY_ACTIVITY=ACTIVITY.tcl

The result goes to ``build/replay/BLOCK``. No drop start exists yet, so the target has been tried only as a dry run (``make -n``) and on missing inputs, which it refuses with a message.


When it stops or gives changes up
---------------------------------

**Bad input.** The input check runs before anything is written. On bad input the run stops with one message that begins ``tympanum:``, the Tcl command returns an error, and the output folder holds only ``report.txt`` with that message. The start is never changed. The common causes:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - message
     - what to do
   * - ``output folder ... already exists``
     - give a new ``-out``, or remove the old folder
   * - ``N signal nets have no wires``, ``the block is not routed``
     - give the routed ``6_final.odb``, not an earlier stage
   * - ``N master and corner pairs have no Liberty view``, ``corner fast has no Liberty view of CELL, which another corner has``
     - add the missing library, often a macro's, to that ``-corner``
   * - ``SDC ... names objects that are not in the design``
     - the SDC was written for another netlist, or a name changed in synthesis
   * - ``the database does not match ...v``
     - give the Verilog that was written from the same database
   * - ``SPEF ... does not match the database``
     - the SPEF is from another stage, so give the right one or none
   * - ``activity file ... leaves N standard-cell inputs without activity``
     - the activity is of another netlist, or ``-activity_scope`` is wrong
   * - ``tympanum-engine is not found``
     - ``make engine``, or give ``-engine``
   * - ``the engine refused its input: ...``
     - an export or Liberty problem that the engine names, such as a pin capacitance that differs from OpenSTA's

A failure that is not bad input (a crash of a tool, a failed route) also ends with the error in ``report.txt``, and the work folders are kept for diagnosis.

**Reverted changes.** After each routed round and each swap wave every check is compared with the start, the bounds of paths with no launch clock among them (a reset port under set_max_delay, tagged ``unclocked@N``). A hold check is broken when it falls below the lesser of its start slack and zero, and a setup check that met when it fails. A setup check that failed at the start is broken when it falls at all with a change on its path, or by more than ``-noise`` without one. A new marker of the rule check after a routed round reverts the changes whose cell or rerouted net the marker touches, and a marker that no change explains reverts the whole round. A broken check is traced along its worst path, and the changes on it are reverted. Their rows in ``left_alone.tsv`` carry the reason ``reverted`` and the check in the detail. A broken check or limit with no physical change on it is a coupling victim, handled as described under report.txt. The swap round repairs a ``swap`` victim with Vt lowerings on the path, or of the net's driver for a slew limit (``vt_lower`` lines, whose ``-check`` names the victim). A run with many reverts is normal on a first run of a block, and only the kept changes count.

**Fall-back.** The final state is written, extracted afresh and timed. If it fails, the swaps on the failing paths are reverted and it is checked again, up to three times. After that the run falls back to the routed round's checkpoint without swaps. Where the failure lies on no swap's path, the checkpoint itself is at fault (a clock path, or a check that the swaps could not repair). The physical set is then given up and the swaps are chosen again on the start. Each change given up this way has the reason ``given_up`` in ``left_alone.tsv``, with the failing check in its detail, and ``report.txt`` names that check once for the pass. A fall-back shows in the step lines of ``report.txt``, as a second or third ``final`` step, or as a swap set and swap round on the start.

**No state passes.** If even the start fails the final check, the run stops with ``no state passes the final check, the start included`` and writes no result. The start, extracted and timed afresh, then breaks a check against the export that the run began from. That points at the inputs, for example a SPEF made with other rules than ``-rcx_rules``, which every later extraction uses.


Judging the result
------------------

A result is judged by other tools in fresh processes. ``make judge`` (``make judge-small`` on the reduced block) runs signoff on the start, the result, the baseline (the stock tools' own post-route power recovery) and a no-edit reroute of ``rerouted_nets.txt``, dumps every endpoint's slack with a fresh OpenSTA for each scene, and prints a line for each bar with its figure and ``PASS`` or ``FAIL``. ``make e2e-small`` runs the whole chain on the reduced block as CI does. The bars are those of the tool specification (Judging). Besides leakage, timing and the electrical limits, the judge checks that the start qualifies (setup at the slow corner within 5% of the period, at least 10% LVT or SLVT cells, hold clean), runs signoff's DRC on the result and the flow's KLayout deck on every 10 um window where the result differs from the start and on the no-edit reroute in the same windows, and proves the result's netlist equal to the start's.
