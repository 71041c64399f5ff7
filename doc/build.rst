Honeyeater-PKA build guide
==========================

Every release of Honeyeater-PKA from 1.1 to 1.10 is rebuilt from this checkout by make, from the committed RTL,
constraints, layout scripts and settings, and signed off by the ``signoff`` command. Release 1.1 is the base layout,
releases 1.2 to 1.4 are changes made on it one after another, release 1.5 is a speed grade and release 1.6 a compact
derivative, each with a layout of its own. Release 1.7 adds a filled stream to releases 1.4, 1.5 and 1.6, drawn on
copies of their routed layouts, with their timing with that fill, and release 1.8 adds the timing views, power and IR
drop that go with the filled streams. Release 1.9 writes every release's SPEF and models without fill from the
extraction that sign-off's timing makes and holds every layout's pins to the pin plan. Release 1.10 sets ``DONE`` on
the edge at which ``BUSY`` falls, by a metal-only change on each of the layouts of releases 1.4, 1.5 and 1.6. The
integration notes describe
the views and what changed in each release, and the release notes list each release's changes and known weaknesses.

What you need
-------------

You need the ``signoff`` command, which is the project's sign-off, and the synthesis, layout, simulation and equivalence
tools that the Tools guide in ``tools/`` lists with their versions and steps. The open tools are Verilator, OpenROAD
with its timer, KLayout's Python module, SBY with Yosys and Z3, ImageMagick for the pictures, Tcl's ``tclsh`` for the
pin plan check, and Python 3 with NumPy. The kit is IHP SG13G2 under ``$PDK_ROOT``. Every result is rebuilt from the
committed files into ``build/``, which is a scratch folder and is never committed.

Run every command from the project's root. ``THREADS`` (default 4) sets the threads of each layout step.

The landing test
----------------

``make test`` is the landing test, and CI runs it through ``.ci/run``. That script installs the Debian packages that
the test uses, runs with an empty ``HOME``, checks that every tool is on the machine, empties the build folder and then
runs ``make test THREADS=8``. It runs:

* the model's self-test and its vector check;
* sign-off's lock, design, bench, coverage and mutant checks on the frozen RTL;
* release 1.1's flow through detailed placement, with the layout rules and their self-test, ``signoff run --early``
  and the equivalence of the placed netlist with the RTL;
* the same for the 6.00 ns grade (its lock, design and bench at 6.00 ns, its flow through placement, layout rules,
  early check and placed equivalence);
* the same for the compact derivative (its lock, design and bench, flow through placement, layout rules, early
  check, placed equivalence, the bank-depth assertion's self-test, and the erase check with its self-test);
* the proofs and checks that need no layout: the mutant proofs, the spare reach and the proof of the order of
  ``reg_irq`` and ``reg_ack``, each with its self-test;
* the pin plan check on the placed DEFs of release 1.1, the grade and the derivative, with its self-test;
* release 1.10's lock, design and bench checks of its three configurations, the ``run_end`` test on the RTL of
  releases 1.4 and 1.6 (which must fail) and on the mended RTL of all three, at both ``LANES`` values, the
  interrupt and erase tests on the mended RTL, and the mutants of the mended lines.

CI times on a clean clone with an empty ``HOME``:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Commit
     - Seconds
     - Beside
   * - 5f5e9d3
     - 1,066
     - the release run of release 1.6 (run 23)
   * - 2eb1d66
     - 1,056
     - the build steps of its release run (run 24)
   * - 82ef73c
     - 1,014
     - the build steps of its release run (run 25) and three development deck runs
   * - c3651b3
     - 649
     - the build steps of run 27 and development view runs
   * - 8f33d90
     - 563
     - ``make fill-all`` of run 27
   * - e181920
     - 1,462
     - the build steps of run 28, with release 1.10's checks in the test
   * - 02d6e33
     - 1,481
     - nothing else, with the two-lane runs on releases 1.5 and 1.6

Before release 1.5, ``make test`` also rebuilt every released layout to GDS with its own checks and took 24 to 27
minutes; that work is now in ``make signoff``.

The whole sign-off
------------------

Everything that needs a routed layout is in ``make signoff``, which CI cannot afford. From a clean checkout it
rebuilds release 1.1, the ECO on it (release 1.2), the spares on that (release 1.3), the metal-only change on those
(release 1.4), the 6.00 ns grade (release 1.5), the compact derivative (release 1.6) and the metal-only mend of
release 1.10 on each of the last three to GDS, with their views, own checks and the self-tests of each, and the pin
plan check on each routed DEF. ``make signoff-build`` runs all of this alone. ``make signoff`` then runs the nine
sign-off configurations side by side:

.. list-table::
   :header-rows: 1
   :widths: 34 14 24 28

   * - Configuration
     - Release
     - Layout
     - Log and report
   * - ``signoff/pka.toml``
     - 1.1
     - ``build/layout``
     - ``build/signoff/full``
   * - ``signoff/pka_eco.toml``
     - 1.2
     - ``build/eco/layout``
     - ``build/signoff/eco``
   * - ``signoff/pka_spare.toml``
     - 1.3
     - ``build/spare/layout``
     - ``build/signoff/spare``
   * - ``signoff/pka_metal.toml``
     - 1.4
     - ``build/metal/layout``
     - ``build/signoff/metal``
   * - ``signoff/pka_167.toml``
     - 1.5
     - ``build/g167/layout``
     - ``build/signoff/grade``
   * - ``signoff/pka_compact.toml``
     - 1.6
     - ``build/compact/layout``
     - ``build/signoff/compact``
   * - ``signoff/pka_done.toml``
     - 1.10 on 1.4
     - ``build/done/layout``
     - ``build/signoff/done``
   * - ``signoff/pka_167_done.toml``
     - 1.10 on 1.5
     - ``build/done_g167/layout``
     - ``build/signoff/done-grade``
   * - ``signoff/pka_compact_done.toml``
     - 1.10 on 1.6
     - ``build/done_compact/layout``
     - ``build/signoff/done-compact``

Each run writes its log to ``build/signoff/NAME.log`` and its report to ``build/signoff/NAME/report.json``, and its
last line is its verdict. ``make signoff`` fails unless all nine end in ``SIGNOFF PASS``. Release 1.0 (commit e84c2f8)
is not rebuilt by this checkout; it builds from its own commit.

Two settings share the machine out among the sign-off runs: ``SIGNOFF_PARALLEL`` (default 3) runs that many side by
side, and ``SIGNOFF_RUN_THREADS`` (default 2) gives each run that many threads. Side by side the bench runs slower,
since its twelve runs share the machine with the other configurations' benches. The design gives the twelve bench runs
40 s together, and every configuration doubles sign-off's time-outs (``patience = 2``), so each bench may take up to
80 s. The default is the widest width, of the two that release runs have timed, at which the slowest bench stayed
under half of that. Six
side by side kept it in run 24, where release 1.5's took 39.2 s (49 %), but not in run 25 (commit 82ef73c), where
release 1.6's took 42.05 s (53 %). With three side by side in run 26, on the same 15 cores and 47 GB, the slowest,
release 1.5's, took 38.45 s (48 %), and ``make signoff`` took 182 minutes against 123 with six. The margin to half of
the time-out stays small at three, since release 1.5's bench took 38.3 s with six and 38.45 s with three, although
in run 27 at three the slowest, release 1.6's, took 22.01 s, and ``make signoff`` 124 minutes. ``make signoff
SIGNOFF_PARALLEL=6`` is faster and passed in every run, with less margin.

.. list-table:: Release runs of ``make signoff``
   :header-rows: 1
   :widths: 10 12 26 12 12 28

   * - Run
     - Commit
     - Settings
     - Build, minutes
     - Sign-off, minutes
     - Result
   * - 20
     - 383fcc6
     - five configurations one after another at 8 threads
     - \-
     - \-
     - 153 minutes in all; ``SIGNOFF PASS`` for all five
   * - 23
     - 5f5e9d3
     - six side by side at 2 threads
     - 34
     - 92
     - ``SIGNOFF PASS`` for all six; longest bench 39.3 s (release 1.6)
   * - 24
     - 2eb1d66
     - the defaults: ``THREADS=4``, six side by side at 2 threads
     - 34
     - 93
     - ``SIGNOFF PASS`` for all six in 127 minutes; longest bench 39.2 s of 80 s (release 1.5)
   * - 25
     - 82ef73c
     - the defaults: ``THREADS=4``, six side by side at 2 threads
     - 33
     - 90
     - ``SIGNOFF PASS`` for all six in 123 minutes; longest bench 42.05 s of 80 s (release 1.6)
   * - 26
     - e577134
     - ``THREADS=4``, three side by side at 2 threads (``SIGNOFF_PARALLEL=3``)
     - 33
     - 149
     - ``SIGNOFF PASS`` for all six in 182 minutes; longest bench 38.45 s of 80 s (release 1.5)
   * - 27
     - b6121e1
     - the defaults: ``THREADS=4``, three side by side at 2 threads
     - 22
     - 102
     - ``SIGNOFF PASS`` for all six in 124 minutes; longest bench 22.01 s of 80 s (release 1.6)
   * - 28
     - e181920
     - ``make signoff-build``, then release 1.10's three configurations side by side at 4 threads
     - 69
     - 54
     - ``SIGNOFF PASS`` for the three; the six of releases 1.1 to 1.6 not run, with their routed DEFs byte-equal

``make signoff`` with release 1.10's nine configurations has not been run whole. Run 28 ran its build and the three
new sign-off runs. The run records in ``runs/`` give each configuration's minutes, bench seconds and the routed DEFs'
checksums.

Metal fill
----------

``make -k -j3 fill-all`` runs every fill target of releases 1.4, 1.5 and 1.6, side by side, once their routed
layouts exist (after ``make signoff``, or after ``make metal-gds grade-gds compact-gds``). For each release it:

* copies the routed database, draws the fill on the copy (the layout tool under ``tools/fill_stage.tcl``, with
  ``flow/fill.tcl``) and writes the filled stream into the release's views folder as ``pka_filled.gds``;
* measures the density of each layer without and with fill in 800 um and 200 um windows;
* extracts the layout without fill and a model of it with every fill shape tied to ``VSS``, times both in both modes
  at both corners, runs sign-off's timing checks on the layout and on the model, and the project's clock-slew check on
  both extractions, and compares them in ``build/fill/RELEASE/fill_report.rst``, with the capacitance of named nets in
  ``net_caps.rst`` (RELEASE is ``metal``, ``grade`` or ``compact``);
* plants four faults that the comparison and the net table must find (``fill-selftest``);
* runs sign-off's drc, with the kit's density rules, and lvs on the filled stream into
  ``build/fill/RELEASE/signoff-decks`` (``fill-decks``);
* measures the distance of the fill to the outline on each layer into ``fill_outline.rst``;
* runs sign-off's power and ir checks on the layout without fill and on models of it with the fill tied to ``VSS``
  and to ``VDD``, and compares them in ``power_report.rst`` (``fill-power``);
* writes the timing models and SPEF with fill (``pka_filled_*.lib``, ``pka_filled_*.spef``) into the views folder
  and checks them, with logs in ``build/fill/RELEASE/views`` (``fill-views``).

It also draws ``doc/layout_fill.png`` from release 1.4's filled stream. In run 26 it took 43 minutes after ``make
signoff``, and in run 27 36 minutes after ``make signoff-build``. The three deck runs side by side took 13 to 18
minutes in run 27, and the power runs followed as places came free. Each power target runs three sign-off partial
runs (3 to 5 minutes each), and each views target about 100 s. Each power run
on a model of the fill ends in ``SIGNOFF FAIL`` on the rail that carries the fill, by design, and
``scripts/fill_power.py`` judges the rest. Each deck run ends in ``SIGNOFF FAIL`` on the global minimums of Activ and
TopMetal2 (AFil.g and TM2.c), which the block leaves to the chip, so ``make fill-all`` exits with an error by design,
and ``-k`` lets the other targets finish. Every other check of the fill targets must pass.

Make targets
------------

Release 1.1 is built by the plain targets, and each later release by targets of the same names under its own prefix,
where the step applies. Releases 1.2 to 1.4 and the three of release 1.10 are changes on the layout before them, so
they have no floorplan or placement targets of their own and are built by ``-layout`` and ``-gds``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 34 34

   * - Release
     - Prefix
     - Build folder
     - Sign-off configuration
   * - 1.1
     - (none)
     - ``build/synth``, ``build/layout``, ``build/views``
     - ``signoff/pka.toml``
   * - 1.2
     - ``eco-``
     - ``build/eco``
     - ``signoff/pka_eco.toml``
   * - 1.3
     - ``spare-``
     - ``build/spare``
     - ``signoff/pka_spare.toml``
   * - 1.4
     - ``metal-``
     - ``build/metal``
     - ``signoff/pka_metal.toml``
   * - 1.5
     - ``grade-``
     - ``build/g167``
     - ``signoff/pka_167.toml``
   * - 1.6
     - ``compact-``
     - ``build/compact``
     - ``signoff/pka_compact.toml``
   * - 1.10 on 1.4
     - ``done-``
     - ``build/done``
     - ``signoff/pka_done.toml``
   * - 1.10 on 1.5
     - ``done-grade-``
     - ``build/done_g167``
     - ``signoff/pka_167_done.toml``
   * - 1.10 on 1.6
     - ``done-compact-``
     - ``build/done_compact``
     - ``signoff/pka_compact_done.toml``

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - What it does
   * - ``make test``
     - The landing test (above)
   * - ``make signoff``
     - Clean rebuild and whole sign-off of releases 1.1 to 1.6 and of release 1.10's three mends (above)
   * - ``make model``, ``make vectors-check``
     - The reference model's self-test and the check of the committed vectors against it
   * - ``make front``
     - Sign-off's lock, design, bench, coverage and mutant checks on the RTL
   * - ``make synth``
     - Gate netlist, ``build/synth/pka.v``
   * - ``make floorplan``, ``make place``, ``make cts``, ``make global-route``, ``make route``
     - Layout stages; ``make place`` ends with ``build/layout/placed.def``
   * - ``make gds``
     - Routed layout and its stream, ``build/layout/final.gds``
   * - ``make check-layout``
     - The placed layout held to the floorplan and scan targets (outline, pins, SRAM places, utilization, scan)
   * - ``make pin-plan-check``, ``make PREFIX-pin-plan-check``, ``make pin-plan-placed-check``
     - The routed DEF (or the placed one) held to the pin plan of its settings, and ``make pin-plan-selftest``, two
       ports moved by one step
   * - ``make signoff-build``
     - Everything of ``make signoff`` but the nine sign-off runs
   * - ``make early``
     - ``signoff run --early`` on the placed database
   * - ``make equivalence``
     - The placed netlist against the RTL (the synthesized netlist before placement)
   * - ``make views``
     - Hand-off views and their checks (below)
   * - ``make own-checks``
     - Scan shift, four-state reset, bank and clock-gate traces, clock report, TopMetal2, erase, masks, ports
   * - ``make record-report``
     - Path, clock-tree, power and congestion excerpts of a sign-off run (release 1.1's by default)
   * - ``make PREFIX-signoff``
     - One release's layout, views and whole sign-off (``make grade-signoff``, ``make compact-signoff``, ...)
   * - ``make PREFIX-picture``
     - The release's layout picture in ``doc/``
   * - ``make metal-formal``
     - Proof of the order of ``reg_irq`` and ``reg_ack`` on releases 1.4 and 1.10, and of release 1.10's ``DONE`` rule
   * - ``make done-front``
     - Sign-off's lock, design and bench checks of release 1.10's three configurations
   * - ``make done-bench-selftest``, ``make done-run-end``, ``make done-mutants``, ``make done-netlist-run-end``
     - The ``run_end`` test on the RTL of releases 1.4 and 1.6, where it must fail at F+1, on the mended RTL of
       release 1.10 at both ``LANES`` values with the interrupt and erase tests, on the mutants of the mended lines,
       and on the three routed netlists
   * - ``make done-masks``, ``make done-grade-masks``, ``make done-compact-masks``
     - The stream layers that differ from the release's, which must be metal and via layers only
   * - ``make mutant-proofs``, ``make spare-reach``
     - Proofs on the surviving mutants, and the reach of every spare
   * - ``make grade-sram-paths``, ``make compact-sram-paths``
     - SRAM path reports of releases 1.5 and 1.6
   * - ``make compact-masks-check``, ``make compact-erase-check``
     - The bank mask checker on both SRAM macros, and the erase check of the 64-word banks
   * - ``make metal-fill``, ``make grade-fill``, ``make compact-fill``
     - Fill, filled stream view, density, the fill's distance to the outline, timing with fill and its comparison of
       one release (section Metal fill)
   * - ``make PREFIX-fill-selftest``, ``make PREFIX-fill-decks``
     - The fill comparison's and the outline measurement's planted faults, and sign-off's drc and lvs on the filled
       stream (PREFIX ``metal``, ``grade`` or ``compact``)
   * - ``make PREFIX-fill-power``
     - Power and IR drop with fill by sign-off's power and ir checks, with three planted faults
   * - ``make PREFIX-fill-views``
     - Timing models and SPEF with fill in the views folder, and their checks
   * - ``make fill-all``, ``make fill``, ``make fill-selftest``, ``make fill-decks``, ``make fill-power``,
       ``make fill-views``, ``make fill-views-selftest``
     - The same for all three releases, the planted faults of the views with fill (release 1.4), and ``make
       metal-fill-picture`` draws ``doc/layout_fill.png``

Most checks that the project writes have a self-test target (``-selftest``, or ``compact-mask-mutants`` for the mask
checker) that plants a fault and expects the check to fail. The proof of the ``reg_irq`` order plants its faults
within ``make metal-formal``. The checks that compare a generated file with its committed copy (the frozen lists and
the power sources), the spare distances of releases 1.4 to 1.6, whose script ``make spare-distance-selftest`` tests,
the ``reg_irq`` netlist runs and the SRAM path reports have no self-test of their own. The Tools guide in ``tools/``
maps each step to the files that run it.

Hand-off views
--------------

Each release's views are written from its routed layout by its ``views`` target, and checked in new sessions by the
same target:

.. list-table::
   :header-rows: 1
   :widths: 12 14 24 24 26

   * - Release
     - Commit
     - Target
     - Folder
     - Outline
   * - 1.1
     - 934b941
     - ``make views``
     - ``build/views``
     - 1,802.40 x 1,126.44 um
   * - 1.2
     - 10f7131
     - ``make eco-views``
     - ``build/eco/views``
     - as release 1.1
   * - 1.3
     - ca981e5
     - ``make spare-views``
     - ``build/spare/views``
     - as release 1.1
   * - 1.4
     - e3dfe63
     - ``make metal-views``
     - ``build/metal/views``
     - as release 1.1
   * - 1.5
     - 383fcc6
     - ``make grade-views``
     - ``build/g167/views``
     - as release 1.1
   * - 1.6
     - 5f5e9d3
     - ``make compact-views``
     - ``build/compact/views``
     - 1,675.20 x 1,047.06 um
   * - 1.10 on 1.4
     - e181920
     - ``make done-views``
     - ``build/done/views``
     - as release 1.1
   * - 1.10 on 1.5
     - e181920
     - ``make done-grade-views``
     - ``build/done_g167/views``
     - as release 1.1
   * - 1.10 on 1.6
     - e181920
     - ``make done-compact-views``
     - ``build/done_compact/views``
     - as release 1.6

The commit is where each release was first built. Build a release's views from this checkout (release 1.9 or later),
whose SPEF and models come from the extraction that sign-off's timing makes. A release's own commit still writes them
from the layout tool's extraction.

Every folder holds the same files:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - File
   * - GDS, with the cell and SRAM layouts merged in
     - ``pka.gds``
   * - LEF abstract
     - ``pka.lef``
   * - Gate netlist, without filler cells
     - ``pka.v``
   * - SPEF, slow and fast corners, from the routed DEF in OpenROAD
     - ``pka_slow.spef``, ``pka_fast.spef``
   * - Liberty, ``func`` mode
     - ``pka_func_slow.lib``, ``pka_func_fast.lib``
   * - Liberty, ``shift`` mode
     - ``pka_shift_slow.lib``, ``pka_shift_fast.lib``
   * - SDC, ``func`` and ``shift`` modes
     - ``pka_func.sdc``, ``pka_shift.sdc``

The views folders of releases 1.4, 1.5 and 1.6, but not those of release 1.10, also hold ``pka_filled.gds``, the
stream with the block's metal fill in its top cell, which ``make metal-fill``, ``make grade-fill`` and ``make
compact-fill`` write (release 1.7; the integration notes, section Metal density and fill), and the views that go with
it (release 1.8), which ``make metal-fill-views``, ``make grade-fill-views`` and ``make compact-fill-views`` write:
``pka_filled_slow.spef``, ``pka_filled_fast.spef`` and ``pka_filled_MODE_CORNER.lib`` for both modes and corners. The
netlist, abstract and SDC serve both streams.

The folder also holds the working files of the views and their checks (``final.odb``, ``final.def``,
``*_model.sdc``, ``*.figures``, ``check/`` with the models' figures and OpenROAD's, ``selftest/`` and the logs), which
are not views. The release 1.5 views use the grade's constraints
(``constraints/pka_167_func.sdc`` for ``func``). Release 1.6's netlist and GDS hold both SRAM macros, the 256x64 and
the 64x64, so your merge and LVS need the views of both. The integration notes, section Views, describe how each view
is made and checked.
