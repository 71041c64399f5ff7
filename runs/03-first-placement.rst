First placement on the designed floorplan
=========================================

Run: ``make place check-layout`` on the netlist of run 02 (commit 598b062),
four threads, slow corner, ``func`` constraints, ideal clocks.

The die is 1,820.64 x 1,137.78 um (1.600:1) with a core of 1,806.24 x
1,122.66 um. It is sized from the synthesized 439,552 um2 of cells, plus
61,849 um2 for the scan flops and 15% for the tree and repair, and the
559,083 um2 of the six SRAMs, at 56%. The SRAMs stand in two columns of three,
flush with the core's west and east edges, with a central channel of
237.28 um, band A of 566 um and band B of 200.34 um. All 4,260 flops were
swapped for scan flops and stitched into seven chains of 596 or 597 on
``clk`` and one of 85 on ``pclk``. Every stage together takes about 10 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization at placement
     - 53.6% (before the tree and repair)
   * - Setup, worst
     - +0.354 ns (``u_sequencer/cycle_last[0]`` to ``u_bank_p0/sram_enable``)
   * - Setup, TNS
     - 0
   * - Hold, worst (before the tree and hold repair)
     - -0.692 ns, TNS -154 ns, on the K bank's SRAM data inputs
   * - Layout check
     - 29 of 29 rules pass; fails on a case with one SRAM turned
   * - Early sign-off on the placed DEF
     - PARTIAL: lock, constrained, sdc and exceptions pass

The second-worst path, ``u_sequencer/step[1]`` to
``u_bank_l0/sram_write_data[12]``, has +0.452 ns, and the SRAM read paths
follow. The hold misses are the SRAM inputs' long hold times (about 0.99 ns
at the slow corner), which the clock-tree stage must repair with the SRAM
clocks early against the register tree and delay cells.

A trial global route of this placement, outside the flow, used 26% of the
tracks with 31 overflowing tracks on 20 edges, the worst at the channel's
mouth above the P row (95%). Routing was not run.

Not checked here: the clock trees, hold at the fast corner, extraction, and
the electrical limits. The SRAM's Liberty gives its read-data outputs a
maximum capacitance of 6.4e-14 pF, which every wire exceeds, so the
electrical check will need those pins listed with a reason and a limit set
in the constraints.
