Release 1.7, metal fill of releases 1.4, 1.5 and 1.6
====================================================

Release 1.7 changes no layout. It draws metal fill on copies of the routed layouts of release 1.4 (7.30 ns), release
1.5 (the 6.00 ns grade) and release 1.6 (the compact derivative), hands each filled stream over as a view of its own,
and times each layout with its fill against sign-off's figures without it. The released databases, DEFs, streams and
views stay as they were. The fill stage reads them and writes into ``build/fill/RELEASE`` (``metal``, ``grade`` and
``compact``), and the filled stream into each release's views folder. ``make metal-fill-picture`` also draws the
committed ``doc/layout_fill.png`` again.

Release 1.7 is commit 82ef73c. Run 25 is its release run, and every figure below is run 25's unless the text names a
development run. The development runs on the same layouts came first and are described under How the fill was
chosen.

Fill stage
----------

``make metal-fill``, ``make grade-fill`` and ``make compact-fill`` copy the release's ``final.odb`` and draw the fill on
the copy in two passes of the layout tool's density fill (``flow/fill.tcl``):

1. The installed flow's IHP fill rules, read in place from the flow's platform folder: on Metal1 to Metal5 shapes of
   2 x 5 um along the layer's routing direction, 1.2 um apart and 1.0 um from any other shape, and on TopMetal1
   shapes of 5 x 10 um, 3.0 um apart and 4.9 um from any other shape. The rules fill TopMetal2 too. Those shapes are
   removed, since TopMetal2 carries the chip's supply grid over the block and the block draws nothing on it.
2. The project's ``flow/fill_kit_limits.json`` on Metal1 to Metal5: shapes from 5 x 2 um down to 1 x 1 um, 0.42 um
   from wires and from other fill. These are the least width and spacings and the largest width of the kit's SG13G2
   Layout Rules (Rev. 0.4), section Metal(n):filler (MFil.a1 1.00 um, MFil.b and MFil.c 0.42 um, MFil.a2 5.00 um).
   The shapes go into the gaps that the first pass left. The kit's rule values file still gives 2.0 um for MFil.a1
   and 0.6 um for MFil.b, where the Layout Rules' revision history sets MFil.b to 0.42 um. This record first said
   that the deck checks neither rule. That was wrong (corrected in run 26): no deck reads those two values, and
   sign-off's extra rules check MFil.a1 at 1.00 um and MFil.b at 0.42 um.

In release 1.4 the fill then keeps 1.0 um, the flow's own spacing, from the wires of two nets, and from them on the
layers above and below: ``net10980``, from the scan input of chain 2 to its gate ``scan_in_gate_2``, and ``net10864``
into ``load_slew10215``, which runs beside it (section Slew, capacitance and fanout). The stage writes ``fill.tsv``
(every shape), ``filled.odb`` and ``filled.def``. ``scripts/fill_gds.py`` adds the shapes to a copy of the release's
``final.gds`` in its top cell, on each layer's filler datatype (22), as ``pka_filled.gds``, which is copied into the
release's views folder.

.. list-table:: Fill shapes kept, and their area in um\ :sup:`2`
   :header-rows: 1
   :widths: 16 28 28 28

   * - Layer
     - Release 1.4
     - Release 1.5
     - Release 1.6
   * - Metal1
     - 47,198, 369,122
     - 47,489, 372,017
     - 42,153, 318,956
   * - Metal2
     - 89,727, 451,226
     - 90,916, 456,094
     - 81,682, 393,842
   * - Metal3
     - 71,421, 373,005
     - 73,471, 380,050
     - 61,638, 312,862
   * - Metal4
     - 78,788, 521,597
     - 79,728, 530,344
     - 72,359, 486,870
   * - Metal5
     - 90,734, 638,064
     - 91,773, 644,540
     - 79,724, 550,720
   * - TopMetal1
     - 12,109, 605,450
     - 12,155, 607,750
     - 10,428, 521,400
   * - TopMetal2
     - none (19,043 removed)
     - none (19,043 removed)
     - none (16,383 removed)

The second pass added 266,257, 270,790 and 240,258 shapes, and release 1.4's keep-out removed 532.

How the fill was chosen
-----------------------

Each step below was a development run on the routed layouts of runs 20 and 22, and each change answered a figure of
the step before. No setting was swept.

1. The flow's rules alone. Every release met timing with fill (worst setup at the slow corner +0.4835 ns for release
   1.4, +0.471 ns for 1.5 and +1.335 ns for 1.6, and hold +0.060, +0.059 and +0.065 ns at the fast corner). The density
   did not meet the kit's rules. In 800 um windows Metal2 reached only 17.9 % (1.4), 17.8 % (1.5) and 16.1 % (1.6)
   against the kit's 25 % (MFil.h, four windows of release 1.4), Metal3 24.3 % in release 1.5 and 22.6 % in 1.6,
   and Metal4 23.3 % in release 1.6. In release 1.4's worst Metal2 window the logic outside the SRAMs held 12.6 % of
   Metal2 with fill, against 37.1 % over the SRAMs: the 2 um shapes, 1.0 um from wires, fit few gaps between the
   upright Metal2 wires. Sign-off's density rules on release 1.4's filled stream also found Metal1 at 27.5 % and
   Metal2 to Metal5 at 25.1 to 34.1 % of the kit's global 35 % (M1.j, Mn.j).
2. A second pass at the kit's limits on Metal2 to Metal4. Every 800 um window of every release reached 30 % or more on
   those layers. Release 1.4's worst setup fell to +0.423 ns and the slew at ``scan_in_gate_2/A`` rose from
   0.446 ns to 0.5005 ns, over the 0.50 ns limit, which sign-off's electrical check on the grounded-fill model also
   failed. A keep-out of 1.0 um around that net brought it to 0.455 ns. Sign-off's decks on releases 1.4 and 1.6
   passed every rule but four density rules. Two were the global minimums of Activ and TopMetal2, on layers that the
   block leaves to the chip (TopMetal2, and Activ fill), and two were Metal1 (27.5 % and 27.3 %) and Metal5 (34.1 %
   and 32.6 %) under the global 35 %.
3. The second pass on Metal1 to Metal5, which is the released stage. It lifts Metal1 to 45.4 to 45.5 % and Metal5 to
   44.6 to 46.7 %. Release 1.4's worst setup fell to +0.395 ns. With the keep-out on ``net10980`` alone, the slew into
   ``load_slew10215`` was 0.488 ns, 12 ps under the limit, against 0.505 ns without any keep-out, since that net
   runs beside ``net10980``. The keep-out was given to both nets, which leaves 0.411 ns.

Density
-------

``scripts/metal_density.py`` measures each layer over the block in the kit's 800 um windows, stepped by 400 um with
one more row and column flush with the north and east edges, and in 200 um windows stepped by 100 um, on the drawing,
filler and slit layers as the kit's density deck reads them.

.. list-table:: Density in %, 800 um windows: over the block, and the least and largest window
   :header-rows: 1
   :widths: 13 29 29 29

   * - Layer
     - Release 1.4, without / with fill
     - Release 1.5, without / with fill
     - Release 1.6, without / with fill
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
     - 0 / 0
     - 0 / 0
     - 0 / 0

.. list-table:: Density in %, 200 um windows: the least and largest window
   :header-rows: 1
   :widths: 13 29 29 29

   * - Layer
     - Release 1.4, without / with fill
     - Release 1.5, without / with fill
     - Release 1.6, without / with fill
   * - Metal1
     - 11.24 to 34.71 / 38.74 to 58.95
     - 11.24 to 34.54 / 39.05 to 59.93
     - 11.24 to 35.25 / 38.97 to 59.04
   * - Metal2
     - 0.37 to 25.89 / 27.26 to 49.07
     - 0.37 to 25.85 / 28.52 to 49.57
     - 0.37 to 25.81 / 28.33 to 49.04
   * - Metal3
     - 0.26 to 33.15 / 28.83 to 49.94
     - 0.26 to 32.39 / 28.47 to 50.68
     - 0.26 to 30.54 / 26.96 to 49.92
   * - Metal4
     - 0.37 to 32.15 / 29.54 to 50.10
     - 0.37 to 31.17 / 29.76 to 50.16
     - 0.38 to 31.40 / 30.08 to 49.99
   * - Metal5
     - 0.81 to 27.74 / 31.52 to 55.56
     - 0.81 to 27.82 / 32.77 to 55.58
     - 0.82 to 26.50 / 31.70 to 54.44
   * - TopMetal1
     - 9.63 to 12.00 / 37.08 to 42.16
     - 9.63 to 12.00 / 37.08 to 42.16
     - 9.63 to 12.00 / 36.71 to 42.16

Extraction with fill
--------------------

The fill in the stream floats, and no shape touches a net. For the extraction each fill shape is tied to ``VSS``
instead, as a special wire of that net in a model of the layout (``flow/fill_parasitics.tcl``, ``FILL_GROUND=1``).
The extraction reads no fill object, so the first development runs gave SPEF files equal to those without fill but
for their date line. A grounded shape also gives each wire the most capacitance that the fill can add, since a
floating shape between two wires puts its two couplings in series. More capacitance on every wire is not a bound on
every slack, though: a later capture clock can gain a path more than its slower data costs, in setup and in hold.
Both are timed with this model alone.

Both extractions read a DEF in OpenROAD with the kit's rules, the release's own and ``filled.def``, and
``scripts/fill_nets.py`` compares them (capacitance in fF as extracted, before the corners' scaling of 1.12 and 0.88):

.. list-table:: Named nets, ground / coupling / total capacitance in fF, without and with fill
   :header-rows: 1
   :widths: 16 28 28 28

   * - Net
     - Release 1.4
     - Release 1.5
     - Release 1.6
   * - Clock tree net with the most capacitance
     - ``clknet_0__1619_``: 167.73 / 0.00 / 167.73 and 195.05 / 0.00 / 195.05 (+16.3 %)
     - ``clknet_leaf_18_clk``: 161.03 / 1.71 / 162.74 and 188.18 / 1.73 / 189.91 (+16.7 %)
     - ``clknet_3_0_0_clk``: 190.70 / 0.02 / 190.72 and 253.68 / 0.02 / 253.70 (+33.0 %)
   * - Quotient register output with the most capacitance
     - ``_1294_``: 20.42 / 14.68 / 35.10 and 24.98 / 14.48 / 39.46 (+12.4 %)
     - ``_1277_``: 8.93 / 20.23 / 29.15 and 9.95 / 20.33 / 30.28 (+3.9 %)
     - ``_1297_``: 20.64 / 17.53 / 38.17 and 22.46 / 17.29 / 39.75 (+4.1 %)
   * - SRAM data net with the most capacitance
     - ``net7659``: 29.96 / 0.06 / 30.02 and 40.23 / 0.06 / 40.29 (+34.2 %)
     - ``net6805``: 18.65 / 41.91 / 60.56 and 23.21 / 42.27 / 65.48 (+8.1 %)
     - ``net3221``: 19.85 / 8.42 / 28.27 and 29.22 / 8.21 / 37.43 (+32.4 %)
   * - Net that grows most in fF
     - ``clknet_3_1_0__1619_``: 152.06 to 193.90 (+27.5 %)
     - ``clknet_leaf_2__1619_``: 133.41 to 179.80 (+34.8 %)
     - ``net150``: 315.75 to 404.11 (+28.0 %)
   * - Every net
     - 359.5 to 394.7 pF (+9.8 %)
     - 337.0 to 373.1 pF (+10.7 %)
     - 325.8 to 360.6 pF (+10.7 %)

The script fails when the fill adds no capacitance, as it does when given the extraction without fill twice
(``make metal-fill-selftest``).

Timing with fill
----------------

``flow/fill_timing.tcl`` times each layout in OpenROAD, one session for each mode, corner and extraction, with the
inputs of sign-off's timing check: the corner's Liberty alone, the DEF, the corner's SPEF, sign-off's SDC procedures
and the mode's sign-off SDC with its derates and uncertainty, clocks propagated. Sign-off's own timing checks
(``signoff run ... --only timing``) ran on each released layout and, through the configurations
``signoff/pka_metal_fill.toml``, ``pka_167_fill.toml`` and ``pka_compact_fill.toml`` with ``-D layout=``, on each
grounded-fill model. ``scripts/fill_compare.py`` compares the four and judges the figures with fill.

The extraction and timing run in OpenROAD from the DEF. In a development run before run 25, the layout tool's own
extraction and timing of release 1.4 without fill gave +0.5516 ns of setup and +0.2198 ns of hold at the slow corner
in ``func`` mode, 14.8 ps and 4.7 ps from sign-off's +0.5368 and +0.2245 ns. Even on the OpenROAD extraction, which
gives sign-off's figures in OpenROAD's timer, the layout tool's timer came 0.9 ps and 6.5 ps off.

Without fill, this timing equals sign-off's in every mode and corner to the 0.1 ps that the tables give, and it
equals sign-off's with fill to the same 0.1 ps, so every difference below is the fill's. The check fails at more than
5 ps, and a reference moved by 10 ps fails it (``make fill-selftest``). Sign-off's eight timing checks on the
grounded-fill model of each release passed, among them slack, clocks (propagated tree, clock slew at the typical
corner, registers on port paths near the mean arrival) and electrical.

.. list-table:: Worst slack in ns, without fill (sign-off's, equal to run 24's) and with fill, and the change in ps
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode, corner, check
     - Release 1.4 at 7.30 ns
     - Release 1.5 at 6.00 ns
     - Release 1.6 at 7.30 ns
   * - ``func`` slow setup
     - +0.5368, +0.3952 (-141.6)
     - +0.4662, +0.4663 (+0.1)
     - +1.3314, +1.3299 (-1.5)
   * - ``func`` slow hold
     - +0.2245, +0.2293 (+4.8)
     - +0.0908, +0.1418 (+51.0)
     - +0.2429, +0.2441 (+1.2)
   * - ``func`` fast setup
     - +3.4028, +3.3828 (-20.0)
     - +1.9841, +1.9603 (-23.8)
     - +3.3580, +3.3590 (+1.0)
   * - ``func`` fast hold
     - +0.0593, +0.0606 (+1.3)
     - +0.0580, +0.0595 (+1.5)
     - +0.0655, +0.0648 (-0.7)
   * - ``shift`` slow setup
     - +6.3332, +6.3087 (-24.5)
     - +6.3278, +6.3171 (-10.7)
     - +6.3173, +6.2993 (-18.0)
   * - ``shift`` slow hold
     - +0.2245, +0.2293 (+4.8)
     - +0.0907, +0.1418 (+51.1)
     - +0.2429, +0.2441 (+1.2)
   * - ``shift`` fast setup
     - +6.9108, +6.9030 (-7.8)
     - +6.9086, +6.9051 (-3.5)
     - +6.9044, +6.8986 (-5.8)
   * - ``shift`` fast hold
     - +0.0593, +0.0606 (+1.3)
     - +0.0580, +0.0595 (+1.5)
     - +0.0655, +0.0648 (-0.7)

Release 1.4's worst setup path with fill runs from the scrub counter ``u_sequencer/counter[1]`` to the X bank's SRAM
address register ``u_bank_x/sram_address[6]`` (+0.395 ns). Its path to K's write data, the worst without fill, has
+0.401 ns. Release 1.5's worst is still an SRAM read, X's ``A_DOUT[12]`` into ``u_bank_x/read_data[12]``, and release
1.6's is L1's read into ``u_bank_l1/read_data[3]``. Release 1.5's worst hold at the slow corner, into P0's
``A_DIN[47]``, gains 51 ps, and that SRAM's clock leads the flops by 35 ps more with fill (section Clocks).

By path group: in the ``clk`` group the setup slack at the slow corner falls by 30 to 32 ps on the mean over its
endpoints, and by up to 283 ps (1.4), 234 ps (1.5) and 297 ps (1.6) on one path, each on a path that had over 1.3 ns.
At the fast corner the ``clk`` group loses 9 to 11 ps on the mean in setup and gains 4.5 to 5.0 ps on the mean in
hold. The largest hold loss of one endpoint is 19 ps (1.4 and 1.5) and 41 ps (1.6), and the worst hold slack is as
above. The ``asynchronous`` group (recovery at the flops' resets) loses 61 to 93 ps on the mean in setup at the slow
corner and keeps 1.83 ns or more. The ``pclk`` and ``path delay`` groups lose 6 to 20 ps on the mean there. Each
release's full table by mode, corner, check and group, and its ten paths whose slack changes most, are in
``build/fill/RELEASE/fill_report.rst``. Release 1.4's at the slow corner in setup:

::

   Mode   Corner  Check  Group         Endpoints  No fill   Fill      Mean change  Largest loss
   func   slow    setup  asynchronous  491        +3.7172   +3.5988   -63.8        -157.6
   func   slow    setup  clk           8803       +0.5368   +0.3952   -32.0        -282.7
   func   slow    setup  path delay    80         +5.0200   +4.9210   -17.2        -99.3
   func   slow    setup  pclk          172        +9.6637   +9.6307   -9.0         -40.8

The ten paths that change most are five paths at the slow corner in each release, each listed in both modes. In
release 1.4 they run from ``g_lane[1].u_lane/qm_carry[31]`` into five digit registers of ``g_lane[3].u_lane`` (setup
-240 to -283 ps, with 2.46 ns or more left). In release 1.5 they run from ``u_datapath/resolve_carry`` and
``g_lane[0].u_lane/digit_sum[8]`` into ``u_datapath/s_word`` bits and from ``u_sequencer/step[2]`` into a clock gate's
enable (setup -216 to -234 ps, with 1.00 ns or more left). In release 1.6 they run from K's read data registers into
operand registers (setup -256 to -297 ps, with 4.42 ns or more left), and one of them loses 297 ps of setup and gains
266 ps of hold at once.

Clocks
~~~~~~

.. list-table:: Clock arrival at the ``clk`` flops in ns, ``func`` mode: mean, and skew as the spread from the first to
   the last, without and with fill
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - Release 1.4
     - Release 1.5
     - Release 1.6
   * - Slow, mean
     - 1.8767, 1.9728
     - 1.9072, 2.0338
     - 1.9009, 1.9646
   * - Slow, spread
     - 0.2253, 0.2212
     - 0.1524, 0.1302
     - 0.1555, 0.1152
   * - Fast, spread
     - 0.1131, 0.1163
     - 0.0999, 0.1066
     - 0.0803, 0.0887
   * - Sign-off's clock skew figure
     - 0.2146, 0.2107
     - 0.1451, 0.1239
     - 0.1481, 0.1096
   * - Sign-off's port skew figure
     - 0.1058, 0.1026
     - 0.0468, 0.0458
     - 0.0581, 0.0494

The fill delays the tree by 0.06 to 0.13 ns on the mean at the slow corner. The spread grows by 3 to 8 ps at the
fast corner and shrinks by 4 to 40 ps at the slow one.

.. list-table:: SRAM clock lead in ns against the mean arrival at the ``clk`` flops, slow corner without derates as the
   project's clock report measures it, without and with fill
   :header-rows: 1
   :widths: 16 28 28 28

   * - SRAM
     - Release 1.4, 0.30 +- 0.10
     - Release 1.5, 0.75 +- 0.10
     - Release 1.6, 0.30 +- 0.10
   * - K
     - 0.3389, 0.3334
     - 0.7692, 0.8001
     - 0.3353, 0.3597
   * - L0
     - 0.3585, 0.3666
     - 0.7890, 0.8105
     - 0.3623, 0.3463
   * - L1
     - 0.3461, 0.3425
     - 0.7681, 0.7873
     - 0.3500, 0.3234
   * - P0
     - 0.3694, 0.3808
     - 0.7375, 0.7726
     - 0.3119, 0.3124
   * - P1
     - 0.3370, 0.3413
     - 0.7710, 0.8107
     - 0.3376, 0.3351
   * - X
     - 0.2956, 0.2822
     - 0.7246, 0.7495
     - 0.3486, 0.3556

Every lead stays in its window with fill. These leads are measured on this stage's extraction, scaled to the slow
corner. The released figures (0.31 to 0.36 ns for release 1.4) are the project's clock report's, on the layout
flow's own extraction without the corner's scaling. For release 1.4 they differ from these figures without fill by up
to 16 ps (K bank).

Slew, capacitance and fanout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With fill no pin is over a limit in any mode at any corner, in this timing or in sign-off's electrical check on the
grounded-fill model. The worst slack at the slow corner, ``func`` mode:

.. list-table:: Worst slack to each limit, and the worst clock-pin slew, without and with fill
   :header-rows: 1
   :widths: 22 26 26 26

   * - Limit
     - Release 1.4
     - Release 1.5
     - Release 1.6
   * - Data slew, the specification's 0.50 ns
     - 0.054, 0.029 ns (``u_bank_x/eco__1366_/B1``)
     - 0.048, 0.021 ns (``load_slew12614/A``)
     - 0.056, 0.037 ns (``rebuffer2079/A``)
   * - Capacitance, Liberty's
     - 0.0524, 0.0519 pF (an SRAM output)
     - 0.0524, 0.0523 pF
     - 0.0530, 0.0528 pF
   * - Fanout, 8
     - 0, 0
     - 0, 0
     - 0, 0
   * - Worst slew at the clock pins of the flops, clock gates and SRAMs (0.50 ns)
     - 0.182, 0.198 ns
     - 0.180, 0.207 ns
     - 0.110, 0.121 ns

The project's clock-slew check (``flow/clock_slew.tcl``) ran on both extractions of each release, each corner and
mode in a session of its own, and passed on all. Its worst clock pin at the slow corner is 0.182 ns without fill and
0.198 ns with it in release 1.4, 0.183 and 0.217 ns in release 1.5, and 0.181 and 0.187 ns in release 1.6, against
the 0.50 ns limit.

Release 1.4's keep-out: in a development run without it, the fill at the kit's limits put ``scan_in_gate_2/A`` at
0.511 ns and ``load_slew10215/A`` at 0.505 ns at the slow corner (0.446 and 0.368 ns without fill), and
``input10980/X`` and ``load_slew10864/X``, which drive the two nets, at 0.509 and 0.505 ns. With it, on the extraction
of the released stage, ``scan_in_gate_2/A`` is at 0.458 ns and ``load_slew10215/A`` at 0.411 ns. The keep-out is the
measured fix within the fill stage. The nets are named in ``tools/fill.mk`` and hold only for release 1.4's layout.

Decks on the filled streams
---------------------------

``make metal-fill-decks``, ``grade-fill-decks`` and ``compact-fill-decks`` run sign-off's drc, with the kit's density
rules, and lvs on each filled stream against the release's routed DEF, each into its own folder
``build/fill/RELEASE/signoff-decks``.

Each run found every wire and cell of the routed DEF in the stream and ran the kit's 862 KLayout rules, the extra rules
and the density rules among them. lvs passed on all three: no open, short, port or device fault. drc found no marker of
any spacing, width or enclosure rule, nor of any fill rule, and failed on two density rules only, each once, over the
whole block. This record first named only two fill rules of the rule tables (MFil.a2 and MFil.c), which also check
TM1Fil.a1 and TM1Fil.c. The extra rules check MFil.a1, MFil.b, MFil.d, TM1Fil.a, TM1Fil.b and TM1Fil.d too, and the
density rules MFil.h and MFil.k (run 26's record lists them all). The two density rules that failed:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Rule
     - Release 1.4
     - Release 1.5
     - Release 1.6
   * - AFil.g, Activ at least 35 % over the chip
     - 32.58 %, 49,047 um\ :sup:`2` short
     - 32.60 %, 48,720 um\ :sup:`2` short
     - 33.28 %, 30,161 um\ :sup:`2` short
   * - TM2.c, TopMetal2 at least 25 % over the chip
     - 0 %, 507,574 um\ :sup:`2` short
     - 0 %, 507,574 um\ :sup:`2` short
     - 0 %, 438,509 um\ :sup:`2` short
   * - drc and lvs, seconds side by side
     - 1,359 and 944
     - 1,363 and 587
     - 1,569 and 574

Every other density rule passed: Metal1 to Metal5 between 35 and 60 % over the block and between 25 and 75 % in every
800 um window, TopMetal1 between 25 and 70 %, GatPoly's global minimum, and Activ's in every 800 um window. Both
failing rules are on layers that the block leaves to the chip (TopMetal2, and Activ fill), and the deck measures them
over the block as if it were the chip. They are not block failures, and sign-off's verdict on each filled stream stays
``SIGNOFF FAIL`` for that reason, since sign-off's deck waivers serve the sky130 kits only.

What the chip must add
~~~~~~~~~~~~~~~~~~~~~~

* TopMetal2: the chip's grid and fill over the block, to the kit's global 25 % over the whole chip (TM2.c). The
  block holds none, so the area it covers (2.03 mm\ :sup:`2` for releases 1.4 and 1.5, 1.75 mm\ :sup:`2` for 1.6)
  counts at 0 % until the chip draws it.
* Activ: the block's Activ covers 32.58 %, 32.60 % and 33.28 % of releases 1.4, 1.5 and 1.6, under the kit's global
  35 % (AFil.g), so the chip must make up 49,047, 48,720 and 30,161 um\ :sup:`2` of Activ elsewhere. The block's
  800 um windows pass Activ's local rules.
* Nothing on Metal1 to TopMetal1: the chip keeps its fill out of the block's outline on those layers.

Self-tests
----------

``make fill-selftest`` plants, for each release, a negative setup slack with fill, an SRAM lead 0.02 ns outside its
window, a sign-off reference 10 ps off the timing without fill, and the extraction without fill in place of the
filled one. In run 25 each was found in all three releases.

Release run
-----------

A clean clone of 82ef73c beside the locked files, with an empty ``HOME``, ran ``make signoff`` at the default settings
(``THREADS`` 4, six sign-off runs side by side at two threads each) and then ``make -k -j3 fill-all``.

``make signoff`` took 7,358 s (123 minutes), about 33 minutes of build and 90 of sign-off. Every run ended in
``SIGNOFF PASS``, the record check passing, and every routed DEF had the MD5 of runs 20, 22 and 24 (55c28b17…,
98911da1…, 39a41c1a…, 769e6e17…, 90872b0d… and 3f834135…). The worst setup and hold slacks equal ``runs/signoff.csv``
to every digit that it holds.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Configuration
     - Minutes
     - Bench runs, seconds
     - Share of the 80 s time-out
   * - ``signoff/pka.toml``
     - 67
     - 18.4
     - 23 %
   * - ``signoff/pka_spare.toml``
     - 76
     - 27.2
     - 34 %
   * - ``signoff/pka_eco.toml``
     - 80
     - 31.1
     - 39 %
   * - ``signoff/pka_metal.toml``
     - 85
     - 39.9
     - 50 %
   * - ``signoff/pka_compact.toml``
     - 86
     - 42.05
     - 53 %
   * - ``signoff/pka_167.toml``
     - 89
     - 38.3
     - 48 %

Release 1.6's bench took 42.05 s, over half of its time-out, which ``make signoff``'s default of six runs side by side
was meant to keep (run 24's record). It passed well inside its 80 s. The default stays at six until a whole sign-off
at three side by side has been timed, and this is listed as open.

``make -k -j3 fill-all`` took 2,570 s (43 minutes) with the three releases side by side and ended with exit code 2,
because each deck run ends in ``SIGNOFF FAIL`` on AFil.g and TM2.c (section Decks on the filled streams). Everything
else passed: the three comparisons, the net tables and the twelve planted faults. The fill reports, net tables,
density tables and fill lists of the run equal those of the development run on the same layouts that the documents
were written from, and the filled streams hold the same layout (the files differ only in their time stamps). The
picture ``doc/layout_fill.png`` has the committed one's pixels.

CI passed on a clean clone of 82ef73c with an empty ``HOME`` in 1,014 s, during the build steps of this run and
beside three development deck runs on the filled streams.

Three earlier starts of this release run, on commits 152cc0b, 10fc9fc and a93b694, were stopped in their build steps
after 21, 2 and 1 minutes, because the fill stage, its keep-out or its net table changed after them. Run 25 is the
fourth start, on 82ef73c.

Not run
-------

* The typical corner with fill in this stage's own timing, which has slow and fast corners only. Sign-off's timing
  checks on the grounded-fill models timed it too and passed.
* A floating-fill extraction. The extraction reads no fill object, so floating fill would have to be modelled as
  nets of their own, whose couplings the timer takes to ground anyway. The grounded model is the larger load.
* Crosstalk and noise with fill, which no check of the project or of sign-off models.
* Power, IR drop and electromigration with fill. The fill adds about 10 % of wire capacitance, so the switching power
  grows by up to that share of its wire part. It was not measured.
* Fill on the front-end layers (Activ, GatPoly) and on TopMetal2, which the block leaves to the chip.
* Filled streams of releases 1.1 to 1.3.
* ``signoff run --release`` on the fill configurations, which serve partial runs only.
* The fill's least width and spacing (MFil.a1, MFil.b) were listed here as checked by no deck. Run 26 found them in
  sign-off's extra rules, with no marker on any filled stream of run 25.
