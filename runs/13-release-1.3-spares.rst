Release 1.3, spare cells on release 1.2
=======================================

Run: the spare cell ECO from release 1.2's routed database (``make
spare-gds``, ``make spare-views``, ``make spare-equivalence``, ``make
spare-own-checks``), then ``signoff run signoff/pka_spare.toml --record -j
7`` and ``signoff run signoff/pka_eco.toml -j 7`` on the files of commit
a1db453. Release 1.2's layout was the one rebuilt by ``make eco-gds``, with
MD5 98911da178439a672a4144c6f23978be for its routed DEF, as in run 12.

Plan
----

The specification's section Spare cells was written before any layout run,
and a review from the specification and the interface guide alone then broke
it in eight places (review rows W1 to W8). The fixed plan puts 15 spares in
each cluster, a repeater and a hold delay cell among them, at 45 grid points
over both bands and the port channel that have at least 60 logic cells within
100 um. That is 675 spares, 2.00 % of release 1.2's 33,738 placed cells, and
225 ``tielo`` cells, five a cluster with at most 8 inputs each.

Stage
-----

``scripts/spare_plan.py`` places each spare on the free site nearest its
cluster's centre, where a free site is one that held fill. Fill alone did not
make a site usable. Release 1.2's wires run over many fill sites on Metal2,
and with every wire held the router found 151 to 170 spare pins with no
access point in the first plans (review row W4):

.. code-block:: text

   [ERROR DRT-0073] No access point for spare_01_a221oi_0/B2 (sg13g2_a221oi_1). 151 pins have none
   ... Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

The stage therefore plans, places and routes in rounds. Each round keeps the
plan off the sites of the spares whose pins the router named, and the
eighteenth round reached every pin, with 270 sites avoided. The rounds take
80 s together.

The routing runs in a scratch session read from the placed DEF, in which
each of release 1.2's 34,211 routed nets is made special, with its shapes as
special wires. The router then sees them as fixed metal and routes only the
225 tie nets, with 7,838 um of wire on Metal2 to Metal4 and no violation.
``scripts/def_splice.py`` copies those 225 nets' wiring into the placed DEF
and checks that no other net is routed in the scratch DEF. Every other net
of the final DEF is therefore release 1.2's text, unchanged. The spare stage
removed 1,348 fill cells, each listed with the spare or tie that took its
site in ``eco/spare_fill_removed.txt``, and filled the rest of each gap.

.. image:: ../doc/layout_spare.png
   :alt: Release 1.3's layout with its 675 spares and 225 ties highlighted

Results
-------

``signoff run signoff/pka_spare.toml --record``: ``SIGNOFF PASS pka_spare:
30 passed; not applicable: rebuilt, levels, faults, record``. The frozen
check against release 1.2's routed DEF:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
         ports, pins, pin_order, outline, placement, clock_tree, netlist, logic: 0 changes
         note: clock_tree: frozen.except allows 90 changes
         note: netlist: frozen.except allows 900 changes
         note: logic: frozen.except allows 45 changes
         cells_added 900, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 225

Sign-off counts the 45 spare flops and 45 spare clock gates as added to the
clock tree, although their clock pins are tied low, and the 45 flops as added
registers in the logic comparison. The exceptions in
``signoff/pka_spare_except.toml`` name all 900 spares and ties, and ``make
spare-frozen-check`` compares them and the fill list with the spare stage's
own. Sign-off counts no fill among the removed or added cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 12)
     - Release 1.3 (this run)
     - Target
   * - Setup slack, worst
     - +0.544 ns
     - +0.537 ns (the same path, ``counter[1]`` to K's write data)
     - >= 0
   * - Hold slack, worst
     - +0.059 ns
     - +0.059 ns
     - >= 0
   * - Clock skew, insertion delay
     - 0.2146 ns, 1.7868 ns
     - 0.2146 ns, 1.7872 ns
     - within 5 ps
   * - Worst data slew, slow
     - 0.446 ns
     - 0.446 ns
     - <= 0.5 ns
   * - Power, workload run
     - 46.600 mW
     - 46.604 mW
     - <= 56.0 mW
   * - Static IR drop, VDD
     - 0.057% (0.69 mV)
     - 0.057% (0.69 mV)
     - <= 1%
   * - DRC markers, antenna and router violations
     - 0, 0, 0
     - 0, 0, 0
     - 0
   * - LVS
     - clean
     - clean
     - clean
   * - Cells added, removed
     -
     - 900, 0 (and 1,348 fill cells)
     - 900, 0
   * - Start cells moved or resized, nets rerouted
     -
     - 0, 0, 225 (the tie nets)
     - 0, 0, 225
   * - Cell area, utilization
     - 562,537 um2, 56.4%
     - 574,702 um2, 57.1%
     -
   * - Wire length
     - 2,171,542 um
     - 2,179,381 um
     -
   * - Largest distance to a spare of each kind, median
     -
     - control 375 um and 89 um, datapath 190 um and 86 um
     - 400 and 100, 200 and 100

The setup slack fell by 7 ps on release 1.2's worst path. The only new wires
are the tie nets, so the change is their coupling to the wires they pass in
extraction. The clock report's lowest, mean and highest arrivals of the
4,262 registers and six SRAMs equal release 1.2's to the picosecond. The spared netlist is
equivalent to the patched RTL (``make spare-equivalence``, mode replace, scan
enable low). The own checks pass on the spared layout: scan shift through
all eight chains with the 45 spare flops named as off the chains, reset
unknowns, the bank access traces, the clock-gate enable traces, the clock
report, TopMetal2 spacing and the spare distances, and each self-test fails
on its planted fault.

Release 1.3's views (``make spare-views``) pass their checks. The abstract
equals release 1.2's but for the order in which the two supply pins are
listed. The Liberty models move by a few picoseconds at some ports, because
the tie wires add coupling to neighbouring nets.

Tests of release 1.2's gaps
---------------------------

The ECO's testbench now aims an abort at scrub cycle 255 and at the cycle
after the scrub, and checks from the port clock's edges that the abort was
taken in that cycle (review row V7). ``make eco-scrub-mask`` checks that
every SRAM write of four scrubs (w = 4, 5, 19 and 32, 1,660 writes) stores the
bank's current mask and that each scrub writes every dead word once. Its
self-test plants a scrub that stores K's unmasked read register, and fails
with ``scrub: bank k has 246 writes not under the current mask in scrub 1``.

Mutants 20, 23 and 96 of release 1.2's draw each weaken one bank's mask
without a change at the ports, so no bench that sees only the ports can kill
them, and sign-off refuses a bench that reaches inside the design (``fail
bench/inside: ... bind RM_IHPSG13_1P_256x64_c2_bm_bist``). The bank mask
checker, which watches the SRAM write pins at every erase, is therefore an
extra bench of both ECO configurations. ``make eco-mask-mutants`` shows each
of the three killed by it:

.. code-block:: text

   20: bank masks: erase 1 at clk edge 1174: bank p0 mask high half e865e43e is none of the 12 words drawn
   23: ... bank x mask high half a8c78827 repeats a drawn word that another half holds
   96: ... bank l1 mask high half unknown is none of the 12 words drawn

With it sign-off's mutant check catches 29 of 30 and 20 of 20 (96.7% and
100%), and only survivor 18 remains, which ``make eco-mutant-proofs``
proves unable to reach a port. Sign-off notes that an extra bench does not
count at a release, where the figures stay 90% and 95% with 20, 23 and 96 as
survivors.

Not checked
-----------

No planted metal-only fix has been run through sign-off. The reach of each
spare kind (specification, section Spare cells) is held by ``make
spare-reach``, a timing run of each kind into uniform RC lines at the slow
corner, not by the layout. Added after the release run, it failed the
specification's first figures for ``nand2_1`` (240 um, measured 230 um) and
``inv_1`` (360 um, measured 355 um), which were corrected. The spare flops and clock gates
are on no scan chain and their test enables are tied, so a pattern generator
would see them as constants. The DRC density rules, glitch power and the
typical corner's models remain unchecked, as in release 1.2.

Release run
-----------

A clean checkout of commit ca981e5 with an empty build folder ran ``make
signoff THREADS=8``, which rebuilt release 1.1's layout and views, the scrub
ECO from it and the spare ECO from that, the own checks of all three with
their self-tests, the scrub mask check, the bank mask mutants, the mutant
proofs and the equivalence proofs, and then ran the three sign-off
configurations, in 74 minutes (the first 15 of them beside a CI run). Then
``signoff run signoff/pka_spare.toml --release -j 8`` ran on the same build.

.. code-block:: text

   make signoff, signoff/pka.toml:        SIGNOFF PASS pka: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff, signoff/pka_eco.toml:    SIGNOFF PASS pka_eco: 31 passed; not applicable: rebuilt, levels, faults
   make signoff, signoff/pka_spare.toml:  SIGNOFF PASS pka_spare: 31 passed; not applicable: rebuilt, levels, faults
   signoff/pka_spare.toml --release:      SIGNOFF PASS pka_spare: 31 passed; not applicable: rebuilt, levels, faults
   own checks, eco and spare own checks:  pass, and each self-test passes
   spare equivalence:                     Verdict: EQUIVALENT (exit 0), mode replace, scan_en = 0
   eco-mask-mutants:                      pass, mutants 20, 23 and 96 killed
   views of all three releases:           func and shift models passed every check; the abstract matches the stream

At ``--release`` the mutant check runs the testbench alone, and its figures
are 90% and 95% with survivors 18, 20, 23 and 96, as sign-off's notes say.
The record check compared every figure with ``runs/signoff.csv`` (``record
16 of 16 items passed``) for all three configurations. The clean checkout's
routed DEFs equal those of this run byte for byte: release 1.1's with MD5
55c28b17848384019ed5a8cc381525d3, release 1.2's with
98911da178439a672a4144c6f23978be and release 1.3's with
39a41c1a7e2b451713bed50b8dccb909. Nothing was pending: ``signoff/pending``
and ``tb/pending`` do not exist.
