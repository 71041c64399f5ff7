First full pass: clock trees, routing, GDS and a whole sign-off run
===================================================================

Run: ``make gds own-checks`` and ``signoff run signoff/pka.toml`` on the
layout of commit 4d8d7ae (outline of run 03, 1,820.64 x 1,137.78 um), eight
threads for routing.

The clock tree of ``clk`` has 712 buffers in 8 or 9 levels with about
1.45 ns of insertion delay. The six SRAM clocks were given a 0.30 ns lead on
the register tree, and they arrive 0.27 to 0.30 ns early at the slow corner
and 0.11 to 0.14 ns early at the fast one. Hold repair at both corners added
707 delay cells, most on the SRAM data inputs, which were repaired with an
extra 0.1 ns of margin. Every port got a buffer. Global routing on Metal2 to
Metal5 used 27% of the tracks, and detailed routing finished with no router
violation and no antenna violation. The whole layout flow takes under a
minute.

.. list-table:: Slack through the stages (ns, functional mode)
   :header-rows: 1

   * - After
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - Placement (before the tree)
     - +0.354
     - -0.692
     - not timed
     - not timed
   * - Tree, before repair
     - +0.241
     - -0.523
     - +2.975
     - -0.239
   * - Tree and repair
     - +0.588
     - +0.346
     - +3.023
     - +0.093
   * - Detailed route, extracted in the flow
     - +0.761
     - +0.358
     - +3.022
     - +0.112
   * - Sign-off, functional mode
     - +0.452
     - +0.356
     - +3.047
     - +0.105

In the shift mode sign-off read a worst hold slack of +0.063 ns. Sign-off
reads setup about 0.3 ns lower than the flow, because it scales
the nominal wire capacitance by 1.12 at the slow corner.

Two partial sign-off runs before this one found 127 ports without a buffer,
then ``prst_n`` alone, where repair had moved loads back onto the port. The
port buffers and untouched port nets fixed both. The SRAM read-data pins,
whose Liberty limit looked too low to meet, pass the electrical check (a
load of 5.7 fF against the 64 fF that sign-off reads).

The whole run passed 28 checks and failed two::

    FAIL  crossings    2 of 3 items passed
            fail unlisted/func: 76 crossings with no [[crossing]] entry:
            u_port.port_address[7] (pclk) to u_regs.sampled_address[7] (clk), ...
    ERROR record       runs/signoff.csv has no row for pka

The crossings are the register port's request, acknowledge and interrupt
synchronizers and the address, data and read data that they qualify, so
they were listed with their schemes. The record needed a run with
``--record``. The figures of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cell area
     - 556,420 um2 (55.0% with the SRAMs)
   * - Wire length
     - 2,224,200 um
   * - Power, workload run
     - 63.0 mW
   * - Setup slack, worst
     - +0.452 ns
   * - Hold slack, worst
     - +0.063 ns

The utilization came out at 55.0%, so the outline was derived again from
this routed area at 56% and frozen (run 05).

Own checks on this layout: the scan shift simulation first failed on the
routed netlist, because the chain tracer stopped at the hold delay cells
that repair put on three scan links. The tracer now follows delay cells,
and all eight chains shift 128 bits back on the placed and routed netlists.
