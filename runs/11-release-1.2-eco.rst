Release 1.2, the scrub as an ECO
================================

Run: the ECO chain from release 1.1's routed database (``make eco-gds``,
``make eco-views``, ``make eco-equivalence``), then ``signoff run
signoff/pka_eco.toml --record -j 8`` on the files of commit 7630687.
Release 1.1's layout was rebuilt by ``make gds`` first. Its routed DEF is
byte for byte that of a clean checkout of release 1.1 (commit 934b941), both
with MD5 55c28b17848384019ed5a8cc381525d3.

Cause
-----

A pass re-encodes only the live words of each bank, so every other word of K
and X stays under the mask with which it was written. After a run such a word
reads back XORed with that mask and the current one (review row V1). The
ECO's testbench on release 1.1's RTL shows it in its ``erase`` run, with the
random words of the testbench's own source:

.. code-block:: text

   MISS at 125648.6 ns, clk cycle 17212: case 2 w=4 explen=24 over unwritten words: M word 12, read 1 of 4
        from WINDEX 12 after DONE: WDATA reads bffeab1e, expected 00000000
   MISS ... M word 13, read 2 of 4 from WINDEX 12 after DONE: WDATA reads fd6e45f9, expected 00000000
   MISS ... M word 14, read 3 of 4 from WINDEX 12 after DONE: WDATA reads bffeab1e, expected 00000000
   MISS ... M word 15, read 4 of 4 from WINDEX 12 after DONE: WDATA reads fd6e45f9, expected 00000000
   BENCH FAIL

On the patched RTL every one of these reads returns 0, the erase check's new
case prints ``erase: pass after a run, M words 12 to 15 and x word 20 read 0
and the result is right``, and on release 1.1 it stops with ``erase: FAIL
after a run, 5 of 5 reads of unwritten words returned nonzero``.

Fix
---

The RTL patch (``eco/rtl.patch``, 29 lines added and 7 changed in ``pka_sequencer``) adds the
scrub: a tenth state after the final subtraction, 256 cycles long, in which
the sequencer writes zero under the current mask to every K and X address but
the live words (specification, section Scrub after a run). No flop is added.

Comparing the synthesis of the patched RTL with release 1.1's, register by
register, gave 166 endpoints whose fan-in cone changed:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
   * - Sequencer ``state`` (3 of 4 bits), ``counter`` (9), ``eng_busy``, ``eng_done``
     - 14
   * - K and X pin registers: ``sram_address`` (8 each), ``sram_enable``, ``sram_write``
     - 20
   * - K and X write data, ``sram_write_data`` (64 each)
     - 128
   * - K and X pin and write-data clock gate enables
     - 4

The patch writer reached all 166 through the layout's own cells: in three
rounds it replaced 89 nets of release 1.1's cones on 104 input pins, so the
layout's write-data and address paths stayed, and only the changed control is
new. It added 394 cells (85 inverters, 82 o21ai, 67 a221oi and smaller counts
of 17 other gates). Every reuse of a layout net
and every rewired input was proved equal by an SMT solver before it was
taken, and the patched netlist was proved equal to the changed synthesis,
register by register, before placement.

The ECO stage then removed 345 cells that drove nothing (250 in the X bank,
38 in K, 45 in the sequencer, 11 buffers and one gate at the top level),
placed the new cells at the centre of their pins with every start cell locked,
gave
71 nets of start cells whose new loads lie over 200 um away a buffer beside
their driver, and repaired slew, load, setup and hold on the new nets alone.
The repair on the routed wires (eco/fix.tcl) added 8 more buffers and 15 hold
cells. The layout tool timed the routed ECO 0.28 ns better than sign-off in a
dry run, so the ECO's repairs keep 0.35 ns of setup in hand.

.. image:: ../doc/layout_eco.png
   :alt: The ECO layout with its 852 added cells highlighted

The added cells lie in band B beside the sequencer and the K and X banks.

Results
-------

``signoff run signoff/pka_eco.toml --record``: ``SIGNOFF PASS pka_eco: 30
passed; not applicable: rebuilt, levels, faults, record``. The frozen check
against release 1.1's routed DEF:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         ports, pins, pin_order, outline, clock_tree: 0 changes
         placement: 0 changes besides the 345 listed removals (frozen.except)
         cells_added 852, cells_removed 345, cells_resized 0, cells_moved 0, nets_rerouted 2133

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 10)
     - Release 1.2 (this run)
     - Target
   * - Setup slack, worst
     - +1.372 ns
     - +0.544 ns (``counter[1]`` to K's ``sram_write_data[14]``)
     - >= 0
   * - Hold slack, worst
     - +0.059 ns
     - +0.059 ns (``reg_addr[5]`` into the port, fast corner)
     - >= 0
   * - Worst data slew, slow
     - 0.441 ns
     - 0.446 ns
     - <= 0.5 ns
   * - Power, workload run
     - 46.68 mW
     - 46.60 mW
     - <= 56.0 mW
   * - Static IR drop, VDD / VSS
     - 0.058% / not recorded
     - 0.057% (0.69 mV) / 0.044%
     - <= 1%
   * - DRC markers, kit deck
     - 0
     - 0
     - 0
   * - Antenna violations
     - 0
     - 0
     - 0
   * - Router violations
     - 0
     - 0
     - 0
   * - Cell area
     - 557,743 um2
     - 562,537 um2
     -
   * - Wire length
     - 2,091,770 um
     - 2,171,542 um
     -
   * - Cells added / removed / rerouted nets
     -
     - 852 / 345 / 2,133
     - <= 1,000 / <= 500 / <= 3,000
   * - Start cells moved or resized
     -
     - 0 / 0
     - 0 / 0
   * - Cycles per exponent bit
     - 9,649
     - 9,648
     - <= 9,700

The per-bit figure moved by one cycle of crossing jitter between the two
measured runs, as the run length grew by 256 cycles at both. The patched
netlist of the routed layout is equivalent to the patched RTL
(``make eco-equivalence``, mode replace, scan enable held low). The ECO's own
checks pass on the patched RTL and layout: scan shift through all eight
chains, reset unknowns, the bank access traces and the clock-gate enable
traces in pairs of equal exponent length (so the scrub's accesses are the
same for every exponent of a length), the clock report, TopMetal2 spacing,
the erase and mask checks, and the reads after a run. The comparison with
release 1.0's ports is left out, because the scrub changes the run length and
the reads after a run by design.

Coverage is 99.7% of lines and 99.2% of branches. The mutants bar passes at
90% and 95%. The survivors are the same mutants as release 1.1's, renumbered
by the new draw: 18 (``step[2]`` stuck in the pass limit, proved unable to
reach a port on the patched sequencer by ``make eco-mutant-proofs`` with the
miter of release 1.1's mutant 17), 20, 23 and 96 (each weakens one bank's
mask; the own mask check kills them, but only the ECO's testbench counts at
sign-off).

Hand-off
--------

``make eco-views`` writes release 1.2's views into ``build/eco/views``, and
their checks pass. The abstract equals release 1.1's but for the antenna data
of ``scan_in[0]``, whose net the router rerouted beside the patch on Metal5.
Integration takes the GDS, netlist, SPEF, Liberty and that LEF anew, as the
integration notes say.

The clock tree is release 1.1's, and the frozen check finds its cells,
places and sinks unchanged. Its skew grew from 0.193 to 0.215 ns, because the
router moved some clock wires beside the patch.

Not checked: the scrub at L = 2 at the ports (only the clock-gate trace pairs
run at L = 2), an abort in the scrub's last cycle, the scrub writes' masking
in the erase check (it watches the erase), the DRC density rules, glitch
power and the typical corner's models.

Release run
-----------

A clean checkout of commit 10f7131 with an empty build folder ran ``make
signoff THREADS=8``, which rebuilt release 1.1's layout and views, the ECO
from it, both sets of own checks with their self-tests, the mutant proofs of
both releases and the equivalence proof, and then ran both sign-off
configurations, in 48 minutes. Beside it, ``signoff run signoff/pka_eco.toml
--release -j 6`` ran on the same build.

.. code-block:: text

   make signoff, signoff/pka.toml:      SIGNOFF PASS pka: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff, signoff/pka_eco.toml:  SIGNOFF PASS pka_eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff/pka_eco.toml --release:      SIGNOFF PASS pka_eco: 31 passed; not applicable: rebuilt, levels, faults
   eco own checks:                      eco own checks: pass
   eco own checks selftest:             eco own checks selftest: pass
   eco mutant proof:                    eco: 1 passed, 0 failed
   eco equivalence:                     Verdict: EQUIVALENT (exit 0), mode replace, scan_en = 0
   eco views:                           func and shift models passed every check; the abstract matches the stream

The record check compared every figure with ``runs/signoff.csv`` (``record
16 of 16 items passed``) for both configurations. The clean checkout's routed
DEFs equal those of this run byte for byte: release 1.1's with MD5
55c28b17848384019ed5a8cc381525d3 and release 1.2's with MD5
98911da178439a672a4144c6f23978be. Nothing was pending: ``signoff/pending``
and ``tb/pending`` do not exist.

