Honeyeater-PKA integration notes
================================

Honeyeater-PKA is delivered as one flat hard macro ``pka`` in IHP SG13G2. It
contains six single-port SRAMs and the standard cells of the engine and its
register port, and it has two asynchronous clocks, two active-low resets and
eight scan chains. Every signal and supply connection of the block is made
either at its south edge or on its TopMetal1 straps, and the block draws
nothing on TopMetal2, which is left to your chip grid.

The ports and registers are described in the Honeyeater-PKA interface, and
the engine, its clocks and its resets in the Honeyeater-PKA specification.

Release 1.10
------------

Release 1.10 mends releases 1.4, 1.5 and 1.6 so that ``DONE`` is set on the ``clk`` edge at which ``BUSY`` falls
(Honeyeater-PKA specification, section Release 1.10 mend of DONE at the end of a run). In those releases a ``STATUS``
read one edge later shows both at 0, and a write of 1 to ``DONE`` at that edge is lost. Firmware that waits for
``DONE`` or for ``reg_irq`` sees no change. The mend is a metal-only change on each routed layout, so each takes the
slot, outline, pins and SDC of the release that it changes, and ``reg_irq`` keeps that release's edges. Take the
netlist, the stream, the SPEF and the models anew from the views folder of the mend:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Mend of
     - Target and folder
     - Abstract and SDC
   * - Release 1.4
     - ``make done-views``, ``build/done/views``
     - Byte-equal to release 1.4's
   * - Release 1.5
     - ``make done-grade-views``, ``build/done_g167/views``
     - SDC byte-equal to release 1.5's, and the abstract too but for the order of its pins (``VDD`` and ``VSS``
       first), which a LEF reader ignores
   * - Release 1.6
     - ``make done-compact-views``, ``build/done_compact/views``
     - As for release 1.5, against release 1.6's

Release 1.10 has no filled stream and no views with fill. The filled streams of releases 1.4 to 1.6 do not hold the
mend's wires, so do not use them with release 1.10.

Release 1.9
-----------

Release 1.9 changes the SPEF and the four Liberty models without fill of every release, 1.1 to 1.6. The SPEF is now the
extraction that sign-off's timing makes, from the routed DEF with the kit's rules, and the models are written from it.
The models of earlier releases came from the layout tool's own extraction. In run 27 the port figures of release 1.4's
old models lay up to 101 ps from those of sign-off's extraction, and 59 to 82 hold figures of each mode and corner were
optimistic by more than 5 ps, so take the new views and time the block again (section Views). The netlist, the abstract,
the streams, the SDC and the views with fill are byte-equal to release 1.8's (the filled streams but for the dates in
their records), and no layout changes. The pin places of every release are now held to the pin plan by a check of their
own (section Outline and pins).

Release 1.8
-----------

Release 1.8 adds the views that go with the filled streams of releases 1.4, 1.5 and 1.6: timing models of both modes
at both corners and the SPEF of both corners, each computed with the block's fill, under names that begin with
``pka_filled_``, beside ``pka_filled.gds`` in each views folder. Time the filled stream with them (section Views). The
fill, the layouts and every view of release 1.7 stay as they were. The block's fill keeps far enough from the outline
for you to route up to it as the abstract allows, and its power and IR drop with fill stay under their goals (section
Metal density and fill).

Release 1.7
-----------

Release 1.7 adds one view to releases 1.4, 1.5 and 1.6: a stream with the block's metal fill, ``pka_filled.gds``,
written into each release's views folder by ``make metal-fill``, ``make grade-fill`` and ``make compact-fill``. The
layouts, the netlists, the abstracts, the SPEF and Liberty views and the SDC do not change, and neither does the
slot. The block's timing has been computed with this fill in place, and every mode and corner keeps positive slack.
The section Metal density and fill says how to use the filled stream, what your fill must still add over the block,
and the timing with fill.

Release 1.6
-----------

Release 1.6 is a compact derivative of release 1.4 for a cost-reduced chip (Honeyeater-PKA specification, section
Release 1.6 compact derivative). Its ladder and partial-sum banks L0, L1, P0 and P1 use the kit's 64-word SRAM
``RM_IHPSG13_1P_64x64_c2_bm_bist``, so the block is smaller. The function, the ports and every cycle at the ports are
release 1.4's at 7.30 ns, including the erase, the scrub and the order of ``reg_irq`` and ``reg_ack``, so your
firmware and testbench need no change. The layout is the derivative's own, on its own outline. Its views are written
by ``make compact-views`` into ``build/compact/views``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.6 against release 1.4
   * - LEF abstract
     - 1,675.20 x 1,047.06 um (1,754,034 um\ :sup:`2`), against 1,802.40 x 1,126.44 um, 13.6 % less die area. Take
       anew, and give it a slot of its own.
   * - Pins
     - The same 132 ports, names, layers (Metal2 and Metal4 alternately) and shapes (0.2 x 0.72 um), in release
       1.4's order along the south edge. They step by 0.48 um instead of 0.96 um, with centres from 804.48 um to
       870.24 um, so pins on one layer stand 0.96 um apart. Route your channel to the new places.
   * - Supply
     - TopMetal1 straps 4.0 um wide at a 75.6 um pitch as before, 22 for each of VDD and VSS over the smaller die.
       Nothing is drawn on TopMetal2.
   * - GDS, gate netlist, SPEF at both corners
     - Take anew. The netlist holds both SRAM macros: ``RM_IHPSG13_1P_256x64_c2_bm_bist`` for K and X and
       ``RM_IHPSG13_1P_64x64_c2_bm_bist`` for L0, L1, P0 and P1, under ``u_bank_*/u_sram/g_256_words.u_macro`` and
       ``u_bank_*/u_sram/g_64_words.u_macro``. Your GDS merge and LVS need the 64x64 macro's views too.
   * - Liberty, both modes at both corners
     - Take anew. The port budgets and the SDC of both modes are release 1.4's.

The eight scan chains have release 1.4's lengths up to a few flops (seven of 595 or 596 on ``clk``, and 86 on
``pclk``), in an order of the derivative's own placement. The derivative has 42 spare clusters of release 1.3's mix,
placed by its flow; ``make compact-gds`` writes their plan to ``build/compact/layout/spare_plan.txt``.

Release 1.5
-----------

Release 1.5 is a speed grade of release 1.4 at 6.00 ns (166.7 MHz), for a chip whose engine clock generator has that
shortest period, with the same jitter allowance (Honeyeater-PKA specification, section Release 1.5 speed grade at
6.00 ns). It is release 1.4's RTL built again by the same flow for the shorter period, so every cell and wire inside
the block is new, while the outline, the pins and their order, the supply straps and the six SRAM places are release
1.4's. You place it in release 1.4's slot. Its views are written by ``make grade-views`` into ``build/g167/views``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.5 against release 1.4
   * - GDS, gate netlist, SPEF at both corners
     - Take anew; everything inside the outline differs.
   * - Liberty, both modes at both corners
     - Take anew. The port budgets are the same, but the arcs come from the new layout.
   * - LEF abstract
     - The same pins, shapes, layers and size; ``make grade-lef-check`` shows that it differs from release 1.4's only
       in obstructions and antenna data.
   * - SDC of the functional mode
     - Take anew: ``clk`` is 6.00 ns, and so are the bounds from ``pclk`` and the resets into ``clk``. The shift
       mode's SDC is unchanged.

The port budgets are unchanged, so the random-number port keeps 2.9 ns outside the block, now of a 6.00 ns period.

The register port behaves as in release 1.4 in ``clk`` and ``pclk`` cycles. Because the engine's part of an access
is shorter at 6.00 ns, ``reg_ack`` can rise 4 ``pclk`` edges after the request is taken, one edge earlier than at
7.30 ns. Your host must wait for ``reg_ack`` as before. The minimum reset lengths keep their cycle counts: ``rst_n``
4 ``pclk`` cycles (80 ns, 14 ``clk`` cycles) and ``prst_n`` 2 ``pclk`` cycles (40 ns, which binds over its 6 ``clk``
cycles).

The SRAMs are clocked about 0.75 ns ahead of the registers at the slow corner, inside the block. The kit's SRAM
Liberty gives no minimum cycle time, so that the SRAMs cycle at 6.00 ns at the slow corner is an assumption that no
check here covers.

The eight scan chains have the same lengths as in release 1.4 (seven of 596 or 597 flops on ``clk``, and 86 on
``pclk``), but their order differs, since the chains are stitched by location in the new placement. The grade has 43
spare clusters of release 1.3's mix, placed by its own flow; ``make grade-gds`` writes their plan, with each
cluster's centre and cells, to ``build/g167/layout/spare_plan.txt``. The spare names follow release 1.3's pattern, but
the clusters and their places are the grade's own.

Release 1.4
-----------

Release 1.4 is a metal-only change on release 1.3's layout, which makes
``reg_irq`` low by the acknowledge of the write that clears ``DONE`` or
``IRQ_EN`` (Honeyeater-PKA specification, section Release 1.4 metal-only
change). It changes Metal1 to Metal5 and Via1 to Via4 only. Every cell keeps
its place and kind, and four spares of release 1.3 are wired into the logic.
Its views are written by ``make metal-views`` into ``build/metal/views``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.4 against release 1.3
   * - GDS, gate netlist
     - Take anew. Only the 16 nets of the change differ, and the streams
       differ on the metal and via layers that the mask list names.
   * - SPEF at both corners
     - Take anew.
   * - Liberty, both modes at both corners
     - Take anew. The port figures move by 0.010 ns at most, at
       ``reg_rdata[11]``.
   * - LEF abstract
     - Unchanged.
   * - SDC of both modes
     - Unchanged.

The register port's latency grows by one ``pclk`` edge from request to
acknowledge and by up to two cycles an access back to back (section Register
access of the specification). Your host must wait for ``reg_ack`` as before.

Scan chain 7, on ``pclk``, has 86 flops in place of 85. The new flop,
``spare_44_flop_0``, is the third stage of the acknowledge synchronizer and
sits at position 25 counted from ``scan_in[7]`` at 0, so every flop that
followed position 24 reaches ``scan_out[7]`` one shift later. The other seven
chains are unchanged.

The used spares are ``spare_04_o21ai_1``, ``spare_04_mux_0``,
``spare_44_and_0`` and ``spare_44_flop_0``. The other 671 spares stay tied as
in release 1.3, and the tables below still give their clusters.

Release 1.3
-----------

Release 1.3 adds spare cells to release 1.2's routed layout, so that a fault
found after tape-out can be fixed in the metal and via layers alone
(Honeyeater-PKA specification, section Spare cells). Nothing else changes.
Every cell of release 1.2 keeps its place and every wire of release 1.2 is
held, so the ports, their timing and the run length are those of release
1.2. Its views are written by ``make spare-views`` into ``build/spare/views``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.3 against release 1.2
   * - GDS, gate netlist
     - Take anew. They hold 675 spares and 225 tie cells in place of fill,
       and the tie nets.
   * - SPEF at both corners
     - Take anew. The tie nets are new, and their wires add coupling to some
       neighbouring nets.
   * - Liberty, both modes at both corners
     - Take anew. The port figures move by picoseconds at most.
   * - LEF abstract
     - The same outline, pins, shapes, layers, antenna data and blockages.
       Only the order in which the two supply pins are listed differs.
   * - SDC of both modes
     - Unchanged.

Every spare is named ``spare_NN_KIND_K`` for cluster NN, and every tie
``spare_NN_tie_K``, which drives the net ``spare_NN_low_K``. Each of the 45
clusters holds one ``sdfrbpq_1`` flop, one ``slgcp_1`` clock gate, one
``dlygate4sd3_1``, one ``mux2_1``, one ``buf_2``, two ``o21ai_1``, one each of
``a221oi_1``, ``a22oi_1``, ``a21oi_1``, ``nand2_1``, ``nor2_1``, ``and2_1``,
``xnor2_1`` and ``inv_1``, and five ``tielo``. The table gives each
cluster's centre and the range of its cells' lower-left corners, in um from
the die's lower-left corner. The frozen-layout exceptions of release 1.3
list every cell by cluster.

.. list-table:: Spare clusters of release 1.3
   :header-rows: 1
   :widths: 10 20 30 40

   * - Cluster
     - Band
     - Centre (um)
     - Cells (x, y in um)
   * - 00
     - B
     - 107, 186
     - 96 to 115, 178 to 197
   * - 01
     - B
     - 305, 186
     - 292 to 316, 170 to 200
   * - 02
     - B
     - 504, 186
     - 483 to 519, 166 to 200
   * - 03
     - B
     - 703, 186
     - 691 to 719, 170 to 200
   * - 04
     - B
     - 901, 186
     - 888 to 919, 163 to 197
   * - 05
     - B
     - 1100, 186
     - 1069 to 1122, 163 to 204
   * - 06
     - B
     - 1299, 186
     - 1272 to 1315, 166 to 208
   * - 07
     - B
     - 1497, 186
     - 1476 to 1517, 170 to 208
   * - 08
     - B
     - 1696, 186
     - 1685 to 1704, 178 to 197
   * - 09
     - B
     - 504, 267
     - 481 to 523, 246 to 287
   * - 10
     - B
     - 703, 267
     - 688 to 761, 246 to 276
   * - 11
     - B
     - 901, 267
     - 884 to 927, 257 to 284
   * - 12
     - B
     - 1100, 267
     - 1077 to 1113, 246 to 284
   * - 13
     - B
     - 1299, 267
     - 1288 to 1307, 257 to 276
   * - 14
     - A
     - 107, 530
     - 96 to 117, 522 to 537
   * - 15
     - A
     - 305, 530
     - 294 to 316, 522 to 537
   * - 16
     - A
     - 504, 530
     - 492 to 516, 518 to 537
   * - 17
     - A
     - 703, 530
     - 678 to 723, 507 to 548
   * - 18
     - A
     - 901, 530
     - 891 to 915, 514 to 544
   * - 19
     - A
     - 1100, 530
     - 1086 to 1119, 518 to 548
   * - 20
     - A
     - 1299, 530
     - 1278 to 1316, 514 to 548
   * - 21
     - A
     - 1497, 530
     - 1486 to 1505, 522 to 537
   * - 22
     - A
     - 1696, 530
     - 1685 to 1704, 522 to 541
   * - 23
     - A
     - 305, 658
     - 283 to 326, 643 to 677
   * - 24
     - A
     - 504, 658
     - 483 to 518, 639 to 677
   * - 25
     - A
     - 703, 658
     - 684 to 721, 646 to 665
   * - 26
     - A
     - 901, 658
     - 877 to 925, 643 to 677
   * - 27
     - A
     - 1100, 658
     - 1079 to 1117, 646 to 677
   * - 28
     - A
     - 1299, 658
     - 1282 to 1312, 643 to 677
   * - 29
     - A
     - 1497, 658
     - 1476 to 1533, 635 to 669
   * - 30
     - A
     - 305, 787
     - 295 to 313, 779 to 798
   * - 31
     - A
     - 504, 787
     - 483 to 522, 767 to 794
   * - 32
     - A
     - 703, 787
     - 689 to 712, 779 to 798
   * - 33
     - A
     - 901, 787
     - 883 to 916, 767 to 809
   * - 34
     - A
     - 1100, 787
     - 1084 to 1132, 771 to 805
   * - 35
     - A
     - 1299, 787
     - 1260 to 1315, 771 to 805
   * - 36
     - A
     - 1497, 787
     - 1485 to 1505, 779 to 794
   * - 37
     - A
     - 305, 916
     - 293 to 313, 907 to 926
   * - 38
     - A
     - 504, 916
     - 483 to 523, 900 to 930
   * - 39
     - A
     - 703, 916
     - 690 to 754, 896 to 934
   * - 40
     - A
     - 901, 916
     - 888 to 910, 903 to 926
   * - 41
     - A
     - 1100, 916
     - 1080 to 1123, 892 to 934
   * - 42
     - A
     - 1299, 916
     - 1281 to 1316, 903 to 930
   * - 43
     - A
     - 1497, 916
     - 1487 to 1505, 907 to 926
   * - 44
     - port channel
     - 901, 72
     - 864 to 931, 60 to 94

A metal-only change that uses the spares must keep the base layers, up to
and including ``Cont``, and the supply on TopVia1 and TopMetal1. It may
change Metal1 to Metal5 and Via1 to Via4, cutting the tie wire of each spare
pin that it uses. It reroutes only the nets whose pins change and holds every
other wire, as release 1.3 did. The specification's section Spare cells
gives what the flop and the clock gate then need: a clock from a leaf of the
right tree, a reset or a constant 1, the scan enable where the cell joins a
chain, and new timing of every path through them at both corners. Such a
change gives a new GDS, gate netlist, SPEF and Liberty. The LEF stays the
same unless a wire near a port is rerouted.

Release 1.2
-----------

Release 1.2 is an ECO on release 1.1's routed layout, which adds the scrub
after every run (Honeyeater-PKA specification, section Scrub after a run).
Its views are written by ``make eco-views`` into ``build/eco/views``, in the
same way as release 1.1's into ``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.2 against release 1.1
   * - GDS, gate netlist
     - Take anew. The ECO adds and removes cells inside the block and
       reroutes their nets.
   * - SPEF at both corners
     - Take anew, for the same reason.
   * - Liberty, both modes at both corners
     - Take anew. They are written from the new layout, whose paths from
       and to the ports run partly through the new cells.
   * - LEF abstract
     - Take anew for the antenna data of one pin. The outline, the pins with
       their shapes, layers and order, and the blockages are those of release
       1.1, which the ECO's sign-off holds frozen. The router rerouted the
       net of ``scan_in[0]`` beside the patch on Metal5, so that pin's
       partial metal areas and antenna ratios changed. Every other line of
       the abstract is equal.
   * - SDC of both modes
     - Unchanged.

Nothing changes at the chip level but the run length, which grows by 256
``clk`` cycles for every run, and the window reads after a run, which the
interface guide gives.

Views
-----

You build the views of the block with ``make views``, which writes them from the routed layout into ``build/views``.
The run works on its own copy of the routed database and DEF, so a later layout run cannot change views that are being
written, and it takes about a minute and a half with its checks. Releases 1.2 to 1.6 and release 1.10's three mends
write the same files in the same way, each by its own target into its own folder (``make compact-views`` into
``build/compact/views`` for release 1.6); the Honeyeater-PKA build guide, section Hand-off views, lists every
release's target and folder.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - View
     - File
     - How it is made
   * - LEF abstract
     - ``pka.lef``
     - Written from the routed database. The 132 signal pins are on the
       south edge and ``VDD`` and ``VSS`` are the TopMetal1 straps. Every
       layer that the block uses, Metal1 to TopMetal1, is blocked over the
       whole block. Each input pin carries ``ANTENNAGATEAREA`` and each
       output pin ``ANTENNADIFFAREA``, under ``ANTENNAMODEL OXIDE1``.
   * - Liberty, ``func`` mode
     - ``pka_func_slow.lib``, ``pka_func_fast.lib``
     - Timing models, each written in a session of its own (see below)
   * - Liberty, ``shift`` mode
     - ``pka_shift_slow.lib``, ``pka_shift_fast.lib``
     - As for ``func``, with the ``shift`` constraints
   * - SPEF, slow and fast corners
     - ``pka_slow.spef``, ``pka_fast.spef``
     - Extracted in OpenROAD from the routed DEF with the kit's rules, the extraction that sign-off's timing makes
       (release 1.9 on; earlier releases took the layout tool's own extraction)
   * - Gate netlist
     - ``pka.v``
     - Copy of the routed netlist ``build/layout/final.v``, without filler
       cells
   * - GDS
     - ``pka.gds``
     - Copy of ``build/layout/final.gds``, which ``make gds`` streams with
       the cell and SRAM layouts merged in
   * - SDC, ``func`` and ``shift`` modes
     - ``pka_func.sdc``, ``pka_shift.sdc``
     - Copies of ``constraints/pka_func.sdc`` and
       ``constraints/pka_shift.sdc``
   * - Filled GDS (releases 1.4, 1.5 and 1.6)
     - ``pka_filled.gds``
     - ``pka.gds`` with the block's metal fill in its top cell, written by ``make metal-fill``, ``make grade-fill``
       and ``make compact-fill`` (section Metal density and fill)
   * - Liberty with fill, ``func`` and ``shift`` modes (releases 1.4, 1.5 and 1.6)
     - ``pka_filled_func_slow.lib``, ``pka_filled_func_fast.lib``, ``pka_filled_shift_slow.lib``,
       ``pka_filled_shift_fast.lib``
     - Timing models of the filled layout, written as the models without fill are, from the SPEF with fill, by
       ``make metal-fill-views``, ``make grade-fill-views`` and ``make compact-fill-views``
   * - SPEF with fill, slow and fast corners (releases 1.4, 1.5 and 1.6)
     - ``pka_filled_slow.spef``, ``pka_filled_fast.spef``
     - The fill stage's extraction of the filled layout, with every fill shape tied to ``VSS``

Releases 1.4, 1.5 and 1.6 therefore hold two sets of views in their views folders. Time ``pka_filled.gds`` with the
``pka_filled_*`` models and SPEF, and ``pka.gds`` with the models and SPEF without ``filled`` in their names. The
netlist, the abstract and the SDC serve both sets. The fill adds no instance, and ``pka.v`` is the same. The
abstract already blocks Metal1 to TopMetal1 over the whole outline, all the fill lies inside it, and no pin changes.
The fill changes no port, clock or constraint, and the models with fill are written from the same model constraints
as those without. The library names hold ``filled`` too (``pka_filled_func_slow``), while the cell is ``pka`` in both
sets. Load one set at a time.

The third constraint file, ``constraints/pka_flow.sdc``, is read only inside
the layout flow and is not meant for your chip timing.

Antenna data
~~~~~~~~~~~~

Your router checks the antenna rule on a net that meets a pin of the block
with the figures of the abstract. The gate area of an input pin is the sum of
the gate areas of the cell inputs that the pin's net reaches inside the block,
and the diffusion area of an output pin is that of the cell output that drives
it. ``make views`` looks both up in the routed database for every signal pin
and stops if the abstract gives another value. The clock pins reach the gates
of an ``sg13g2_buf_16``, so ``clk`` and ``pclk`` carry the largest gate area
(1.45 um²).

Timing models
~~~~~~~~~~~~~

Each mode and corner is written in a session that loads that corner alone,
so that no delay of the other corner can reach its model. The slow corner is
1.08 V and 125 C, and the fast corner is 1.32 V and -40 C, where the SRAM's
-55 C view stands in because it has no view at -40 C. The wires are
extracted in OpenROAD from the routed DEF with the kit's rules, as sign-off's timing extracts them, and, as in
sign-off, the capacitance is
taken 12% above the extracted value at the slow corner (max RC) and 12%
below at the fast corner (min RC), while the resistance is kept. The factor
is written only in the unit line of each SPEF (``*C_UNIT 1.12 PF`` and
``*C_UNIT 0.88 PF``), so your reader must apply the unit once. In run 27 each released SPEF of every release equals
the parasitics of sign-off's own run at the same corner but for its date line. The divider is ``|`` (``*DIVIDER
|``), because the layout's names hold the slash of the flattened modules.

The models are written from copies of the mode's constraints that
``flow/model_sdc.py`` makes by dropping ``set_driving_cell`` and every
exception that ends at a clock. With a driving cell, the model would count
the driver of the clock port into every arc. The exceptions that end at a
clock are the crossing bounds inside the block and the bounds on ``rst_n``
and ``prst_n``, which a model cannot hold, so the reset pins keep a plain
check against each clock. In the ``func`` mode ``scan_en`` and ``scan_mode``
are held at 0, so the 18 scan pins have no arcs. In the ``shift`` mode the
resets, ``scan_en`` and ``scan_mode`` are held by case analysis and have no
arcs. Each arc from a clock pin includes the block's own clock tree.

Checks
~~~~~~

After the views are written, ``make views`` checks them in new sessions and
fails if any of the following does not hold:

* ``pka.lef`` is read with the kit's technology, cell and SRAM LEFs. It must
  be 1,802.40 x 1,126.44 um and hold exactly 132 signal pins, each on Metal2
  or Metal4 at the south edge with its antenna area, and the supply pins
  ``VDD`` and ``VSS`` on TopMetal1 alone.
* ``pka.lef`` matches ``pka.gds``. The outline equals the die box and the
  extent of the top cell, every pin rectangle is a pin shape on the same
  layer with a label of its name, the GDS has no pin that the abstract lacks,
  and the 47 TopMetal1 supply straps are drawn in full.
* Each of the four models is read by the timer and linked in a top of its
  own, timed with its mode's constraints. At every port that has an arc, the
  setup and hold of each input and the early and late clock-to-output of
  each output must match the routed layout at the same corner within 5 ps.
  No arc may be missing where the layout has a figure, and no arc may appear
  where it has none. Every clock-to-output must be smaller at the fast
  corner than at the slow one.
* Each SPEF must name the design and carry its corner's capacitance unit.
* Each SPEF, read with the netlist at its corner, must give parasitics to every net of ``pka.v`` that has a load.
  The check counts the drivers that it finds without parasitics and gives the reason. In releases 1.3 to 1.6 these
  are the spare cells' outputs, which drive no net (675, 671, 645 and 630), and in release 1.6 also ``net2259``, a
  buffer output with no load and no wire. Releases 1.1 and 1.2 have none.
* The same port figures, taken again in OpenROAD from the routed DEF and the released SPEF with the mode's model
  constraints, must match each model's figures within 5 ps. This compares each model with sign-off's timer on
  sign-off's extraction, in OpenROAD reading the DEF rather than the layout tool's database.

The 5 ps tolerance covers the interpolation in the models' slew tables, which left at most 2.2 ps on the layout of run
07, at the setup of ``reg_req``, and which the models of run 09 also meet. In run 27 every model of every release lies
within 2.2 ps of the layout's figures and within 3.2 ps of OpenROAD's. The tolerance is a tenth of the hold uncertainty
of the constraints, while a model of the wrong corner misses by 59 ps or more at every port.

``make views-selftest`` shows that the checks find each of these faults: a
fast model that holds the slow figures, a ``shift`` model that holds the
``func`` figures, one layout figure moved by 6 ps (while a move of 4 ps
passes), an abstract without ``reg_ack``, an abstract without the gate area
of ``rng_valid``, an abstract with ``reg_ack`` moved by 0.48 um, an SDC
without ``set_driving_cell`` offered as the source of a model, a SPEF without the net ``reg_ack``, and the
layout tool's own extraction, which the views of releases 1.1 to 1.8 took, given to OpenROAD in place of the
released SPEF, on which the port figures lie up to 100.7 ps from release 1.1's models in run 27.

The clock-to-output of the two handshake outputs, from ``make views`` on
release 1.1 in run 27, is as follows (ns):

.. list-table::
   :header-rows: 1
   :widths: 20 12 17 17 17 17

   * - Port
     - Clock
     - Slow, late
     - Fast, late
     - Slow, early
     - Fast, early
   * - ``reg_ack``
     - ``pclk``
     - 1.276
     - 0.540
     - 1.151
     - 0.487
   * - ``rng_ready``
     - ``clk``
     - 2.640
     - 1.062
     - 2.359
     - 0.952

The figures are taken at the load of the constraints and with no slew at
the clock pin.

The following is not checked. No chip-level layout has yet been routed to
the abstract or joined its supply pins from TopMetal2. The models are
compared with the layout at the constraints' loads and zero input slew only.
There is no model or SPEF of the typical corner. The GDS labels one TopMetal1 strap of each
supply, so the net of every other strap is taken from the abstract.

Views with fill
~~~~~~~~~~~~~~~

The SPEF with fill is the fill stage's own extraction, made with the kit's rules in the same extractor as sign-off's
timing, on a model of the layout in which every fill shape is a wire of ``VSS``. It is the extraction on which the
section Timing with fill was computed. Its divider is ``|``, as in the SPEF without fill. Each model with fill is
written in a session for one mode and one corner, from the released database, the mode's model constraints and that
SPEF. The make targets check them as follows:

* Each SPEF with fill gives parasitics to every net of ``pka.v`` that has a load. It leaves out the same nets as the
  SPEF without fill, which is none in releases 1.4 and 1.5 and, in release 1.6, ``net2259``, a buffer output with no
  load and no wire. It holds more capacitance than the same extraction without fill, and the released SPEF without
  fill must equal that extraction but for its date line.
* Each model passes the model check of the section Checks, within 5 ps at every port of the filled layout's figures.
* The same port figures, taken again from the routed DEF and the SPEF with fill in the timer that sign-off uses,
  agree with the figures of the model's session within 5 ps.
* The abstract passes the abstract check against ``pka_filled.gds``.

From release 1.9 on, both sets come from the same extraction of the same DEF, one with the fill and one without, so
they differ by the fill alone. The table gives how far the fill moves the port figures of the models' sessions in
run 27, the largest and the median move over every port figure of each mode and corner.

.. list-table:: Port figures moved by the fill (run 27)
   :header-rows: 1
   :widths: 16 10 10 12 36 16

   * - Release
     - Mode
     - Corner
     - Largest (ps)
     - Where (without fill, with fill)
     - Median (ps)
   * - 1.4
     - ``func``
     - slow
     - 87.5
     - ``rng_ready`` late on ``clk`` (2.647, 2.734 ns)
     - 14.9
   * - 1.4
     - ``func``
     - fast
     - 33.3
     - ``rst_n`` setup on ``clk`` (7.622, 7.655 ns)
     - 4.5
   * - 1.4
     - ``shift``
     - slow
     - 152.1
     - ``scan_out[1]`` late on ``clk`` (3.003, 3.155 ns)
     - 18.9
   * - 1.4
     - ``shift``
     - fast
     - 57.3
     - ``scan_out[1]`` late on ``clk`` (1.228, 1.286 ns)
     - 6.1
   * - 1.5
     - ``func``
     - slow
     - 126.6
     - ``prst_n`` setup on ``clk`` (2.908, 3.035 ns)
     - 12.8
   * - 1.5
     - ``func``
     - fast
     - 45.9
     - ``prst_n`` setup on ``clk`` (2.253, 2.299 ns)
     - 4.1
   * - 1.5
     - ``shift``
     - slow
     - 180.0
     - ``scan_out[1]`` late on ``clk`` (3.112, 3.292 ns)
     - 15.5
   * - 1.5
     - ``shift``
     - fast
     - 65.9
     - ``scan_out[6]`` late on ``clk`` (1.272, 1.338 ns)
     - 4.9
   * - 1.6
     - ``func``
     - slow
     - 89.9
     - ``rng_ready`` late on ``clk`` (2.738, 2.828 ns)
     - 9.8
   * - 1.6
     - ``func``
     - fast
     - 34.4
     - ``rng_ready`` late on ``clk`` (1.146, 1.180 ns)
     - 3.2
   * - 1.6
     - ``shift``
     - slow
     - 153.1
     - ``scan_out[6]`` late on ``clk`` (3.333, 3.486 ns)
     - 11.1
   * - 1.6
     - ``shift``
     - fast
     - 51.1
     - ``scan_out[6]`` late on ``clk`` (1.369, 1.421 ns)
     - 3.6

The largest moves are at the late clock-to-output of the scan outputs in the ``shift`` mode at the slow corner.
There the models without fill are optimistic for your setup check, so time the filled stream with the views with
fill.

Outline and pins
----------------

The outline is frozen at a die of 1,802.40 x 1,126.44 um with a core of
1,788.00 x 1,111.32 um (3,725 sites by 294 rows). The margin from core to die
is 7.20 um at the west and east edges and 7.56 um at the north and south
edges.

All 132 ports are placed on the south edge, at the foot of the channel
between the K and X banks, and form one row centered on that channel. The
pins are 0.2 x 0.72 um at a pitch of 0.96 um. Neighboring pins alternate
between Metal2 and Metal4, so pins on one layer are 1.92 um apart. The ports
are grouped by interface from west to east, with one empty slot between two
groups:

#. ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
#. ``reg_ack``, ``reg_rdata``, ``reg_irq``
#. ``clk``, ``rst_n``
#. ``pclk``, ``prst_n``
#. ``rng_data``, ``rng_ready``, ``rng_valid``
#. ``scan_en``, ``scan_mode``, ``scan_in``
#. ``scan_out``

Within a group the ports are in the order listed, and a bus is in bit order
from bit 0. The whole row is 138 slots long, about 132.5 um.

Release 1.6 places the same row at a step of 0.48 um, so that it fits the
shorter foot of its smaller outline, and pins on one layer stand 0.96 um apart there. ``make signoff`` holds every
release's routed DEF to this plan with ``scripts/pin_plan.py``, which reads the plan from the layout settings and
checks the order, one pin shape per port on the south edge, the layer of each slot, every centre-to-centre step, the
place of the first slot on the foot and the pin size. ``make test`` runs the same check on the placed DEFs of
releases 1.1, 1.5 and 1.6. A port moved by one step fails it.

Power
-----

The block's supply pins ``VDD`` and ``VSS`` are its TopMetal1 straps, which
run vertically over the whole block. The grid inside the block is set as
follows.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Layer
     - Direction
     - Straps
   * - TopMetal1
     - vertical
     - 4.0 um wide, one ``VDD`` and one ``VSS`` strap in every 75.6 um,
       starting 20.0 um from the west edge of the core. These are the pins.
   * - Metal5
     - horizontal
     - Over each SRAM only, 3.0 um wide at a pitch of 20.0 um from an offset
       of 6.0 um. They cross the SRAM's Metal4 supply pins (``VDD!``,
       ``VDDARRAY!``, ``VSS!``) and connect up to TopMetal1.
   * - Metal1
     - horizontal
     - Rails of the standard-cell rows, 0.44 um wide, connected to TopMetal1

Signals use Metal2 to Metal5, and nothing is drawn on TopMetal2.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

The block's power is taken from the testbench's workload run, two 2,048-bit
exponentiations with ``rng_valid`` held high (1.23 ms), simulated on the
routed netlist with ``clk`` at 7.30 ns and ``pclk`` at 20 ns. It is computed
at the typical corner (1.20 V, 25 C) with extracted parasitics. The figures
come from the sign-off run of run 09 (``power_mw`` and its parts in the
run's ``report.json``), with the clock gates of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - Power (mW)
     - Share
   * - Registers (sequential)
     - 15.93
     - 34 %
   * - SRAM macros
     - 16.04
     - 34 %
   * - Clock trees and clock gates
     - 5.51
     - 12 %
   * - Combinational logic
     - 9.19
     - 20 %
   * - Total
     - 46.68
     - 100 %

Of the total, 36.41 mW is internal power of the cells, 10.26 mW is switching
power of the nets and 0.009 mW is leakage. The total draws about 39 mA from
each rail at 1.20 V. Release 1.0 drew 62.81 mW on the same workload (run
07). The 59 clock gates of release 1.1 (the specification's section Clock
gating) stop the clock of every register group that is not loading, which
took the registers from 26.18 to 15.93 mW and the clock trees from 11.14 to
5.51 mW. The power of each group is given in run 09. While the engine is
idle, only the 92 flops on the free clocks, the reset synchronizers and the
clock trees above the gates are clocked. The activity comes from a simulation without cell
delays, so glitch power is not counted.

IR-drop budget
~~~~~~~~~~~~~~

The specification's limit for the static IR drop is 3 % per rail (36 mV at
1.20 V). It covers the whole path from your pads to the cells, and the drops
of the chip grid and of the block add. The limit is therefore shared as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Level
     - Share
     - Measured from
   * - Chip grid, pads to the TopMetal2 crossings over the block
     - 2 % (24 mV)
     - The pads
   * - Block, crossings to the cells
     - 1 % (12 mV)
     - The crossings of your TopMetal2 straps with the block's TopMetal1
       straps

The chip grid takes the larger share because it carries the current of the
whole chip over long TopMetal2 runs and through the pads, where most of a
chip's drop arises. Sign-off judges the block against the specification's
3 % and, through a goal of the project's configuration, against its 1 %
share. The block's measured drop is about a twentieth of that share, which
leaves room for a later layout, another workload and a grid coarser than the
ones below.

The block's figure is computed with the following chip grid, which is an
assumption of these notes and not a fact of your chip:

* straps on TopMetal2 run horizontally across the whole block,
* each strap is 10 um wide, and there is one ``VDD`` and one ``VSS`` strap
  in every 100 um of height, centred 25 um (``VDD``) and 75 um (``VSS``)
  above each multiple of 100 um from the south edge,
* every crossing of a TopMetal2 strap with a TopMetal1 strap of the same net
  has a full via array and feeds the block there at the nominal supply.

To show how the block depends on your grid, the drop was also computed with
half the density, one ``VDD`` and one ``VSS`` strap in every 200 um, centred
50 um and 150 um above each multiple of 200 um. Both grids keep TM2.bR (see
the section TopMetal2 over the block), because their straps are 40 um and
90 um apart.

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - Chip grid
     - Feed points, ``VDD`` and ``VSS``
     - ``VDD``, worst drop
     - ``VSS``, worst drop
   * - Straps every 100 um (assumed)
     - 253, 264
     - 0.690 mV (0.058 %)
     - 0.532 mV (0.044 %)
   * - Straps every 200 um
     - 138, 120
     - 0.701 mV (0.058 %)
     - 0.587 mV (0.049 %)

Both rows are for the layout of run 09 at its workload power (46.7 mW).
The worst drop lies at a clock buffer of the tree above the gates, which
switches in every cycle, so it rose against release 1.0 (0.580 mV on
``VDD`` at 62.8 mW) although the total power fell.
The first row comes from the sign-off run of run 09, and the second from
sign-off's ir check alone with the feed points of the coarser grid, which
``make ir-half-grid`` runs:

.. code-block:: sh

   signoff run signoff/pka.toml --only ir -D grid=power_sources_half --out build/signoff/half-grid

``make power-sources-check`` writes the feed points of both grids again from
the routed layout and compares them with ``signoff/power_sources.toml`` and
``signoff/power_sources_half.toml``. Halving the grid adds less than 0.1 mV
to either rail, so nearly all of the block's drop arises between its
TopMetal1 straps and the cells. If your grid is coarser than half the
assumed density, the block's figure must be computed again with your grid,
and ``scripts/power_sources.py --pitch`` takes any pitch that keeps TM2.bR.

TopMetal2 over the block
~~~~~~~~~~~~~~~~~~~~~~~~

The block draws nothing on TopMetal2, and its GDS holds no shape on that
layer. Your TopMetal2 straps can therefore run anywhere over the block, and
they reach it only through TopVia2 onto the 4.0 um ``VDD`` and ``VSS``
straps on TopMetal1. Your TopMetal2 must keep the kit's rule TM2.bR: lines
that run side by side for more than 50 um, where one of them is wider than
5 um, must be at least 5 um apart. This holds for power straps and rings as
well as for signals. You can measure the rule on your merged GDS with
``scripts/tm2_spacing.py``, which lists the violations and fails if it finds
one.

Metal density and fill
----------------------

Releases 1.4, 1.5 and 1.6 each come with a filled stream, ``pka_filled.gds``, which the fill targets write into their
views folders (release 1.7, run 25). It is the released ``pka.gds`` with metal fill added in the top cell ``pka`` on
Metal1 to Metal5 and TopMetal1, on each layer's filler datatype (22). The fill is floating, and nothing is drawn on
TopMetal2. The block's timing has been computed with this fill in place (below), so take the filled stream if you can,
and time it with the views that hold the fill (section Views): ``pka_filled_*.lib`` and ``pka_filled_*.spef`` beside
``pka_filled.gds``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Release
     - 1.4
     - 1.5
     - 1.6
   * - Filled stream
     - ``build/metal/views/pka_filled.gds``
     - ``build/g167/views/pka_filled.gds``
     - ``build/compact/views/pka_filled.gds``
   * - Written by
     - ``make metal-fill``
     - ``make grade-fill``
     - ``make compact-fill``

If you take the filled stream:

* Keep your fill out of the block's outline on Metal1 to TopMetal1, with an exclusion over the outline. The block's
  own fill is the fill that was timed. The LEF abstract already blocks these layers over the whole block.
* Route up to the outline as the abstract allows. The block's fill lies at least 7.20 um inside the outline on every
  layer (section Fill rules and the outline), so a wire of yours at the layer's least spacing from the outline keeps
  more than the 0.42 um (3.00 um on TopMetal1) that the kit asks between fill and wires.
* Fill TopMetal2 over the block as your grid and chip need. The block holds none, and the kit's global TopMetal2
  minimum of 25 % (TM2.c) counts the block's area.
* Add the front-end fill that your chip needs. The block draws no Activ or GatPoly fill, and its Activ covers
  32.58 % (release 1.4), 32.60 % (1.5) and 33.28 % (1.6) of its area, under the kit's global 35 % (AFil.g), so your
  chip must make up 49,047 um\ :sup:`2`, 48,720 um\ :sup:`2` and 30,161 um\ :sup:`2` of Activ elsewhere (figures of
  the kit's density deck on the filled streams).

If you fill the block yourself from ``pka.gds`` instead, your fill is not the one that was timed: keep it at least as
far from the block's wires as this fill is, 0.42 um on Metal1 to Metal5 and 4.9 um on TopMetal1, and no denser, and
your timing must allow for it. Work from the merged GDS, since the abstract blocks every layer over the block, and
reach at least 25 % on Metal1 to Metal5 in every 800 um window. Without fill the block's 800 um windows hold 10.80 to
21.55 % on Metal2 to Metal5.

How the fill is drawn
~~~~~~~~~~~~~~~~~~~~~

The fill stage works on a copy of the release's routed database and changes nothing that was released. It runs the
layout tool's density fill twice:

1. With the installed flow's IHP fill rules: shapes of 2 x 5 um on Metal1 to Metal5, 1.2 um apart and 1.0 um from
   wires, and of 5 x 10 um on TopMetal1, 3.0 um apart and 4.9 um from wires. TopMetal2 fill is removed.
2. With the kit's least width and spacings (SG13G2 Layout Rules, section Metal(n):filler: shapes of 1 to 5 um, 0.42 um
   from wires and from other fill) on Metal1 to Metal5, into the gaps that the first pass left. In development runs
   the first pass alone left Metal2 under 25 % in some 800 um windows of every release, and every layer from Metal1
   to Metal5 under the kit's global 35 %.

In release 1.4 the fill keeps 1.0 um from two nets near the scan inputs (``net10980`` and ``net10864``), whose slew
passed the 0.50 ns limit at the slow corner without the keep-out in a development run. The run record Release 1.7,
metal fill of releases 1.4, 1.5 and 1.6 gives the shapes of each layer and how the settings were found.

Density
~~~~~~~

The density of each layer over the block, without and with the fill, in the kit's 800 x 800 um windows stepped by
400 um (with one more row and column flush with the north and east edges), measured by ``scripts/metal_density.py``
on the drawing, filler and slit layers, run 25:

.. list-table::
   :header-rows: 1
   :widths: 12 29 29 30

   * - Layer
     - Release 1.4, block (windows), without / with fill
     - Release 1.5, block (windows), without / with fill
     - Release 1.6, block (windows), without / with fill
   * - Metal1
     - 27.24 (27.25 to 30.72) / 45.42 (43.33 to 45.51)
     - 27.17 (27.26 to 30.44) / 45.50 (43.47 to 45.51)
     - 27.17 (25.94 to 31.08) / 45.36 (42.84 to 46.45)
   * - Metal2
     - 14.59 (13.88 to 15.08) / 36.81 (32.86 to 37.39)
     - 14.49 (13.85 to 14.82) / 36.95 (33.32 to 37.58)
     - 13.23 (10.80 to 14.98) / 35.69 (32.12 to 36.28)
   * - Metal3
     - 18.89 (18.62 to 21.15) / 37.27 (33.31 to 37.77)
     - 18.45 (18.36 to 20.16) / 37.16 (33.13 to 37.85)
     - 17.65 (15.32 to 21.55) / 35.49 (30.49 to 35.87)
   * - Metal4
     - 17.47 (16.50 to 19.45) / 43.16 (38.22 to 45.16)
     - 17.28 (16.41 to 18.60) / 43.40 (39.36 to 44.89)
     - 15.07 (11.21 to 18.50) / 42.82 (38.41 to 43.88)
   * - Metal5
     - 15.17 (14.64 to 17.98) / 46.60 (41.61 to 48.04)
     - 14.98 (14.59 to 17.47) / 46.73 (42.27 to 48.15)
     - 13.22 (11.14 to 16.83) / 44.61 (39.41 to 45.29)
   * - TopMetal1
     - 10.29 (10.40 to 10.78) / 40.12 (40.09 to 40.59)
     - 10.29 (10.40 to 10.78) / 40.23 (40.09 to 40.80)
     - 10.36 (10.40 to 10.78) / 40.08 (40.06 to 40.80)
   * - TopMetal2
     - 0
     - 0
     - 0

Every layer that the block fills lies within the kit's limits with fill: 25 to 75 % in every 800 um window on Metal1
to Metal5 (MFil.h, MFil.k), 35 to 60 % over the block on Metal1 to Metal5 (M1.j, Mn.j, M1.k, Mn.k) and 25 to 70 % on
TopMetal1 (TM1.c, TM1.d). In 200 um windows, which no rule judges, Metal2 to Metal5 range from 27.0 to 55.6 % with fill,
against 0.26 to 33.15 % without. The run record gives the figures of the 200 um windows.

Each filled stream was held to sign-off's decks in run 25, and again in run 26. The stream holds every wire and cell
of the routed database, lvs passes, and drc with the kit's 862 rules, its extra and density rules among them, finds no
marker of any spacing, width or enclosure rule, nor of any fill rule (section Fill rules and the outline). It fails
only the global minimum of Activ (AFil.g, 32.58 to 33.28 % of 35 %) and of TopMetal2 (TM2.c, 0 % of 25 %), which the
deck measures over the block as if it were the chip, on layers that the block leaves to you. They are the two items
of your fill in the list above.

Fill rules and the outline
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's drc checks every rule of the kit's SG13G2 Layout Rules, sections Metal(n):filler and TopMetal1:filler, on
the filled streams. It runs the kit's rule tables, its extra rules and, with density turned on, its density rules,
and in run 26 it ran each rule below with no marker on any release's filled stream.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 24

   * - Rule
     - What it asks
     - Value
     - Part of the deck
   * - MFil.a1
     - Least Metal(n):filler width
     - 1.00 um
     - Extra rules
   * - MFil.a2
     - Largest Metal(n):filler width
     - 5.00 um
     - Rule table
   * - MFil.b
     - Least Metal(n):filler space
     - 0.42 um
     - Extra rules
   * - MFil.c
     - Least Metal(n):filler space to Metal(n)
     - 0.42 um
     - Rule table
   * - MFil.d
     - Least Metal(n):filler space to TRANS
     - 1.00 um
     - Extra rules (the block draws no TRANS)
   * - MFil.h, MFil.k
     - Metal(n) and filler coverage in any 800 x 800 um window
     - 25 to 75 %
     - Density rules
   * - TM1Fil.a
     - Least TopMetal1:filler width
     - 5.00 um
     - Extra rules
   * - TM1Fil.a1
     - Largest TopMetal1:filler width
     - 10.00 um
     - Rule table
   * - TM1Fil.b
     - Least TopMetal1:filler space
     - 3.00 um
     - Extra rules
   * - TM1Fil.c
     - Least TopMetal1:filler space to TopMetal1
     - 3.00 um
     - Rule table
   * - TM1Fil.d
     - Least TopMetal1:filler space to TRANS
     - 4.90 um
     - Extra rules (the block draws no TRANS)

No deck can see your wires next to the block, so ``make metal-fill`` and the other fill targets also measure each
fill shape's distance to the outline (``scripts/fill_outline.py``), against MFil.c on Metal1 to Metal5 and TM1Fil.c
on TopMetal1. The fill stage fills only the core, which lies 7.20 um inside the outline at the west and east edges
and 7.56 um at the south and north edges, so the least distance is 7.200 um on every layer of every release (run 26).
The fill was therefore not redrawn, and your wires can come as near the outline as the abstract allows.

Timing with fill
~~~~~~~~~~~~~~~~

Fill adds capacitance to the block's wires that neither the delivered SPEF nor the Liberty models contain. The
block's timing with its fill was computed with the sign-off constraints, derates and uncertainty, in both modes at
both corners, with every fill shape tied to ``VSS`` in the extraction, which gives each wire the most capacitance
that the fill can add. The fill adds about 10 % to the block's wire capacitance (359.5 to 394.7 pF in release 1.4
before the corners' scaling). Without fill the same timing gives sign-off's figures (run 25, equal to run 24's) to
0.1 ps, and
sign-off's own timing checks passed on a model of each layout with its fill tied to ``VSS``.

.. list-table:: Sign-off without fill and with fill (run 25)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.4 at 7.30 ns
     - Release 1.5 at 6.00 ns
     - Release 1.6 at 7.30 ns
   * - Worst setup slack, slow corner
     - +0.5368, +0.3952 ns
     - +0.4662, +0.4663 ns
     - +1.3314, +1.3299 ns
   * - Worst hold slack, fast corner
     - +0.0593, +0.0606 ns
     - +0.0580, +0.0595 ns
     - +0.0655, +0.0648 ns
   * - SRAM clock lead with fill, slow corner (target)
     - 0.2822 to 0.3808 ns (0.30 +- 0.10)
     - 0.7495 to 0.8107 ns (0.75 +- 0.10)
     - 0.3124 to 0.3597 ns (0.30 +- 0.10)
   * - Worst data slew with fill, slow corner (at most 0.50 ns)
     - 0.471 ns
     - 0.479 ns
     - 0.463 ns

Setup and hold slack stays positive in both modes at both corners, the SRAM clock leads stay in their windows, and
no pin passes a slew, capacitance or fanout limit. The slacks with fill are the margins left to your chip. With fill
the ``clk`` tree reaches the flops 0.06 to 0.13 ns later on the mean at the slow corner and 0.02 to 0.05 ns later at
the fast one, so arcs through the tree come about that much later. The views with fill (section Views) hold this, and
the views without fill do not, so time the filled stream with the views with fill. Sign-off's clock check, which
holds the registers on port paths near the mean arrival, passed with fill. The timing with fill holds for this fill
only.

The run record gives the change by path group, the ten paths that change most, the clock skew and the capacitance of
named nets.

Power and IR drop with fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill adds capacitance to the wires, so the switching power grows with it. Sign-off's power and ir checks were run
on each release's layout without fill and on two models of the filled layout, one with the fill tied to ``VSS`` and
one with it tied to ``VDD``, on the workload of the section Power at the workload and the released supply grid. Both
models give the same power. A rail that carries the fill is in pieces, which the drop analysis cannot judge, so each
rail's drop with fill is taken from the model whose fill is on the other rail. Run 26 gave:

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
     - 45.31, 45.97 mW (56.0 mW)
     - 53.13, 53.95 mW (68.1 mW)
     - 44.23, 44.93 mW (45.31 mW)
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

The fill adds 0.66 to 0.82 mW, almost all of it switching power, and each release stays under its power goal. Release
1.6's goal is release 1.4's power without fill (45.31 mW). With fill, release 1.6 draws 0.38 mW less than that goal and
1.04 mW less than release 1.4 with fill. The drop with fill stays under 0.06 % on both rails, against the block's share
of 1 % of the specification's 3 % per rail (section IR-drop budget). Budget your supply for the figures with fill.

Clocks and port budgets
-----------------------

``clk`` (7.30 ns) and ``pclk`` (20 ns) are asynchronous to each other, and the
block synchronizes every signal that passes between them. You can therefore
drive them from unrelated sources. The block builds its own clock trees, and
each port budget below counts from the mean arrival of its clock at the
block's registers, so the insertion delay inside the block is not part of
your budget.

An input delay is the time after the clock edge at which the input is stable,
and an output delay is the time that the receiver needs before the next edge.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 22 20

   * - Ports
     - Clock
     - Input and output delay
     - Driver
     - Load
   * - ``reg_*``
     - ``pclk``
     - 9.0 ns
     - ``sg13g2_buf_2``
     - 50 fF
   * - ``rng_*``
     - ``clk``
     - 2.9 ns
     - ``sg13g2_buf_2``
     - 20 fF
   * - Scan ports, and every port in ``shift`` mode
     - Both clocks at 25 MHz
     - 8.0 ns
     - ``sg13g2_buf_2``
     - 20 fF

Inside the block, 59 clock gates (``sg13g2_slgcp_1``) stop the clock of
each register group while it does not load, as the specification's section
Clock gating gives. The trees are built through them, and the SRAM clock
pins still lead the registers by about 0.3 ns at the slow corner. The gates
change nothing at the ports, and the port budgets above count from the same
mean arrival. ``scan_en`` opens every gate for a shift.

The ``rng_*`` budget is tight because the engine takes a random word in the
cycle in which ``rng_valid`` and ``rng_ready`` are both high. If your random
source runs on another clock, the crossing into ``clk`` must be made outside
the block.

Resets
------

``rst_n`` resets the engine and ``prst_n`` the register port. Both are active
low and are asserted asynchronously, and the block releases each one through
its own synchronizer, so you can release them at any time. Each reset must be held low for at least the cycles of both
clocks that the section Minimum lengths of the specification gives, which is
80.3 ns for ``rst_n`` and 43.8 ns for ``prst_n`` at the nominal periods. While
``prst_n`` is low, ``reg_req`` must be held low.

After ``rst_n`` the engine draws new masks from the random-number port and
then erases its SRAMs under them, and it accepts no operand until that is
done. ``READY``
therefore rises only after your random source has delivered its first words.

Scan
----

Every flop is a scan flop, and the layout flow stitches the chains after
placement by the flops' locations. There are eight chains, and
each one keeps to one clock. Chain *n* enters at ``scan_in[n]`` and leaves at
``scan_out[n]``, and no chain inverts the data. The lengths and the registers at
either end, traced from the routed netlist of run 09, are as follows. In the
netlist, each instance name carries a suffix for its register type.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 36 36

   * - Chain
     - Clock
     - Flops
     - First flop, after ``scan_in``
     - Last flop, before ``scan_out``
   * - 0
     - ``clk``
     - 596
     - ``u_bank_k/read_data[5]``
     - ``u_bank_k/read_data[29]``
   * - 1
     - ``clk``
     - 597
     - ``u_bank_k/read_data[34]``
     - ``u_bank_k/read_data[41]``
   * - 2
     - ``clk``
     - 597
     - ``u_bank_k/read_data[50]``
     - ``u_bank_k/read_data[58]``
   * - 3
     - ``clk``
     - 596
     - ``u_regs/sampled_address[4]``
     - ``u_rst_clk/stage[1]``
   * - 4
     - ``clk``
     - 597
     - ``u_mask/mask_word[23]``
     - ``u_bank_x/read_data[8]``
   * - 5
     - ``clk``
     - 597
     - ``u_bank_x/read_data[9]``
     - ``u_bank_x/read_data[24]``
   * - 6
     - ``clk``
     - 597
     - ``u_bank_x/read_data[25]``
     - ``u_bank_x/read_data[39]``
   * - 7
     - ``pclk``
     - 85, 86 from release 1.4
     - ``u_port/port_address[3]``
     - ``u_port/reg_irq``

The seven ``clk`` chains hold the engine, the register file and the memory
banks, and chain 7 holds the register port. The longest chain sets a full
load of the 4,262 flops (4,263 from release 1.4) at 597 shift cycles, 23.9 us at 25 MHz. Because the chains
follow the placement, their lengths and end flops change with every layout. You get them for the current layout
with ``python3 scripts/scan_chains.py build/layout/final.v`` (``build/metal/layout/final.v`` for release 1.4),
which the scan check also runs before it shifts a pattern through every chain.

In functional use you must tie ``scan_en`` and ``scan_mode`` to 0. To shift,
you drive both clock pins at 25 MHz, hold ``rst_n`` and ``prst_n`` high and
set ``scan_en`` and ``scan_mode`` to 1. ``scan_en`` is also the test enable of
every clock gate, so every gated flop shifts. ``scan_mode`` takes the reset
pins around the reset synchronizers, so that the tester asserts and releases
the resets directly. Each ``scan_in`` and ``scan_out`` passes an AND gate with
``scan_mode``, so the chains are cut off from the ports while ``scan_mode`` is
0.

What the firmware needs
-----------------------

Two obligations of the firmware affect how you connect the block.

The random-number port must deliver words from a source with full entropy. The
engine takes 12 words for every pass, 12·(2·``EXPLEN`` + 2) a run, and 12
after every reset or abort. If the source stalls, a run waits and ``RNG_WAIT``
is set, and after a reset the block stays not ready. The firmware can still
read ``STATUS`` and write ``ABORT``, because the register port never waits for
the random source. The run lengths of the specification hold only while
``rng_valid`` stays high.

``reg_irq`` is a level on ``pclk``, driven from a register. It stays high
until the firmware clears ``DONE`` or ``IRQ_EN``. From release 1.4 it is low
by the acknowledge of that write, so a level-sensitive interrupt input can
take it directly, and the handler is entered again only for a run that ended
after the clearing write. Releases 1.3 and earlier let it fall up to two
``pclk`` cycles after the acknowledge. With those releases the handler can be
entered once more after ``DONE`` is cleared, and the firmware must read
``STATUS`` there and ignore an interrupt with ``DONE`` at 0.

What is not delivered
---------------------

The following is not part of the hand-off, and you must plan for it:

* There is no timing model or SPEF of the typical corner. Sign-off timed
  that corner (1.20 V, 25 C) in run 09, with a setup slack of +2.960 ns and
  a hold slack of +0.120 ns in the ``func`` mode, but no view is written
  for it.
* The SRAM ``RM_IHPSG13_1P_256x64_c2_bm_bist`` is the kit's macro. Sign-off's
  DRC and LVS take it as a black box and check it only at its edge, so the
  SRAM's own DRC and LVS rest on the kit.
* The kit's SRAM timing views are for 1.08 V and 125 C, 1.20 V and 25 C, and
  1.32 V and -55 C only. The block's fast corner is 1.32 V and -40 C, where
  the -55 C view stands in, as the section Timing models says.
* Releases 1.1 to 1.3 and release 1.10 have no filled stream, and their timing with fill has not been computed.
  The filled streams of releases 1.4 to 1.6 hold no TopMetal2, Activ or GatPoly fill (section Metal density and
  fill).
* The views of releases 1.1 to 1.8 without fill came from the layout tool's own extraction, whose port figures lay
  up to 101 ps from sign-off's (release notes, Release 1.9). Views taken from those releases' commits are still
  made that way.
* The power figure leaves out glitch power, and the IR drop rests on the
  assumed chip grid.
