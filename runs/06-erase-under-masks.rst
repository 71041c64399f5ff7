Erase under the masks, first layout
===================================

Run: ``make gds`` and ``signoff run signoff/pka.toml`` on the RTL of commit
cc4bf4c, in which the erase after ``rst_n`` and ``ABORT`` writes each bank's
current mask (zero under that mask) after the new masks are committed
(review row T1). The flow was that of commit 4e79aac, and the outline stayed
frozen. The testbench was being changed during this run, so its bench,
coverage and mutants results are not used here. Run 07 repeats all of them.

The run ends with ``SIGNOFF FAIL pka: 28 passed; failed: electrical,
record``.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
         u_bank_p0/u_sram/u_macro/A_DOUT[34] 67.94 fF (at most 64),
         u_bank_p1/u_sram/u_macro/A_DOUT[37] 66.67 fF (at most 64)
   FAIL  record       15 of 16 items passed
         fail wire_length_um: 2.1098e+06, recorded as 2.1931e+06 (within 4.39e+04)

The record check compares the figures with those of run 05, and the new RTL
gave a new layout, so a changed wire length was expected. It is written anew
by run 07.

The capacitance misses are a fault of the flow. The layout's own timing
report gave every SRAM data output a load limit of 0.000 pF, and the repair
after global routing reported all 384 SRAM outputs as still over their limit
and left them. The flow read the SRAM's Liberty from the open flow's platform
copy, which writes ``max_capacitance : "6.4e-14"`` (farads, quoted) where the
kit's own file writes ``0.064`` (pF). The layout tool read the quoted value as
zero, so no SRAM output was ever buffered for its load, while sign-off read
64 fF. Run 05 passed only because its longest SRAM output wires were a little
shorter.

The fix, in run 07, is to read the SRAM's Liberty from the kit at both
corners, and to keep 10% of each capacitance limit in hand in the repair
after global routing, because extraction after routing can give a net more
load than the global routes do.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - Cells after synthesis
     - 28,534
     - 28,738
   * - Setup slack, worst
     - +0.581 ns
     - +0.459 ns
   * - Hold slack, worst
     - +0.073 ns
     - +0.052 ns
   * - SRAM outputs over 64 fF
     - 0
     - 3 (67.94 fF worst, slow)
   * - Wire length
     - 2,193,106 um
     - 2,109,800 um
   * - Cell area
     - 558,008 um2
     - 560,660 um2
