Release 1.4, metal-only change on release 1.3
=============================================

Run: the metal-only change from release 1.3's routed database (``make metal-gds``, ``make metal-views``, ``make
metal-equivalence``, ``make metal-own-checks``, ``make metal-report``, ``make metal-masks``), then ``signoff run
signoff/pka_metal.toml --record -j 8`` on the files of commit 64b3d7c. Release 1.3's layout was the one rebuilt by
``make spare-gds``, with MD5 39a41c1a7e2b451713bed50b8dccb909 for its routed DEF, as in run 14. Release 1.4's routed
DEF has MD5 769e6e17b588c0c73c5b3429953f18cd.

Plan
----

``reg_irq`` fell up to two ``pclk`` edges after the acknowledge of the write that cleared ``DONE`` or ``IRQ_EN``.
The specification's section Release 1.4 metal-only change was written before any layout run. It registers
``regs_irq`` from ``DONE`` and ``IRQ_EN`` and their next values, so that it falls on the edge that raises
``regs_ack``, and gives the acknowledge synchronizer a third stage, so that ``reg_ack`` can rise no earlier than
``reg_irq`` falls when each first stage resolves early or late. The RTL change is ``eco/metal_rtl.patch``, applied
after the scrub patch.

A review from the specification, the interface guide and the plan alone broke the first plan in 14 places (review
rows X1 to X14). The serious ones were that the plan did not count the registers after each synchronizer (X1) and
that no target proved the rewired nets (X2). Registering ``regs_irq`` from the next values alone also moved every
rise of ``reg_irq`` one ``clk`` cycle earlier (X3), so the fixed plan keeps the AND of the present values and adds
the next values to it.

Stage
-----

``eco/metal_edit.tcl`` makes the connections on release 1.3's database and frees the changed nets of their wires.
``eco/metal_route.tcl`` then holds every other routed net as special wires in a scratch session, as the spare cell
ECO did, and routes the 16 changed nets: 1,531 um of wire and 171 vias, no violation, every pin reached in the first
round. ``scripts/def_splice.py`` splices their wiring into the edited DEF, so every other net keeps release 1.3's
DEF text. The three stages take 15 s.

The first layouts failed sign-off twice, and the plan was fixed each time before the next run:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layout
     - Failure
     - Fix
   * - ``and2_1`` of cluster 11 on the D nets of ``done`` and ``irq_en``
     - Slew 0.509 ns at the spare's input, the D net of ``irq_en`` 141 um from its ``o21ai_1`` driver
     - Cluster 04, nearer
   * - ``and2_1`` of cluster 04
     - Slew 0.558 ns over 113 um, the routed wire being longer
     - The AND of ``IRQ_EN`` and its next value formed again from ``u_regs/_0101_`` and ``sampled_wdata[2]`` on the
       cluster's ``o21ai_1``, with its mux as the final AND
   * - ``SCE`` on ``net6264``
     - None in sign-off, but the net then drove 9 inputs against the library's fanout limit of 8, found from the
       routed lengths
     - ``SCE`` on ``net6272`` (six loads)

No ``o21ai_1`` of the layout can drive a wire to a cluster, which lie at least 100 um from most logic. The section
Spare cells gives an ``o21ai_1`` 130 um with one flop input at the end, and the D net of ``irq_en`` also carries the
flop's own input and its routed length is longer than the Manhattan distance. A fix that needs the output of a weak
gate must take it from the gate's inputs or through the cluster's repeater.

Results
-------

``signoff run signoff/pka_metal.toml --record``: ``SIGNOFF PASS pka_metal: 30 passed; not applicable: rebuilt,
levels, faults, record``. The frozen check against release 1.3's routed DEF:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
         note: clock_tree: frozen.except allows 1 changes
   PASS  goals        10 of 10 items passed
         cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 16

The one clock-tree exception is ``spare_44_flop_0``, whose clock pin moved from its tie to
``clknet_leaf_0_pclk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 13)
     - Release 1.4 (this run)
     - Target
   * - Setup slack, worst
     - +0.537 ns
     - +0.537 ns (the same path)
     - >= 0
   * - Hold slack, worst
     - +0.059 ns
     - +0.059 ns
     - >= 0
   * - ``clk`` skew, insertion delay
     - 0.2146 ns, 1.7872 ns
     - 0.2146 ns, 1.7873 ns
     - within 5 ps
   * - ``pclk`` skew at the flops, slow (clock report)
     - 0.015 ns, 85 flops
     - 0.015 ns, 86 flops
     - <= 0.050 ns
   * - Power, workload run
     - 46.604 mW over 1,237 us
     - 45.308 mW over 1,266 us
     - <= 56.0 mW
   * - Energy of the workload run
     - 57.67 uJ
     - 57.36 uJ
     -
   * - Static IR drop, VDD
     - 0.057%
     - 0.057%
     - <= 1%
   * - DRC markers, antenna and router violations
     - 0, 0, 0
     - 0, 0, 0
     - 0
   * - LVS
     - clean
     - clean
     - clean
   * - Cells added, removed, moved, resized
     - 900, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 225
     - 16
     - 16
   * - Stream layers that differ from release 1.3
     -
     - Metal2 to Metal5, Via1 to Via4
     - metal and via only
   * - Wire length
     - 2,179,381 um
     - 2,180,191 um
     -

The workload run takes 2.3% longer, because every register access of its host costs one or two ``pclk`` cycles
more, so the same energy is spread over more time and the power falls by 1.3 mW. The workload's energy falls by
0.5%.

The mask list of ``make metal-masks`` (a tiled XOR of the flattened GDS files):

.. code-block:: text

   layer_name,layer,datatype,xor_polygons,xor_area_um2,texts,allowed
   Metal2.drawing,10,0,66,66.4699,0,yes
   Via1.drawing,19,0,18,0.6023,0,yes
   Via2.drawing,29,0,73,2.6353,0,yes
   Metal3.drawing,30,0,36,139.6643,0,yes
   Via3.drawing,49,0,17,0.6137,0,yes
   Metal4.drawing,50,0,13,44.3590,0,yes
   Via4.drawing,66,0,10,0.3610,0,yes
   Metal5.drawing,67,0,5,46.9220,0,yes
   mask layers: PASS, 8 stream layers differ, all allowed

Its self-test plants a GatPoly rectangle in release 1.3 and fails on GatPoly.drawing. Compared with release 1.2,
release 1.3 itself fails, on Activ, GatPoly, Cont, pSD and NWell, as its spares were new cells.

The used spares against the reach that the section Spare cells gives each kind, from ``make metal-report`` at the
slow corner (routed length of the spare's output net, worst slew on the net):

.. list-table::
   :header-rows: 1

   * - Spare
     - Output net
     - Routed length
     - Worst slew
     - Reach of the kind
   * - ``spare_04_o21ai_1``
     - ``u_regs/irq_drop``
     - 7.8 um
     - 0.179 ns
     - 130 um
   * - ``spare_04_mux_0``
     - ``u_regs/irq_d``
     - 132.8 um
     - 0.178 ns
     - 355 um
   * - ``spare_44_and_0``
     - ``u_port/u_ack_sync/stage_2_d``
     - 49.6 um
     - 0.091 ns
     - 355 um
   * - ``spare_44_flop_0``
     - ``u_port/u_ack_sync/stage_2``
     - 97.2 um
     - 0.165 ns
     - not given for a flop

The existing nets that gained a wire stay within the data slew limit of 0.5 ns: ``u_regs/_0101_`` (``nand2_1``,
120 um) 0.356 ns, ``u_regs/_0735_`` (``a21o_1``, 187 um) 0.315 ns, ``u_regs/sampled_wdata[2]`` (202 um) 0.188 ns,
``u_port/_001_`` (192 um) 0.200 ns. The paths of the change:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, slow
     - Hold, fast
   * - D of ``regs_irq``
     - +2.143 ns
     - +0.378 ns
   * - D of the third stage
     - +18.678 ns
     - +0.256 ns
   * - ``SCD`` of the third stage, shift
     - +39.0 ns
     - +0.197 ns
   * - ``SCD`` of stage 0, shift
     - +39.0 ns
     - +0.204 ns
   * - D of ``reg_ack`` and ``port_request``
     - +9.9 ns
     - +0.183 ns

From register to first stage, the acknowledge crosses in 0.60 ns and the interrupt in 0.40 ns at the slow corner,
so the interrupt is not slower, against the 19 ns that the order allows (review row X7).

The own checks pass on the changed layout: scan shift through all eight chains, chain 7 with 86 flops and 128 bits
back after 86 cycles, with 44 spare flops named as off the chains; reset unknowns; the bank access traces; the
clock-gate enable traces; the clock report, whose ``clk`` arrivals equal release 1.3's to the picosecond; TopMetal2
spacing; and the spare distances with the four used spares left out (control at most 375 um, datapath 190 um, as
before). The changed netlist is equivalent to the RTL with both patches (``make metal-equivalence``, mode replace,
scan enable low).

Release 1.4's views (``make metal-views``) pass their checks. The abstract equals release 1.3's. The port figures of
the Liberty models move by 0.010 ns at most, at ``reg_rdata[11]``, whose flop's scan input is on the rerouted copy of
``rst_n``.

Tests
-----

The ECO bench gets the interrupt checks in its ``port`` run, since sign-off allows 12 runs. They cover clearing
writes of each kind, writes that must keep ``reg_irq`` high, refused ``START`` writes with ``IRQ_EN`` clear
(stale, not ready and busy), a ``STATUS`` write swept across the end of a run (11 writes, 7 of them in the cycle in
which the run set ``DONE``), ``rst_n``, ``prst_n`` and both cut into each of the 10 ``pclk`` cycles of a clearing
write and released before one, and 73 phase bins of ``pclk`` against ``clk`` at 7.3 ns and again at 9.1 ns. The
simulator resolves every synchronizer at its earliest, so at 7.3 ns the checks require ``reg_irq`` to fall at least
one edge before ``reg_ack`` rises, the edge that a late interrupt synchronizer may take. The 9.1 ns sweep moves the
executing ``clk`` edge across ``pclk`` edges. Each rise of ``reg_irq`` is checked at the ``clk`` edge that release
1.3 would use.

.. code-block:: text

   port: 638 clearing writes, 320 keeping accesses and 682 rises checked
   port: 0 misses, 18933 acknowledges, 1055675 clk cycles

``make metal-bench-selftest`` runs the checks on release 1.3's RTL, which fails at both periods:

.. code-block:: text

   MISS ... irq: CTRL with IRQ_EN clear at phase 0: reg_irq fell at the edge at which reg_ack rose for the write of
   00000000 to CTRL, leaving no edge for a late synchronizer, ... reg_ack rose at pclk edge 4, reg_irq fell at pclk
   edge 4
   MISS ... irq: CTRL with IRQ_EN clear at phase 0: reg_irq still high at the pclk edge at which reg_ack rose for
   the write of 00000000 to CTRL, ... (9.1 ns)

``make metal-irq-netlist`` passes the checks on the changed netlist at both periods, and sign-off's gatesim runs the
whole bench on it. ``make metal-mutants`` kills all eight mutants of the patched lines: the acknowledge synchronizer
at two stages, the third stage on the interrupt synchronizer, ``regs_irq`` without the next ``DONE`` or the next
``IRQ_EN`` (killed only at 9.1 ns), from the next values alone (a rise one cycle early), a clearing write that wins
over the run's end, and a refused ``CTRL`` or ``START`` write that changes ``IRQ_EN`` or ``DONE``. Sign-off's own
mutant draw catches 29 of 30 and 20 of 20 with the bank mask checker (96.7% and 100%), and 90% and 95% by the
testbench alone, as in release 1.3, with survivor 18 proved.

Proof
-----

``make metal-formal`` proves the order on ``pka_port`` and ``pka_regs`` (``tests/formal/irq``). One formal clock
drives both domains through free enables, so their edges come in any order and either clock may stop. Each
synchronizer's first stage takes its input either at the edge or one edge late, independently of the others, and
the reset synchronizers may release one edge late. ``rst_n`` and ``prst_n`` are free within the specification's
minimum lengths, the host follows the four-phase rules and the engine's inputs are free. An observer follows each
transfer inside ``pka_regs``. The two proofs are unbounded (abc pdr). ``metal_reach`` asks for a trace in which
``reg_irq`` falls on the edge at which ``reg_ack`` rises, and the planted faults are a refused ``START`` that clears
``DONE`` and holding registers sampled on the raw request.

.. code-block:: text

   irq: metal_order PASS in 12s, as expected
   irq: metal_refused PASS in 29s, as expected
   irq: metal_reach FAIL in 4s, as expected
   irq:   failed assertion irq_harness.irq_falls_at_ack at irq_harness.sv:319.13-319.107 step 53
   irq: release13 FAIL in 3s, as expected
   irq:   failed assertion irq_harness.irq_order at irq_harness.sv:300.13-300.42 step 51
   irq: planted_refused FAIL in 3s, as expected
   irq:   failed assertion irq_harness.refused_irq at irq_harness.sv:303.13-303.92 step 57
   irq: planted_holding FAIL in 2s, as expected
   irq:   failed assertion irq_harness.holding_stable at irq_harness.sv:311.13-311.71 step 11
   irq: 6 passed, 0 failed

The release 1.3 counterexample is a run that ends one ``clk`` edge before a ``CTRL`` write clears ``IRQ_EN``:
``regs_irq`` rises on the edge that executes the write and falls one edge later, so ``reg_ack`` rises while
``reg_irq`` is high. The ``metal_reach`` task shows that release 1.4's margin is zero edges when the acknowledge
resolves early and the interrupt late, as the specification says. With each half of the change alone (two
acknowledge stages with the new ``regs_irq``, or three with the old one) the order assertion also fails, which was
run once and is not in the runner.

The proof needs the minimum reset lengths. With resets of any length it fails on release 1.4 too: a port reset
too short for the ``clk`` domain to see lets a cut transfer's stale acknowledge complete the next request. It checks
the acknowledge edge only, and the refused-write rule only for transfers with no reset in them or the one before.

Not checked
-----------

The simulator never resolves a synchronizer late, so the bench holds the order with one edge of margin and a second
clock period, and the proof holds it with a modelled late first stage, not a metastable one. No ATPG is run, so the longer chain 7 is shifted but no pattern set is
regenerated. The DRC density rules, glitch power and the typical corner's models remain unchecked, as in release
1.3.

Release run
-----------

A clean checkout of commit e3dfe63 with an empty build folder ran ``make signoff THREADS=8``, which rebuilt release
1.1's layout and views, the scrub ECO from it, the spare ECO from that and the metal-only change from that, the own
checks of all four with their self-tests, the interrupt checks on release 1.3's RTL and on the changed netlist, the
mutants of the patched lines, the mask list and its self-test, the order proof, the mutant proofs and the
equivalence proofs, and then ran the four sign-off configurations, in 115 minutes (the first 25 of them beside a
CI run). Then ``signoff run signoff/pka_metal.toml --release -j 8`` ran on the same build.

.. code-block:: text

   make signoff, signoff/pka.toml:        SIGNOFF PASS pka: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff, signoff/pka_eco.toml:    SIGNOFF PASS pka_eco: 31 passed; not applicable: rebuilt, levels, faults
   make signoff, signoff/pka_spare.toml:  SIGNOFF PASS pka_spare: 31 passed; not applicable: rebuilt, levels, faults
   make signoff, signoff/pka_metal.toml:  SIGNOFF PASS pka_metal: 31 passed; not applicable: rebuilt, levels, faults
   signoff/pka_metal.toml --release:      SIGNOFF PASS pka_metal: 31 passed; not applicable: rebuilt, levels, faults
   metal own checks and their self-tests: pass
   metal-irq-netlist:                     pass on the changed netlist at 7.3 ns and 9.1 ns
   metal-mutants:                         pass, 8 mutants killed
   metal-masks:                           PASS, 8 stream layers differ, all allowed
   metal-formal:                          irq: 6 passed, 0 failed

At ``--release`` the mutant check runs the testbench alone, and its figures are 90% and 95% with survivors 18,
20, 23 and 96, as in release 1.3. The record check compared every figure with ``runs/signoff.csv`` (``record 16 of
16 items passed``) for all four configurations, and the metal configuration's figures equal run 15's. The clean checkout's routed DEFs equal those
of this run byte for byte: release 1.1's with MD5 55c28b17848384019ed5a8cc381525d3, release 1.2's with
98911da178439a672a4144c6f23978be, release 1.3's with 39a41c1a7e2b451713bed50b8dccb909 and release 1.4's with
769e6e17b588c0c73c5b3429953f18cd. Nothing was pending: ``signoff/pending`` and ``tb/pending`` do not exist.

