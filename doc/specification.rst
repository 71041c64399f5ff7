Honeyeater-PKA specification
============================

Honeyeater-PKA is the public-key engine of a secure element for payment and
identity cards. It computes x\ :sup:`e` mod M for RSA with moduli of 256 to
2,048 bits and exponents of up to 2,112 bits, which leaves room for an
exponent that the firmware has blinded. The result is fully reduced and
bit-exact against the reference model. The block is one flat hard macro
``pka`` in IHP SG13G2, with six 256x64 single-port SRAMs and about 30,000
standard cells, and its engine runs at 137 MHz.

Every exponent bit costs the same cycles and the same sequence of SRAM
accesses, and every word held in an SRAM is masked with a random value that
changes between multiplications. How you load operands and read results is
described in the Honeyeater-PKA interface, and this specification covers what
happens inside.

Arithmetic
----------

The engine works on 16-bit digits. You program the modulus length as w
64-bit words, from 4 to 32, and a shorter modulus is padded with zeros. The
engine works on s = 4w+2 digits, which is 130 at 2,048 bits, with
R = 2\ :sup:`16s`. Every operand in an SRAM has s digits and occupies w+1
words.

The firmware loads the odd modulus M, m' = -M\ :sup:`-1` mod 2\ :sup:`16`,
the pre-scaled modulus M~ = m'·M and the Montgomery constant
R\ :sup:`2` mod M. A Montgomery product Mont(A, B) is the word-level
recurrence of Perin (2011), section 2.1.1.5 (Multiplicação Modular e o
Algoritmo de Montgomery), taken over M~ with the quotient delay removed, which
is the pre-scaled form of Orup (1995, Simplifying quotient determination in
high-radix modular multiplication):

#. T = 0.
#. For i from 0 to s−1, q\ :sub:`i` = (t\ :sub:`0` + a\ :sub:`i`·b\ :sub:`0`)
   mod 2\ :sup:`16` and T = (T + a\ :sub:`i`·B + q\ :sub:`i`·M~) / 2\ :sup:`16`.

There is no final subtraction inside a product. Because M~ ≡ −1 mod
2\ :sup:`16`, the quotient digit needs no multiplier, and the division is
exact.

The bounds follow from the sizes. M is below 2\ :sup:`64w` and m' below
2\ :sup:`16`, so M~ has at most 4w+1 digits and 4M~ < R. If A and B are both
below 2M~, the product is below (4M~\ :sup:`2` + R·M~)/R < 2M~, so every
product can be fed back as an operand. The following bounds hold for the
steps below:

* every Montgomery product is below 2M~,
* Y ≤ M~+1 after step 3, because R\ :sub:`0`·2\ :sup:`16` < 2M~·2\ :sup:`16` < 2R,
* Z < 2M after step 4, because M~ ≤ (2\ :sup:`16`−1)·M, so
  Y + q·M ≤ 2·(2\ :sup:`16`−1)·M + 1 < 2\ :sup:`17`·M,
* the result is below M after step 5.

MODEXP
------

A MODEXP runs these steps, each product being Mont(A, B) with A broadcast one
digit at a time and B streamed:

#. R\ :sub:`1` = Mont(R\ :sup:`2`, x), with A from the constant bank and B
   from the staging bank, then R\ :sub:`0` = Mont(R\ :sup:`2`, 1), with B a
   constant one. This converts into the Montgomery domain.
#. For each exponent bit b from the top bit, ``EXPLEN`` − 1, down to bit 0,
   R\ :sub:`1−b` = Mont(R\ :sub:`1−b`, R\ :sub:`b`) and then
   R\ :sub:`b` = Mont(R\ :sub:`b`, R\ :sub:`b`). Both products are always
   computed.
#. Y = Mont(R\ :sub:`0`, 2\ :sup:`16`).
#. One reduction step with the plain modulus. One outer iteration forms
   q = (Y\ :sub:`0`·m') mod 2\ :sup:`16` as the quotient unit's usual low
   digit, with a = m', B = Y and no modulus term, and a second gives
   Z = (Y + q·M) / 2\ :sup:`16`, which is x\ :sup:`e` mod M or that plus M.
#. D = Z − M is always computed. Z and D are both written to the staging
   bank, and the result is D when the subtraction does not borrow, else Z.

The ladder keeps R\ :sub:`1` equal to R\ :sub:`0` times x in the Montgomery
domain, so each bit costs one multiplication and one squaring whatever its
value. This removes the pattern that simple power analysis reads from a
square-and-multiply loop (Perin (2011), section 2.2.1, Análise Simples).

The reference model in ``model/pka_model.py`` performs these steps digit by
digit, asserts each bound above, and compares every result with Python's own
modular exponentiation. The test vectors in ``tests/cases`` are generated from
it.

Lanes
-----

The multiplier has L lanes, set by the parameter ``LANES``. A lane contains
two pipelined 16x16 multipliers, one for a\ :sub:`i`·b\ :sub:`j` and one for
q\ :sub:`i`·m~\ :sub:`j`, and a carry-save accumulator. L is 4, so lane k
takes bits 16k+15 to 16k of every 64-bit word, and a word passes the lanes in
one cycle. L must divide the four digits of a word, which leaves L = 2 as the
only alternative, in which a word passes the lanes in two cycles.

The high product halves and carries of lane k go to lane k+1 in the same
cycle through the carry-save array, and never through a carry-propagate
chain. Those of lane L−1 go through a register to lane 0 of the next word.
Each resolved output word is realigned by one digit before it is written, so
word j of T\ :sub:`out` holds digits 4j+1 to 4j+4 of the sum.

The clock period is set by the one-cycle loops of the design:

* the accumulator loop, made of each lane's accumulator and the register from
  lane L−1 back to lane 0,
* the quotient loop, in which the quotient unit resolves lane 0's low
  carry-save pair with a 16-bit adder into the quotient registers, and these
  drive the partial products of every lane's q·m~ multiplier in the next
  cycle,
* the word carry of the resolution of each output word, which the next word
  takes in the following cycle.

The quotient digit is held in one equal register per lane, so that no
register drives the partial products of more than one lane, and every adder
in these loops is built of 8-bit carry-select blocks.

Everything else is pipelined. One outer iteration broadcasts a\ :sub:`i` and
q\ :sub:`i` to all lanes and streams ⌈s/L⌉ words of B, M~ and T\ :sub:`in`
while it writes T\ :sub:`out`. Iteration 0 takes T\ :sub:`in` as zero and
reads no partial-sum bank, because that bank still holds the previous product
under a mask that has since changed.

.. list-table:: Units (cell counts are estimates until the first synthesis)
   :header-rows: 1
   :widths: 22 8 55 15

   * - Module
     - Count
     - Function
     - Cells
   * - ``pka_lane``
     - L
     - Two multipliers and the carry-save accumulator of one digit
     - 3,500 each
   * - ``pka_quotient``
     - 1
     - 16-bit adder into the quotient registers
     - 250
   * - ``pka_datapath``
     - 1
     - Operand select, realignment, final subtraction
     - 2,000
   * - ``pka_bank``
     - 6
     - SRAM addressing, current and next mask, mask XOR on write, unmask XOR
       into the lane input register
     - 750 each
   * - ``pka_mask``
     - 1
     - Random-number port, broadcast of random words to the banks
     - 300
   * - ``pka_sequencer``
     - 1
     - Ladder, multiplication and pass schedule, exponent bits
     - 1,500
   * - ``pka_port``, ``pka_regs``
     - 1
     - Register port, clock crossing, registers and operand window
     - 1,500
   * - ``pka_sram``, ``pka_clock_gate``, ``pka_sync``, ``pka_reset_sync``
     -
     - Wrappers of PDK cells and macros
     -

The total is about 25,000 cells before scan, the clock tree and repair, plus
about 450 hold delay cells on the SRAM inputs and 150 tie cells. L stays 4
unless the first synthesis puts L = 2 nearer 30,000 cells.

Memories
--------

Each bank is one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` macro behind
``pka_sram``, which ties the BIST inputs off, the bit mask to all ones and
``A_DLY`` to 1. Six banks are needed for bandwidth, not capacity, because a
multiplication streams four 64-bit words in every cycle (B, M~ and
T\ :sub:`in` in, T\ :sub:`out` out) and a single-port macro gives one access a
cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 14 46 30

   * - Bank
     - Instance
     - Contents and word addresses
     - Use during a multiplication
   * - K
     - ``u_bank_k``
     - M at 0x00, M~ at 0x40, R\ :sup:`2` mod M at 0x80
     - M~ every cycle, A digits of step 1 in idle cycles
   * - L0
     - ``u_bank_l0``
     - R\ :sub:`0` at 0x00
     - Read every cycle
   * - L1
     - ``u_bank_l1``
     - R\ :sub:`1` at 0x00
     - Read every cycle
   * - P0, P1
     - ``u_bank_p0``, ``u_bank_p1``
     - Partial sums T, ping-pong by cycle parity
     - One read on one bank and one write on the other
   * - X
     - ``u_bank_x``
     - E at 0x00, x at 0x40, Z at 0x80, D at 0xC0
     - B stream of step 1 only

Operands take w+1 words from their base address and the exponent 33. Word j
of T in iteration i lives in bank (j + i·N) mod 2, which is the parity of the
cycle in which it is read. One register stage, switched by the parity of N,
makes the distance from read to write odd against N, so every cycle has one
read on one P bank and one write on the other, across iteration boundaries
too. Each bank wrapper asserts in simulation that it never receives two
requests in one cycle.

Masking and re-encoding
-----------------------

Every word written to an SRAM is XORed with its bank's current 64-bit mask,
and every word read is unmasked by an XOR at the lane input register beside
the macro's pins. This randomizes the data on the SRAM bit lines and the
long buses, in the manner of the masking countermeasures of Laabidi (2010),
section 3.3.3.2 (Randomisation), and Soares (2013), section 3.1 (Métodos por
Mascaramento de Dados). Each bank keeps its current and next mask in its own
``pka_bank``. The mask unit only takes 32-bit random words from the port and
broadcasts them with a bank select, so no 64-bit mask bus crosses the
floorplan.

The six next masks, 12 random words, are filled during each multiplication.
A pass follows every multiplication. It copies the product from the P banks
into its ladder bank and re-encodes every live word of every bank from the
old mask to the new one by an XOR with old ⊕ new, so the plain value never
sits in a register on that path. The live words are R\ :sub:`0`, R\ :sub:`1`,
M and M~, and the exponent, which is read whole in every pass. The sequencer
takes the current exponent word during that read, so no ladder step makes an
extra access. The new masks then become current.

R\ :sup:`2` mod M and x are live only until step 1 ends. The pass after the
first product of step 1 re-encodes R\ :sup:`2` as well, which makes it the
one longer pass of a run. A start consumes R\ :sup:`2` and x, and the
firmware must write both again before the next start.

If the next masks are not complete when a multiplication ends, the engine
waits at the boundary. The wait costs time but does not depend on the
exponent.

Erase after reset and abort
---------------------------

A word written under a mask that a reset has lost would read back XORed with
the old and the new mask, and the zero words of the exponent would give that
value away. After ``rst_n`` and after every abort, the engine therefore
overwrites every word of all six SRAMs and draws every bank's mask anew. Only
then is ``READY`` set, and until then every window access and every start is
refused at once with an error, never held, so the register port stays free for
``STATUS`` and ``ABORT`` even if the random-number source has failed. A reset
or an abort thus loses every operand, and the window staging register is
cleared as well.

Ladder regularity
-----------------

The regularity of the ladder is physical. L0 and L1 are read at the same
address in every cycle in which either is read, and written in the same
cycles. The exponent bit drives only the operand selects (B from R\ :sub:`b`,
A from R\ :sub:`1−b` or R\ :sub:`b`) and which bank takes the product.
R\ :sub:`0` always lives in L0 and R\ :sub:`1` in L1. Every pass of the ladder
has the same length, and the exponent words are fetched in the pass, so bit
64k costs no more than any other bit. Steps 1, 3, 4 and 5 take the same
cycles for every operand value, because the final subtraction is always
computed.

Pipeline and bank schedule
--------------------------

The pipeline stage by stage, with N\ :sub:`min` derived from it, and the
access of every bank in every cycle of an iteration and of a pass follow in
this section.

Throughput
----------

An outer iteration lasts N = max(⌈s/L⌉ + 3, N\ :sub:`min`) cycles, where
N\ :sub:`min` = 11 is the round trip of a T word from its bank through the
pipeline and back. The bound matters at small moduli. At w = 4, s = 18 and
⌈s/L⌉ + 3 = 8, so word 0 of the next T would be read before it is written,
and N\ :sub:`min` sets the iteration instead.

A multiplication takes s·N cycles, one cycle to start and the drain of the
pipeline, and each multiplication of steps 1 and 2 is followed by a pass. Per
exponent bit there are two multiplications and two passes. At 2,048 bits with
L = 4 this gives:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Cycles
   * - s
     - 130 digits
   * - N = max(⌈130/4⌉ + 3, 11)
     - 36
   * - One multiplication, 1 + s·N + a drain of 8
     - 4,689
   * - One pass, 2·2(w+1) + 3
     - 135
   * - One exponent bit, two of each
     - 9,648
   * - The specification's limit per bit
     - 9,700

The pipeline figures are derived in the section Pipeline and bank schedule,
and the cycle model of the reference model reproduces them. The testbench's
workload run measures the per-bit figure at the ports, as the difference
between two 2,048-bit runs whose exponent lengths differ, divided by that
difference, with ``rng_valid`` held high so that no wait for random words is
counted. The sign-off bench run on the RTL measured 9,649 cycles per bit,
which includes the jitter of the clock crossing at the two runs' ends. A 2,112-bit exponent at 2,048 bits takes 20,391,132 cycles by the
model, or 149 ms at 137 MHz. The limit holds for L = 4. At L = 2, N is 68 at
2,048 bits and a bit takes 17,968 cycles, so the limit would follow L.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 7.30 ns (137 MHz)
     - Lanes, banks, sequencer, masks, random-number port, registers
   * - ``pclk``
     - 20.0 ns (50 MHz)
     - Register port only, asynchronous to ``clk``

The period of ``clk`` is the shortest that the chip's jittered clock
generator produces. Timing closes at the slow corner (1.08 V, 125 °C) with
5 % OCV, and hold closes at the fast corner as well. The uncertainty is
0.22 ns for setup and 50 ps for hold.

There are two modes. In ``func`` both clocks run at their own periods. In
``shift`` both clock pins are driven at 25 MHz (40 ns). Every flop is a scan
flop, and the eight scan chains keep to one clock each, seven on ``clk`` and
one on ``pclk``. The clock gates are ``sg13g2_slgcp_1`` cells behind
``pka_clock_gate``, and ``scan_en`` drives their test enable, so every gated
flop shifts. ``scan_mode`` routes the reset pins around the reset
synchronizers.

Each reset is asserted asynchronously and released through
``pka_reset_sync`` in its own domain. Its copy in the other domain is
synchronized on assertion and on release alike and is used there as a
synchronous clear. The copy of ``prst_n`` on ``clk`` clears the request
synchronizer and the sampling of the register port, and the copy of
``rst_n`` on ``pclk`` clears the acknowledge synchronizer and holds
``reg_ack`` low. An asynchronous clear from the other domain could release in
the middle of a transfer and corrupt the running domain, which is why neither
copy is used that way.

Clocks and resets
-----------------

The two clocks, the handshake of the register port with its cycle costs, what
each reset alone does, each reset's minimum length and the outcome of a
transfer that a reset cuts follow in this section.

Floorplan
---------

The outline is a rectangle of 1.6:1 at 56 % utilization, counting cells and
macros over the core. It is set from the placed area at RTL freeze and never
grows. All ports and both clocks are on the south edge, which faces the CPU
subsystem.

.. code-block:: text

    +------------------------------------------------------------------+
    | L0 (pins down)                         L1 (pins down)             |
    |   band A: lanes, quotient unit, datapath, sequencer,              |
    |           L and P bank registers along the pin edges              |
    | P0 (pins up)            channel        P1 (pins up)               |
    |   band B: K and X bank registers, mask unit, register port        |
    | K (pins up)             ports          X (pins up)                |
    +-------------------------- south edge -----------------------------+

The six SRAMs stand in two columns of three, flush with the west and east
core edges, and every pin edge faces a logic band. L0 and L1 are placed
unrotated (R0) with their pins facing down, and the other four are mirrored
(MX) with their pins facing up. The macros block Metal1 to
Metal4 and only TopMetal1 runs upright above them, so nothing is routed
upright across an SRAM. Band A holds the lanes between the ladder and
partial-sum banks. Band B holds the low-rate logic, including the mask
registers of K and X. The M~ stream and the staging traffic reach band A
through the central channel, and the pins sit at the channel's foot.

The sizes follow from the macros and the bands:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - SRAM macro
     - 784.48 x 118.78 um, 0.093 mm\ :sup:`2`
   * - Six macros
     - 0.559 mm\ :sup:`2`
   * - Core height, three macro rows plus band A (530 um) and band B (200 um)
     - 1,086 um, about 1,090 um
   * - Die height with a 30 um margin from core to die on each side
     - about 1,150 um
   * - Die width at 1.6:1
     - about 1,840 um, so the die is about 2.1 mm\ :sup:`2`
   * - Core width
     - about 1,780 um
   * - Central channel, 1,780 − 2 x 784.48
     - about 210 um
   * - Channel tracks on Metal2 and Metal4 at 0.48 um pitch
     - about 870
   * - Cell area at 56 % of a 1.94 mm\ :sup:`2` core, less the macros
     - 0.53 mm\ :sup:`2`, about 17.6 um\ :sup:`2` a cell at 30,000 cells
   * - 132 pins at 0.96 um, alternating on Metal2 and Metal4
     - about 127 um of the channel's foot

The first layout run on the synthesized netlist derived a smaller outline from
the placed area, 1,778.40 x 1,111.32 um with a core of 1,759.20 x 1,096.20 um,
which leaves a channel of 190.24 um, band A 539.5 um tall and band B
200.34 um. The figures in the table are the starting point, and the layout
flow's settings hold the outline in use.

The SRAM access time is 5.15 ns at the slow corner by the PDK's Liberty,
which leaves about 1.9 ns of the 7.08 ns budget after uncertainty. Each
bank's lane input registers (unmask XOR, then flop) therefore sit along its
pin edge, and a full cycle carries the word on to the lanes. Each quotient
register sits beside its lane.

Clock tree
----------

The SRAM clocks are placed about 0.3 ns early against the register tree. This
helps the read path, and it helps the hold times of the SRAM inputs, which
the PDK's Liberty gives as up to about 0.6 ns at the fast corner and over
1 ns at the slow corner, depending on slew.

Each bit of a quotient register drives the 16 partial products of its own
lane's q·m~ multiplier, which is 64 loads a bit across the four copies. Each
bit is buffered as a balanced tree with a fanout of 8 at most, which is IHP's
limit, so one level of two buffers serves the 16 loads of a copy.

Power grid
----------

Metal1 carries the rails of the standard-cell rows. Metal5 straps run
horizontally and cross each SRAM's Metal4 supply pins, and TopMetal1 straps
run vertically over the whole block and are its supply pins. Signals route on
Metal1 to Metal5, and nothing is drawn on TopMetal2, which belongs to the
chip grid. The static IR drop limit is 3 % per rail. It is the block's own
share, measured from its TopMetal1 pins at the crossings with the chip's
TopMetal2 grid, and the integration notes state the grid that is assumed.
