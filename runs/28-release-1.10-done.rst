Release 1.10, DONE on the edge at which BUSY falls
==================================================

Release 1.10 mends releases 1.4, 1.5 and 1.6, which set ``DONE`` one ``clk`` edge after ``BUSY`` falls, by a
metal-only change on each routed layout. Release 1.10 is commit e181920. Run 28 is its release run, and every figure
below is run 28's.

Cause
-----

The sequencer cleared ``eng_busy`` and pulsed its registered ``eng_done`` on the same edge, the last of the scrub. The
register block then set ``done`` from ``eng_done`` one edge later, while the ``STATUS`` read value takes ``eng_busy``
directly. A ``STATUS`` read executed one edge after ``BUSY`` fell therefore returned 0x00000010, with ``BUSY``,
``DONE`` and ``ERROR`` all 0, and a write of 1 to ``DONE`` executed at that edge was lost to the late setting.
Release 1.4's own interrupt test expected that loss: its point "W1C of DONE taken 0 clk edges from the run's end
cycle" required ``DONE`` to stay 1.

``DONE`` is the only ``STATUS`` bit that the register block registers from an engine pulse. ``BUSY``, ``READY`` and
``RNG_WAIT`` are the engine's levels, and ``ERROR`` is set by the register block itself.

Fix
---

``eco/done_rtl.patch`` makes the sequencer drive ``eng_end``, the D value of ``eng_done``: the scrub's last cycle
without an abort. The register block sets ``DONE`` from it, so on the edge at which ``eng_busy`` falls, and holds
``regs_irq`` low while ``eng_done`` is high. Without that term ``regs_irq`` would rise one edge earlier than in release
1.4, and release 1.4's interrupt test found that rise one edge early on the first run (``regs_irq rose between clk
edges 4883 and 4885, expected at 4886``). The layouts already hold ``eng_end`` as the D net of ``eng_done``, so each
change needs a spare buffer to carry it to the register block and a spare mux to gate ``regs_irq``.

``scripts/spare_choice.py`` picks each spare. The first layouts took the nearest free spare of each kind, and the
router stopped on releases 1.4 and 1.5 because it found no access point for the mux's output (``spare_44_mux_0`` on
release 1.4 and ``spare_42_mux_0`` on release 1.5), since another net's Metal2 ran over each pin. The script now takes
the nearest free spare whose output pin no Metal1 or Metal2 wire or Via1 of another net covers:

.. code-block:: text

   spare choice: irq_mux: spare_44_mux_0 at 73.0 um, output pin under 1 shapes
   spare choice: irq_mux: spare_03_mux_0 at 223.7 um from u_regs/regs_irq$_DFF_PP0_, output pin open

The flow marks the spares of releases 1.5 and 1.6 don't-touch, so the edit lifts the mark for each connection and
puts it back. Release 1.6 holds ``net2259``, a buffer output with no load and no wire, which the routing step lets
stand unrouted. The routed nets of the three changes have 993, 758 and 896 um of wire and 89, 67 and 82 vias, with no
violation. The three stages take under 20 s on each layout.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Mend of 1.4
     - Mend of 1.5
     - Mend of 1.6
   * - Sign-off
     - ``SIGNOFF PASS``, 52 min
     - ``SIGNOFF PASS``, 54 min
     - ``SIGNOFF PASS``, 51 min
   * - Setup, hold
     - +0.532 ns, +0.059 ns
     - +0.467 ns, +0.058 ns
     - +1.331 ns, +0.066 ns
   * - The same on the release before the mend (runs 24 to 27)
     - +0.537 ns, +0.059 ns
     - +0.466 ns, +0.058 ns
     - +1.331 ns, +0.066 ns
   * - Power, IR drop
     - 45.31 mW, 0.057 %
     - 53.13 mW, 0.052 %
     - 44.23 mW, 0.053 %
   * - Worst data slew, slow corner
     - 0.449 ns
     - 0.452 ns
     - 0.444 ns
   * - Nets rerouted, cells changed
     - 7, none
     - 7, none
     - 8, none
   * - Spares left
     - 669
     - 643
     - 628
   * - Routed DEF, MD5
     - 3f2d7b1c45f833d6ed935f21421be9b9
     - 3d2796c4304d112ff2ca1104483bbaae
     - 4b9a8089f64b42d1fa5d268fc6729579
   * - Bench, sum of the twelve runs' simulator wall times
     - 48.8 s of 80 s
     - 38.2 s
     - 44.4 s

Lines of each sign-off log:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 1005 s
   PASS  slack        36 of 36 items passed, 1668 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS pka_done: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS pka_167_done: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS pka_compact_done: 30 passed; not applicable: rebuilt, levels, faults, record

The record check had no figures to compare on these first runs, whose ``--record`` wrote them. The goals include no
cell added, removed, moved or resized and the rerouted nets' count.

Sign-off's frozen check found no change to ports, pins, pin order, outline, placement, base layers or clock tree, and
the equivalence and RTL checks proved every register of each final netlist. ``make done-masks`` and its two companions
found only Metal2 to Metal5 and Via1 to Via4 changed in each stream. The abstract and both SDC files equal those of the
release changed, the abstracts of releases 1.5 and 1.6 but for the order of their pins. The models' port figures lie
within 4.1 ps of the release's own, and within 3.2 ps of OpenROAD's figures on the released SPEF.

Tests
-----

The bench patch ``eco/done_bench.patch`` adds ``run_end``. With F the edge at which ``BUSY`` falls, taken from the
model's cycle count, it executes a ``STATUS`` read and, in other runs, a write of 1 to ``DONE`` at each of F-1 to F+2,
three ``pclk`` phases each, 24 runs of case 0 in all. Release 1.4 and release 1.6 fail it at F+1 alone:

.. code-block:: text

   run_end: STATUS read at F+1 returned 00000010, expected 00000012
   run_end: DONE write at F+1 left STATUS 00000012, expected DONE 0 and BUSY low

Sign-off allows twelve bench runs, so the erase test runs ``run_end`` at its end, and ``+test=run_end`` runs it
alone. The interrupt test's span for its write at the run's end moved from ``SCRUB_CYCLES + 1`` to ``SCRUB_CYCLES``,
so its point 0 is now F, where the write still loses, and its point +1 expects the write to clear ``DONE``. No other
check of the released bench changed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Result in run 28
   * - ``make done-bench-selftest``
     - Releases 1.4, 1.6 and 1.4 at two lanes fail at F+1 alone, with the same nine misses at both lane counts
   * - ``make done-run-end``
     - 11 runs pass: ``run_end``, interrupt and erase on the mended RTL of releases 1.4 (interrupt also at 9.1 ns),
       1.5 at 6.00 ns and 1.6, and ``run_end`` on release 1.4's mended RTL at two lanes (1,450 model cycles for case
       0 from the model, whose counts at four lanes equal all 48 of the vector file)
   * - ``make done-mutants``
     - Eight mutants of the mended lines killed (four by ``run_end``, one by the interrupt test, three by erase)
   * - ``make done-netlist-run-end``
     - ``run_end`` and the interrupt test pass on the three routed netlists
   * - ``make metal-formal``
     - 12 of 12 as expected, among them the order and refused proofs on release 1.10's register block, the new
       ``DONE`` property, and two planted faults of the mended file

The refused proof on release 1.10's register block assumes the engine's run order: ``eng_end`` only while
``eng_busy`` is high and once after each start, and ``eng_done`` only in the cycle after ``eng_end``. With both inputs
free it fails in 18 s, because a pulse of ``eng_done`` while ``DONE`` is set pulls ``regs_irq`` low for a cycle,
which the sequencer cannot produce.

Release run
-----------

A clean clone of e181920, with an empty ``HOME``, ran ``make signoff-build`` in 4,155 s (69 minutes), with every
target passing. It rebuilt the six earlier layouts with their routed DEFs byte-equal to runs 20 to 27 (55c28b17…,
98911da1…, 39a41c1a…, 769e6e17…, 90872b0d…, 3f834135…) and the three mends with the MD5s above, equal to the
development runs. The three sign-off runs then ran side by side at four threads each with ``--record``, which wrote
their rows in ``runs/signoff.csv``, and took 3,082 to 3,261 s. CI ran on e181920 beside the build steps and passed in
1,462 s.

Not run
-------

* The sign-off of releases 1.1 to 1.6, whose inputs did not change, and ``make signoff`` whole with nine
  configurations.
* Metal fill of the three mends, and their timing, views and power with fill.
* ``run_end`` at two lanes on the mends of releases 1.5 and 1.6, and the self-test on release 1.6 at two lanes. The
  commit after the release run adds them to ``make done-run-end`` and ``make done-bench-selftest``, where they passed
  in development and in CI, with the same nine misses on release 1.6 as on release 1.4.
* ``run_end`` at other cases and seeds.
