First synthesis and the lane count
==================================

Run: ``make synth`` on the RTL as it stood just before commit 9586933, slow
corner (1.08 V, 125 C), functional constraints, LANES = 4, every register
kept. The worst paths below come from the same script run on commit 9586933
itself.

The whole design synthesized to 25,833 standard cells and the six SRAMs,
with 4,151 registers and 968,535 um2 of area, of which the SRAMs take
559,083 um2. The count is below the planned 30,000 cells, and a private
synthesis at LANES = 2 gave about 19,700 cells, further from the plan. So
LANES = 4 stays, as the review's finding R4 asks, and the throughput limit
of 9,700 cycles per exponent bit applies unchanged.

.. list-table:: Cells by unit against the plan's estimates
   :header-rows: 1

   * - Unit
     - Cells
     - Estimate
   * - ``pka_lane`` (each of four)
     - 3,049 to 3,133
     - 3,500
   * - ``pka_quotient``
     - 96
     - 250
   * - ``pka_datapath``
     - 2,270
     - 2,000
   * - ``pka_bank`` (each of six, without its SRAM)
     - 1,094 to 1,397
     - 750
   * - ``pka_mask``
     - 140
     - 300
   * - ``pka_sequencer``
     - 754
     - 1,500
   * - ``pka_regs`` and ``pka_port``
     - 1,387
     - 1,500

The banks are larger than planned because each holds its current and next
masks, the unmask register and the re-encoding XOR for 64 bits.

Worst paths at 7.30 ns (report_checks, ideal clocks, late derate 1.10):

.. list-table::
   :header-rows: 1

   * - Group
     - Worst path
     - Slack (ns)
   * - Lane multipliers
     - ``g_lane[1]`` ``m_operand[11]`` to ``qm_high[23]``
     - -0.964
   * - Quotient loop, out
     - ``u_quotient/q_digit[0]`` to ``g_lane[2]`` ``qm_high[23]``
     - -0.682
   * - Bank address
     - ``u_sequencer/words[0]`` to ``u_bank_k/sram_address[0]``
     - -0.962
   * - SRAM read
     - ``u_bank_l1`` A_CLK to ``read_data[56]``
     - +0.579

Total negative slack was -40.37 ns. The multipliers resolved each 16x8
product with a carry-propagate adder inside the cycle, and the K bank's pass
address was computed from the run size in about 30 logic levels. Run 02
records the fix.
