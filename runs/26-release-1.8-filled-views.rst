Release 1.8, views, outline, power and rules of the filled streams
==================================================================

Release 1.8 changes no layout, netlist, constraint or fill. For the filled streams of releases 1.4, 1.5 and 1.6
(release 1.7) it writes the timing views that go with them, measures the fill's distance to the outline, computes the
power and IR drop with fill, and lists the kit's fill rules with the part of sign-off's deck that checks each. Its
release run also times a whole ``make signoff`` with three sign-off runs side by side, which run 25 left open.

Release 1.8 is commit 31eda3c. Run 26 is its release run, and every figure below is run 26's unless the text names a
development run.

Fill rules
----------

The kit's SG13G2 Layout Rules give the fill's own rules in sections Metal(n):filler and TopMetal1:filler. Sign-off's
drc on a filled stream runs the kit's rule tables (``5_18_metalnfiller.drc``, ``5_23_topmetal1filler.drc``), its
extra rules (the kit's maximal deck in six parts, ``extra0.drc`` to ``extra5.drc`` in the run's ``drc`` folder) and,
with ``[decks] density = true``, its density deck. Their logs on each filled stream name every rule of both sections:

.. list-table::
   :header-rows: 1
   :widths: 14 46 12 28

   * - Rule
     - What it asks
     - Value
     - Checked by
   * - MFil.a1
     - Least Metal(n):filler width
     - 1.00 um
     - extra rules, M1Fil.a1 to M5Fil.a1
   * - MFil.a2
     - Largest Metal(n):filler width
     - 5.00 um
     - rule table, M1Fil.a2 to M5Fil.a2
   * - MFil.b
     - Least Metal(n):filler space
     - 0.42 um
     - extra rules, M1Fil.b to M5Fil.b
   * - MFil.c
     - Least Metal(n):filler space to Metal(n)
     - 0.42 um
     - rule table, M1Fil.c to M5Fil.c
   * - MFil.d
     - Least Metal(n):filler space to TRANS
     - 1.00 um
     - extra rules, M1Fil.d to M5Fil.d
   * - MFil.h, MFil.k
     - Metal(n) and filler coverage in any 800 x 800 um window
     - 25 to 75 %
     - density deck
   * - TM1Fil.a
     - Least TopMetal1:filler width
     - 5.00 um
     - extra rules
   * - TM1Fil.a1
     - Largest TopMetal1:filler width
     - 10.00 um
     - rule table
   * - TM1Fil.b
     - Least TopMetal1:filler space
     - 3.00 um
     - extra rules
   * - TM1Fil.c
     - Least TopMetal1:filler space to TopMetal1
     - 3.00 um
     - rule table
   * - TM1Fil.d
     - Least TopMetal1:filler space to TRANS
     - 4.90 um
     - extra rules

Every rule is checked, and each reported no marker on any of the three filled streams. None of the streams holds a
TRANS shape (26/0), so MFil.d and TM1Fil.d have nothing to judge. Run 25's record said that the deck checks neither
MFil.a1 nor MFil.b, having read the rule tables alone, and that the deck reads 2.0 um and 0.6 um for them from the
kit's rule values file. Both were wrong, and run 25's record and the release notes now say so. The extra rules write
1.00 um and 0.42 um into their own text, and no deck reads the values file's ``MFil_a1`` or ``MFil_b``. Since
sign-off checks every rule, the project writes no check of its own for them.

Fill at the outline
-------------------

The abstract blocks Metal1 to TopMetal1 over the whole outline, so a chip wire that keeps the layer's least spacing to
the abstract may lie just outside the outline. A fill shape nearer the outline than MFil.c (0.42 um) on Metal1 to
Metal5, or TM1Fil.c (3.00 um) on TopMetal1, could then break that rule against a legal chip wire. The flow's fill
rules and ``flow/fill_kit_limits.json`` set no distance to the outline, so ``scripts/fill_outline.py`` now measures
every fill shape of each filled stream against the die box of the routed DEF, in each release's fill target:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Layer
     - Release 1.4, shapes, least distance
     - Release 1.5, shapes, least distance
     - Release 1.6, shapes, least distance
   * - Metal1
     - 47,198, 7.200 um
     - 47,489, 7.200 um
     - 42,153, 7.200 um
   * - Metal2
     - 89,727, 7.200 um
     - 90,916, 7.200 um
     - 81,682, 7.200 um
   * - Metal3
     - 71,421, 7.200 um
     - 73,471, 7.200 um
     - 61,638, 7.200 um
   * - Metal4
     - 78,788, 7.200 um
     - 79,728, 7.200 um
     - 72,359, 7.200 um
   * - Metal5
     - 90,734, 7.200 um
     - 91,773, 7.200 um
     - 79,724, 7.200 um
   * - TopMetal1
     - 12,109, 7.200 um
     - 12,155, 7.200 um
     - 10,428, 7.200 um

The least distance is at the west edge on every layer. The layout tool's density fill fills the core alone, which lies
7.20 um inside the outline at the west and east edges and 7.56 um at the south and north edges (the fill lists give
7.20, 7.56, 7.20 and 7.68 um at the west, south, east and north edges, 7.69 um at the north edge of release 1.6). Every
layer keeps both rules with more than 4 um to spare, so the fill stage is unchanged and the fill was not drawn again. A
planted case with Metal4 fill 0.20 um and TopMetal1 fill 2.0 um inside its outline fails the measurement on those two
layers, and a clean case with every layer at its limit passes, in each release's ``fill-selftest``.

Views with fill
---------------

``make metal-fill-views``, ``make grade-fill-views`` and ``make compact-fill-views`` write into each release's views
folder:

* ``pka_filled_slow.spef`` and ``pka_filled_fast.spef``, copies of the fill stage's extraction with every fill shape
  tied to ``VSS`` (``filled_slow.spef`` and ``filled_fast.spef``), the extraction that run 25's timing with fill and
  sign-off's timing checks on the grounded models read;
* ``pka_filled_MODE_CORNER.lib`` for both modes and corners, written by ``flow/fill_model.tcl`` as
  ``flow/timing_model.tcl`` writes the released models: the corner's Liberty alone, the views' ``final.odb``, the
  mode's model constraints, propagated clocks, the SPEF with fill, ``write_timing_model``. The library is
  ``pka_filled_MODE_CORNER`` and the cell ``pka``;
* ``pka_filled_MODE_CORNER.figures``, the port figures of the same session.

The netlist, the abstract and the SDC serve both streams. The fill adds no instance, and the filled DEFs hold 101,291,
100,668 and 95,442 components, as the released ones do. The fill lies on Metal1 to TopMetal1 inside the outline, which
the abstract blocks on those layers. No pin changes, and ``scripts/check_abstract.py`` passes ``pka.lef`` against
``pka_filled.gds``. The fill changes no port, clock or constraint.

The checks, each of which passed in every release:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - Release 1.4
     - Release 1.5
     - Release 1.6
   * - Capacitance at the slow corner, with fill, without fill in the same extraction, released SPEF
     - 442.10, 402.67, 411.36 pF
     - 417.84, 377.43, 385.96 pF
     - 403.92, 364.90, 375.90 pF
   * - Drivers without parasitics in both files, all on no net or an unloaded one
     - 671
     - 645
     - 631
   * - Model check, largest difference from the layout figures, ``func`` slow and fast
     - 2.0, 2.2 ps
     - 1.1, 1.3 ps
     - 1.4, 0.8 ps
   * - The router's figures against OpenROAD's, largest difference over modes and corners
     - 3.5 ps
     - 2.0 ps
     - 2.5 ps

The annotation check links ``pka.v`` at each corner, reads the SPEF and requires every net with a load to have
parasitics, and the filled file to leave out exactly the nets that the released file leaves out. The unused spare
cells' outputs drive no net, and the only net left out is release 1.6's ``net2259``, a rebuffer output with no load or
wire. The layout tool reads the ``|``
divider of the fill stage's SPEF with no warning. The model check is ``flow/check_models.tcl``, unchanged, on copies
of the filled models with only their library line renamed to the name that the check looks for. The same port figures
are then taken again in OpenROAD from the released DEF and the SPEF with fill (``flow/fill_figures.tcl``), and
``scripts/compare_figures.py`` requires them to agree with the router's within 5 ps. The largest difference, 3.5 ps at
the hold of ``scan_in[2]`` in release 1.4's ``shift`` mode at the slow corner, is closest to that bound.

The released views come from the router's own extraction, the views with fill from OpenROAD's. In a development run on
release 1.4's ``func`` mode at the slow corner, port figures from OpenROAD's extraction without fill differ from the
released views' port figures by up to 101.4 ps (the hold of ``rng_data[11]``, 0.3178 ns in the released views and 0.4192
ns) and by 5.6 ps at the median port. The fill then moves them by up to 87.4 ps (the late arrival of ``rng_ready``) and
by 14.9 ps at the median, so the filled and released models differ by up to 164 ps. The released views were not changed,
and this is listed as a weakness.

``make fill-views-selftest`` plants six faults on release 1.4, and each was found: the released ``func`` slow model
in place of the filled one (the model check fails at 220 of 224 figures), the released model given to the rename
step, a filled SPEF without the net ``reg_ack``, one more left-out net in the filled annotation than in the released
one, the SPEF without fill in place of the filled one (no capacitance added), and an OpenROAD figure 6 ps off, while
one 4 ps off passes.

Power and IR drop with fill
---------------------------

``make metal-fill-power``, ``make grade-fill-power`` and ``make compact-fill-power`` run sign-off's power and ir
checks (``signoff run ... --only power,ir``) on three layouts of each release: the released DEF, the grounded model
of run 25 with every fill shape a special wire of ``VSS``, and a second model with the fill on ``VDD``
(``flow/fill_rail.tcl``). The fill configurations name the ``func`` mode for power, as the release configurations
do. In a development run, the extraction with the fill on a separate ground net equalled the ``VSS`` model's net for
net, while the same shapes on a signal-type net were ignored by the extractor. A rail that carries the fill is in
pieces, and the drop analysis gives no verdict on it (``check_power_grid gave no verdict on VSS``), so each model's
run ends in ``SIGNOFF FAIL`` on that rail alone. ``scripts/fill_power.py`` takes the ``VDD`` drop from the ``VSS``
model and the ``VSS`` drop from the ``VDD`` model, fails on any other failed item, and requires both models to give
the same power.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure (without fill, with fill)
     - Release 1.4
     - Release 1.5
     - Release 1.6
   * - Switching power
     - 10.08, 10.74 mW
     - 12.02, 12.85 mW
     - 10.02, 10.71 mW
   * - Internal power
     - 35.22, 35.22 mW
     - 41.10, 41.10 mW
     - 34.21, 34.21 mW
   * - Leakage power
     - 0.009, 0.009 mW
     - 0.009, 0.009 mW
     - 0.008, 0.008 mW
   * - Total power (goal)
     - 45.31, 45.97 mW (56.0)
     - 53.13, 53.95 mW (68.1)
     - 44.23, 44.93 mW (45.31)
   * - Workload energy
     - 57.36, 58.20 uJ
     - 56.99, 57.87 uJ
     - 56.00, 56.88 uJ
   * - Static drop, ``VDD``
     - 0.0567, 0.0593 %
     - 0.0520, 0.0536 %
     - 0.0529, 0.0548 %
   * - Static drop, ``VSS``
     - 0.0434, 0.0455 %
     - 0.0473, 0.0496 %
     - 0.0441, 0.0463 %

The fill adds 0.66 mW (1.4), 0.82 mW (1.5) and 0.69 mW (1.6), 1.5 to 1.6 % of the total. Almost all of it is switching
power, which grows by 6.6 to 6.9 %, while internal power moves by 3 uW at most and leakage not at all. The power without
fill equals each release's sign-off figure in run 26 to every digit of ``report.json``, and so do the energy and the
drop. Release 1.6's goal is release 1.4's power without fill (45.31 mW). With fill, release 1.6 draws 44.93 mW, which is
0.38 mW under that goal and 1.04 mW under release 1.4's 45.97 mW with fill. The drop grows by 3 to 5 % of itself and
stays under 0.06 % on each rail, against the block's share of 1 %. No figure misses its goal.

Each release's power target plants three faults that the comparison must find: a power 0.01 mW over the goal, a
``VDD`` drop of 1.2 %, and the ``VSS`` model given as the ``VDD`` one. Each was found in every release.

Timing with fill and the decks
------------------------------

The fill was not drawn again, so the timing with fill, its comparison and self-tests, the net tables and the decks
are those of release 1.7. Run 26 ran them again in ``make fill-all``. The fill lists equal those of the development
runs but for the path in their title line, and the fill reports and net tables are equal. Sign-off's timing checks on
the three grounded models passed all eight timing checks again. The decks again found every wire and cell in each
filled stream, lvs passed, and drc failed on AFil.g and TM2.c alone, with 0 errors on each fill rule of the extra
rules (M1Fil.a1 to M5Fil.d and TM1Fil.a to TM1Fil.d) and no marker of the rule tables' or density deck's fill rules.

Release run
-----------

A clean clone of e577134 beside the locked files, with an empty ``HOME``, ran ``make signoff SIGNOFF_PARALLEL=3``
(``THREADS`` 4, three sign-off runs side by side at two threads each). The clone was then fast-forwarded to the
release commit 31eda3c, whose changes touch no input of ``make signoff`` (the fill scripts, configurations and make
rules, run 25's record and ``make signoff``'s default width), and ran ``make -k -j3 fill-all`` on the layouts that
``make signoff`` had built, without rebuilding any of them.

``make signoff`` took 10,905 s (182 minutes), about 33 minutes of build and 149 of sign-off. Every run ended in
``SIGNOFF PASS``, the record check passing, and every routed DEF had the MD5 of runs 20, 22, 24 and 25 (55c28b17…,
98911da1…, 39a41c1a…, 769e6e17…, 90872b0d… and 3f834135…).

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Configuration
     - Minutes
     - Bench runs, seconds
     - Share of the 80 s time-out
   * - ``signoff/pka.toml``
     - 63
     - 24.44
     - 31 %
   * - ``signoff/pka_eco.toml``
     - 69
     - 28.61
     - 36 %
   * - ``signoff/pka_spare.toml``
     - 70
     - 25.09
     - 31 %
   * - ``signoff/pka_metal.toml``
     - 80
     - 35.50
     - 44 %
   * - ``signoff/pka_compact.toml``
     - 78
     - 37.48
     - 47 %
   * - ``signoff/pka_167.toml``
     - 79
     - 38.45
     - 48 %

The first three ran side by side, and the last three followed as places came free. During the build steps and while
the first three ran, development runs of the fill's power checks (one sign-off partial run at a time, at two or four
threads) and of the views with fill ran beside them. Nothing else ran beside the last three.

The slowest bench, release 1.5's, took 38.45 s, under half of its time-out, where with six side by side release 1.6's
had taken 42.05 s in run 25 and release 1.5's 39.2 s in run 24. Three is therefore the widest width that kept every
bench under half of its time-out, of the two widths that release runs have timed (six and three), and ``make
signoff``'s default is now three, with these figures written beside it in the ``Makefile``. Release 1.5's bench hardly
changed (38.3 s with six in run 25). The benches gain little from the narrower width (release 1.6's 42.05 s became
37.48 s, release 1.4's 39.9 s became 35.50 s), and ``make signoff`` takes 59 minutes longer.

``make -k -j3 fill-all`` took 2,575 s (43 minutes) and ended with exit code 2, because each deck run ends in
``SIGNOFF FAIL`` on AFil.g and TM2.c. Everything else passed, and every planted fault of the fill comparison, the
outline measurement, the power comparison and the views with fill was found. The deck runs took 15 to 16 minutes side
by side, each power run 226 to 291 s, and the views of a release 92 to 100 s in all. The models and port figures
with fill are byte-equal to those of the development runs that the documents were written from, the power reports
are byte-equal too, and the picture ``doc/layout_fill.png`` has the committed one's pixels.

CI passed on a clean clone of 31eda3c with an empty ``HOME`` in 776 s, beside ``make fill-all``.

Not run
-------

* A check of the project's own for the fill's width and spacing, since sign-off's drc checks every fill rule.
* An extraction of the released views with OpenROAD's extractor. The released views are out of this release's scope.
* A drop analysis of a rail with the fill on it, which the model cannot give. The fill touches neither rail in the
  stream.
* Typical-corner views with fill, floating-fill extraction, crosstalk, electromigration, and fill for releases 1.1 to
  1.3, as in run 25.
