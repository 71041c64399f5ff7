Sign-off with the erase under the masks
=======================================

Run: ``make gds views own-checks power-sources-check`` and ``signoff run
signoff/pka.toml --record`` on commit a7cd551, with the RTL of run 06 and
the flow reading the SRAM's Liberty from the kit. The outline is the frozen
1,802.40 x 1,126.44 um, which the lock now also bounds as a goal on
``die_area_um2``. A goal of the configuration holds the IR drop to 1%, the
block's share of the specification's 3%.

The run ends with ``SIGNOFF PASS pka: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``, and every own check passes on the same
layout (scan shift through all eight chains, reset unknowns, bank access
traces, clock report, TopMetal2 spacing, and the new erase check). The
record was written by this run, so it was not compared.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 07
   * - Cells after synthesis
     - 28,534
     - 28,738
   * - Utilization
     - 56.2%
     - 56.1%
   * - Setup slack, worst (slow, func)
     - +0.581 ns
     - +0.965 ns
   * - Hold slack, worst (fast)
     - +0.073 ns (shift)
     - +0.102 ns (func and shift)
   * - Clock skew, clk
     - 0.144 ns
     - 0.098 ns
   * - Wire length
     - 2,193,106 um
     - 2,231,478 um
   * - Power, workload run
     - 63.3 mW
     - 62.8 mW
   * - Static IR drop, assumed chip grid
     - 0.05%
     - 0.048% (0.58 mV)
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
   * - Coverage, lines and branches
     - 99.7%, 99.7%
     - 99.7%, 99.7%
   * - Mutants caught
     - 93.3% of all, 95.0% in control logic
     - 93.3% of all, 95.0% in control logic
   * - Cycles per exponent bit at 2,048 bits
     - 9,649
     - 9,649

The erase fix added 204 cells after synthesis and left the ladder's cycle
count as it was. With the SRAM's real load limit, the repair buffered the
SRAM data outputs, and the SRAM read paths, which were the worst in run 05
at +0.581 ns, now have +0.985 ns.

Worst paths and what limits the clock
-------------------------------------

From ``make record-report``, which reads sign-off's path reports of this
run (slow corner, ``func`` mode, extracted parasitics). The SRAM and cell
columns are the shares of the data path from the launch clock pin.

.. code-block:: text

    Slack   Data    SRAM clk-to-Q   Cells          Start -> End
    0.965  5.399    0.000    0%    4.859   90%    u_sequencer/state[0] -> u_datapath/q_load_pipe[1]
    0.985  6.034    5.455   90%    0.579   10%    u_bank_p1/u_sram/u_macro -> u_bank_p1/read_data[49]
    0.985  5.987    5.471   91%    0.516    9%    u_bank_x/u_sram/u_macro -> u_bank_x/read_data[59]
    0.994  5.995    5.468   91%    0.526    9%    u_bank_l1/u_sram/u_macro -> u_bank_l1/read_data[40]
    1.000  5.970    5.478   92%    0.491    8%    u_bank_p0/u_sram/u_macro -> u_bank_p0/read_data[4]

The report counts a wire's delay at the input pin it reaches, which is 0 to
1% of these paths. The load of a wire on its driver is inside the cell
delay, and most of the first path's cell delay is of that kind: an
``sg13g2_inv_1`` drives 186 fF (0.83 ns) and an ``sg13g2_a21oi_2`` 177 fF
(1.33 ns, 1.23 ns slew) across the datapath to the load enable of the
quotient pipeline.

Two paths limit the clock. The SRAM read path takes the macro's 5.46 ns
clock-to-output, the unmask XOR and the lane input register, and its slack
rests on the 0.3 ns by which the SRAM clocks lead. The control path from the
sequencer state to the quotient pipeline is held back by weak drivers on
long wires that repair left alone because they met timing. The first change
would be a setup margin of about 0.5 ns in the repair after global routing,
which would resize those drivers. Beyond that, the clock can only rise by a
larger SRAM clock lead or by moving the unmask XOR behind the lane input
register, which changes the frozen RTL.

The worst hold path is the same in both modes at the fast corner, +0.102 ns
from ``u_bank_p1/sram_write_data[31]`` to ``u_bank_p1/read_data[33]`` (launch
0.618 ns, data 0.135 ns, capture 0.727 ns, hold -0.094 ns). The worst
recovery slack, at reset release, is +2.585 ns.

Clock trees
-----------

Measured with one corner loaded per session, on sign-off's parasitics of
that corner, late arrivals without derates:

.. code-block:: text

    Corner  Clock  Sinks  Count  Levels  Min (ns)  Mean (ns)  Max (ns)  Skew (ns)
    slow    clk    flops   4177   8-9     1.439     1.474      1.538     0.098
    slow    clk    srams      6   7       1.131     1.149      1.166     0.035
    slow    pclk   flops     85   3       0.434     0.439      0.443     0.009
    fast    clk    flops   4177   8-9     0.614     0.642      0.693     0.079
    fast    clk    srams      6   7       0.481     0.491      0.507     0.026
    fast    pclk   flops     85   3       0.189     0.192      0.195     0.007

The SRAM clock pins lead the mean ``clk`` register arrival by 0.308 to
0.343 ns at the slow corner (planned 0.30 ns) and 0.134 to 0.160 ns at the
fast corner. Sign-off's clock slew at the typical corner is 63 ps.

Power and congestion
--------------------

Sign-off's power check at the typical corner with the workload's activity
(1,231.8 us, 77.4 uJ): clock trees 11.14 mW (17.7%), SRAMs 17.26 mW
(27.5%), registers 26.18 mW (41.7%), combinational logic 8.24 mW (13.1%),
62.81 mW in all, of which 8.2 uW is leakage.

Global routing on Metal2 to Metal5 used 27.7% of the resources (Metal2 and
Metal3 34%, Metal4 and Metal5 25%). After the repair that follows it, 38
gcells were over the derated capacity (7 horizontal, 31 vertical), all with
free tracks. The tightest area is at (864, 547) um in the lane band, at 109%
of what detailed routing can fill, and the detailed router left no
violation.

Other results
-------------

The IR drop under a chip grid of half the assumed density (TopMetal2 straps
every 200 um), from ``make ir-half-grid`` on the same layout, is 0.647 mV on
``VDD`` and 0.649 mV on ``VSS`` (0.054%).

Three mutants survive as before: 13, 17 and 96. ``make mutant-proofs``
proves by k-induction on smtbmc with z3 that 17 and 96 change no output of
the sequencer and of the L0 bank's SRAM pins and used read data, from reset
under free inputs, so they cannot reach a port. Mutant 13 changes the
sequencer's outputs ``n_odd``, ``stream_bank`` and ``sub_bank`` when
``WORDS`` is written outside a run. A larger miter, with the register block
and two copies of the sequencer and the datapath, proves every bank request
equal and every P-bank write equal outside the flush that the erase then
covers, but it cuts out the lanes and the quotient unit, so mutant 13 stays a
survivor (review row T2). A testbench case aimed at that gap, added after
this run, does not kill it.

The testbench has a new run ``erase``, and the former run ``maxexp`` now
ends the run ``sizes``, because sign-off runs at most twelve.

Not checked by this run: the DRC density rules (sign-off notes that density
was not checked), the inside of the SRAM macros (the kit's black boxes), and
glitch power. The IR drop rests on the chip grid that the integration notes
assume.
