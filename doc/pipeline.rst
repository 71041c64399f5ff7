Pipeline and bank schedule
==========================

The engine is a fixed schedule. The sequencer presents one request to each bank in a cycle at most, and every other unit
follows from tokens that travel with the data. Read every cycle number in this section as the cycle in which the
sequencer presents a request. The bank registers the request at the macro pins one cycle later. Symbols are as in the
rest of the specification: w is ``WORDS``, s = 4w + 2, E is ``EXPLEN``, and L = 4 except in the section Two lanes.

Word pipeline
-------------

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
odd in both cases. The one-cycle loops are the accumulator (r + 7, with the lane-3-to-lane-0 register), the quotient
loop (the quotient registers feeding every lane's q·m~ partial products in r + 6) and the word carry of the
resolution in r + 8. Everything else has a register stage of its own.

Timing
------

The stages are built as follows to keep each of them within one 7.30 ns cycle at the slow corner. None of this changes
a cycle count.

- The 16x16 products a·b and q·m~ are never resolved. A tree of 3:2 compressors reduces the 16 partial products to
  a sum row and a carry row, and both rows are registered, because the next stage adds carry-save rows anyway.
- The A digit and the quotient digit are each held in one equal register per lane, so that no register drives the
  partial products of more than one lane.
- Every adder (the quotient digit, the resolution of S and the subtraction Z − M) is built of 8-bit blocks. Each
  block is added both without and with a carry in, and the block carries only select. A word carry loop therefore
  passes at most eight selects, and no adder is longer than a byte.
- The sizes of a run (N − 1, the drain length, the pass lengths and the subtraction length) are registered when the
  run starts. In a pass, the constant bank's read and write addresses come from two registers that are stepped one
  request ahead, so the bank address pins are driven from registers through a few selects.

The SRAM read path (macro access, unmask XOR and lane input register) holds no logic that the RTL could shorten.

Iteration length
----------------

An outer iteration lasts N = max(w + 4, 11) cycles. The first term is ⌈s/L⌉ + 3 = w + 1 + 3. The second is
N\ :sub:`min`, set by the round trip of T word 0. Iteration i writes word 0 of T\ :sub:`i+1` in cycle r + D, and
iteration i + 1 reads it in cycle r + N, so N must be at least D + 1. For odd N this gives 11. For even N it gives 12,
and N is never 12 or more and even unless w is at least 8, where w + 4 already exceeds it. Hence N\ :sub:`min` = 11,
and N equals w + 4 from w = 7 upward.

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
-----------------------------------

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

The table below lists where each step takes its operands. A constant is made in the datapath and needs no read. In
step 2 both ladder banks are read at the same address in the same cycles, and the exponent bit b only steers the
datapath's A and B selects.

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
-----------------

Word j of T\ :sub:`i` lives in P bank (j + i·N) mod 2 at address j, which is the parity of the cycle in which it is
read. A read in cycle c uses the bank of parity c, counted from the multiplication's first iteration. The write that
meets it in the same cycle belongs to a word read D cycles earlier and goes to the bank that this word will be read
from N cycles after its last read. Because D + N is odd, that bank has the other parity. Every cycle therefore has at
most one read on one P bank and one write on the other, across iteration boundaries too, and no stall is needed.

Iteration 0 reads no P bank, because its T\ :sub:`in` is zero. Since s is even, the product of a multiplication ends
in the same arrangement as iteration 0 would read it, with word j in P(j mod 2).

Multiplication, drain and wait
------------------------------

A multiplication takes 1 + s·N cycles. The first cycle reads the A word of iteration 0. The last T\ :sub:`out` write
of the last iteration is presented D + w − N + 1 cycles after its final cycle, so the sequencer waits for a drain of
K = D + 1 + w − N cycles (7 for odd w ≥ 7, 8 for even w ≥ 8, and w for w ≤ 6) before it touches a P bank again.

During the multiplication the mask unit fills the six next masks with 12 random words. If they are not all present when
the drain ends, the sequencer waits and ``eng_rng_wait`` is asserted. If you hold ``rng_valid`` high, the masks are
complete about 14 cycles after the previous pass and no wait occurs.

Pass
----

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
of a bit and L(b) after the second. Both ladder banks are read and written in the same cycles in every pass, and only
the write data select depends on b.

A re-encoded word passes the lane input register as stored ⊕ current ⊕ next, so the plain value is not held there,
and goes back to the macro unchanged. The sequencer takes the exponent bit of the next ladder step from that register
when it holds the exponent word of the bit, and removes the next mask from that one bit alone, with a copy of the mask
bit taken while the mask was drawn. The pass after R\ :sub:`1` takes no bit, because the bit position is set after its
mask was drawn. The pass after R\ :sub:`0` takes the top bit, E − 1.

With n = max(2w + 2, 33), the last write is presented in cycle 2n + 1, and the next masks become current at the end
of cycle 2n + 2. A pass therefore lasts P = 2n + 3 cycles, or P\ :sub:`1` = 2n\ :sub:`1` + 3 with
n\ :sub:`1` = max(3w + 3, 33) after R\ :sub:`1`. At w = 32, P is 135 and P\ :sub:`1` is 201.

Reduction and final subtraction
-------------------------------

Step 3 leaves Y in the P banks and no pass follows it. Step 4 runs two outer iterations of the normal schedule, with
N cycles each and one start cycle. In the first, a is m' and B is Y read from the P banks, so the quotient unit forms
q = (m'·Y\ :sub:`0`) mod 2\ :sup:`16`. Its T\ :sub:`out` is not written. In the second, T\ :sub:`in` is Y, B is zero,
the K stream reads M from 0x00 instead of M~, and the quotient register keeps its value, so the iteration writes
Z = (Y + q·M)/2\ :sup:`16` into the P banks (word j in P((j + N) mod 2)). A drain of K cycles follows.

Step 5 reads Z word j and M word j together in cycle 2j, for j = 0 to w. The datapath computes D = Z − M with a
borrow chain and writes Z word j to X at 0x80 + j in cycle 2j + 5 and D word j to 0xC0 + j in cycle 2j + 6. The
final borrow selects the result. Operand 5 of the window reads D when Z − M does not borrow and Z when it does. Step 5
takes 2w + 7 cycles, and ``eng_busy`` falls at the end of its last cycle.

Run length
----------

Edge 0 is the clk edge at which the register block accepts the START write and raises ``eng_start``. ``BUSY`` rises
at edge 1 and falls at edge 1 + C, with

.. math::

   C = (1 + sN + K + P_1) + (1 + sN + K + P) + 2E\,(1 + sN + K + P) + (1 + sN + K) + (1 + 2N + K) + (2w + 7)

The terms are, in order, the two products of step 1 with their passes, the ladder, step 3, step 4 and step 5. A bit of
the exponent costs 2(1 + sN + K + P) cycles whatever its value, 9,648 at w = 32. Any wait for random words adds its own
cycles before a pass.

.. list-table:: Run lengths from edge 0 to the fall of ``BUSY`` (RTL simulation of the vector cases)
   :header-rows: 1
   :widths: 20 10 10 60

   * - Case
     - w
     - E
     - Cycles
   * - 0
     - 4
     - 1
     - 1,334
   * - 3
     - 5
     - 1
     - 1,562
   * - 7
     - 32
     - 2
     - 33,852
   * - 41
     - 32
     - 6
     - 72,444
   * - 42
     - 4
     - 2112
     - 1,149,718

Cases 7 and 41 differ by four bits and by 38,592 cycles, which is 9,648 cycles per bit.

Erase after reset and abort
---------------------------

After the engine reset is released, and in the cycle after an accepted abort, the sequencer spends 16 cycles letting
the pipeline empty and then 256 cycles writing zero to every address of all six banks in parallel. At the same time the
mask unit draws 12 new random words. When both are done, the masks are committed and ``eng_ready`` rises at the end
of the 273rd cycle, if the random words came in time. An abort clears ``eng_busy`` at the next edge, and the sequencer
presents no request of the run after that edge. Writes still in the datapath reach only the P banks and X during the
16 cycles, and the erase then overwrites them.

Window accesses
---------------

The window is served only while the engine is ready and idle. When the register block passes on a 64-bit window
write, the engine presents it to K or X in the cycle of ``win_req``, masked with the bank's current mask, and raises
``win_ack`` one cycle later. A read is presented in the cycle of ``win_req``, and ``win_ack`` comes three cycles later
with the unmasked word on ``win_rdata``. M, M~ and R\ :sup:`2` are in K at 0x00, 0x40 and 0x80, and E, x and the
result are in X at 0x00, 0x40, and 0x80 or 0xC0.

Clock gating
------------

Two clock gates follow the sequencer. The lanes, the quotient unit and the datapath run from the engine gate, which is
open in every state but idle and for 15 cycles after, so that the token pipelines empty before the clock stops. The
banks' pin and lane input registers run from the bank gate, which is also open for the three cycles of a window access.
The mask registers and the sequencer run on ``clk``. The test enable of both gates is ``scan_en``.

Two lanes
---------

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
