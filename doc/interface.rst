Honeyeater-PKA interface
========================

Honeyeater-PKA computes x\ :sup:`e` mod M for moduli of 256 to 2,048 bits and
exponents of up to 2,112 bits. You load the operands through a 32-bit register
port on the CPU clock ``pclk``, start the run, and read the result back through
the same port when ``DONE`` is set. The engine runs on ``clk`` and takes random
words for its memory masks from a valid/ready port on that clock.

Ports
-----

All ports, both clocks included, are placed on the south edge of the block.
The module is ``pka``. Its one parameter ``LANES`` is 4 by default, and 2 is
the only other value. It changes the run time and nothing else that is
visible at the ports.

.. list-table::
   :header-rows: 1
   :widths: 12 6 6 10 66

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Engine clock, 137 MHz (7.30 ns), or 166.7 MHz (6.00 ns) in release 1.5
   * - ``pclk``
     - in
     - 1
     -
     - Port clock, 50 MHz (20 ns), asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - Engine reset, active low
   * - ``prst_n``
     - in
     - 1
     - async
     - Port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``pclk``
     - Request of the four-phase handshake
   * - ``reg_write``
     - in
     - 1
     - ``pclk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``pclk``
     - Register word address
   * - ``reg_wdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``pclk``
     - Acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid while ``reg_ack`` is high
   * - ``reg_irq``
     - out
     - 1
     - ``pclk``
     - Interrupt, high while ``DONE`` and ``IRQ_EN`` are both 1
   * - ``rng_valid``
     - in
     - 1
     - ``clk``
     - A random word is offered on ``rng_data``
   * - ``rng_data``
     - in
     - 32
     - ``clk``
     - Random word
   * - ``rng_ready``
     - out
     - 1
     - ``clk``
     - The engine takes ``rng_data`` in every cycle in which ``rng_valid``
       and ``rng_ready`` are both high
   * - ``scan_en``
     - in
     - 1
     - shift
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode, in which the reset pins bypass the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - shift
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - Scan chain outputs

The scan chains are stitched in the netlist, so ``scan_in`` is unconnected and
``scan_out`` is tied low in the RTL. How you connect the scan ports, and the
timing budgets of every port, are given in the Honeyeater-PKA integration
notes.

Register port
-------------

Every access is a four-phase handshake on ``pclk``:

#. You drive ``reg_addr``, ``reg_write`` and, for a write, ``reg_wdata``, and
   raise ``reg_req``. These inputs must stay stable until ``reg_ack`` rises.
#. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid for as long
   as ``reg_ack`` stays high.
#. You drop ``reg_req``.
#. The block drops ``reg_ack``. You may raise ``reg_req`` for the next access
   only after ``reg_ack`` is low.

Every request is acknowledged, a refused one too. The request crosses into
``clk`` and the acknowledge crosses back, so the latency is a few cycles of
each clock and is not fixed. Your host must wait for ``reg_ack`` rather than
count cycles. The cycle costs are given in the section Register access of the
specification.

Registers
---------

Addresses are word addresses. Bits that the tables do not list read 0, and
writes to them are ignored. An address outside the map is acknowledged, reads
0, ignores a write and raises no error.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 10 60

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - Start, abort and interrupt enable
   * - 0x01
     - ``STATUS``
     - RO, W1C
     - 0
     - Run state, errors and readiness
   * - 0x02
     - ``WORDS``
     - RW
     - 4
     - [5:0] modulus length w in 64-bit words, 4 to 32
   * - 0x03
     - ``EXPLEN``
     - RW
     - 1
     - [11:0] exponent length in bits, 1 to 2,112
   * - 0x04
     - ``MPRIME``
     - RW
     - 0
     - [15:0] m' = -M\ :sup:`-1` mod 2\ :sup:`16`
   * - 0x05
     - ``WSEL``
     - RW
     - 0
     - [2:0] window operand. A write also sets ``WINDEX`` to 0.
   * - 0x06
     - ``WINDEX``
     - RW
     - 0
     - [6:0] 32-bit word index into the window operand, 0 to 65
   * - 0x07
     - ``WDATA``
     - RW
     -
     - Window data. Every accepted access increments ``WINDEX`` after it.

.. list-table:: ``CTRL``
   :header-rows: 1
   :widths: 8 14 78

   * - Bit
     - Name
     - Function
   * - 0
     - ``START``
     - Write 1 to start a MODEXP. Reads 0.
   * - 1
     - ``ABORT``
     - Write 1 to stop a run and erase every operand. Reads 0.
   * - 2
     - ``IRQ_EN``
     - Interrupt enable. Every accepted ``CTRL`` write loads it from this
       bit, one with ``ABORT`` set included.

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 8 14 12 66

   * - Bit
     - Name
     - Access
     - Function
   * - 0
     - ``BUSY``
     - RO
     - A run is in progress.
   * - 1
     - ``DONE``
     - W1C
     - A run has completed. Cleared by writing 1 and by an accepted ``START``.
   * - 2
     - ``ERROR``
     - W1C
     - A request was refused or an abort was written. Writing 1 clears
       ``ERROR`` and ``ERR_CODE`` together.
   * - 3
     - ``RNG_WAIT``
     - RO
     - The engine is stopped and waiting for random words.
   * - 4
     - ``READY``
     - RO
     - Every SRAM word has been erased and every bank's mask drawn since the
       last reset or abort. It stays 1 during a run.
   * - 11:8
     - ``ERR_CODE``
     - RO
     - Cause of the most recent refusal or abort

``reg_irq`` is driven from a ``pclk`` register that follows ``DONE`` and
``IRQ_EN`` through a synchronizer. It rises on the third ``pclk`` edge after
the ``clk`` edge that follows the setting of the later of the two bits, or on
the fourth if its synchronizer resolves late. When a run's end sets ``DONE``,
the count starts instead at the second ``clk`` edge after the fall of
``BUSY``, as in release 1.4, since ``DONE`` is then set on the edge of the
fall. A write that leaves ``DONE`` or ``IRQ_EN`` at 0 (a ``STATUS`` write with
bit 1 set, an accepted ``CTRL`` write with bit 2 clear, or an accepted
``START``) brings ``reg_irq`` low no later than the ``pclk`` edge at which
``reg_ack`` rises for that write. If a run ends in the same ``clk`` cycle as
that write or later, ``DONE`` is set again, and with ``IRQ_EN`` at 1
``reg_irq`` may be high at the acknowledge or rise again soon after. A refused
write leaves ``reg_irq`` as it was. Releases 1.3 and earlier let ``reg_irq``
fall up to two ``pclk`` cycles after that acknowledge.

Operand window
--------------

Operands are loaded and read through ``WSEL``, ``WINDEX`` and ``WDATA``. Each
operand is an unsigned little-endian number, and window word j holds its bits
32j+31 to 32j.

.. list-table::
   :header-rows: 1
   :widths: 8 40 14 38

   * - ``WSEL``
     - Operand
     - Access
     - Words you write
   * - 0
     - Modulus M, odd
     - RW
     - 0 to 2w+1
   * - 1
     - Pre-scaled modulus M~ = m'·M
     - RW
     - 0 to 2w+1
   * - 2
     - R\ :sup:`2` mod M, with R = 2\ :sup:`16(4w+2)`
     - RW
     - 0 to 2w+1
   * - 3
     - Exponent E
     - RW
     - 0 to 65
   * - 4
     - Base x, below M
     - RW
     - 0 to 2w+1
   * - 5
     - Result x\ :sup:`e` mod M
     - RO
     - none, you read words 0 to 2w−1

Each operand is stored as 64-bit SRAM words, and two window words make one
SRAM word. A write to an even index is held in a staging register. The
following write to the odd index stores the pair, with the odd word in the
upper half, so you must write every pair in order, even index first. Note that
an even word reaches the SRAM only with its odd partner, so a read between the
two returns the old contents. A read at any index reads the whole SRAM word
and returns the half that bit 0 of the index selects.

You must write every word listed in the table, zero words included, because
the engine reads w+1 SRAM words of each operand and 33 of the exponent. Only
the low ``EXPLEN`` bits of the exponent are used, from the highest of them
down to bit 0. The engine never reads words of M, M~, R\ :sup:`2` or x above
index 2w+1. The result is below M, so its words 2w and 2w+1 read 0. A word
that has not been written since the last reset or abort reads 0.

Every run ends with a scrub of the words that it leaves dead, before ``DONE``
is set. Each window word then reads either the value last written to it, by
you or by the engine, or 0. After a run the operands read as follows, with w
the ``WORDS`` value of that run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Operand
     - After ``DONE``
   * - M, M~
     - Words 0 to 2w+1 keep their values, and every word above reads 0
   * - R\ :sup:`2`, x
     - Consumed, every word reads 0
   * - E
     - Words 0 to 65 keep their values
   * - Result
     - Words 0 to 2w−1 hold the result, and words 2w to 65 read 0

Release 1.1 has no scrub. There, a word that the run did not re-encode, such
as R\ :sup:`2`, x or a word above 2w+1, reads back XORed with two masks.

Reset and abort clear the staging register. A write to ``WSEL`` does not, so
an odd write that follows a ``WSEL`` write without its even partner stores the
word staged for the previous operand.

``WINDEX`` counts up to 66 after an access at index 65. A ``WDATA`` access at
an index above 65 is refused, so you cannot run past the window.

Most registers of the engine are clocked only when they load, by clock gates
that the engine's own requests open. A window access opens the gates of its
bank in the cycle in which it is presented, so it never waits for a gate, and
a ``WDATA`` access takes the same number of cycles as without gating. The
gates change nothing that you can see at the ports.

Running a MODEXP
----------------

Your firmware computes three values from M before it loads anything:

* m' = -M\ :sup:`-1` mod 2\ :sup:`16`
* M~ = m'·M, which has at most 4w+1 digits of 16 bits
* R\ :sup:`2` mod M, where R = 2\ :sup:`16s` and s = 4w+2

A MODEXP then runs as follows:

#. Read ``STATUS`` until ``READY`` is 1. This is needed after every reset and
   abort.
#. Write ``WORDS``, ``EXPLEN`` and ``MPRIME``.
#. Write 1 to ``STATUS`` bit 2 if ``ERROR`` is set, so that a refusal of the
   start is seen.
#. For each of M, M~, R\ :sup:`2`, E and x, write ``WSEL`` and then write
   ``WDATA`` once for each word of the operand in order from index 0.
#. Write ``CTRL`` with ``START`` set, and with ``IRQ_EN`` set if you want the
   interrupt.
#. Read ``STATUS``. ``BUSY`` is 1 if the start was accepted, and ``ERROR`` with
   ``ERR_CODE`` tells you why it was not.
#. Wait for ``reg_irq``, or read ``STATUS`` until ``DONE`` is 1.
#. Write 5 to ``WSEL`` and read ``WDATA`` 2w times for result words 0 to 2w−1.
#. Write 1 to ``STATUS`` bit 1 to clear ``DONE``.

A start consumes R\ :sup:`2` and x, which read 0 after the run. For the next
run with the same modulus and exponent you write only these two again and
start. M, M~ and E stay valid until the next reset or abort.

A run takes a fixed number of ``clk`` cycles that depends only on w,
``EXPLEN`` and ``LANES``, never on the values of the operands, provided that
``rng_valid`` stays high. The count is given in the section Run length of the
specification.

Random-number port
------------------

Every word written to an SRAM is masked with its bank's 64-bit mask, and the
masks are drawn anew from the random-number port. The engine draws 12 words
for every pass, 12·(2·``EXPLEN`` + 2) a run, and it draws every bank's mask
after a reset or abort. A word is taken at each ``clk`` edge at which
``rng_valid`` and ``rng_ready`` are both high. ``rng_valid`` may fall at any
edge, whether or not a word was taken. ``rng_data`` must come from a source
with full entropy.

If a multiplication ends before its masks are complete, the engine stops at
the boundary and ``RNG_WAIT`` is set until the words arrive. The wait
lengthens the run but does not depend on the operands. ``READY`` likewise
stays 0 after a reset or abort until the masks are complete. If the source
fails, ``ABORT`` ends a run that waits.

Refusals and errors
-------------------

A request that is refused is still acknowledged. A refused read returns 0, and
a refused write changes nothing. The refusal sets ``ERROR`` and writes its
code to ``ERR_CODE``, and it changes no other state, ``WINDEX`` included.
``ERROR`` and ``ERR_CODE`` hold the most recent refusal until you clear them.

.. list-table::
   :header-rows: 1
   :widths: 6 14 80

   * - Code
     - Name
     - Refused request
   * - 1
     - ``BUSY``
     - While ``BUSY`` is 1, any read or write of ``WORDS``, ``EXPLEN``,
       ``MPRIME``, ``WSEL``, ``WINDEX`` or ``WDATA``, and a ``CTRL`` write
       with ``START`` set
   * - 2
     - ``NOT_READY``
     - While ``READY`` is 0, any ``WDATA`` access and a ``CTRL`` write with
       ``START`` set
   * - 3
     - ``STALE``
     - A ``CTRL`` write with ``START`` set when an operand has not been
       written since it was last consumed
   * - 4
     - ``ABORTED``
     - Not a refusal. Every ``CTRL`` write with ``ABORT`` set is accepted and
       sets this code.
   * - 5
     - ``RANGE``
     - A write of ``WORDS`` outside 4 to 32, of ``EXPLEN`` outside 1 to 2,112
       or of ``WINDEX`` above 65, a ``WDATA`` access while ``WINDEX`` is above
       65, a ``WDATA`` write while ``WSEL`` is 5, and any ``WDATA`` access while
       ``WSEL`` is 6 or 7

An operand counts as written once one ``WDATA`` write to it has been accepted.
M, M~ and E are consumed by a reset or an abort. R\ :sup:`2` and x are
consumed by a reset, an abort or an accepted start.

When a request meets more than one rule, ``BUSY`` is given before
``NOT_READY``, and ``NOT_READY`` before ``STALE`` and ``RANGE``, which never
meet each other.

``STATUS`` is never refused, and neither is a ``CTRL`` read or a ``CTRL``
write without ``START`` or with ``ABORT``. Such a write updates ``IRQ_EN`` at
any time, during a run too. A ``CTRL`` write with ``START`` set and ``ABORT``
clear is refused whole when a rule above applies, so its ``IRQ_EN`` bit is not
taken either.
The range rules judge the whole 32-bit value written, so a value with a bit
set above the register's field is out of range. ``WSEL`` accepts the values 6
and 7, and the refusal comes with the first ``WDATA`` access.

Reset and abort
---------------

After ``rst_n`` is released, and after every accepted ``ABORT``, the engine
draws every bank's mask anew and then overwrites every word of all six SRAMs
with zero under the new mask, so every operand word reads 0 until you write
it. The engine takes 16 cycles of ``clk`` to empty its pipeline, waits for
the 12 random words of the masks, and then erases for 256 cycles, so
``READY`` rises about 273 cycles of ``clk`` after the engine leaves reset or
takes the ``ABORT`` when the random words come at once, and later by as many
cycles as the last of them is late. The section Erase after reset and abort of
the specification gives the schedule to the cycle. ``BUSY`` is 0 throughout
and ``READY`` is 0 until both steps have finished. Every operand counts as consumed, so you must load all five
again. ``rst_n`` returns every register to its reset value. An abort leaves
``WORDS``, ``EXPLEN``, ``MPRIME``, ``WSEL`` and ``WINDEX`` as they are, and
changes ``STATUS`` as described below. It also loads ``IRQ_EN`` from bit 2 of
the ``CTRL`` write that carries it, so you set that bit with ``ABORT`` if the
interrupt is to stay enabled.

An ``ABORT`` written during a run stops it at once. ``DONE`` stays 0, and
``ERROR`` is set with ``ERR_CODE`` 4. An ``ABORT`` written while no run is busy
does the same erase and sets the same error, and leaves ``DONE`` as it was.
Note that a ``DONE`` of an earlier run then stays set although its result has
been erased. An ``ABORT`` written while ``READY`` is 0 restarts the erase and
the mask draw, and ``READY`` rises only after they have finished.

A reset or an ``ABORT`` acts the same whether a clock gate is open or closed.
Registers with a reset clear without a clock, and the erase opens the gates of
the banks as it writes them.

``prst_n`` alone resets the port logic and the ``reg_irq`` register but not
the registers, the operands or a run, which continues. After its release
``reg_irq`` follows ``DONE`` and ``IRQ_EN`` again. ``rst_n`` alone resets the
registers and the engine and loses every operand. What a reset does to a
transfer in progress, and the minimum length of each reset, are given in the
sections Transfers cut by a reset and Minimum lengths of the specification.

Requests that meet
------------------

The register port carries one request at a time, so two register accesses
never meet. The cases below are those in which a request meets the engine or
a second effect on one register.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - ``START`` and ``ABORT`` in one ``CTRL`` write
     - ``ABORT`` wins and ``START`` is ignored.
   * - ``ABORT`` executed at the end of a run
     - An ``ABORT`` that the register block executes one ``clk`` edge before
       ``BUSY`` falls wins over the end of the run and leaves ``DONE`` at 0.
       One executed at that edge or later leaves ``DONE`` at 1. The abort sets
       ``ERROR`` with code 4 and erases the result. Because you cannot choose
       the edge from ``pclk``, an ``ABORT`` written near the end of a run can
       leave ``DONE`` either 0 or 1, and in both cases ``BUSY`` is 0,
       ``READY`` falls and the result is lost.
   * - Write of 1 to ``DONE`` at the end of a run
     - A write that the register block executes at the ``clk`` edge at which
       ``BUSY`` falls, or earlier, loses to the run's end, so ``DONE`` is 1
       afterwards and the interrupt is not lost. One executed at a later edge
       clears ``DONE``. ``DONE`` was already 0 during the run, since the start
       cleared it. In releases 1.1 to 1.6 the run's end also wins over a write
       executed one edge after ``BUSY`` falls.
   * - ``START`` executed in the ``clk`` cycle in which a run ends
     - Refused. The code is ``BUSY``, or ``STALE`` if ``BUSY`` has already
       fallen, because the run consumed R\ :sup:`2` and x.
   * - A window access and an abort
     - They cannot meet on the port. An abort that follows an acknowledged
       window write loses that operand with all the others.
   * - A window access or ``START`` while the erase or mask draw runs
     - Refused at once with ``NOT_READY``. It is never held until ``READY``
       rises, so ``STATUS`` and ``ABORT`` stay reachable even if the
       random-number source fails.
   * - A refused ``WDATA`` access and ``WINDEX``
     - ``WINDEX`` does not move.
   * - A ``WSEL`` write and ``WINDEX``
     - ``WINDEX`` becomes 0 whatever value is written to ``WSEL``.
   * - A reset during a transfer
     - The transfer is either completed whole or not executed at all, and
       nothing is acknowledged while the logic behind the port is in reset.
       See the section Transfers cut by a reset of the specification.
   * - Random words and a run
     - The engine alone decides when it raises ``rng_ready``. The order in
       which the words reach the banks is free and does not change a result
       or a cycle count.
