Release 1.5, the 6.00 ns speed grade of release 1.4
===================================================

Runs 17 to 19 built release 1.4's RTL at 6.00 ns with the released flow, the grade's settings
(``grade/settings.tcl``) and its constraints (``constraints/pka_167_*.sdc``), each from synthesis to GDS with
``make grade-gds``, and signed it off with ``signoff/pka_167.toml``. Run 19 is the grade. Its routed DEF has MD5
90872b0d8e7666cf55296a6743a21779, and a second build of the same commit gave the same file.

Plan and review
---------------

At 6.00 ns, release 1.4's own layout misses setup by 0.748 ns (95 endpoints, TNS −23.2 ns, with the parasitics of
its views). The worst path is the scrub counter into K's write data through the release 1.2 ECO's gates and a chain
of repair buffers, and the SRAM read paths keep only +0.07 ns to +0.14 ns with their 0.3 ns clock lead. The
specification's section Release 1.5 speed grade at 6.00 ns was written before the first layout run. It derives the
read path's need for an SRAM clock lead, plans 0.75 ns, and lists the paths expected to be worst once the lead is
built. A synthesis for speed with the lead stood in as a pin latency took the worst path from −0.40 ns (the lane
accumulators and the quotient loop) to +0.20 ns at the synthesis derate, for 2.7 % more cells.

A review from the requirements, the specification, the interface guide and the limits alone found nine faults (rows
Y1 to Y9). The serious one (Y1) was that the plan asked for hold at the fast corner only, while at the slow corner
``A_DIN`` needs 0.99 ns of hold and a lead of 0.75 ns leaves it 0.05 ns short without repair. The flow repairs hold
at both corners in every release, and the targets now say so. The others corrected the read-path table (Y3), the
meaning of the measured lead (Y2), the port edges at 6.00 ns (Y5), the spare share (Y8), and the missing lead in
the pre-tree constraints (Y9), and state that the SRAM's cycle time at 6.00 ns is an assumption (Y7).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Run
     - Change
     - Result
   * - 17
     - The plan as written: synthesis for speed with the lead as a pin latency, the tree built with a 0.75 ns lead,
       the spares placed after detailed placement
     - Detailed placement saw the 384 read paths at −0.244 ns (TNS −57.8 ns), which only the tree can mend.
       Leads 0.710 to 0.749 ns at slow. Routed with 0 violations. Sign-off: setup +0.507 ns, hold +0.056 ns, every
       layout and timing check passed, and the bench failed three runs at 6.00 ns (row Y10), so coverage, mutants
       and gatesim failed with it. 47 spare clusters, 2.09 % of the routed cells.
   * - 18
     - The planned lead set on the SRAM clock pins before the tree in the layout constraints (row Y9)
     - Detailed placement at 0 ns worst slack. Leads 0.716 to 0.771 ns. Sign-off: setup +0.485 ns, hold
       +0.060 ns, power 53.13 mW; the bench as in run 17. 46 clusters, 2.08 % of the routed cells.
   * - 19
     - The grade's bench patch (row Y10), and the plan script leaves out the emptiest cluster centres while the
       spares exceed 2 % of the placed cells (row Y8)
     - Detailed placement at 0 ns worst slack; 43 clusters (645 spares, 1.93 % of the 33,339 routed logic cells).
       Leads 0.704 to 0.765 ns by the clock report. Routed with 0 violations. Sign-off: ``SIGNOFF PASS pka_167``
       (30 checks), setup +0.466 ns, hold +0.058 ns, 53.13 mW.

Runs 17 and 18 reached global route with the same slack (+0.448 ns and +0.446 ns in the layout's own timing), so
the pre-tree lead did not buy slack. It was kept because placement and its repair then work on the paths that the
tree cannot mend, and the clock report's spread of the six leads is as tight. The three leaves of the spare plan that
run 19 drops lie at the die's corners, with 62 to 93 logic cells near, and the distance targets still hold.

The six SRAMs stand where release 1.4 has them (the same DEF origins and orientations), and the grade's placed design
passes the layout rules (``make grade-check-layout``), where the layout report counts the tied spare flops apart from
the chains; a report with one of them untied fails ``chain_cover``.

No run needed an ECO stage on the routed database: the routed layout of each met setup and hold at both corners in
sign-off, and no sign-off check other than the bench-dependent ones failed.

Worst paths
-----------

.. list-table:: Worst setup paths at 6.00 ns, slow corner
   :header-rows: 1
   :widths: 25 40 35

   * - Layout
     - Path
     - Slack
   * - Release 1.4 at 6.00 ns
     - ``u_sequencer/counter[1]`` to ``u_bank_k/sram_write_data[14]``, through the release 1.2 patch and 32 repair
       buffers
     - −0.748 ns, 95 endpoints failing
   * - Release 1.4 at 6.00 ns, read paths
     - ``u_bank_x`` macro to ``read_data[1]``
     - +0.074 ns (worst of the six banks)
   * - Run 17
     - ``u_bank_l0`` macro ``A_DOUT[12]`` to ``read_data[12]``
     - +0.507 ns
   * - Run 18
     - ``u_bank_x`` macro ``A_DOUT[41]`` to ``read_data[41]``
     - +0.485 ns
   * - Run 19
     - ``u_bank_x`` macro ``A_DOUT[35]`` to ``read_data[35]``
     - +0.466 ns

The read path is the worst path of the grade, as the plan expected, and with the lead it keeps about 0.5 ns. The
quotient loop, the lane accumulators and the scrub counter are not among the worst paths.

The SRAM path report (``make grade-sram-paths``) gives each bank's worst read setup and SRAM-input hold on the
routed layout with its view parasitics, and the lead by late arrivals, derates included. The read paths keep 0.45 ns
to 0.54 ns at the slow corner, against 0.07 ns to 0.14 ns in release 1.4's layout at 6.00 ns, and the input holds
keep 0.03 ns or more at both corners after repair.

.. list-table:: SRAM paths of run 19
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Bank
     - Read setup, slow
     - Input hold, slow
     - Input hold, fast
     - Lead, slow
     - Lead, fast
     - Lead, clock report
   * - K
     - +0.541 ns
     - +0.236 ns
     - +0.066 ns
     - 0.798 ns
     - 0.332 ns
     - 0.746 ns
   * - L0
     - +0.519 ns
     - +0.240 ns
     - +0.084 ns
     - 0.820 ns
     - 0.340 ns
     - 0.765 ns
   * - L1
     - +0.528 ns
     - +0.158 ns
     - +0.059 ns
     - 0.791 ns
     - 0.334 ns
     - 0.741 ns
   * - P0
     - +0.453 ns
     - +0.062 ns
     - +0.028 ns
     - 0.754 ns
     - 0.326 ns
     - 0.708 ns
   * - P1
     - +0.530 ns
     - +0.180 ns
     - +0.054 ns
     - 0.793 ns
     - 0.334 ns
     - 0.742 ns
   * - X
     - +0.447 ns
     - +0.165 ns
     - +0.061 ns
     - 0.752 ns
     - 0.312 ns
     - 0.704 ns

Sign-off's own worst paths agree: setup +0.466 ns on ``u_bank_x`` ``A_DOUT[35]``, and hold +0.058 ns (fast) and
+0.091 ns (slow), both into ``u_bank_p0``'s ``A_DIN[47]`` from its write-data register.

Release 1.4 against the grade
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (run 15), 7.30 ns
     - Release 1.5 (run 19), 6.00 ns
   * - WNS, every mode and corner
     - +0.537 ns
     - +0.466 ns
   * - TNS
     - 0
     - 0
   * - Hold
     - +0.059 ns
     - +0.058 ns
   * - ``clk`` skew and insertion delay, sign-off
     - 0.215 ns, 1.787 ns
     - 0.145 ns, 1.816 ns
   * - SRAM clock lead, clock report
     - 0.31 ns to 0.36 ns (plan 0.30 ns)
     - 0.70 ns to 0.77 ns (plan 0.75 ± 0.10 ns)
   * - Cells after synthesis
     - 24,734
     - 25,442
   * - Placed cells, utilization
     - 34,638, 57.1 % (574,702 um2)
     - 34,199, 56.8 % (569,324 um2)
   * - Spares
     - 675 in 45 clusters (4 used)
     - 645 in 43 clusters
   * - Workload power
     - 45.31 mW
     - 53.13 mW (goal 68.1 mW)
   * - Workload time and energy
     - 1.266 ms, 57.36 uJ
     - 1.073 ms, 56.99 uJ
   * - Wire length
     - 2.180 m
     - 2.088 m
   * - Data slew, worst
     - 0.446 ns
     - 0.452 ns
   * - Static IR drop
     - 0.057 %
     - 0.052 %
   * - DRC, LVS, antennas, router violations
     - 0, clean, 0, 0
     - 0, clean, 0, 0

The workload runs 15 % shorter at the shorter period, and its energy is 0.6 % lower. Clock power rises from 5.43 mW
to 6.53 mW, register power from 15.61 mW to 18.52 mW and SRAM power from 15.27 mW to 17.54 mW, each a little less than
the clock rate's 1.22 times.

Checks
------

* Sign-off of run 19: ``SIGNOFF PASS pka_167`` (30 checks) with the grade's bench at 6.00 ns, coverage 99.7 % of lines
  and 99.2 % of branches, mutants 96.7 % and 100 % with the bank mask checker, gatesim of the synthesized and routed
  netlists, equivalence and the register-level check, crossings, the frozen ports, pins, pin order and outline
  against release 1.4, and the goals (power 53.13 mW against 68.1, IR 0.052 % against 1 %).
* ``make grade-own-checks``: scan shift through all eight chains (596 or 597 flops on ``clk`` and 86 on ``pclk``, the
  43 spare flops off the chains), no unknown control output after either reset on the RTL and the routed netlist,
  the bank and clock-gate traces, the clock report, nothing on TopMetal2, and the spare distances (control within
  382 um, medians at most 90 um; datapath within 185 um, medians at most 88 um). Each check's self-test fails on its
  planted fault.
* ``make grade-equivalence`` and ``make grade-placed-equivalence``: the routed and placed netlists equal release
  1.4's RTL.
* ``make grade-views`` and ``make grade-views-selftest``: the views pass their checks and every planted fault fails.
  ``make grade-lef-check`` passes (the pins are listed in another order, which a LEF reader ignores), and fails on
  ``reg_ack`` moved by one track.
* ``make grade-bench-selftest``: the grade's bench fails release 1.3's RTL on the interrupt rule at 6.00 ns
  (``reg_ack`` rose at ``pclk`` edge 4, the same edge at which ``reg_irq`` fell).

CI
--

Release 1.4's landing test rebuilt every released layout to GDS with its own checks and took 24 to 27 minutes. For
release 1.5 ``make test`` keeps the checks that need no routed layout: the model and vectors, sign-off's lock, design,
bench, coverage and mutants on the frozen RTL, the flow of release 1.1 through detailed placement with its layout
rules, ``--early`` check and placed equivalence, the same for the grade (its lock, design and bench at 6.00 ns, flow,
layout rules, ``--early`` check and equivalence), the mutant proofs, the spare reach and the ``reg_irq`` proof, each
with its self-test. Every routed layout, its views, own checks and self-tests moved to ``make signoff``.

``.ci/run`` with an empty home on a clean clone of commit 383fcc6 passed in 677 s (11 min 17 s), while the release
run's first stages ran beside it on the same machine. The grade's layout-rule check, added after that commit, takes
seconds.

Release run
-----------

Run 20 is the release run of commit 383fcc6 from a clean checkout, with an empty home. ``make signoff`` rebuilt all
five layouts to GDS with their views, own checks and self-tests, and ended with ``SIGNOFF PASS`` for ``pka`` (30
checks), ``pka_eco``, ``pka_spare``, ``pka_metal`` and ``pka_167`` (31 each), the record check passing for each, in
9,185 s (153 min) on 8 threads. For part of that time CI and the grade's release check ran beside it on the same
machine. ``signoff run signoff/pka_167.toml --release`` passed (31 checks, 1,187 s), with the mutant figures of the
bench alone, 90 % and 95 %, as for release 1.4.

.. list-table:: Routed DEFs of the release run
   :header-rows: 1
   :widths: 30 40 30

   * - Layout
     - MD5
     - Equal to
   * - Release 1.1
     - 55c28b17848384019ed5a8cc381525d3
     - run 16
   * - Release 1.2
     - 98911da178439a672a4144c6f23978be
     - run 16
   * - Release 1.3
     - 39a41c1a7e2b451713bed50b8dccb909
     - run 16
   * - Release 1.4
     - 769e6e17b588c0c73c5b3429953f18cd
     - run 16
   * - Release 1.5
     - 90872b0d8e7666cf55296a6743a21779
     - run 19

CI (``.ci/run`` with an empty home) also passed on a clean clone of the later commit abd3bc2, with the grade's
layout-rule check, in 793 s (13 min 13 s), beside the release run's sign-off of the metal configuration.

Not checked
-----------

The kit's SRAM Liberty has no minimum cycle time, so that the SRAMs may cycle at 6.00 ns at the slow corner rests
on the Liberty's access time alone (row Y7). The SRAMs are black boxes in LVS and DRC. The power comes from a run
without cell delays, so glitch power is left out, and the IR drop is static with the assumed chip grid. DRC density
and fill are not checked. No ATPG was run. The bench's stepped ``pclk`` phase reaches the bins and spans that 6.00 ns
and 20 ns leave out, but the simulator still never resolves a synchronizer late, as in release 1.4. The grade's twelve bench runs
took 34.2 s together in run 19's sign-off, close to the 40 s that the bench is given.
