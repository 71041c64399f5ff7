Carry-save products and registered pass addresses
=================================================

Run: ``make synth`` on the RTL of commit 758f3f7, same script and settings
as run 01.

Three changes answered the paths of run 01. The lane products now leave a
tree of 3:2 compressors as a sum row and a carry row, registered without a
carry-propagate adder, because the next stage is a compressor anyway. The
quotient register and the A digit have one equal copy per lane, which cuts
each copy's load to one multiplier. The K bank's pass addresses come from
registers stepped one request ahead, so the SRAM address pins see flops and
a few selects. The word resolution and the final subtraction use byte-wide
carry-select adders, because a plain adder was sometimes built as a ripple
chain. Function and every cycle count are unchanged: the private harness
matched all 48 vector cases with cycle counts equal to the model's.

.. list-table:: Worst slack at 7.30 ns (ns)
   :header-rows: 1

   * - Group
     - Commit 9586933
     - Commit 758f3f7
   * - Lane multipliers
     - -0.964
     - +1.471
   * - Quotient loop, out
     - -0.682
     - +1.517
   * - Quotient loop, in
     - +0.778
     - +0.763
   * - Bank address
     - -0.962
     - +1.087
   * - SRAM read
     - +0.579
     - +0.570
   * - Datapath
     - +0.857
     - +0.569
   * - Whole design
     - -0.964
     - +0.569

Cells rose from 25,340 (commit 9586933) to 28,534 (plus the six SRAMs),
registers from 3,971 to 4,262, and area from 956,811 to 998,635 um2. The
design is still below the planned 30,000 cells.
