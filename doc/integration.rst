Honeyeater-PKA integration notes
================================

Honeyeater-PKA is delivered as one flat hard macro ``pka`` in IHP SG13G2. It
contains six single-port SRAMs and the standard cells of the engine and its
register port, and it has two asynchronous clocks, two active-low resets and
eight scan chains. Every signal and supply connection of the block is made
either at its south edge or on its TopMetal1 straps, and the block draws
nothing on TopMetal2, which is left to your chip grid.

The ports and registers are described in the Honeyeater-PKA interface, and
the engine, its clocks and its resets in the Honeyeater-PKA specification.

Views
-----

You build the views of the block with ``make views``, which writes them
from the routed layout into ``build/views``. The run works on its own copy
of the routed database, so a later layout run cannot change views that are
being written, and it takes about 10 s.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - View
     - File
     - How it is made
   * - LEF abstract
     - ``pka.lef``
     - Written from the routed database. The 132 signal pins are on the
       south edge and ``VDD`` and ``VSS`` are the TopMetal1 straps. Every
       layer that the block uses, Metal1 to TopMetal1, is blocked over the
       whole block.
   * - Liberty, slow and fast corners
     - ``pka_slow.lib``, ``pka_fast.lib``
     - Timing models of the ``func`` mode, each written in a run of its own
       (see below)
   * - SPEF, slow and fast corners
     - ``pka_slow.spef``, ``pka_fast.spef``
     - Extracted from the routed database in the run of its corner
   * - Gate netlist
     - ``pka.v``
     - Copy of the routed netlist ``build/layout/final.v``, without filler
       cells
   * - GDS
     - ``pka.gds``
     - Copy of ``build/layout/final.gds``, which ``make gds`` streams with
       the cell and SRAM layouts merged in
   * - SDC, ``func`` and ``shift`` modes
     - ``pka_func.sdc``, ``pka_shift.sdc``
     - Copies of ``constraints/pka_func.sdc`` and
       ``constraints/pka_shift.sdc``

The third constraint file, ``constraints/pka_flow.sdc``, is read only inside
the layout flow and is not meant for your chip timing.

Timing models
~~~~~~~~~~~~~

Each corner is written in a session that loads that corner alone, so that
no delay of the other corner can reach its model. The slow corner is
1.08 V and 125 C, and the fast corner is 1.32 V and -40 C, where the SRAM's
-55 C view stands in because it has no view at -40 C. The wires are
extracted with the kit's rules, and, as in sign-off, the capacitance is
taken 12% above the extracted value at the slow corner (max RC) and 12%
below at the fast corner (min RC), while the resistance is kept. The factor
is written only in the unit line of each SPEF (``*C_UNIT 1.12 PF`` and
``*C_UNIT 0.88 PF``), so your reader must apply the unit.

The models are written from ``build/views/pka_func_model.sdc``, which
``flow/model_sdc.py`` makes from the ``func`` constraints by dropping
``set_driving_cell``. With a driving cell, the model would count the
driver of the clock port into every arc. Because ``scan_en`` and
``scan_mode`` are held at 0 in this mode, the 18 scan pins have no arcs.
The model also leaves out the exceptions that end at a clock (the
crossing bounds inside the block and the bounds on ``rst_n`` and
``prst_n``), so the reset pins keep a plain setup check against each clock.
Each arc from a clock pin includes the block's own clock tree, and its
insertion delay is given as the clock tree path of ``clk`` and ``pclk``.

Checks
~~~~~~

After the views are written, ``make views`` checks them in a new session
and fails if any of the following does not hold:

* ``pka.lef`` is read with the kit's technology, cell and SRAM LEFs. It must
  be 1,802.40 x 1,126.44 um and hold exactly 132 signal pins, each on Metal2
  or Metal4 at the south edge, and the supply pins ``VDD`` and ``VSS`` on
  TopMetal1 alone.
* Each Liberty file is read by the timer. Its pins must be the abstract's
  132 signal pins, it must have arcs on ``clk`` and on ``pclk``, and
  ``reg_ack`` and ``rng_ready`` must each have a clock-to-output arc. Only
  scan pins may have no arc.
* The block is linked from its models in a top of its own and timed with
  the ``func`` constraints and propagated clocks. The clock-to-output of
  ``reg_ack`` and ``rng_ready`` must match the routed layout at the same
  corner within 5 ps, and it must be smaller at the fast corner than at
  the slow one.
* Each SPEF must name the design and carry its corner's capacitance unit.

``make views-selftest`` shows that the check fails on a fast model that
holds the slow figures, on an abstract without ``reg_ack``, and that an SDC
without ``set_driving_cell`` is refused as a source for the models.

The clock-to-output of the two handshake outputs, from ``make views`` on
the layout of run 05, is as follows (ns, model and layout agree to 1 ps):

.. list-table::
   :header-rows: 1
   :widths: 20 12 17 17 17 17

   * - Port
     - Clock
     - Slow, late
     - Fast, late
     - Slow, early
     - Fast, early
   * - ``reg_ack``
     - ``pclk``
     - 1.094
     - 0.453
     - 0.963
     - 0.399
   * - ``rng_ready``
     - ``clk``
     - 2.344
     - 0.934
     - 2.093
     - 0.834

The figures are taken at the load of the ``func`` constraints and with no
slew at the clock pin. In the same runs, the routed layout has a worst
setup slack of +0.602 ns at the slow corner and a worst hold slack of
+0.052 ns at the fast corner. Sign-off, which extracts the wires with its
own tools, gives +0.581 ns and +0.076 ns for the same layout in run 05.

The following is not checked. The abstract is not compared with the GDS,
and no chip-level layout has yet been routed to it or joined its supply
pins from TopMetal2. The models are compared with the layout only at the
two handshake outputs, and not at the input checks. The SPEF files are not
read back by another tool, and there is no model of the ``shift`` mode or
of the typical corner.

Outline and pins
----------------

The outline is frozen at a die of 1,802.40 x 1,126.44 um with a core of
1,788.00 x 1,111.32 um (3,725 sites by 294 rows). The margin from core to die
is 7.20 um at the west and east edges and 7.56 um at the north and south
edges.

All 132 ports are placed on the south edge, at the foot of the channel
between the K and X banks, and form one row centered on that channel. The
pins are 0.2 x 0.72 um at a pitch of 0.96 um. Neighboring pins alternate
between Metal2 and Metal4, so pins on one layer are 1.92 um apart. The ports
are grouped by interface from west to east, with one empty slot between two
groups:

#. ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
#. ``reg_ack``, ``reg_rdata``, ``reg_irq``
#. ``clk``, ``rst_n``
#. ``pclk``, ``prst_n``
#. ``rng_data``, ``rng_ready``, ``rng_valid``
#. ``scan_en``, ``scan_mode``, ``scan_in``
#. ``scan_out``

Within a group the ports are in the order listed, and a bus is in bit order
from bit 0. The whole row is 138 slots long, about 132.5 um.

Power
-----

The block's supply pins ``VDD`` and ``VSS`` are its TopMetal1 straps, which
run vertically over the whole block. The grid inside the block is set as
follows.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Layer
     - Direction
     - Straps
   * - TopMetal1
     - vertical
     - 4.0 um wide, one ``VDD`` and one ``VSS`` strap in every 75.6 um,
       starting 20.0 um from the west edge of the core. These are the pins.
   * - Metal5
     - horizontal
     - Over each SRAM only, 3.0 um wide at a pitch of 20.0 um from an offset
       of 6.0 um. They cross the SRAM's Metal4 supply pins (``VDD!``,
       ``VDDARRAY!``, ``VSS!``) and connect up to TopMetal1.
   * - Metal1
     - horizontal
     - Rails of the standard-cell rows, 0.44 um wide, connected to TopMetal1

Signals use Metal2 to Metal5, and nothing is drawn on TopMetal2.

The specification's limit for the static IR drop is 3 % per rail. It is the
block's own share, measured from the block's TopMetal1 straps at the points
where your grid feeds them. The block's figure is computed with the
following chip grid, which is an assumption of these notes and not a fact of
your chip:

* straps on TopMetal2 run horizontally across the whole block,
* each strap is 10 um wide, and there is one ``VDD`` and one ``VSS`` strap
  in every 100 um of height, centred 25 um (``VDD``) and 75 um (``VSS``)
  above each multiple of 100 um from the south edge,
* every crossing of a TopMetal2 strap with a TopMetal1 strap of the same net
  has a full via array and feeds the block there at the nominal supply.

The drop of your own grid, from the pads to these crossings, adds to the
block's 3 %, and you must budget it yourself. If your grid is coarser than
the one assumed, the block's figure must be computed again with your grid.
With this grid the block's static drop in the workload run is at most 0.05 %
(0.62 mV), fed at 253 ``VDD`` and 264 ``VSS`` crossings (run 05
of the project's runs). The feed points are written from the routed layout
by ``scripts/power_sources.py`` into ``signoff/power_sources.toml``.

Clocks and port budgets
-----------------------

``clk`` (7.30 ns) and ``pclk`` (20 ns) are asynchronous to each other, and the
block synchronizes every signal that passes between them. You can therefore
drive them from unrelated sources. The block builds its own clock trees, and
each port budget below counts from the mean arrival of its clock at the
block's registers, so the insertion delay inside the block is not part of
your budget.

An input delay is the time after the clock edge at which the input is stable,
and an output delay is the time that the receiver needs before the next edge.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 22 20

   * - Ports
     - Clock
     - Input and output delay
     - Driver
     - Load
   * - ``reg_*``
     - ``pclk``
     - 9.0 ns
     - ``sg13g2_buf_2``
     - 50 fF
   * - ``rng_*``
     - ``clk``
     - 2.9 ns
     - ``sg13g2_buf_2``
     - 20 fF
   * - Scan ports, and every port in ``shift`` mode
     - Both clocks at 25 MHz
     - 8.0 ns
     - ``sg13g2_buf_2``
     - 20 fF

The ``rng_*`` budget is tight because the engine takes a random word in the
cycle in which ``rng_valid`` and ``rng_ready`` are both high. If your random
source runs on another clock, the crossing into ``clk`` must be made outside
the block.

Resets
------

``rst_n`` resets the engine and ``prst_n`` the register port. Both are active
low and are asserted asynchronously, and the block releases each one through
its own synchronizer, so you can release them at any time. Each reset must be held low for at least the cycles of both
clocks that the section Minimum lengths of the specification gives, which is
80.3 ns for ``rst_n`` and 43.8 ns for ``prst_n`` at the nominal periods. While
``prst_n`` is low, ``reg_req`` must be held low.

After ``rst_n`` the engine erases its SRAMs and draws new masks from the
random-number port, and it accepts no operand until that is done. ``READY``
therefore rises only after your random source has delivered its first words.

Scan
----

Every flop is a scan flop, and the layout flow stitches the chains after
placement. There are eight chains, and each one keeps to one clock.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Chain
     - Clock
     - Contents
   * - ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``
     - ``clk``
     - Engine, register file and memory banks
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - Register port

In functional use you must tie ``scan_en`` and ``scan_mode`` to 0. To shift,
you drive both clock pins at 25 MHz, hold ``rst_n`` and ``prst_n`` high and
set ``scan_en`` and ``scan_mode`` to 1. ``scan_en`` is also the test enable of
every clock gate, so every gated flop shifts. ``scan_mode`` takes the reset
pins around the reset synchronizers, so that the tester asserts and releases
the resets directly. Each ``scan_in`` and ``scan_out`` passes an AND gate with
``scan_mode``, so the chains are cut off from the ports while ``scan_mode`` is
0.

What the firmware needs
-----------------------

Two obligations of the firmware affect how you connect the block.

The random-number port must deliver words from a source with full entropy.
The engine takes 12 words during every multiplication and 12 after every
reset or abort. If the source stalls, a run waits and ``RNG_WAIT`` is set,
and after a reset the block stays not ready. The firmware can still read
``STATUS`` and write ``ABORT``, because the register port never waits for the
random source. The run lengths of the specification hold only while
``rng_valid`` stays high.

``reg_irq`` is a level on ``pclk``, driven from a register. It stays high
until the firmware clears ``DONE`` or ``IRQ_EN``, and it falls a few ``pclk``
cycles after that write, so it can still be high when the write is
acknowledged. If you connect it to a level-sensitive interrupt input, the
handler can be entered once more after ``DONE`` is cleared, and the firmware
must read ``STATUS`` there and ignore an interrupt with ``DONE`` at 0.
