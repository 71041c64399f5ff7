Release 1.6, the compact derivative of release 1.4
==================================================

Runs 21 and 22 built release 1.4's RTL with the derivative's patch (``compact/rtl.patch``: L0, L1, P0 and P1 on the
64x64 SRAM) by the released flow with the derivative's settings (``compact/settings.tcl``), from synthesis to GDS
with ``make compact-gds``, and signed it off with ``signoff/pka_compact.toml``. Run 22 is the derivative. Its routed
DEF has MD5 3f8341359c1553e499d5f2b7b4ecffc0, and the placed DEF of a clean clone in CI was the same file.

Plan and review
---------------

The specification's section Release 1.6 compact derivative was written and committed (8b0ea9c) before the first
layout run. It keeps release 1.4's arrangement of the six SRAMs, sizes the outline from release 1.4's routed cells
(574,702 um2) and the smaller macros (388,317 um2 against 559,083 um2) at 56 % and 1.6:1, and freezes it at
1,675.20 x 1,047.06 um, 13.6 % below release 1.4's die. The central channel narrows from 219.04 um to 91.84 um, so
the 132 pins step by 0.48 um to fit its foot, and the gap between P0 and P1 is kept free of cells.

Run 21 was made with the plan as written while the review of it was under way. The review, from the requirements,
the specification, the derivative's limits and RTL patch and the kit's views of both macros, found six faults (rows
Z1 to Z6). The serious one (Z1) was the count of nets that cross the P row: the plan had 264, against about 335 by
the module ports. Run 21 measured it: 370 nets cross the P row, against 395 in release 1.4, 334 of them through the
gap's 382 upright tracks and 36 in the 7.20 um margins at the die's sides. It routed with no violation, so the
outline stood, and the plan now states the measured count and the fallback of a channel up to 104.2 um within the
locked ceiling. The others added a die-area goal at the frozen outline (Z2), targets for the pin row and SRAM places
(Z3), and corrected the Liberty comparison (Z4), the pins' spacing (Z5) and where the bank-depth check holds (Z6).

Two faults of the bench showed when it first ran (rows Z7 and Z8). The bank mask checker binds only into the 256x64
macro, so on the derivative it found 2 of 6 macros and failed every run it watched. The derivative's bench patch binds
it into the 64x64 macro too. And an erase that skips the 64-word banks, or writes only half of them, passed the bench,
the checker and sign-off. The derivative's erase check (``make compact-erase-check``) now holds every erase to the 64
words of L0, L1, P0 and P1 and the 256 of K and X, and its self-test plants the skipped, the short and the
overrunning erase.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Run
     - Change
     - Result
   * - 21
     - The plan as written: the outline, SRAM rows, 0.48 um pin step and cell-free P gap of the derivative's
       settings, release 1.3's spares placed by the flow, the 0.30 ns lead at all six SRAMs
     - Synthesis 24,710 cells. 42 spare clusters (630 spares, 1.97 % of the placed cells). Global route ended 1,711 tracks over the reduced
       capacity on 489 gcell edges, most at the P gap's mouths, with no edge short of real tracks (release 1.5: 29
       on 24), and detailed routing ended with 0 violations. Sign-off: 29 checks passed, ``frozen`` failed on pins (its pin check compares places, which
       cannot hold across outlines) and ``record`` had no row yet. Setup +1.331 ns, hold +0.066 ns, 44.23 mW.
   * - 22
     - The frozen table keeps ports and pin order, and the run records its figures
     - The same layout. ``SIGNOFF PASS pka_compact`` (30 checks), with run 21's figures, recorded in
       ``runs/signoff.csv``. The bench's twelve runs took 33.7 s.

The layout flow needed no change for the derivative beyond its settings and a list of SRAM masters, which the flow's
scripts now read where they named one (the LEFs, the macro grid, the tree's SRAM lead, the GDS merge, the reports).
With release 1.4's one master the scripts give the same results: releases 1.1 to 1.5 rebuilt with routed DEFs
byte-equal to run 20's. The scan-chain trace of the own checks had to follow an inverter pair that repair put on
``scan_mode`` in the derivative, and the clock-tree slew check (``make clock-slew``) is new.

No ECO stage was needed: the routed layout met every check of sign-off at its first route.

Release run
-----------

Run 23 is the release run of commit 5f5e9d3. A clean checkout ran ``make signoff`` in 7,541 s (126 minutes): 34
minutes to build the six layouts with their views, own checks and self-tests, and 92 minutes for the six sign-off runs
side by side at two threads each. Each ended in ``SIGNOFF PASS``, with the record check passing:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Configuration
     - Minutes
     - Checks
     - Bench runs, seconds
   * - ``signoff/pka.toml``
     - 67
     - 30
     - 21.8
   * - ``signoff/pka_spare.toml``
     - 73
     - 31
     - 24.5
   * - ``signoff/pka_eco.toml``
     - 83
     - 31
     - 25.7
   * - ``signoff/pka_metal.toml``
     - 90
     - 31
     - 37.7
   * - ``signoff/pka_compact.toml``
     - 90
     - 31
     - 39.3
   * - ``signoff/pka_167.toml``
     - 92
     - 31
     - 37.8

The routed DEFs of releases 1.1 to 1.5 had run 20's MD5s and the derivative's had run 22's. ``signoff run
signoff/pka_compact.toml --release`` then passed (31 checks, 37 minutes at four threads). CI passed on a clean clone of
5f5e9d3 in 1,066 s beside the release run.

Side by side the benches run slower. Release 1.4's took 37.7 s of its 40 s, and its released configuration keeps the
default time-outs, so on a slower machine ``make signoff SIGNOFF_PARALLEL=3`` runs three at a time.

Worst paths
-----------

The worst setup path is P0's read path, ``A_DOUT[36]`` to ``read_data[36]``, with +1.331 ns. Release 1.4's worst
path, the scrub counter into K's write data through the release 1.2 ECO's gates and repair buffers (+0.537 ns), is
gone, because the derivative synthesizes the scrub with the rest of the RTL. Hold is worst at the fast corner from
``reg_wdata[0]`` into the port's sample register (+0.066 ns).

.. list-table:: SRAM paths of run 22 (``make compact-sram-paths``)
   :header-rows: 1
   :widths: 16 16 16 16 18 18

   * - Bank
     - Read setup, slow
     - Input hold, slow
     - Input hold, fast
     - Lead, slow
     - Lead, clock report
   * - K (256x64)
     - +1.444 ns
     - +0.236 ns
     - +0.050 ns
     - 0.357 ns
     - 0.330 ns
   * - L0 (64x64)
     - +1.400 ns
     - +0.386 ns
     - +0.114 ns
     - 0.390 ns
     - 0.367 ns
   * - L1 (64x64)
     - +1.375 ns
     - +0.331 ns
     - +0.087 ns
     - 0.392 ns
     - 0.378 ns
   * - P0 (64x64)
     - +1.319 ns
     - +0.351 ns
     - +0.117 ns
     - 0.336 ns
     - 0.316 ns
   * - P1 (64x64)
     - +1.364 ns
     - +0.362 ns
     - +0.116 ns
     - 0.364 ns
     - 0.340 ns
   * - X (256x64)
     - +1.379 ns
     - +0.310 ns
     - +0.118 ns
     - 0.366 ns
     - 0.340 ns

Release 1.4 against the derivative
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (run 15)
     - Release 1.6 (run 22)
   * - Die
     - 1,802.40 x 1,126.44 um, 2,030,295 um2
     - 1,675.20 x 1,047.06 um, 1,754,035 um2 (−13.6 %)
   * - SRAM area
     - 559,083 um2
     - 388,318 um2
   * - WNS, TNS
     - +0.537 ns, 0
     - +1.331 ns, 0
   * - Hold
     - +0.060 ns
     - +0.066 ns
   * - ``clk`` skew and insertion delay
     - 0.215 ns, 1.787 ns
     - 0.148 ns, 1.810 ns
   * - SRAM clock lead, clock report
     - 0.31 ns to 0.36 ns
     - 0.32 ns to 0.38 ns
   * - Cells after synthesis
     - 24,734
     - 24,710
   * - Placed cells, cell area, utilization
     - 34,638, 574,702 um2, 57.1 %
     - 34,007, 571,202 um2, 56.0 %
   * - Spares
     - 675 in 45 clusters (4 used)
     - 630 in 42 clusters
   * - Workload power
     - 45.31 mW
     - 44.23 mW (goal 45.31 mW), of which 13.11 mW in the SRAMs
   * - Workload energy
     - 57.36 uJ
     - 56.00 uJ
   * - Wire length, vias
     - 2.180 m, 254,410
     - 2.067 m, 242,269
   * - Static IR drop
     - 0.057 %
     - 0.053 %
   * - Data slew, clock slew
     - 0.446 ns, 64 ps
     - 0.444 ns, 54 ps

Checks
------

* Sign-off of run 22: ``SIGNOFF PASS pka_compact``, 30 checks passed, with rebuilt, levels and faults not
  applicable and the record written. Frozen: 0 changes of ports and of pin order. Goals: die 1,754,035 um2 at most,
  power 44.23 mW against 45.31 mW, IR drop 0.053 % against 1 %, 9,648 cycles a bit.
* Bench, coverage and mutants: the twelve runs pass at 7.30 ns, 9,648 cycles an exponent bit. Coverage 99.7 % of
  lines and 99.2 % of branches. Mutants 29 of 30 and 20 of 20 with the patched mask checker, the same as release 1.4,
  and 90 % and 95 % by the bench alone. Survivor 18 is release 1.4's, in the pass length's select.
* ``make compact-masks-check``: the patched checker finds the six banks' words, and the locked one 2 of 6 macros.
  ``make compact-mask-mutants``: mask faults planted in L0, P0 and P1 are killed at their banks.
  ``make compact-depth-selftest``: an erase that runs over the 64-word banks fails the wrapper's assertion in those
  four banks alone. ``make compact-erase-check`` and its self-test as above.
* Own checks on the routed layout (``make compact-own-checks``), each with its self-test: scan shift through the
  eight chains (seven of 595 or 596 flops and 86 on ``pclk``), reset to known values, bank traces against the RTL,
  clock-gate traces, the clock report (leads 0.316 ns to 0.378 ns, skew 0.168 ns at the flops), the clock-tree slew
  (worst 0.183 ns at the slow corner against 0.5 ns), TopMetal2 (nothing drawn), and spare distance (control within
  400 um and datapath within 200 um, medians within 100 um).
* ``make compact-check-layout``: 29 layout rules pass on the placed design, among them the six SRAM places and
  orientations, the halos, the cell-free P gap, the pins on the south edge between K and X, and the chains.
* ``make compact-views`` with its view checks and self-test; the LEF is 1,675.20 x 1,047.06 um.
* ``make compact-equivalence``: the routed netlist is equal to the derivative's RTL.

Unchecked
---------

* The 40 s of the bench are the design's own budget for its twelve runs together (the ``seconds`` of the bench in
  the design file), the most that sign-off's rules for a bench allow, and sign-off stops a tool that runs over its
  time-out. The derivative's runs took 31 s to 38 s while other runs shared the machine, so its configuration
  doubles every tool's time-out (``patience = 2``, sign-off's setting for that). The grade's configuration does the
  same, since its runs took 34.2 s in run 19 and 39.2 s on a loaded machine (a front-end run of the grade's
  configuration with the setting passed). No run was shortened.
* Sign-off's pin check compares places with shapes, so the pins' shapes are not compared with release 1.4's. The
  layout check holds their layers and side, and the pin script sets their step, which no check measures.
* The 64x64 macro is the kit's black box, as the 256x64 is, and the SRAMs' cycle time is taken from the Liberty.
  Sign-off's DRC notes that it checks neither macro inside, and in the release run that the kit's extra rules were not
  run, since the block has over 10,000 cells.
