Clocks and resets
=================

The engine and its registers run on ``clk`` (7.30 ns), and only the register
port runs on ``pclk`` (20 ns). The two clocks have no phase relation. Three
levels cross between them (the request, its acknowledge and the interrupt),
each through a two-flop synchronizer (``pka_sync``). The address, data and
read data that go with them are held in registers until the synchronized
level allows them to be taken. Each reset pin is released through a reset synchronizer
(``pka_reset_sync``) in its own domain, and a second, synchronized copy of it
is used in the other domain as a synchronous clear.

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
---------------

An access passes through the steps below. The cycle counts are derived from
the RTL. A synchronizer takes two edges of its clock, or three when its first
stage resolves late, and the worst case allows for this at every
synchronizer.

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
       access that needs the SRAM issues ``win_req`` instead and raises
       ``regs_ack`` on the edge after ``win_ack``, which adds 2 edges for a
       write of an odd index and 4 for a read.
   * - 5
     - ``pclk``
     - 2 to 3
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
     - 2 to 3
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
     - 4 to 5
     - 8 to 10
   * - ``WDATA`` write at an odd index
     - 6 to 7
     - 4 to 6
     - 8 to 10
   * - ``WDATA`` read
     - 8 to 9
     - 5 to 7
     - 9 to 11

The last column assumes a host that reacts on the next ``pclk`` edge to each
change of ``reg_ack``. Steps 8 and 9 overlap with your host's own steps, so a
register access takes 8 ``pclk`` cycles (160 ns) in the best case. Your host
must still wait for ``reg_ack`` rather than count cycles.

A request that you raise while ``pka_port`` is still finishing step 9 is not
lost. It is taken on the first edge at which the port is idle again.

Resets
------

``rst_n`` is the engine reset and ``prst_n`` the port reset. Each is asserted
asynchronously in its own domain and released on the second edge of that
domain's clock. Its copy in the other domain passes a two-flop synchronizer
on assertion and release alike and acts there as a synchronous clear. The
copy is itself reset by the reset of the domain that it lives in, and it
reads as asserted during that reset.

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

Scan mode
~~~~~~~~~

When ``scan_mode`` is 1, each ``pka_reset_sync`` passes its reset pin straight
through, so that the tester asserts and releases the resets of both domains
directly. The copies still pass their synchronizers. The minimum lengths and
outcomes above hold for ``scan_mode`` at 0 only.

Crossings
---------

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
     - synchroniser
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
     - synchroniser
     - Acknowledge level, held until the request falls. Cleared by the copy
       of ``rst_n``.
   * - ``u_regs.regs_rdata``
     - ``u_port.reg_rdata``
     - qualified
     - Held while ``regs_ack`` is high, and loaded only under the output of
       ``u_port.u_ack_sync``. It has no reset, so that ``rst_n`` does not
       change it under a capture.
   * - ``u_regs.regs_irq``
     - ``u_port.u_irq_sync``
     - synchroniser
     - Interrupt level, registered on ``clk`` from ``DONE`` and ``IRQ_EN``.
   * - ``rst_n`` (pin)
     - ``u_port.u_engine_reset_sync``
     - synchroniser
     - Copy of the engine reset on ``pclk``, used as a synchronous clear.
   * - ``prst_n`` (pin)
     - ``u_regs.u_port_reset_sync``
     - synchroniser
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
