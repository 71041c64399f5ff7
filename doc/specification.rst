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
q\ :sub:`i`·m~\ :sub:`j`, and a carry-save accumulator. L is 4 by default,
so lane k takes bits 16k+15 to 16k of every 64-bit word, and a word passes the
lanes in one cycle. L must divide the four digits of a word, and the only
other value that the RTL builds is L = 2, in which a word passes the lanes in
two cycles.

The high product halves and carries of lane k go to lane k+1 in the same
cycle through the carry-save array, and never through a carry-propagate
chain. Those of lane L−1 go through a register to lane 0 of the next word.
Each resolved output word is realigned by one digit before it is written, so
word j of T\ :sub:`out` holds digits 4j+1 to 4j+4 of the sum.

One outer iteration gives a\ :sub:`i` and q\ :sub:`i` to every lane and
streams ⌈s/L⌉ words of B, M~ and T\ :sub:`in`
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
about 150 tie cells. Hold repair adds 600 to 800 delay cells, most of them on
the SRAM inputs, as run 09 gives by class. ``LANES``
is 4 by default, and the RTL builds L = 2 as well, as the section Two lanes
describes.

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

Operands take w+1 words from their base address and the exponent 33. The
P banks alternate by the parity of the word and the iteration, so that one
read and one write can meet in a cycle, as the section Partial-sum banks
derives.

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

The six next masks, 12 random words, are filled during each multiplication. A
pass follows every multiplication of steps 1 and 2. It copies the product from
the P banks into its ladder bank and re-encodes every live word of every bank
from the old mask to the new one by an XOR with old ⊕ new, so the plain value
never sits in a register on that path. The live words are R\ :sub:`0`,
R\ :sub:`1`, M and M~, and the exponent, which is read whole in every pass.
The sequencer takes the current exponent word during that read, so no ladder
step makes an extra access. The new masks then become current.

R\ :sup:`2` mod M and x are live only until step 1 ends. The pass after the
first product of step 1 re-encodes R\ :sup:`2` as well, which makes it the
one longer pass of a run. A start consumes R\ :sup:`2` and x, and the
firmware must write both again before the next start. In release 1.2 the scrub
at the end of the run overwrites both with zero.

Erase after reset and abort
---------------------------

A word written under a mask that a reset has lost would read back XORed with
the old and the new mask, and the zero words of the exponent would give that
value away. After ``rst_n`` and after every abort, the engine therefore draws
every bank's mask anew and then overwrites every word of all six SRAMs with
zero stored under the new mask, so that the erase, like every other write,
puts no unmasked word into an SRAM. A word that has not been written since the
erase reads back as zero. Only then is ``READY`` set, and until then every
window access and every start is refused at once with an error, never held, so
the register port stays free for ``STATUS`` and ``ABORT`` even if the
random-number source has failed. A reset or an abort thus loses every operand,
and the window staging register is cleared as well.

After the engine reset is released, and in the cycle after an accepted abort, the sequencer spends 16 cycles letting
the pipeline empty while the mask unit draws 12 new random words. It then waits until all 12 have come, commits them as
every bank's current mask in that cycle, and spends the next 256 cycles writing the bank's current mask, which is zero
under that mask, to every address of all six banks in parallel. Counted from edge B, the edge at which the engine
leaves reset or the edge after the one at which the register block executes the ``ABORT``, ``eng_ready`` rises at edge
max(B + 273, W + 258), where W is the edge that takes the twelfth random word after B. ``READY`` is ``eng_ready``
itself, so a ``STATUS`` read executed at the next edge shows it.
An abort clears ``eng_busy`` at the next edge, and the sequencer presents no request of the run after that edge. Writes
still in the datapath reach only the P banks and X during the 16 cycles, and the erase then overwrites them. The commit
restarts the mask draw, so the masks of the first pass are drawn during the erase.

Scrub after a run
-----------------

A pass re-encodes only the live words, so every other word of K and X stays under the mask with which it was
written. After a run such a word would read back XORed with that mask and the current one, and R\ :sup:`2` and x,
which the firmware knows, would give away the XOR of two masks of their bank. From release 1.2 the engine therefore
ends every run with a scrub. It overwrites every word of K and X that the run leaves dead with zero stored under the
bank's current mask, as the erase does, and only then sets ``DONE``.

The scrub follows step 5 and takes exactly 256 cycles. In its cycle c, for c = 0 to 255, the sequencer presents the
erase's write at address c to K unless c is a live word of K, and to X unless c is a live word of X. A live word is
skipped, with no access in that cycle.

.. list-table:: Words kept by the scrub, w as sampled at ``START``
   :header-rows: 1
   :widths: 12 40 48

   * - Bank
     - Kept
     - Overwritten
   * - K
     - M at 0x00 to 0x00 + w, M~ at 0x40 to 0x40 + w
     - M and M~ above word w, R\ :sup:`2` at 0x80, and 0xC0 to 0xFF
   * - X
     - E at 0x00 to 0x20, Z at 0x80 to 0x80 + w, D at 0xC0 to 0xC0 + w
     - E above word 32, x at 0x40, Z and D above word w

The scrub's first cycle follows the cycle of step 5's last write, and its first write comes later still, because the
lowest addresses of both banks are live, so no bank sees two requests in one cycle. No mask is committed during the
scrub, and the mask unit goes on drawing the next masks. ``BUSY`` stays 1, so every access that a run refuses is
refused during the scrub too, and an abort or a reset during it leads to the erase as in any other state. An ``ABORT``
that the register block executes one edge before ``BUSY`` falls wins over the end of the run and leaves ``DONE`` at 0.
One executed at that edge or later leaves ``DONE`` at 1. The access sequence of the scrub depends only on w, and the
run grows by 256 cycles whatever the operands. The L and P banks are not scrubbed, because the window cannot read them.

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

The engine is a fixed schedule. The sequencer presents one request to each bank in a cycle at most, and every other unit
follows from tokens that travel with the data. Read every cycle number in this section as the cycle in which the
sequencer presents a request. The bank registers the request at the macro pins one cycle later. Symbols are as above,
with E for ``EXPLEN``, and L is 4 except in the section Two lanes.

Word pipeline
~~~~~~~~~~~~~

One 64-bit word of B, T\ :sub:`in` and M~ enters the lanes in every cycle of an outer iteration. The table follows
word j of iteration i, whose B and T reads are presented in cycle r. The M~ read of the same word is presented in
cycle r + 2, so that its digits reach the lanes together with q\ :sub:`i`.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Cycle
     - Unit
     - Work
   * - r
     - ``pka_sequencer``
     - Presents the reads of B and T word j and sends the word's token into the datapath.
   * - r + 1
     - ``pka_bank``
     - Address and enables at the macro pins.
   * - r + 2
     - SRAM
     - Read access (about 5.15 ns at the slow corner).
   * - r + 3
     - ``pka_bank``, ``pka_datapath``
     - Lane input register holds the unmasked word. The datapath selects the B source and T (zero in
       iteration 0).
   * - r + 4
     - ``pka_lane``
     - Operand registers. Each lane reduces a\ :sub:`i` times its B digit to a carry-save pair.
   * - r + 5
     - ``pka_lane``, ``pka_quotient``
     - The a·b pair and t are compressed into one carry-save pair. For word 0, the quotient unit adds lane 0's low
       pair into the quotient registers.
   * - r + 6
     - ``pka_lane``
     - q\ :sub:`i` is valid. Each lane reduces q\ :sub:`i` times its M~ digit to a carry-save pair while the a·b
       pair waits one stage.
   * - r + 7
     - ``pka_lane``
     - Each lane adds its pair, its q·m~ pair and the pair from the lane below. Lane 0 takes lane 3's pair of word
       j − 1 from a register. The low 16 bits of the result go to the digit registers.
   * - r + 8
     - ``pka_datapath``
     - The four digit pairs are resolved into word j of S with the carry of word j − 1.
   * - r + 9
     - ``pka_datapath``
     - S word j is registered.
   * - r + 10
     - ``pka_datapath``
     - T\ :sub:`out` word j is digits 4j + 1 to 4j + 4 of S, taken from S words j and j + 1. The write request
       goes to a P bank when N is odd.
   * - r + 11
     - ``pka_datapath``
     - One more register stage when N is even, then the write request.

The A word of iteration i + 1 is read in the last cycle of iteration i (and, for iteration 0, in one cycle before the
multiplication). Its digit is selected in the datapath and reaches the lanes' a input in cycle r + 4 of word 0.

The read-to-write distance D of a T word is therefore 10 cycles when N is odd and 11 when N is even, which makes D + N
odd in both cases.

Timing
~~~~~~

The clock period is set by three one-cycle loops. Everything else has a register stage of its own.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Loop
     - Cycle
     - Path
   * - Quotient
     - r + 5, r + 6
     - The quotient unit resolves lane 0's low carry-save pair with a 16-bit adder into the quotient registers, and
       these drive the partial products of the lanes' q·m~ multipliers in the next cycle.
   * - Lane accumulator
     - r + 7
     - Each lane's accumulator, with the register that carries lane L − 1's pair to lane 0 of the next word.
   * - Word carry
     - r + 8
     - The carry of the resolution of S word j, which word j + 1 takes in the following cycle.

The stages are built as follows to keep each of them within one 7.30 ns cycle at the slow corner. None of this changes
a cycle count.

- The 16x16 products a·b and q·m~ are never resolved. A tree of 3:2 compressors reduces the 16 partial products to
  a sum row and a carry row, and both rows are registered, because the next stage adds carry-save rows anyway.
- ``pka_quotient`` holds one equal copy of the quotient register per lane (its parameter ``COPIES`` is set to
  ``LANES``), and each copy drives the q·m~ multiplier of one lane only. Every bit of a copy therefore has 16 loads,
  the partial products of its lane, and it is buffered as a balanced tree with a fanout of 8 at most, which is IHP's
  limit, so one level of two buffers serves it. The datapath copies the A digit to every lane in the same way.
- Every adder (the quotient digit, the resolution of S and the subtraction Z − M) is built of 8-bit blocks. Each
  block is added both without and with a carry in, and the block carries only select. A word carry loop therefore
  passes at most eight selects, and no adder is longer than a byte.
- The sizes of a run (N − 1, the drain length, the pass lengths and the subtraction length) are registered when the
  run starts. In a pass, the constant bank's read and write addresses come from two registers that are stepped one
  request ahead, so the bank address pins are driven from registers through a few selects.

The SRAM read path (macro access, unmask XOR and lane input register) holds no logic that the RTL could shorten.

Data slew is limited to 0.5 ns at every corner. The limit follows from the setup time of the scan flops
(``sg13g2_sdfrbpq_1``) in the slow Liberty, which grows with the slew at D, as the table shows for a sharp clock edge.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Data slew
     - Setup, rising D
     - Setup, falling D
     - Growth, share of 7.30 ns
   * - 0.019 ns
     - 0.318 ns
     - 0.342 ns
     - 0
   * - 0.5 ns
     - 0.483 ns
     - 0.503 ns
     - 0.17 ns, 2.3 %
   * - 1.263 ns
     - 0.611 ns
     - 0.639 ns
     - 0.30 ns, 4.1 %
   * - 2.507 ns
     - 0.739 ns
     - 0.782 ns
     - 0.44 ns, 6.0 %

Up to 0.5 ns the setup time grows by 0.34 ns for each nanosecond of slew. At 0.5 ns the growth of 0.17 ns stays under
the setup uncertainty of 0.22 ns, while a 1.2 ns edge costs 0.3 ns of the period. The growth is the same within
2 ps for clock slews up to 0.5 ns. The limit is given to sign-off on the data paths of both clocks, so that a slow
net fails the electrical check, and the layout tools hold 0.45 ns to leave room for the extracted wires.

Iteration length
~~~~~~~~~~~~~~~~

An outer iteration lasts N = max(w + 4, 11) cycles. The first term is ⌈s/L⌉ + 3 = w + 1 + 3. The second is
N\ :sub:`min`, set by the round trip of T word 0. Iteration i writes word 0 of T\ :sub:`i+1` in cycle r + D, and
iteration i + 1 reads it in cycle r + N, so N must be at least D + 1. For odd N this gives 11. For even N it gives 12,
and N is never 12 or more and even unless w is at least 8, where w + 4 already exceeds it. Hence N\ :sub:`min` = 11,
and N equals w + 4 from w = 7 upward. The bound matters at small moduli. At w = 4 the first term is 8, and word 0 of
the next T would be read before it is written.

.. list-table:: Sizes for some values of w
   :header-rows: 1
   :widths: 10 10 10 10 12 12 12 24

   * - w
     - s
     - N
     - D
     - Drain K
     - Pass P
     - Pass P\ :sub:`1`
     - Cycles per bit
   * - 4
     - 18
     - 11
     - 10
     - 4
     - 69
     - 69
     - 544
   * - 8
     - 34
     - 12
     - 11
     - 8
     - 69
     - 69
     - 972
   * - 16
     - 66
     - 20
     - 11
     - 8
     - 71
     - 105
     - 2,800
   * - 32
     - 130
     - 36
     - 11
     - 8
     - 135
     - 201
     - 9,648

Bank schedule of an outer iteration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives every request of iteration i, by cycle c of the iteration (0 to N − 1), for the ladder. The other
steps differ only in their sources, listed below the table.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Cycle c
     - Bank
     - Request
   * - 0 to w
     - L0 and L1
     - Read word c at the same address in both (B stream).
   * - 0 to w
     - P0 or P1
     - Read T word c from bank (c + i·N) mod 2, for i ≥ 1.
   * - 2 to w + 2
     - K
     - Read M~ word c − 2 (address 0x40 + c − 2).
   * - N − 1
     - L0 and L1
     - Read A word ⌊(i + 1)/4⌋ in both, unless i is the last iteration.
   * - j + D
     - P0 or P1
     - Write word j of T\ :sub:`i+1` into bank (j + (i + 1)·N) mod 2. Writes with j + D ≥ N fall in the first
       cycles of iteration i + 1.

The table below lists where each step takes its operands. A constant is made in the datapath and needs no read.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Step
     - A, read in cycle N − 1
     - B, read in cycles 0 to w
   * - 1, R\ :sub:`1` = Mont(R\ :sup:`2`, x)
     - K at 0x80 + ⌊(i + 1)/4⌋
     - X at 0x40 + c
   * - 1, R\ :sub:`0` = Mont(R\ :sup:`2`, 1)
     - K at 0x80 + ⌊(i + 1)/4⌋
     - Constant one
   * - 2, first product
     - R\ :sub:`1−b` (L0 and L1 at ⌊(i + 1)/4⌋)
     - R\ :sub:`b` (L0 and L1 at c)
   * - 2, second product
     - R\ :sub:`b`
     - R\ :sub:`b`
   * - 3, Y = Mont(R\ :sub:`0`, 2\ :sup:`16`)
     - R\ :sub:`0`
     - Constant 2\ :sup:`16`
   * - 4, first iteration
     - m', no read
     - Y from P0 or P1
   * - 4, second iteration
     - Not used
     - Zero

Because N ≥ w + 4, the A read in cycle N − 1 meets neither the M~ stream, which ends in cycle w + 2, nor the B
stream, which ends in cycle w.

Partial-sum banks
~~~~~~~~~~~~~~~~~

Word j of T\ :sub:`i` lives in P bank (j + i·N) mod 2 at address j, which is the parity of the cycle in which it is
read. A read in cycle c uses the bank of parity c, counted from the multiplication's first iteration. The write that
meets it in the same cycle belongs to a word read D cycles earlier and goes to the bank that this word will be read
from N cycles after its last read. Because D + N is odd, that bank has the other parity. Every cycle therefore has at
most one read on one P bank and one write on the other, across iteration boundaries too, and no stall is needed.
Each bank wrapper asserts in simulation that it never receives two requests in one cycle.

Since s is even, a product ends with word j in P(j mod 2), where the pass reads it.

Multiplication, drain and wait
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A multiplication takes 1 + s·N cycles. The first cycle reads the A word of iteration 0. The last T\ :sub:`out` write
of the last iteration is presented D + w − N + 1 cycles after its final cycle, so the sequencer waits for a drain of
K = D + 1 + w − N cycles (7 for odd w ≥ 7, 8 for even w ≥ 8, and w for w ≤ 6) before it touches a P bank again.

If the next masks are not all present when the drain ends, the sequencer waits at the boundary and ``eng_rng_wait``
is asserted. The wait costs time but does not depend on the exponent. If you hold ``rng_valid`` high, the masks are
complete about 14 cycles after the previous pass and no wait occurs.

Pass
~~~~

After each multiplication of steps 1 and 2, the pass copies the product into its ladder bank and re-encodes every live
word of every bank under the new masks. All banks start together. Counted from the first request of the pass, word k
of a bank is read in cycle 2k and written back in cycle 2k + 3.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bank
     - Words k
     - Requests
   * - L0 and L1
     - 0 to w
     - Read in cycle 2k with the unmask XOR replaced by current ⊕ next, written in cycle 2k + 3. The target bank
       takes the product word instead, masked with its next mask.
   * - P0 or P1
     - 0 to w
     - Product word k read from P(k mod 2) in cycle 2k with the current mask.
   * - K
     - 0 to 2w + 1
     - M (0x00 + k), then M~ (0x40 + k − w − 1), re-encoded like L0. After R\ :sub:`1` = Mont(R\ :sup:`2`, x),
       words 2w + 2 to 3w + 2 add R\ :sup:`2` (0x80 + k − 2w − 2).
   * - X
     - 0 to 32
     - The exponent, re-encoded like L0, whatever w is.

The target bank is L1 after R\ :sub:`1` and L0 after R\ :sub:`0`. In the ladder it is L(1 − b) after the first product
of a bit and L(b) after the second.

A re-encoded word passes the lane input register as stored ⊕ current ⊕ next, so the plain value is not held there,
and goes back to the macro unchanged. The sequencer takes the exponent bit of the next ladder step from that register
when it holds the exponent word of the bit, and removes the next mask from that one bit alone, with a copy of the mask
bit taken while the mask was drawn. The pass after R\ :sub:`1` takes no bit, because the bit position is set after its
mask was drawn. The pass after R\ :sub:`0` takes the top bit, E − 1.

With n = max(2w + 2, 33), the last write is presented in cycle 2n + 1, and the next masks become current at the end
of cycle 2n + 2. A pass therefore lasts P = 2n + 3 cycles, or P\ :sub:`1` = 2n\ :sub:`1` + 3 with
n\ :sub:`1` = max(3w + 3, 33) after R\ :sub:`1`.

Reduction and final subtraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Step 3 leaves Y in the P banks and no pass follows it. Step 4 runs two outer iterations of the normal schedule, with
N cycles each and one start cycle. In the first, a is m' and B is Y read from the P banks, so the quotient unit forms
q = (m'·Y\ :sub:`0`) mod 2\ :sup:`16`. Its T\ :sub:`out` is not written. In the second, T\ :sub:`in` is Y, B is zero,
the K stream reads M from 0x00 instead of M~, and the quotient register keeps its value, so the iteration writes
Z = (Y + q·M)/2\ :sup:`16` into the P banks (word j in P((j + N) mod 2)). A drain of K cycles follows.

Step 5 reads Z word j and M word j together in cycle 2j, for j = 0 to w. The datapath computes D = Z − M with a
borrow chain and writes Z word j to X at 0x80 + j in cycle 2j + 5 and D word j to 0xC0 + j in cycle 2j + 6. The
final borrow selects the result. Operand 5 of the window reads D when Z − M does not borrow and Z when it does. Step 5
takes 2w + 7 cycles. The scrub (section Scrub after a run) follows, and ``eng_busy`` falls at the end of its last
cycle.

Run length
~~~~~~~~~~

Edge 0 is the clk edge at which the register block accepts the START write and raises ``eng_start``. ``BUSY`` rises
at edge 1 and falls at edge 1 + C, with

.. math::

   C = (1 + sN + K + P_1) + (1 + sN + K + P) + 2E\,(1 + sN + K + P) + (1 + sN + K) + (1 + 2N + K) + (2w + 7) + 256

The terms are, in order, the two products of step 1 with their passes, the ladder, step 3, step 4, step 5 and the
scrub. Release 1.1 has no scrub, and its runs are 256 cycles shorter. A bit of the exponent costs
2(1 + sN + K + P) cycles whatever its value. Any wait for random words adds its own cycles before a pass. ``DONE``
rises at edge 1 + C in release 1.10 and at edge 2 + C in releases 1.1 to 1.6 (section Release 1.10 mend of DONE at the
end of a run).

.. list-table:: Run lengths from edge 0 to the fall of ``BUSY`` (RTL simulation of the vector cases)
   :header-rows: 1
   :widths: 20 10 10 30 30

   * - Case
     - w
     - E
     - Release 1.1
     - Release 1.2
   * - 0
     - 4
     - 1
     - 1,334
     - 1,590
   * - 3
     - 5
     - 1
     - 1,562
     - 1,818
   * - 7
     - 32
     - 2
     - 33,852
     - 34,108
   * - 41
     - 32
     - 6
     - 72,444
     - 72,700
   * - 42
     - 4
     - 2112
     - 1,149,718
     - 1,149,974

Cases 7 and 41 differ by four bits and by 38,592 cycles, four times the figure of the sizes table at w = 32.

Window accesses
~~~~~~~~~~~~~~~

The window is served only while the engine is ready and idle. When the register block passes on a 64-bit window
write, the engine presents it to K or X in the cycle of ``win_req``, masked with the bank's current mask, and raises
``win_ack`` one cycle later. A read is presented in the cycle of ``win_req``, and ``win_ack`` comes three cycles later
with the unmasked word on ``win_rdata``. M, M~ and R\ :sup:`2` are in K at 0x00, 0x40 and 0x80, and E, x and the
result are in X at 0x00, 0x40, and 0x80 or 0xC0.

Clock gating
~~~~~~~~~~~~

Most registers hold their value through a whole multiplication, so each group
of registers that loads in fewer than half of a run's cycles has a clock gate
of its own. A gate is an ``sg13g2_slgcp_1`` behind ``pka_clock_gate``,
instantiated in the module that owns its registers so that it is placed beside
them. Its latch takes the enable while the clock is low, so an enable computed
in cycle c decides the edge that ends cycle c, exactly as a register's load
enable would. ``scan_en`` drives every gate's test enable, so every gated flop
shifts.

The enable of a gate is the OR of every condition under which a register of
its group takes a new value, synchronous clears included. A gated register is
therefore the same register as with a load enable, and nothing changes at the
ports or in the cycle counts. Where a group holds registers with different
conditions, each keeps its own inside the group. A gate whose registers have
an asynchronous reset is also open while that reset is asserted. This adds
edges only while the flops are held in reset, and a simulation that starts
with the reset already low, and so sees no falling edge, still gives them
their reset values. No enable depends on an exponent bit or on operand data. Each
is built from the sequencer's schedule, the bank requests, the mask unit's
handshake or the register port's handshake and address decode, so the clock
activity follows the SRAM access sequence and is the same for every exponent
of a given length.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 16 34 8 42

   * - Module
     - Group
     - Flops
     - Enable
   * - ``pka``
     - Engine gate: lanes, and the datapath registers not listed below
     - 1,726
     - Any state but IDLE, and 15 cycles after, so that the token pipelines
       empty
   * - ``pka_bank``, each
     - Next mask, low half
     - 32
     - ``mask_load`` for this bank and half 0
   * - 
     - Next mask, high half
     - 32
     - ``mask_load`` for this bank and half 1
   * - 
     - Current mask
     - 64
     - ``mask_commit``
   * - 
     - Macro pins and read tokens
     - 14
     - Any request to the bank, or the pins or a read token still active, so
       that the cycle after an access returns them to idle
   * - 
     - Write data
     - 64
     - A write or stream write request, which is the input of the write pin
   * - 
     - Lane input register
     - 64
     - ``read_pending``, which every read sets two cycles after its request
   * - ``pka_regs``
     - Sampled port request
     - 41
     - IDLE with a live request
   * - 
     - Run configuration
     - 34
     - An accepted write to ``WORDS``, ``EXPLEN`` or ``MPRIME``
   * - 
     - Window select, index, staging and freshness
     - 47
     - A write to ``WSEL`` or ``WINDEX``, a window stage or completion, an
       accepted start or abort, a window write
   * - 
     - Window request
     - 74
     - A window request issued
   * - 
     - Read data to the port
     - 32
     - An executed or refused access, or a window read completing
   * - ``pka_mask``
     - Drawn word, bank and half
     - 36
     - A random word taken (``rng_valid`` and ``rng_ready``)
   * - ``pka_sequencer``
     - Run sizes
     - 53
     - A start accepted in IDLE
   * - 
     - Bit index
     - 24
     - A start accepted, or the end of a pass
   * - 
     - Pass addresses
     - 16
     - PASS, or an address not yet cleared
   * - ``pka_quotient``
     - Quotient register, one gate a copy
     - 4 x 16
     - The quotient load token, behind the engine gate
   * - ``pka_datapath``
     - A digit staging
     - 16
     - The A load token, stage 3, behind the engine gate
   * - 
     - A digit, one gate a copy
     - 4 x 16
     - The A load token, stage 4, behind the engine gate
   * - 
     - Subtraction operands
     - 128
     - The subtraction token, stage 3, behind the engine gate
   * - 
     - Subtraction results
     - 128
     - The subtraction token, stage 4, behind the engine gate
   * - ``pka_port``
     - Held request (``pclk``)
     - 41
     - A request accepted
   * - 
     - Read data (``pclk``)
     - 32
     - A request completed

The state registers, counters, synchronizers and token pipelines stay on
``clk``, ``pclk`` or the engine gate, since they change in most cycles or are
too small to pay for a gate. The SRAM macros are clocked by ``clk`` directly,
because the Liberty counts their power per enabled access, and the clock tree
keeps their lead (section Clock tree).

A bank's address pins hold their last value while the bank is idle, since the
pin registers are clocked only around an access. The macro ignores them then.
The random port is synchronous to ``clk``, and ``rng_ready`` is 0 in reset, so
the mask unit's gate stays closed in reset.

Of the 4,262 flops, 1,726 run from the engine gate alone, 2,444 from the 58
gates of the table below it, and 92 from ``clk`` or ``pclk`` directly.

Two lanes
~~~~~~~~~

If you build the engine with ``LANES`` = 2, the lanes take half a word (two digits) per cycle, so an outer iteration
has 2w + 2 slots. Slot u carries half u mod 2 of word ⌊u/2⌋, and the banks are read only in even slots. The lane input
registers hold each word for both of its slots. Everything else is as above, with these differences.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Quantity
     - L = 4
     - L = 2
   * - Slots per iteration
     - w + 1
     - 2w + 2
   * - N
     - max(w + 4, 11)
     - 2w + 4
   * - B, T read of word j
     - cycle j
     - cycle 2j
   * - M~ read of word j
     - cycle j + 2
     - cycle 2j + 2
   * - T\ :sub:`out` word j complete
     - r + 10
     - r + 11 of its even slot
   * - D
     - 10 (N odd) or 11 (N even)
     - 11 (N is always even)
   * - Drain K
     - D + 1 + w − N
     - 8
   * - Cycles per bit at w = 32
     - 9,648
     - 17,968

T\ :sub:`out` word j is assembled from the resolved halves 2j, 2j + 1 and 2j + 2, which is why it is complete one stage
later. The A read in cycle N − 1 = 2w + 3 replaces K's input register while the upper half of M~ word w would still be
taken from it, so the datapath forces that half to zero. Digits 4w + 2 and 4w + 3 of M~ and of M are zero in every
case, so the result does not change. At L = 2 a P bank is never read and written in the same cycle, since reads fall in
even cycles and writes in odd ones. The run-length formula holds with the N and K of this table.

Throughput
----------

The specification's limit is 9,700 cycles per exponent bit at 2,048 bits and
L = 4. The sizes table in the section Iteration length gives 9,648 cycles,
which are two multiplications of 4,689 cycles and two passes. The reference
model's cycle model reproduces release 1.1's run lengths above, and release
1.2's are 256 cycles longer.

The testbench's workload run measures the per-bit figure at the ports, as the
difference between two 2,048-bit runs whose exponent lengths differ, divided
by that difference, with ``rng_valid`` held high so that no wait for random
words is counted. The sign-off bench run on the RTL measured 9,649 cycles per
bit, which includes the jitter of the clock crossing at the two runs' ends.
A 2,112-bit exponent at 2,048 bits takes 20,391,132 cycles by the model, or
149 ms at 137 MHz, and 20,391,388 cycles with release 1.2's scrub. The scrub
adds the same cycles to both runs of the measurement, so the per-bit figure is
the same for both releases.

The limit applies to L = 4. A build with L = 2 takes nearly twice the cycles
per bit, as the table in the section Two lanes gives, and would need a limit
of its own.

Clocks and resets
-----------------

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
     - Register port only

The period of ``clk`` is the shortest that the chip's jittered clock
generator produces. Timing closes at the slow corner (1.08 V, 125 °C) with
5 % OCV, and hold closes at the fast corner as well. The uncertainty is
0.22 ns for setup and 50 ps for hold.

The two clocks have no phase relation. Three levels cross between them, the
request and the interrupt through two-flop synchronizers and the acknowledge
through a three-flop one (``pka_sync``). The address, data and read data that
go with them are held in registers until the synchronized level allows them to
be taken. Each reset pin is released through a reset synchronizer
(``pka_reset_sync``) in its own domain, and a synchronized copy of it is used
in the other domain as a synchronous clear.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Module
     - Clock
     - Contents
   * - ``pka_port``
     - ``pclk``
     - Handshake with your host, holding registers for address and data,
       read data register, ``reg_irq`` register, acknowledge and interrupt
       synchronizers, copy of ``rst_n``
   * - ``pka_regs``
     - ``clk``
     - Request synchronizer, sampling of the held request, register map,
       refusal rules, operand window, copy of ``prst_n``
   * - ``pka_reset_sync``
     - one each
     - ``u_rst_clk`` on ``clk`` from ``rst_n``, ``u_rst_pclk`` on ``pclk``
       from ``prst_n``

Register access
~~~~~~~~~~~~~~~

An access passes through the steps below. The cycle counts are derived from
the RTL. A synchronizer takes as many edges of its clock as it has stages, or
one more when its first stage resolves late, and the worst case allows for
this at every synchronizer. The acknowledge synchronizer has three stages
from release 1.4 (section Release 1.4 metal-only change) and two before, so
steps 5 and 9 took one edge less in releases 1.3 and earlier, as did the
figures below that include them.

.. list-table::
   :header-rows: 1
   :widths: 6 10 12 72

   * - Step
     - Clock
     - Edges
     - What happens
   * - 1
     - ``pclk``
     - 1
     - ``pka_port`` takes ``reg_req`` on the first edge at which it is idle,
       copies ``reg_addr``, ``reg_write`` and ``reg_wdata`` into its holding
       registers and raises its request level ``port_request``.
   * - 2
     - ``clk``
     - 2 to 3
     - The request synchronizer in ``pka_regs`` passes ``port_request``.
   * - 3
     - ``clk``
     - 1
     - ``pka_regs`` samples the holding registers.
   * - 4
     - ``clk``
     - 1
     - ``pka_regs`` executes the access or refuses it, loads its read data
       register and raises its acknowledge level ``regs_ack``. A ``WDATA``
       access that needs the SRAM sends ``win_req`` instead and raises
       ``regs_ack`` on the edge after ``win_ack``, which adds 2 edges for a
       write of an odd index and 4 for a read.
   * - 5
     - ``pclk``
     - 3 to 4
     - The acknowledge synchronizer in ``pka_port`` passes ``regs_ack``.
   * - 6
     - ``pclk``
     - 1
     - ``pka_port`` loads ``reg_rdata`` from the read data of ``pka_regs``,
       raises ``reg_ack`` and drops ``port_request``.
   * - 7
     - ``pclk``
     - 1
     - After you drop ``reg_req``, ``reg_ack`` falls on the next edge.
   * - 8
     - ``clk``
     - 3 to 4
     - The fall of ``port_request`` is synchronized, and ``regs_ack`` falls
       one edge later.
   * - 9
     - ``pclk``
     - 3 to 4
     - The fall of ``regs_ack`` is synchronized, and ``pka_port`` is idle
       again.

The read data register of ``pka_regs`` does not change while ``regs_ack`` is
high, so ``reg_rdata`` is loaded from a stable value. The holding registers of
``pka_port`` change only when a request is taken, which is at least two
``clk`` edges before they are sampled.

.. list-table:: Cost of one access
   :header-rows: 1
   :widths: 40 20 20 20

   * - Access
     - ``clk`` edges from ``port_request`` to ``regs_ack``
     - ``pclk`` edges from step 1 to ``reg_ack``
     - ``pclk`` cycles per access, back to back
   * - Register, or ``WDATA`` write at an even index
     - 4 to 5
     - 5 to 6
     - 9 to 12
   * - ``WDATA`` write at an odd index
     - 6 to 7
     - 5 to 7
     - 9 to 12
   * - ``WDATA`` read
     - 8 to 9
     - 6 to 8
     - 10 to 13

The last column assumes a host that reacts on the next ``pclk`` edge to each
change of ``reg_ack``. Steps 8 and 9 overlap with your host's own steps, so a
register access took 8 ``pclk`` cycles (160 ns) in the best case in releases
1.3 and earlier. The third stage adds one edge at step 5 and one at step 9,
which outlasts the host's steps, so the best case is now 10 cycles (200 ns).
The testbench's ``irq`` run measures at most 5 ``pclk`` edges from a request
to ``reg_ack`` and 10 cycles an access back to back, against 4 and 8 on
release 1.3's RTL. Its ``port`` run, which mixes accesses of every kind,
takes 9.8 ``pclk`` cycles an access on average against 8.5. Your host must
still wait for ``reg_ack`` rather than count cycles.

A request that you raise while ``pka_port`` is still finishing step 9 is not
lost. It is taken on the first edge at which the port is idle again.

Resets
~~~~~~

``rst_n`` is the engine reset and ``prst_n`` the port reset. Each is asserted
asynchronously in its own domain and released on the second edge of that
domain's clock. Its copy in the other domain passes a two-flop synchronizer
on assertion and release alike and acts there as a synchronous clear. The
copy is itself reset by the reset of the domain that it lives in, and it
reads as asserted during that reset. An asynchronous clear from the other
domain could release in the middle of a transfer and corrupt the running
domain, which is why neither copy is used that way.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Own domain
     - Other domain, through the copy
   * - ``rst_n``
     - Every ``clk`` flop is reset at once, the registers, the window, the
       engine and ``regs_ack`` included. After release the engine erases every
       SRAM and draws the masks, and ``READY`` stays 0 until that is done.
     - ``pka_port`` clears its acknowledge synchronizer, holds ``reg_ack``
       low and takes no new request. It keeps a request that it has already
       taken and has not yet completed.
   * - ``prst_n``
     - Every ``pclk`` flop with a reset is reset at once, ``reg_ack``,
       ``port_request`` and ``reg_irq`` included. The holding registers have
       no reset and keep their value.
     - ``pka_regs`` clears its request synchronizer and drops a sampled
       request that it has not yet executed. The registers, the operands and
       a run are not touched.

While ``prst_n`` is low your host must hold ``reg_req`` low, since it is
normally reset with the port. A request that ``pka_port`` took before the
port reset and that is still high afterwards is not taken again, and
``pka_port`` waits until it has seen ``reg_req`` low.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Reset
     - ``pclk`` cycles
     - ``clk`` cycles
     - Time
   * - ``rst_n``
     - 4
     - 11
     - 80.3 ns
   * - ``prst_n``
     - 2
     - 6
     - 43.8 ns
   * - Both together
     - 4
     - 11
     - 80.3 ns

A reset must be held low for at least the number of cycles of both clocks in
its row.

The length of ``rst_n`` is set by the port side. The copy of ``rst_n``
reaches ``pka_port`` at most 3 ``pclk`` edges after ``rst_n`` falls (one to
capture it, one that a late first stage can cost, and one for the second
stage). On the last of these edges ``pka_port`` may still complete a
transfer whose acknowledge was already in its synchronizer, and so drop
``port_request``. One more ``pclk`` cycle lets that change settle before the
request synchronizer on ``clk`` leaves reset and samples it, which gives
4 ``pclk`` cycles, or 80 ns. At 7.30 ns this is 11 ``clk`` cycles. The ``clk``
domain itself is cleared at once and needs no more.

The length of ``prst_n`` is set by the engine side. The copy of ``prst_n``
reaches ``pka_regs`` at most 3 ``clk`` edges after ``prst_n`` falls, the
request synchronizer is cleared on the fourth and ``regs_ack`` of a cut
transfer falls on the fifth. One more cycle of margin gives 6 ``clk`` cycles
(43.8 ns), so the engine side has finished with the cut transfer before the
port leaves reset. This is also more than the 2 ``pclk`` cycles that put the
reset across two edges of every ``pclk`` flop.

After the release
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - First request taken
   * - ``rst_n``
     - On the third ``pclk`` edge after ``rst_n`` rises (the fourth if the
       first stage resolves late)
   * - ``prst_n``
     - On the fifth ``pclk`` edge after ``prst_n`` rises, since the copy of
       ``rst_n`` in ``pka_port`` was cleared by the port reset and passes its
       synchronizer again (one edge later if that synchronizer resolves
       late)

A request that you raise earlier, in the first cycle after the release for
example, is held by the handshake and completes in the normal way. After
``rst_n`` a ``WDATA`` access or a ``START`` is refused with ``NOT_READY``
until ``READY`` rises, and every other register access is executed.

Transfers cut by a reset
~~~~~~~~~~~~~~~~~~~~~~~~

A transfer that a reset cuts is either executed whole or not executed at all.
Where ``rst_n`` makes ``pka_regs`` execute an access again after the release,
the reset has already cleared the effect of the first execution. The tables
give the outcome for each phase of the handshake that the transfer has
reached when the reset is asserted.

.. list-table:: ``rst_n`` alone
   :header-rows: 1
   :widths: 34 66

   * - Phase
     - Outcome
   * - Request taken, in the request synchronizer
     - Not executed before the reset. ``port_request`` stays high, and the
       access is executed once after ``rst_n`` is released and acknowledged.
   * - Sampled, executing, or waiting for ``win_ack``
     - The partial access is lost with everything else in the ``clk``
       domain. The access is executed once after the release and
       acknowledged.
   * - ``regs_ack`` high, in the acknowledge synchronizer
     - Either the acknowledge reaches ``reg_ack`` before the copy of
       ``rst_n`` arrives, with the read data of the access made before the
       reset, or the copy clears it and the access is executed once more
       after the release and acknowledged then.
   * - ``reg_ack`` high
     - The transfer is complete. ``reg_ack`` is forced low at most
       4 ``pclk`` edges after ``rst_n`` falls (3 when no synchronizer
       resolves late), even if ``reg_req`` is still high.
   * - ``reg_req`` low, ``regs_ack`` still high
     - The transfer is complete. The port becomes idle and takes the next
       request after the copy of ``rst_n`` has risen again.

You can tell the two outcomes apart from the time of ``reg_ack``. An
acknowledge that rises before ``rst_n`` rises belongs to an access made
before the reset, whose effect the reset then clears. An acknowledge that
rises after ``rst_n`` rises belongs to an access made once after the reset.
With ``rst_n`` held for at least its minimum length, every transfer that your
host keeps requesting is acknowledged once.

.. list-table:: ``prst_n`` alone
   :header-rows: 1
   :widths: 34 66

   * - Phase
     - Outcome
   * - Request taken, in the request synchronizer, or sampled
     - Executed whole if ``pka_regs`` reaches its execute edge before the
       copy of ``prst_n`` arrives, else not executed. Not acknowledged.
   * - Executing, or waiting for ``win_ack``
     - Executed whole, since a window request always completes on the
       engine side. Not acknowledged.
   * - ``regs_ack`` high, ``reg_ack`` high, or the return phase
     - Already executed. ``reg_ack`` falls at once and ``pka_regs`` ends the
       transfer as if ``reg_req`` had fallen.

After a port reset you read the register, or ``WINDEX`` for a window access,
to learn whether a cut write was executed. When both resets are asserted
together the outcome is that of ``prst_n`` alone, and ``rst_n`` then clears
whatever the cut access changed.

Test modes
~~~~~~~~~~

There are two timing modes. In ``func`` both clocks run at their own periods.
In ``shift`` both clock pins are driven at 25 MHz (40 ns). Every flop is a
scan flop, and the eight scan chains keep to one clock each, seven on ``clk``
and one on ``pclk``.

When ``scan_mode`` is 1, each ``pka_reset_sync`` passes its reset pin straight
through, so that the tester asserts and releases the resets of both domains
directly. The copies still pass their synchronizers. The minimum lengths and
outcomes above hold for ``scan_mode`` at 0 only.

Crossings
~~~~~~~~~

Every signal that passes between the two domains is listed below. The
instance names are those of the top ``pka``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 14 36

   * - From
     - To
     - Scheme
     - Reason
   * - ``u_port.port_request``
     - ``u_regs.u_request_sync``
     - synchronizer
     - Request level, held until its acknowledge. Cleared by the copy of
       ``prst_n``.
   * - ``u_port.port_write``, ``u_port.port_address``,
       ``u_port.port_wdata``
     - ``u_regs.sampled_write``, ``u_regs.sampled_address``,
       ``u_regs.sampled_wdata``
     - qualified
     - Held from the taking of the request until after its acknowledge, and
       sampled only under the output of ``u_regs.u_request_sync``.
   * - ``u_regs.regs_ack``
     - ``u_port.u_ack_sync``
     - synchronizer
     - Acknowledge level, held until the request falls. Cleared by the copy
       of ``rst_n``. Three stages from release 1.4, two before.
   * - ``u_regs.regs_rdata``
     - ``u_port.reg_rdata``
     - qualified
     - Held while ``regs_ack`` is high, and loaded only under the output of
       ``u_port.u_ack_sync``. It has no reset, so that ``rst_n`` does not
       change it under a capture.
   * - ``u_regs.regs_irq``
     - ``u_port.u_irq_sync``
     - synchronizer
     - Interrupt level, registered on ``clk`` from ``DONE`` and ``IRQ_EN``,
       and from release 1.4 also from their next values.
   * - ``rst_n`` (pin)
     - ``u_port.u_engine_reset_sync``
     - synchronizer
     - Copy of the engine reset on ``pclk``, used as a synchronous clear.
   * - ``prst_n`` (pin)
     - ``u_regs.u_port_reset_sync``
     - synchronizer
     - Copy of the port reset on ``clk``, used as a synchronous clear.
   * - ``rst_n`` (pin)
     - ``u_rst_clk``
     - reset
     - Engine reset, asserted asynchronously and released on ``clk``.
   * - ``prst_n`` (pin)
     - ``u_rst_pclk``
     - reset
     - Port reset, asserted asynchronously and released on ``pclk``.
   * - ``scan_mode`` (pin)
     - ``u_rst_clk``, ``u_rst_pclk``
     - static
     - Test mode select of the reset bypass, constant in functional use.

The first stage of every synchronizer is fed by exactly one signal of the
other domain, and its stages feed nothing but the next stage. The
synchronous clears are the outputs of ``u_regs.u_port_reset_sync`` (on
``u_regs.u_request_sync``) and ``u_port.u_engine_reset_sync`` (on
``u_port.u_ack_sync``).

The paths of the table are not cut in the timing constraints. Each is given
a maximum delay of one period of the receiving clock, which is 7.30 ns into
``clk`` and 20 ns into ``pclk``. The held data are stable for at least two
periods of the receiving clock before they are taken, so this bound leaves a
full period of margin.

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

The figures in the table are the plan's starting point. The outline was
frozen at RTL freeze from the routed layout of run 04, whose cells took
556,420 um\ :sup:`2` after scan, the clock trees, repair and port buffers.
With the SRAMs that needs a core of 1,991,970 um\ :sup:`2` at 56 %, and the
frozen outline is:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Frozen value
   * - Die
     - 1,802.40 x 1,126.44 um (1.600:1), 2.03 mm\ :sup:`2`
   * - Core
     - 1,788.00 x 1,111.32 um, 3,725 sites by 294 rows
   * - Margin from core to die
     - 7.20 um at the sides, 7.56 um at the top and bottom
   * - Central channel, 1,788.00 − 2 x 784.48
     - 219.04 um
   * - Band B
     - 200.34 um
   * - Band A, the rest of the core height
     - 554.64 um
   * - Utilization of the routed cells and SRAMs
     - 56.1 % (run 05)

The outline never grows after RTL freeze. The layout flow's settings hold
these figures.

The SRAM access time is 5.15 ns at the slow corner by the PDK's Liberty,
which leaves about 1.9 ns of the 7.08 ns budget after uncertainty. Each
bank's lane input registers (unmask XOR, then flop) therefore sit along its
pin edge, and a full cycle carries the word on to the lanes. Each quotient
register sits beside its lane.

Clock tree
----------

The clock tree is built through the clock gates, with a subtree below each
gate. The SRAM clocks are placed about 0.3 ns early against the register tree. This
helps the read path, and it helps the hold times of the SRAM inputs, which
the PDK's Liberty gives as up to about 0.6 ns at the fast corner and over
1 ns at the slow corner, depending on slew.

Power grid
----------

The block's supply pins are vertical TopMetal1 straps, and nothing is drawn
on TopMetal2, which belongs to the chip grid. The static IR drop limit is 3 %
per rail from the pads to the cells, and the drops of the chip grid and of the
block add. The block takes 1 % of it, measured from its TopMetal1 straps at
the crossings with the chip's TopMetal2 grid, and the chip grid keeps 2 %. The
layers of the block's grid, the chip grid that is assumed and the reason for
the split are given in the Honeyeater-PKA integration notes, section Power.

RTL freeze
----------

The RTL is frozen with its content of commit 758f3f7, and the outline with it
(section Floorplan). A later change to the RTL needs a reason from a report, a
review or a failing test, and is recorded in the project's runs. Two changes
have been made since. The erase under the new masks (section Erase after reset
and abort, review row T1, run 07) was made in commit cc4bf4c. The clock gates
of release 1.1 (section Clock gating, review rows U1 to U16, run 09) were made
in commit 19f7e7e, because run 07's power split showed registers clocked in
every cycle that load in a few of them. The outline and pins stay frozen.

Release 1.1's RTL in ``rtl/`` is frozen as well. Release 1.2 changes it only
by the scrub (section Scrub after a run, review rows V1 to V13), which is
kept as a patch in ``eco/`` and made as an ECO on release 1.1's routed layout
(section Release 1.2 ECO).

Release 1.2 ECO
---------------

Release 1.1's routed layout is what chip integration holds, so release 1.2
is made as an ECO on it. The frozen RTL, testbench, flow and constraints stay
as they are, and ``make gds`` still gives release 1.1's routed DEF. The RTL
change and the testbench change are patches in ``eco/``, which the build
applies to copies.

The patched RTL is synthesized with the same script. A register-by-register
comparison of both syntheses lists the registers, clock gate enables and
macro pins whose fan-in cone changed. The patch for the routed netlist
rewires those endpoints, or inputs of the layout's own cells that feed only
them, to new cells that carry the changed functions. Logic that the layout
already holds is reused where a proof shows it equal, and the patched
netlist is proved equal to the changed synthesis before it is placed. The
ECO stage then removes what drives nothing, places only the new cells with
every start cell locked, repairs slew, load, setup and hold on the new nets
alone, reroutes the nets whose pins changed, repairs antennas, and fills,
streams and extracts the layout as the flow does.

The ECO has its own sign-off configuration with the same limits, modes,
power goal and feed points. It keeps release 1.1's ports, pins, pin order,
outline, placement and clock tree, and lists the removed cells as the only
exceptions. Its targets, set before the ECO run, are these.

.. list-table:: Targets of the release 1.2 ECO
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Target
   * - Cells added, new logic, buffers, delay and antenna cells
     - At most 1,000
   * - Cells removed
     - At most 500
   * - Start cells moved or resized
     - None
   * - Nets rerouted
     - At most 3,000
   * - Setup and hold slack
     - Not negative in both modes at both corners
   * - Workload power
     - At most 56.0 mW


Spare cells
-----------

A fault found after tape-out should be fixable in the metal and via layers alone. Release 1.3 therefore adds spare
cells to release 1.2's routed layout, as a second ECO on it. The RTL, the outline, the placement, the clock tree and
every wire of release 1.2 stay as they are. The spares take only sites that held fill, and their tie nets are the
only new wires.

Mix
~~~

The mix follows what a metal fix of this design would need. The 394 gates of the release 1.2 patch are a real sample
of such a fix: 22 % inverters, 21 % ``o21ai``, 17 % ``a221oi``, 9 % ``and2``, 5 % ``a22oi`` and 4 % ``a21oi``, with
the rest two-input NAND, NOR and XNOR gates. Its 67 ``a221oi`` form one wide select of write data, which no metal
fix could rebuild from spares, so one per cluster is kept and a second is one cluster away. A missed state bit needs
a flop. A select between two existing values (a restart address, say) is cheapest as a mux. A new register group
with its own enable needs a clock gate, as most registers have one (section Clock gating). A wire longer than a
small gate's reach needs a repeater, and a new short path needs a delay cell for hold, since the block needed
several hundred of them. Each cluster holds the 15 spares below.

.. list-table:: Spares of one cluster
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``sg13g2_o21ai_1``
     - 2
     - the most common gate of the release 1.2 patch
   * - ``sg13g2_a221oi_1``, ``sg13g2_a22oi_1``, ``sg13g2_a21oi_1``
     - 1 each
     - select and merge terms of write data and addresses
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``, ``sg13g2_xnor2_1``, ``sg13g2_inv_1``
     - 1 each
     - decode, compare, qualify and invert
   * - ``sg13g2_mux2_1``
     - 1
     - a two-way select
   * - ``sg13g2_buf_2``
     - 1
     - a repeater for a long wire
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold delay, about 0.28 ns at the fast corner
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a state bit, the block's own scan flop with its reset
   * - ``sg13g2_slgcp_1``
     - 1
     - the block's clock gate with its test enable

The gates are of the smallest drive, so their reach is short. At the slow corner, with Metal3's RC and one flop
input at the far end, the slew stays within 0.45 ns up to about 90 um of wire from an ``a221oi_1``, 130 um from an
``o21ai_1``, 160 um from an ``a21oi_1``, ``a22oi_1``, ``nor2_1`` or ``xnor2_1``, 230 um from a ``nand2_1`` and
355 um from an ``inv_1``, ``and2_1``, ``mux2_1`` or the delay cell. A fix that needs a longer wire repeats it with
the cluster's ``buf_2``, which keeps the slew at 0.26 ns over 400 um. ``make spare-reach`` holds these figures to a
timing run of each kind into a uniform RC line with 0.3 ns of slew at its input. They are not figures of the
layout.

Count and places
~~~~~~~~~~~~~~~~

Release 1.2 holds 33,738 placed standard cells. The spares should be 1 % to 2 % of them, in clusters small enough
to sit in the free sites of one spot. Clusters go on a grid of 9 columns over the core width (198.7 um pitch), in 4
rows over band A and 2 rows over band B, each row 10 um clear of the macro halos, and one more cluster in the port
channel between K and X. Band B holds the sequencer, the register block and the bank control of K and X, so its
rows are 90 um apart against 129 um in band A. A grid point gets a cluster only if at least 60 logic cells lie within
100 um of it, so that no cluster sits in an empty corner. No cluster lies over a macro or its halo, and none in the
central channel between P0 and P1 (801.68 um to 1,000.72 um across, 326.68 um to 445.46 um up), which has a soft
placement blockage. The plan gives 45 clusters, so 675 spares (2.00 %).

Each spare takes the free site nearest its cluster's centre that is wide enough, inside 100 um across and 24 um up
and down. A site is free where release 1.2 has fill and where the router can still reach every pin of the spare
among release 1.2's held wires. The router's pin access decides that. A spare whose pins it finds shut in is kept
off that site, and the plan is made again until every pin is reached. The fill under a spare or tie is removed,
and the rest of each gap is filled again. No other cell moves.

Ties
~~~~

Every input of a spare is tied low by a ``sg13g2_tielo`` of its cluster, each tie driving at most 8 inputs, which
is the library's fanout limit. A cluster has 40 inputs and so 5 ties. Low inputs hold every output static. The
inverting gates give 1, ``and2``, the buffer, the delay cell and the mux give 0, the flop is held in reset with its
clock low, and the clock gate holds ``GCLK`` low. Outputs stay open. The spares and ties are set ``dont_touch``, so
that no repair uses or sizes them. A fix that needs a constant 1 takes it from an idle inverting spare's output.

Spare flops and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flops and clock gates are tied, not clocked from the tree. Clocked spares would add 90 sinks to the frozen
tree and clock power in every cycle for nothing. A metal-only change that uses a spare flop must:

* cut its clock pin from the tie and join it to the nearest leaf net of its clock, below the right clock gate;
* join ``RESET_B`` to the domain's synchronized reset, or to a constant 1 for a register without reset, as the
  port's holding registers are;
* join ``D`` and ``Q``. If the flop goes on a scan chain, join ``SCD`` to the chain's previous flop and ``SCE`` to
  ``scan_en``. Otherwise ``SCE`` and ``SCD`` stay tied, and the flop stays off the chains and untested by scan.

A change that uses a spare clock gate joins its ``CLK`` to a leaf net of its clock, its ``GATE`` to the new enable
and its ``SCE`` to ``scan_en``, so that its flops shift, and drives at most about 30 fF from ``GCLK``. The new branch
runs about 0.1 ns to 0.2 ns behind the leaf at the fast corner, so every path into and out of its flops is timed
again at both corners, and a short path gets the cluster's delay cell.

In release 1.3 the 45 spare flops are on no chain, and the 45 spare clock gates have their test enable tied low.
The scan chain check lists the spare flops by name, and counts a flop as a spare only if every input comes from a
tie and its output is open.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A later fix may change Metal1 to Metal5 and Via1 to Via4. The base layers, including ``Cont``, and the supply on
TopVia1 and TopMetal1 stay. The fix cuts a spare's tie wire, wires the spare's pins to the nets it serves, and
routes only the nets whose pins change, holding every other wire as this ECO does. Its sign-off configuration keeps
``base_layers`` frozen.

Targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Every wire of release 1.2, clock wires included, is held. In a scratch session each routed net is made special,
with its shapes as special wires, the router then routes only the tie nets, and their wiring is spliced into the
placed layout. The ECO has its own sign-off configuration with the same limits, modes, power goal and feed points,
and keeps release 1.2's ports, pins, pin order, outline, placement, clock tree and netlist, with the spares and
ties listed as the only exceptions. A generated list names each fill cell that a spare or tie replaced, with that
cell. Sign-off counts neither removed nor added fill.

.. list-table:: Targets of the spare cell ECO
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Target
   * - Cells added
     - Exactly the plan's spares and ties, 900 (675 and 225)
   * - Cells removed
     - None. Only fill under the spares and ties goes.
   * - Start cells moved or resized
     - None
   * - Nets rerouted
     - Exactly the 225 new tie nets, none of release 1.2's
   * - Clock tree
     - Unchanged cells, places and sinks, and skew and insertion delay within 5 ps of release 1.2's (skew 0.215 ns)
   * - Setup and hold slack
     - Not negative in both modes at both corners
   * - Workload power
     - At most 56.0 mW
   * - Static IR drop
     - At most 1 % (the block's share)
   * - DRC, LVS and antennas
     - Clean
   * - Distance from a control logic cell to the nearest spare of each kind
     - At most 400 um, median at most 100 um (plan: 374 um and 89 um)
   * - Distance from a datapath cell to the nearest spare of each kind
     - At most 200 um, median at most 100 um (plan: 190 um and 86 um)

The distances are Manhattan, between cell centres. The control logic is the sequencer, the register block, the port,
the mask unit, the reset synchronizers and the six banks, and the datapath is the lanes, the datapath and the
quotient unit. The control cells farthest from a cluster sit at the SRAM pin edges in the bands' outer corners. A fix
there runs its wire through the cluster's buffer.


Release 1.4 metal-only change
-----------------------------

In release 1.3 and earlier, ``reg_irq`` can fall up to two ``pclk`` edges after the edge at which ``reg_ack`` rises
for the write that clears it. A CPU with a level-sensitive interrupt input can then enter its handler once more
after ``DONE`` is cleared. Release 1.4 removes this with a metal-only change on release 1.3's routed layout. It
uses the spares of the section Spare cells, and adds, removes, moves and resizes no cell.

Rule
~~~~

For every write that leaves ``DONE`` or ``IRQ_EN`` at 0 when it takes effect, ``reg_irq`` is low no later than the
``pclk`` edge at which ``reg_ack`` rises for that write. Such writes are a ``STATUS`` write with bit 1 set, an
accepted ``CTRL`` write with bit 2 clear and an accepted ``START``. The exception is a run that ends in the same
``clk`` cycle as the write or after it, and sets ``DONE`` again with ``IRQ_EN`` at 1. ``reg_irq`` may then be high at
the acknowledge, because the run's end wins. A refused write does not change ``DONE`` or ``IRQ_EN``, so ``reg_irq``
stays as it was. ``reg_irq`` rises as in release 1.3, and both resets act as in release 1.3.

RTL change
~~~~~~~~~~

The change is a second patch in ``eco/``, ``metal_rtl.patch``, which the build applies after the scrub patch. It
changes two things.

* ``pka_regs`` registers ``regs_irq`` from the AND of ``DONE`` and ``IRQ_EN`` with their next values, the values
  that their flops take on the same edge. ``regs_irq`` then falls on the edge that raises ``regs_ack`` for the
  write, not one ``clk`` cycle later, and still rises one cycle after ``DONE`` and ``IRQ_EN`` are both set.
* The acknowledge synchronizer ``u_port.u_ack_sync`` gets a third stage. The interrupt synchronizer keeps two.

On ``pclk``, ``reg_ack`` is a register loaded from the acknowledge synchronizer's last stage, and ``reg_irq`` a
register loaded from the interrupt synchronizer's last stage. Say that the first stages take a change at edge n,
each possibly one edge later when it resolves late. ``reg_ack`` then rises at edge n+3 at the earliest, and
``reg_irq`` falls at edge n+3 at the latest, since both levels change on the same ``clk`` edge. In release 1.3 both
paths had the same depth and ``regs_irq`` fell one ``clk`` cycle after ``regs_ack`` rose, so ``reg_irq`` fell from
one edge before to two edges after ``reg_ack`` rose. The argument needs both levels to reach their first stages at
nearly the same time. It holds while the interrupt's crossing path is less than about 19 ns slower than the
acknowledge's, which the run record gives from the routed layout.

A run that ends one cycle after a clearing write gives ``regs_irq`` a low pulse of two ``clk`` cycles, which
``reg_irq`` may or may not show for one ``pclk`` cycle before it rises again. Release 1.3 has the same pulse.

The third stage costs one ``pclk`` edge at step 5 of the section Register access, and one at step 9 for an access
that follows at once, so two ``pclk`` cycles per access back to back. The scan chain on ``pclk`` grows by one flop.
Nothing else at the ports changes.

Cells
~~~~~

``regs_irq`` is now loaded from an ``and2_1`` of ``done`` and ``irq_en``, ``u_regs/_1478_``, which stays. The next
value of ``DONE`` is the D net of its flop, driven by an ``a21o_1``. The D net of ``irq_en`` is driven by an
``o21ai_1``, which cannot drive a wire to any cluster (the first layout of this plan took that net 113 um to cluster
04 and its slew reached 0.558 ns against the limit of 0.5 ns). The change therefore forms the AND of ``IRQ_EN`` and
its next value again from the two nets that select it, ``u_regs/_0101_`` (low for an accepted ``CTRL`` write) and
``sampled_wdata[2]``, since the AND is ``irq_en & (_0101_ | sampled_wdata[2])``. An ``o21ai_1`` of cluster 04 gives
the inverse of the whole term with ``done``, and the cluster's mux then passes the next ``DONE`` only where that
inverse is low. The mux's ``A1`` stays tied low, so it serves as an AND gate with an inverted select. The third
stage needs a flop and an AND gate for the synchronizer's clear, from cluster 44 in the port channel. Distances are
Manhattan, between cell origins.

.. list-table:: Cells of the change
   :header-rows: 1
   :widths: 22 18 60

   * - Cell
     - Kind
     - Use and wires
   * - ``spare_04_o21ai_1``
     - ``o21ai_1``, cluster 04
     - ``A1`` from ``u_regs/_0101_`` (``nand2_1`` 111 um away), ``A2`` from ``u_regs/sampled_wdata[2]``
       (``sdfrbpq_2`` 134 um away), ``B1`` from ``u_regs/_0742_``, the output of ``u_regs/_1478_`` 105 um away.
       Output ``u_regs/irq_drop`` to the mux, 5 um away.
   * - ``spare_04_mux_0``
     - ``mux2_1``, cluster 04
     - ``S`` from ``u_regs/irq_drop``, ``A0`` from ``u_regs/_0735_`` (D of ``done``, ``a21o_1`` 180 um away),
       ``A1`` tied low. Output ``u_regs/irq_d`` to D of ``regs_irq``, 123 um away.
   * - ``spare_44_and_0``
     - ``and2_1``, cluster 44
     - ``A`` from ``u_port/_002_`` (``u_ack_sync`` stage 1, 109 um away), ``B`` from ``u_port/_001_`` (the copy
       of ``rst_n``, 42 um away). Output to the third stage, 51 um away.
   * - ``spare_44_flop_0``
     - ``sdfrbpq_1``, cluster 44
     - Third stage of ``u_ack_sync``. ``Q`` drives ``u_port/_015_`` and ``u_port/_017_`` (the complete and
       accept terms, 56 um and 53 um away) and ``SCD`` of stage 0, 52 um away.

The spare outputs drive at most 123 um, against 130 um for an ``o21ai_1`` and 355 um for a ``mux2_1`` or an
``and2_1`` in the section Spare cells. The existing drivers that gain a wire are within their kinds' figures where
the section gives one (111 um for a ``nand2_1``, 105 um for an ``and2_1``). Sign-off's slew check holds the others.
The flop joins ``clknet_leaf_0_pclk``, the leaf of both other stages, which then has four sinks, rather than the
nearest leaf, so that the three stages share one leaf. ``RESET_B`` joins ``net3552``, the port reset of the other
stages (six loads). The ``scan_en`` branches of the port's flops already drive the library's fanout limit of 8, so
``SCE`` joins ``net6272``, the nearest branch with room, which serves the first words of the mask unit (six loads).

The flop goes on the ``pclk`` chain, chain 7, between stage 1 and stage 0 of ``u_ack_sync``. Its ``SCD`` joins
stage 1's output and stage 0's ``SCD`` moves to its ``Q``. The chain grows from 85 to 86 flops at position 25,
counted from ``scan_in[7]`` at 0, so the position of every later flop at ``scan_out[7]`` moves by one.

The new functional paths cross at least one gate. The two scan paths, from stage 1 to the new flop and from it to
stage 0, run from flop to flop on one leaf and are timed for hold in shift mode at the fast corner. The cluster's
delay cell ``spare_44_delay_0`` would serve a hold miss there, and would add two nets to the list below.

Nets
~~~~

.. list-table:: Nets of the change
   :header-rows: 1
   :widths: 30 70

   * - Net
     - Change
   * - ``u_regs/_0101_``, ``u_regs/sampled_wdata[2]``
     - Gain ``spare_04_o21ai_1`` ``A1`` and ``A2``
   * - ``u_regs/_0742_``
     - Loses D of ``regs_irq``, gains ``spare_04_o21ai_1`` ``B1``
   * - ``u_regs/irq_drop`` (new)
     - ``spare_04_o21ai_1`` ``Y`` to ``spare_04_mux_0`` ``S``
   * - ``u_regs/_0735_``
     - Gains ``spare_04_mux_0`` ``A0``
   * - ``u_regs/irq_d`` (new)
     - ``spare_04_mux_0`` ``X`` to D of ``regs_irq``
   * - ``u_port/_002_``
     - Loses ``u_port/_015_`` ``C``, ``u_port/_017_`` ``B`` and stage 0's ``SCD``, gains ``spare_44_and_0`` ``A``
       and ``spare_44_flop_0`` ``SCD``
   * - ``u_port/_001_``
     - Gains ``spare_44_and_0`` ``B``
   * - ``u_port/u_ack_sync/stage_2_d`` (new)
     - ``spare_44_and_0`` ``X`` to ``spare_44_flop_0`` ``D``
   * - ``u_port/u_ack_sync/stage_2`` (new)
     - ``spare_44_flop_0`` ``Q`` to ``u_port/_015_`` ``C``, ``u_port/_017_`` ``B`` and stage 0's ``SCD``
   * - ``clknet_leaf_0_pclk``, ``net3552``, ``net6272``
     - Gain ``spare_44_flop_0`` ``CLK``, ``RESET_B`` and ``SCE``
   * - ``spare_04_low_0``
     - Loses the ``o21ai_1`` gate's inputs and the mux's ``S`` and ``A0``
   * - ``spare_44_low_4``, ``spare_44_low_1``
     - Lose the AND gate's inputs and the flop's five inputs

These 16 nets are routed again, and every other wire of release 1.3 is held, as in the spare cell ECO. No repair
step runs, so no buffer, diode or delay cell is added. The change uses Metal1 to Metal5 and Via1 to Via4.

Targets of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

The change has its own sign-off configuration with the same limits, modes, power goal and feed points. It keeps
release 1.3's ports, pins, pin order, outline, placement, base layers and clock tree, with the flop's clock pin as
the only exception. Its equivalence check proves the final netlist equal to the synthesis of the RTL with both
patches, which also shows that each net of the change carries the value that the table gives it.

.. list-table:: Targets of the metal-only change
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Target
   * - Function
     - The ECO bench's interrupt test fails on release 1.3's RTL and passes on the patched RTL and the final
       netlist. The order of ``reg_irq`` and ``reg_ack`` is proved with a synchronizer that resolves one cycle early
       or late, and the proof fails on release 1.3's RTL.
   * - Equivalence
     - Final netlist equal to the patched RTL, in sign-off and by ``make`` equivalence
   * - Scan
     - Every chain shifts, chain 7 with 86 flops, and 44 spare flops remain
   * - Cells added, removed, moved or resized
     - None
   * - Base layers
     - Unchanged, and the stream layers that differ from release 1.3's are Metal1 to Metal5 and Via1 to Via4 only
   * - Nets rerouted
     - Exactly the 16 nets above
   * - ``clk`` tree
     - Skew and insertion delay within 5 ps of release 1.3's (0.215 ns and 1.787 ns)
   * - ``pclk`` tree
     - Skew at the flops at most 0.050 ns (release 1.3: 0.015 ns), reported before and after
   * - Setup and hold slack
     - Not negative in both modes at both corners
   * - Workload power
     - At most 56.0 mW
   * - Static IR drop
     - At most 1 % (the block's share)
   * - DRC, LVS and antennas
     - Clean

If the spares cannot carry the change, for reach, timing or pin access among the held wires, that is recorded as
the release's finding, and no cell is added under its name.

Release 1.5 speed grade at 6.00 ns
----------------------------------

A variant of the chip clocks the engine from a generator whose shortest period is 6.00 ns (166.7 MHz), with the
same jitter allowance: setup uncertainty 0.22 ns, hold 50 ps. Release 1.5 is a second implementation of release
1.4's design at that period, which the chip places in release 1.4's slot. Release 1.4 and every earlier release
keep building exactly as before: the grade has its own constraints, build folder and sign-off configuration, and
the released RTL, flow results and configurations do not change.

Function and footprint
~~~~~~~~~~~~~~~~~~~~~~

The grade is release 1.4's RTL, the frozen RTL with the scrub patch and the metal-only change's patch, with the same
cycles at every port: 9,648 cycles an exponent bit at 2,048 bits, the register-port latencies of the section Register
access and the ``reg_irq`` rule of release 1.4. The released testbench with both of its patches judges it, run at
6.00 ns, with a third patch of the grade's that lets it reach the phases of ``pclk`` that 6.00 ns and 20 ns leave
out (design review, row Y10). An RTL change that a path report calls for would be a further patch on the grade's copy that keeps every
port-visible cycle; none is planned.

The ``clk`` cycles do not change, but the ``pclk`` edges that they span do. At 6.00 ns the engine's part of a
register access is shorter, so ``reg_ack`` can rise 4 ``pclk`` edges after the request is taken, one edge earlier
than the 5 to 6 edges of the section Register access, and an access back to back can take one ``pclk`` cycle less.
The minimum reset lengths of the section Resets keep their cycle counts in both columns. At 6.00 ns the 4 ``pclk``
cycles of ``rst_n`` are 14 ``clk`` cycles, and the 6 ``clk`` cycles of ``prst_n`` (36 ns) are less than its
2 ``pclk`` cycles (40 ns), so 40 ns binds there.

The grade keeps release 1.4's outline (1,802.40 x 1,126.44 um), its pin positions and order, its supply pins and
layers, and the six SRAMs where release 1.4 has them (section Floorplan). The layout flow builds these from the same
settings, so they come out the same. The grade's sign-off configuration holds the ports, pins, pin order and outline
against release 1.4's routed layout in its frozen table, and ``make grade-lef-check`` holds the grade's abstract to
release 1.4's apart from obstructions and antenna data. A moved macro would be a miss of the SRAM places target,
recorded with the paths that called for it.

The kit's SRAM Liberty gives no minimum cycle time, only a minimum clock pulse width of 0.4 ns at the slow corner,
and its slow access is 84 % to 91 % of 6.00 ns. That the macro cycles at 6.00 ns at the slow corner is therefore an
assumption that no check of the project covers.

SRAM read path
~~~~~~~~~~~~~~

At the slow corner the SRAM gives read data 5.04 ns to 5.46 ns after its clock edge by the kit's Liberty, over its
range of clock slew and load, and 5.22 ns for a 0.1 ns clock edge and 10 fF. Sign-off adds 5 % to every late delay.
The read path then takes, against the clock at the lane input register:

.. list-table:: Read path at the slow corner, 6.00 ns
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Time
   * - Macro access, 5.22 ns derated by 5 %
     - 5.48 ns
   * - Unmask XOR (``sg13g2_xor2_1``, worst arc, derated) and wires
     - 0.22 ns
   * - Setup of the lane input register (``sg13g2_sdfrbpq_1``, sharp edges)
     - 0.34 ns
   * - Setup uncertainty
     - 0.22 ns
   * - Sum, against a period of 6.00 ns
     - 6.26 ns, so 0.26 ns short

Timed at 6.00 ns, release 1.4's routed layout (its own extraction) gives the X bank's read path a slack of
+0.09 ns, with that SRAM clocked 0.16 ns before its read registers once the derates are applied. The path holds no
logic that the RTL could shorten (section Timing). The SRAM clock lead L is therefore what sets the period. The
derates take about 0.12 ns of a lead of 0.75 ns, since they act on the parts of the two clock paths that are not
shared (release 1.4 builds 0.30 ns and its X bank's read path sees 0.16 ns). The read path therefore needs L of at
least about 0.4 ns as the clock report measures it, plus the spread of the read registers' clock arrivals, about
±0.1 ns, plus margin for the difference between the layout tools' extraction and sign-off's.

SRAM input paths
~~~~~~~~~~~~~~~~

Every SRAM input is driven from a register of its bank (address, write data, bit mask and the enables), and each such
path is one register, a wire and the pin. The lead takes time from these paths: the SRAM samples at 6.00 − L after
the register's edge. The SRAM's setup times at the slow corner are 0.32 ns to 0.45 ns for the enables at a sharp
edge and up to 0.97 ns (``A_MEN``) at a 0.6 ns edge; the address, data and mask setups are negative. With
clock-to-output 0.4 ns, a hold delay cell of 0.7 ns, 0.5 ns of wire and buffering, the uncertainty and 0.97 ns of
setup, the input paths need 2.9 ns, so they allow a lead of up to about 3 ns.

The lead helps the hold times of the SRAM inputs, since the SRAM samples earlier, but does not remove them. At the
slow corner ``A_DIN`` needs 0.99 ns of hold and ``A_ADDR`` 0.84 ns. Against a write-data register's clock-to-output
of 0.36 ns (early-derated) and the 0.05 ns uncertainty, ``A_DIN`` needs a derated lead of 0.68 ns, which a lead of
0.75 ns less 0.12 ns of derates does not give. At the fast corner the holds reach 0.64 ns (``A_ADDR``) and 0.48 ns
(``A_DIN``), against a lead of about 0.33 ns there. Hold is therefore repaired at both corners, as in every release,
and the input paths keep room for a delay cell on each data and address pin.

Planned lead
~~~~~~~~~~~~

The plan is a lead of 0.75 ns at the slow corner, with a tolerance of ±0.10 ns at each of the six SRAMs, measured as
the mean clock arrival at the ``clk`` registers less the arrival at the SRAM's ``A_CLK``, without derates, on the
routed layout's extracted wires. This is the tree builder's goal, and the clock report checks it at the slow corner
only. At the fast corner the same tree gives about 0.33 ns, which the clock stage prints. At 0.65 ns, the lower edge,
the read path keeps about 0.15 ns after the derates and a read register 0.1 ns early. A larger lead buys the read
path little and makes the tree longer, since the SRAM branch must leave the register tree earlier and the part of
the clock paths that the two do not share, on which the 5 % derates act, grows. Sign-off's setup and hold at each
SRAM decide timing, and the run record gives the worst read-path setup and SRAM-input hold of each bank at both
corners.

The clock stage builds the lead as a stated target. The flow's settings give the lead, the tree step sets it as a
negative latency on the six ``A_CLK`` pins and builds the tree with that latency taken as skew, so the SRAM branch
is cut short by the lead, and then removes the latency. The clock stage prints each SRAM's lead at both corners, and
the clock report holds each one to the target and tolerance from the same settings, and fails outside them. If the
tree builder does not reach the target, the SRAM clock pins are moved onto a branch of their own by a scripted step
of the clock stage, taken from a level of the register tree whose arrival is 0.75 ns plus the branch's own buffer
delay (0.14 ns or more) before the leaves.

Until the tree is built the clocks are ideal, so the grade's layout constraints put the same lead on the SRAM clock
pins as a latency before the tree, as its synthesis constraints do. Placement and its repair then see the read paths
as the tree will leave them.

Expected worst paths
~~~~~~~~~~~~~~~~~~~~

Synthesis of the grade with the lead stood in as a latency on the SRAM clock pins shows where the time goes once the
read path has its lead. With the released synthesis settings and the 10 % synthesis derate the worst paths are the
lane accumulators and the quotient loop at −0.40 ns, then the scrub counter into the X bank's address register at
−0.29 ns, while the SRAM reads keep +0.41 ns.

.. list-table:: Paths expected to be worst at 6.00 ns
   :header-rows: 1
   :widths: 22 38 40

   * - Path
     - Expected
     - What is done
   * - Quotient loop, lane 0's carry-save pair through the 16-bit adder into the quotient copies
     - A chain of 17 small gates; −0.40 ns at synthesis with the released settings
     - Synthesis for speed (below), then the layout repair. The quotient copies already sit by their lanes.
   * - Lane accumulators (``ab_sum``, ``qm_sum`` and their carries)
     - −0.40 ns at synthesis with the released settings
     - The same. Each lane's compressor tree stays in its lane.
   * - SRAM reads
     - +0.41 ns at synthesis with the lead; set by the lead in the layout
     - The lead above, measured by the clock report.
   * - RNG input, 2.9 ns outside the block
     - 2.88 ns inside for the port buffer, the wire from the pins to the mask unit and setup; release 1.4's layout
       at 6.00 ns keeps +0.97 ns on ``rng_data`` and +2.10 ns on ``rng_ready``
     - No change. The mask unit's capture registers stay in band B near the port channel, as the placer puts them.
   * - Scrub counter, the sequencer's counter into the scrub addresses and write-data selects
     - In release 1.4 the worst path (+0.54 ns at 7.30 ns), through the ECO's added gates and a long chain of repair
       buffers; at synthesis of the whole patched RTL −0.29 ns into the X bank's address register with the released
       settings and +0.20 ns for speed
     - Synthesis for speed, of the whole patched RTL, so that no ECO gates remain.
   * - Word carry, the resolution of S and the subtraction
     - +0.2 ns to +0.6 ns at synthesis for speed
     - None.
   * - Crossings from ``pclk`` to ``clk`` and the reset release
     - Bounded by one engine period, now 6.00 ns; each is a short path into a synchronizer or a held word
     - The grade's constraints set the bound to 6.00 ns.

Settings that change
~~~~~~~~~~~~~~~~~~~~

* Synthesis maps for speed, with the speed goal in place of the default area goal. With the lead stood in, it gives
  +0.20 ns at the 10 % synthesis derate against −0.40 ns, for 2.7 % more cells (25,448 against 24,772) and 0.7 %
  more area.
* The synthesis constraints are the grade's functional constraints with the planned lead as a latency of −0.75 ns on
  the six SRAM clock pins, so that synthesis sees the read paths as the tree will leave them. The sign-off
  constraints have no such latency, and the layout constraints keep it only until the tree is built.
* The layout flow's SRAM clock lead is 0.75 ns, in place of 0.30 ns, and the clock report's target follows it.
* The spares are placed by the grade's own flow (below).
* Everything else keeps the released flow's settings: the 10 % synthesis derate, the 0.05 ns setup margin, the
  0.03 ns hold margins, the 0.45 ns data slew and the placement density. A setting changes in a later run only if a
  path or congestion report of the previous run calls for it, and the run record says which.

Spares
~~~~~~

The grade carries release 1.3's spare mix, cluster grid and distance targets (section Spare cells). Its flow places
them after detailed placement and before the clock tree, on free sites nearest each cluster's centre, with the same
plan script and rules, ties each input low with a ``sg13g2_tielo`` of its cluster (at most 8 inputs a tie), and sets
the spares and ties ``dont_touch`` and fixed in place, so that the tree, repair and routing work around them. The
spare flops and clock gates stay tied and off the chains, as in release 1.3, and the same reach rules hold. The number
of clusters follows from the grade's own placement. Their share is counted against the routed standard cells, since
the tree and hold repair add cells after the spares are placed. The plan script therefore also leaves out the grid
points with the fewest logic cells near while the spares would exceed 2 % of the cells placed at that point, which
keeps them within 2 % once routed.

Targets of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Targets of the speed grade
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Target
   * - Function
     - The released bench with both patches passes at 6.00 ns on the RTL and in sign-off's gate-level run; 9,648
       cycles an exponent bit at 2,048 bits, at most 9,700
   * - Setup slack
     - Not negative at the slow corner with the 5 % derates and uncertainty, in ``func`` at 6.00 ns and ``shift``
   * - Hold slack
     - Not negative at both corners, in both modes
   * - Port budgets
     - The locked budgets of each port, by mode
   * - Data slew
     - At most 0.5 ns
   * - SRAM clock lead
     - 0.75 ± 0.10 ns at the slow corner at each SRAM, by the clock report
   * - Outline, pins, pin order, supply pins
     - As release 1.4, by sign-off's frozen check; the abstract differs from release 1.4's only in obstructions and
       antenna data
   * - SRAM places
     - As release 1.4
   * - Cells
     - At most 60,000 (about 36,000 expected with the spares)
   * - Spares
     - Release 1.3's mix, 1 % to 2 % of the routed standard cells (fill, taps, spares and ties left out), the
       distance targets of release 1.3, tied and off the chains
   * - Workload power
     - At most 68.1 mW, release 1.1's 56.0 mW budget at the same energy per engine cycle; energy recorded against
       release 1.4's 57.36 uJ
   * - Static IR drop
     - At most 1 % (the block's share); release 1.4's 0.057 % scaled by the power gives about 0.07 %
   * - Scan
     - Eight chains, every one shifting in the scan check
   * - DRC, LVS and antennas
     - Clean
   * - Equivalence
     - The routed netlist equal to the grade's RTL

If 6.00 ns cannot be met, three different attempts, each with its cause taken from the paths, come first. The best
routed layout is then signed off as far as it goes, and the miss is listed as pending with its best figure and cause.

Release 1.6 compact derivative
------------------------------

Die cost drives the chip's budgets, and four of the six SRAMs are mostly empty. L0 and L1 each hold one ladder value
and P0 and P1 the partial sums, at most 33 words each in a 256-word macro. Release 1.6 is a derivative of release 1.4
for a cost-reduced chip in which those four banks take the kit's ``RM_IHPSG13_1P_64x64_c2_bm_bist``. It has release
1.4's function, ports and cycles at 7.30 ns, on an outline at least 12 % smaller. Every earlier release keeps building
exactly as before. The derivative has its own RTL patch, settings, build folder and sign-off configuration.

Function and memories
~~~~~~~~~~~~~~~~~~~~~

The derivative is release 1.4's RTL with one patch of its own, which changes only the memories of L0, L1, P0 and P1
and what their depth calls for. Every port-visible cycle stays as release 1.4 has it: 9,648 cycles an exponent bit at
2,048 bits, the erase, the scrub, and the order of ``reg_irq`` and ``reg_ack``.

* ``pka_sram`` takes a word count. A 64-word bank instantiates the 64x64 macro and drives its six address pins with
  the low six bits of the bank's address register. K and X keep the 256x64 macro.
* The bank's address register keeps eight bits. The two above the macro's six reach only an assertion in
  ``pka_sram``, which fails in every simulation in which an enabled access to a bank presents an address at or above
  its word count. Synthesis removes the two bits, since nothing else reads them.
* The erase writes the 64-word banks in its cycles 0 to 63 only. K and X are written in all 256 cycles as before, so
  the erase still takes 256 cycles and ``READY`` rises in the same cycle.

The 64x64 macro has the same width (784.48 um), the same 64-bit port and pins on its lower edge, and is 64.36 um high
against 118.78 um. Its slow and fast Liberty give the same tables as the 256x64 macro's for the address, the enables
and the clock pin. Clock to output differs by at most 4.4 ps (5.04 ns to 5.46 ns at the slow corner, 1.85 ns to
2.01 ns at the fast one, over slew, load and edge), and the data and bit-mask setup and hold by at most 0.6 ps.

.. list-table:: Memory map of the derivative
   :header-rows: 1
   :widths: 10 14 38 38

   * - Bank
     - Macro
     - Contents and word addresses
     - Highest address used, w = 32
   * - K
     - 256x64
     - M at 0x00, M~ at 0x40, R\ :sup:`2` mod M at 0x80
     - 0xA0 (R\ :sup:`2`), 0xFF by the erase and the scrub
   * - L0, L1
     - 64x64
     - R\ :sub:`0` and R\ :sub:`1` at 0x00
     - 0x20, 0x3F by the erase
   * - P0, P1
     - 64x64
     - Partial sums T, ping-pong by the parity of the word and the iteration
     - 0x20, 0x3F by the erase
   * - X
     - 256x64
     - E at 0x00, x at 0x40, Z at 0x80, D at 0xC0
     - 0xE0 (D), 0xFF by the erase and the scrub

An operand of w + 1 words from base 0x00 ends at word w, which is at most 32, so every run address of L and P is
below 0x21. The L banks are read and written at the pass's word counter, and the P banks at the stream's word, both
of which stop at w. The erase writes zero under the new mask at addresses 0x00 to 0x3F of L0, L1, P0 and P1 in its
cycles 0 to 63, and at 0x00 to 0xFF of K and X in cycles 0 to 255. All six banks are written at address 0 in the
erase's first cycle, as in release 1.4. The scrub writes only K and X (section Scrub after a run) and does not touch
the 64-word banks.

Floorplan
~~~~~~~~~

The data flow is release 1.4's, so the derivative keeps its arrangement (section Floorplan). The six SRAMs stand in
two columns of three, flush with the west and east core edges: L0 and L1 at the top unrotated (R0) with their pins
facing down into band A, P0 and P1 mirrored (MX) with their pins facing up into band A, and K and X mirrored at the
bottom with their pins facing up into band B. Band A holds the lanes between the four 64-word banks, band B the
low-rate logic, and the ports sit at the foot of the channel between K and X.

The outline follows from release 1.4's routed standard cells, since the derivative removes only eight address
flops. Release 1.4's routed layout (run 16) holds 574,702 um\ :sup:`2` of standard cells, spares included, fill and
taps left out.

.. list-table:: Outline of the derivative
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Macros, 2 x 784.48 x 118.78 + 4 x 784.48 x 64.36
     - 388,317 um\ :sup:`2`, against 559,083 um\ :sup:`2` in release 1.4
   * - Core at 56 %, (574,702 + 388,317) / 0.56
     - 1,719,677 um\ :sup:`2`
   * - Core
     - 1,660.80 x 1,031.94 um, 3,460 sites by 273 rows, 1,713,844 um\ :sup:`2` (56.2 %)
   * - Margin from core to die
     - 7.20 um at the sides, 7.56 um at the top and bottom, as in release 1.4
   * - Die
     - 1,675.20 x 1,047.06 um (1.600:1), 1,754,034 um\ :sup:`2`, 13.6 % below release 1.4's 2,030,296 um\ :sup:`2`
   * - Band B
     - 200.34 um, as in release 1.4
   * - Band A, the rest of the core height
     - 584.10 um, against 554.64 um in release 1.4
   * - Central channel, 1,660.80 − 2 x 784.48
     - 91.84 um, against 219.04 um in release 1.4

The outline is frozen with the derivative's RTL and never grows. The locked ceiling of 1,780,000 um\ :sup:`2` would
let a die 1.4 % larger pass, so the derivative's sign-off configuration holds the die area to the frozen outline as a
goal. The macros stand at these places, in die
coordinates (lower left corner):

.. list-table:: SRAM places of the derivative
   :header-rows: 1
   :widths: 16 28 28 28

   * - Row
     - West
     - East
     - Orientation, pins
   * - Top
     - L0 at (7.20, 975.14)
     - L1 at (883.52, 975.14)
     - R0, pins down
   * - Middle
     - P0 at (7.20, 326.68)
     - P1 at (883.52, 326.68)
     - MX, pins up
   * - Bottom
     - K at (7.20, 7.56)
     - X at (883.52, 7.56)
     - MX, pins up

The narrower channel is the derivative's main routing risk. Three of the four 64-bit streams stay in band A, where
the lanes face the L and P pins. What crosses the P row between band B and band A is K's read word (M~ in every
multiplication cycle, A digits of step 1), X's read word (B of step 1) and X's write word, the 32-bit mask word, the
K and X requests and addresses, the mask control, the run's sizes and the register block's handshakes with the
sequencer, and clock and scan nets. In the first layout of the plan (run 21) 370 nets cross the P row, against 395
in release 1.4. 334 of them pass the gap between P0 and P1, which is 91.84 um wide and 64.36 um high and has 191
tracks on each of Metal2 and Metal4 at 0.48 um, 382 in all, so the crossing takes about 87 % of the upright tracks
there, against 395 of 912 in release 1.4's wider channel. The other 36 run upright in the 7.20 um margins between
the core and the die's west and east edges. The gap is therefore kept free of cells by a full placement blockage
between the P macros' halos, where release 1.4 had a 30 % density limit, and its congestion is judged at global
routing. Run 21 routed with no router violation. Should a later run not route, the locked ceiling of
1,780,000 um\ :sup:`2` at 1.6:1 allows a die up to 1,687.6 um wide, a channel of up to 104.2 um. Above the L row and
below the K row nothing crosses.

All 132 ports stay on the south edge in release 1.4's order and with release 1.4's pin shapes (0.2 x 0.72 um on
Metal2 and Metal4 alternately). At release 1.4's 0.96 um step they would take 132.5 um, more than the 91.84 um foot,
so the derivative steps them at 0.48 um: 138 slots, with an empty slot between interfaces, take 66.24 um, centred in
the foot, with pin centres from 804.48 um to 870.24 um. Pins on one layer stand 0.96 um apart, two tracks, against
1.92 um and four tracks in release 1.4, so one free track is left between pins on each layer. Run 21 reached every
pin with no router violation.

Power grid
~~~~~~~~~~

The block's grid is release 1.4's: Metal1 rails, TopMetal1 straps 4.0 um wide at a 75.6 um pitch as the block's
supply pins, and Metal5 straps 3.0 um wide over each SRAM, one net every 10 um, crossing the macros' upright Metal4
supply pins. Over a 64x64 macro the Metal5 straps lie 6 um to 56 um above its lower edge, VSS first. The VDD straps at
16, 36 and 56 um cross ``VDD!`` (0 to 38.8 um, or 25.5 to 64.4 um mirrored) and ``VDDARRAY!`` (45.5 to 64.4 um, or 0 to
18.9 um mirrored) in both orientations, and the VSS straps cross ``VSS!``, which runs the macro's full height. The
flow's grid check fails if any supply pin stays unconnected. Nothing is drawn on TopMetal2, which belongs to the chip
grid, so the kit's TopMetal2 spacing rule (5 um between lines wider than 5 um that run side by side for over 50 um)
has nothing of the block's to judge, and the TopMetal2 check of the section Targets of release 1.3 still runs on the
GDS. The chip grid's feed points are taken, as for release 1.4, where assumed TopMetal2 straps every 100 um cross the
block's TopMetal1 straps, from the derivative's own routed layout.

Clock and SRAM lead
~~~~~~~~~~~~~~~~~~~

Because the 64x64 macro's timing tables equal the 256x64 macro's, the read and input paths of the section Floorplan
and of release 1.4 apply unchanged, and the SRAM clock lead stays 0.30 ± 0.10 ns at the slow corner, now at all six
SRAMs. The clock scripts build it for every SRAM of either size, and the clock report measures it at each.

Spares
~~~~~~

The derivative carries release 1.3's spare mix and distance targets (section Spare cells), built in by the layout
flow as in release 1.5 (section Spares of release 1.5): placed after detailed placement on free sites nearest each
cluster's centre, tied low, fixed and ``dont_touch``, with grid points left out while the spares would exceed 2 % of
the cells placed. The cluster grid follows the derivative's own core and bands.

Targets of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Targets of the compact derivative
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Target
   * - Function
     - The released bench with both patches passes at 7.30 ns on the RTL and in sign-off's gate-level runs; 9,648
       cycles an exponent bit at 2,048 bits
   * - Bank depth
     - No 64-word bank addressed above 0x3F in any RTL run, by the wrapper's assertion. The netlists hold no copy of
       the assertion, since synthesis removes the two upper address bits, so the equivalence of each netlist to the
       RTL carries the check to them
   * - Bank mask checker
     - Finds all six macros and checks every erase, with the derivative's binding into the 64-word macro
   * - Mutants
     - At least what the benches kill on release 1.4
   * - Die area
     - 1,754,035 um\ :sup:`2` at most, the frozen outline, within the specification's 1,780,000 um\ :sup:`2`
   * - Utilization
     - 56 % ± 0.5 % of routed standard cells and macros over the core
   * - Ports, pin order
     - As release 1.4, by sign-off's frozen check. Its pin check compares places with the shapes, so it cannot serve
       across outlines and is left out of the frozen table
   * - Pin row
     - Every port on the south edge between K and X on Metal2 and Metal4, by the layout check. The pin script sets
       the 0.48 um step and the centring, which no check measures
   * - SRAM places
     - As the table of SRAM places, with the halos and the cell-free gap between P0 and P1, by the layout check
   * - Setup and hold slack
     - Not negative at the slow and fast corners in ``func`` and ``shift``
   * - SRAM clock lead
     - 0.30 ± 0.10 ns at the slow corner at each of the six SRAMs, by the clock report
   * - Workload power
     - At most release 1.4's 45.31 mW; the energy of the workload run recorded against release 1.4's 57.36 uJ
   * - Static IR drop
     - At most 1 % (the block's share)
   * - Spares
     - Release 1.3's mix, 1 % to 2 % of the routed standard cells, release 1.3's distance targets
   * - Scan, clock slew, TopMetal2
     - Eight chains shifting in the scan check, the clock slew limit, nothing on TopMetal2
   * - DRC, LVS, antennas
     - Clean
   * - Equivalence
     - The placed and routed netlists equal to the derivative's RTL

A target missed after three different attempts, each with its cause taken from the reports, is listed as pending
with its best figure and cause, and the release goes on.


Release 1.10 mend of DONE at the end of a run
---------------------------------------------

In releases 1.1 to 1.6 the sequencer clears ``eng_busy`` and pulses its registered ``eng_done`` on the same edge, and
``pka_regs`` sets ``DONE`` from ``eng_done`` one edge later, while ``STATUS`` shows ``eng_busy`` directly. A
``STATUS`` read executed at edge 2 + C of the section Run length therefore shows ``BUSY`` and ``DONE`` both at 0, and
a write of 1 to ``DONE`` executed at that edge is lost, because the late setting wins. Firmware that polls until
``BUSY`` is 0 and judges the run from the same read takes a completed run for a refused or aborted one. Release 1.10
mends this by a metal-only change on the routed layouts of releases 1.4, 1.5 and 1.6. Each change uses one spare
buffer and one spare mux of the section Spare cells, and adds, removes, moves and resizes no cell. Releases 1.1 to
1.3 are not mended, since release 1.4 replaces them in their slot.

Rule
~~~~

``DONE`` rises at the edge at which ``BUSY`` falls, edge 1 + C. Every ``STATUS`` read executed after that edge shows
``BUSY`` at 0 and ``DONE`` at 1 until ``DONE`` is cleared, and a write of 1 to ``DONE`` executed after that edge
clears it. A write of 1 to ``DONE`` executed at that edge or earlier loses to the run's end. An ``ABORT`` that the
register block executes one edge before ``BUSY`` falls still wins and leaves ``DONE`` at 0. ``BUSY`` still falls at
edge 1 + C, and ``reg_irq`` rises and falls at the same edges as in release 1.4, except after a write of 1 to
``DONE`` executed at edge 2 + C, which now clears ``DONE``, so ``reg_irq`` does not rise for that run. No other register
bit is set from an engine pulse, so no other bit has the fault.

.. list-table:: Accesses at the end of a run, case 0 of the vectors with ``rng_valid`` high and ``ERROR`` clear
   :header-rows: 1
   :widths: 28 36 36

   * - Edge of the access
     - ``STATUS`` read
     - ``DONE`` after a write of 1 to ``DONE``
   * - C
     - 0x00000011
     - 1
   * - 1 + C
     - 0x00000011
     - 1
   * - 2 + C
     - 0x00000012 (releases 1.1 to 1.6: 0x00000010)
     - 0 (releases 1.1 to 1.6: 1)
   * - 3 + C
     - 0x00000012
     - 0

RTL change
~~~~~~~~~~

The change is a third patch in ``eco/``, ``done_rtl.patch``, which the build applies after the two of release 1.4,
and for release 1.6 after the derivative's patch as well. It changes three things.

* ``pka_sequencer`` drives ``eng_end``, high in the scrub's last cycle unless ``eng_abort`` is high in it. This is the
  D input of the ``eng_done`` flop, which stays and now pulses in the cycle after the run's end.
* ``pka_regs`` sets ``DONE`` from ``eng_end``, so on the edge at which ``eng_busy`` falls. A write that clears
  ``DONE`` still loses to it on that edge.
* ``pka_regs`` holds ``regs_irq`` low while ``eng_done`` is high. ``DONE`` is set one edge earlier than in release
  1.4, and without this term ``regs_irq`` would rise one edge earlier too. With it, ``regs_irq`` rises two edges
  after ``BUSY`` falls, as in release 1.4. Release 1.4 has ``regs_irq`` low in that cycle as well, because the
  ``START`` of the run cleared ``DONE``, so no fall changes.

Cells and nets
~~~~~~~~~~~~~~

The D net of ``eng_done`` is ``eng_end`` in the netlist, so the change takes it from there. A spare buffer near the
flop drives it to the ``a21o_1`` that forms the next value of ``DONE``, whose ``B1`` leaves ``eng_done``. A spare mux
passes the old D net of ``regs_irq`` to its D pin only while ``eng_done`` is low. Its ``A1`` stays tied low, so it
serves as an AND gate with an inverted select. ``eng_done`` keeps its scan path. Each spare is the free one of its
kind nearest to the cell that it serves whose output pin no wire covers, because the router finds no access to a pin
under another net's Metal2 (``scripts/spare_choice.py``). On release 1.4 the nearest mux, ``spare_44_mux_0`` 73 um
from ``regs_irq``, is covered. Distances are Manhattan, between cell origins.

.. list-table:: Cells of the change
   :header-rows: 1
   :widths: 16 28 28 28

   * - Release
     - Buffer
     - Mux
     - ``eng_done`` still drives
   * - 1.4
     - ``spare_10_buffer_0``, 112 um from ``eng_done``, 128 um from ``u_regs/_1471_``
     - ``spare_03_mux_0``, 224 um from ``regs_irq``, 166 um from ``eng_done``
     - ``hold13496`` on the scan path
   * - 1.5
     - ``spare_09_buffer_0``, 98 um from ``eng_done``, 161 um from ``u_regs/_1504_``
     - ``spare_03_mux_0``, 124 um from ``regs_irq``, 193 um from ``eng_done``
     - ``SCD`` of ``u_regs/fresh[4]``
   * - 1.6
     - ``spare_02_buffer_0``, 115 um from ``eng_done``, 150 um from ``u_regs/_1449_``
     - ``spare_03_mux_0``, 91 um from ``regs_irq``, 270 um from ``eng_done``
     - ``SCD`` of ``u_sequencer/eng_busy``

.. list-table:: Nets of the change
   :header-rows: 1
   :widths: 30 70

   * - Net
     - Change
   * - D net of ``eng_done`` (1.4: ``u_sequencer/eco__0878__Y``, 1.5: ``u_sequencer/_0447_``, 1.6:
       ``u_sequencer/_0546_``)
     - Gains the buffer's ``A``
   * - ``u_sequencer/eng_end`` (new)
     - The buffer's ``X`` to ``B1`` of the ``a21o_1`` of the next ``DONE``
   * - ``_1615_``, the ``Q`` of ``eng_done``
     - Loses that ``B1``, gains the mux's ``S``
   * - Old D net of ``regs_irq`` (1.4: ``u_regs/irq_d``, 1.5: ``u_regs/_0759_``, 1.6: ``u_regs/_0730_``)
     - Loses D of ``regs_irq``, gains the mux's ``A0``
   * - ``u_regs/irq_held`` (new)
     - The mux's ``X`` to D of ``regs_irq``
   * - Tie nets (1.4: ``spare_10_low_1``, ``spare_03_low_1``; 1.5: ``spare_09_low_3``, ``spare_03_low_1``; 1.6:
       ``spare_02_low_3``, ``spare_03_low_0``, ``spare_03_low_1``)
     - Lose the buffer's ``A`` and the mux's ``S`` and ``A0``

These 7 nets on releases 1.4 and 1.5, and 8 on release 1.6, are routed again, and every other wire is held, as in
release 1.4's change. No repair step runs.

Targets of release 1.10
~~~~~~~~~~~~~~~~~~~~~~~

Each of the three changes has its own sign-off configuration with the limits, modes, power goal and feed points of
the release it changes. It keeps that release's ports, pins, pin order, outline, placement, base layers and clock
tree, with no exception.

.. list-table:: Targets of the metal-only mend
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Target
   * - Function
     - The bench's ``run_end`` test, which checks the table above and which sign-off runs after the erase test,
       fails on the RTL of releases 1.4 and 1.6 and passes on the mended RTL, at both ``LANES`` values, and on each
       final netlist. The released tests pass, the interrupt test with the write of 1 to ``DONE`` at edge 2 + C now
       expected to clear it.
   * - Equivalence
     - Each final netlist equal to its mended RTL, in sign-off and by ``make`` equivalence
   * - Cells added, removed, moved or resized
     - None
   * - Base layers
     - Unchanged, and the stream layers that differ from the release's are metal and via layers only
   * - Nets rerouted
     - Exactly the nets above: 7, 7 and 8
   * - Setup and hold slack
     - Not negative in both modes at both corners
   * - Workload power
     - At most the release's goal: 56.0 mW, 68.1 mW and 45.31 mW
   * - Static IR drop
     - At most 1 % (the block's share)
   * - Scan, spares
     - Every chain shifts as before, and the spares left keep the distance targets of their release
   * - DRC, LVS and antennas
     - Clean
