Clock gating for workload power
===============================

Run: ``make signoff THREADS=6`` on commit 934b941, whose RTL adds the clock
gates of the specification's section Clock gating (commit 19f7e7e), whose
flow pads hold with the longest delay cell only and holds data slew to the
limit of the section Timing, and whose layout gives ``prst_n`` a port buffer
of its own. The outline and pins are the frozen ones of release 1.0. Then
``make power-groups``, ``make repair-report``, ``make record-report``,
``make metal-density`` and ``make picture`` on the same build.

The sign-off run ended with ``SIGNOFF FAIL pka: 29 passed; failed: record``,
because ``runs/signoff.csv`` still held the figures of release 1.0. That file
was then written from this run's ``report.json``, and the release run of the
same commit (run 10) compares against it. Every own check and the mutant
proofs passed on the same build.

Cause and fix
-------------

Run 07's power split gave 26.18 mW to registers and 11.14 mW to the clock
trees of 62.81 mW. Two gates served the whole design: the engine gate, open
for a whole run, and one bank gate for all six banks. The masks, the
register block, the sequencer and the mask unit were on the free clock. The
table below, measured on the workload run of the release 1.0 layout, shows
groups that load in a few cycles of a thousand but were clocked in every
cycle: the bank masks (load share 0.0006), the register block (0.0002), the
mask unit (0.003) and the port (0.0006), and within the datapath and banks
the quotient copies (0.027), the write data of K, L0, L1 and X and the
subtraction registers.

Every group of 16 flops or more that loads in fewer than half of the run's
cycles now has a gate of its own whose enable is the group's own load
condition: 58 new gates, 36 of them in the banks. Each gate's enable was
recorded in five pairs of runs of equal exponent length and different
exponents (``make gate-trace-check``), and no enable differed. Release 1.0's
RTL and the gated RTL ran side by side under random port traffic, runs,
aborts, resets and random-port stalls over 3,018,975 cycles, and every
output was equal in every cycle (``make release-diff-check``).

.. code-block:: text

   gate trace compare: pass, 59 gate enables equal in all 2562 cycles   (main pair; long, borrow, stall and two-lane pairs also pass)
   release-diff: pass, 3018975 cycles equal over 12 seeds
   power groups: run cycles clk 140145, pclk 51152

.. list-table:: Register and clock-tree power by group, release 1.0 (run 07) and release 1.1 (run 09)
   :header-rows: 1
   :widths: 26 8 10 10 12 12 11 11

   * - Group
     - Flops
     - Load share
     - Clock activity, 1.1
     - Registers 1.0 (mW)
     - Registers 1.1 (mW)
     - Clock tree 1.0 (mW)
     - Clock tree 1.1 (mW)
   * - Lane 0
     - 371
     - 0.999
     - 1.000
     - 2.642
     - 2.617
     - 0.940
     - 0.720
   * - Lane 1
     - 333
     - 0.999
     - 1.000
     - 2.373
     - 2.334
     - 0.819
     - 0.677
   * - Lane 2
     - 333
     - 0.999
     - 1.000
     - 2.332
     - 2.334
     - 0.797
     - 0.649
   * - Lane 3
     - 333
     - 0.999
     - 1.000
     - 2.361
     - 2.354
     - 0.864
     - 0.616
   * - Quotient unit
     - 64
     - 0.027
     - 0.027
     - 0.273
     - 0.175
     - 0.167
     - 0.040
   * - Datapath
     - 692
     - 1.000
     - 0.518
     - 3.996
     - 2.731
     - 1.732
     - 0.818
   * - Bank K, pins
     - 14
     - 0.977
     - 0.977
     - 0.083
     - 0.078
     - 0.046
     - 0.050
   * - Bank L0, pins
     - 14
     - 0.982
     - 0.703
     - 0.091
     - 0.057
     - 0.047
     - 0.032
   * - Bank L1, pins
     - 14
     - 0.982
     - 0.703
     - 0.091
     - 0.058
     - 0.051
     - 0.040
   * - Bank P0, pins
     - 14
     - 0.987
     - 0.980
     - 0.107
     - 0.103
     - 0.046
     - 0.049
   * - Bank P1, pins
     - 14
     - 0.987
     - 0.979
     - 0.139
     - 0.106
     - 0.048
     - 0.056
   * - Bank X, pins
     - 14
     - 0.916
     - 0.126
     - 0.094
     - 0.018
     - 0.053
     - 0.017
   * - Bank K, write data
     - 64
     - 0.013
     - 0.013
     - 0.266
     - 0.013
     - 0.184
     - 0.015
   * - Bank L0, write data
     - 64
     - 0.565
     - 0.006
     - 0.462
     - 0.090
     - 0.176
     - 0.016
   * - Bank L1, write data
     - 64
     - 0.523
     - 0.006
     - 0.430
     - 0.082
     - 0.181
     - 0.016
   * - Bank P0, write data
     - 64
     - 0.915
     - 0.458
     - 0.475
     - 0.291
     - 0.195
     - 0.089
   * - Bank P1, write data
     - 64
     - 0.861
     - 0.431
     - 0.469
     - 0.274
     - 0.204
     - 0.094
   * - Bank X, write data
     - 64
     - 0.002
     - 0.008
     - 0.246
     - 0.004
     - 0.183
     - 0.015
   * - Bank K, lane input
     - 64
     - 0.908
     - 0.908
     - 0.652
     - 0.471
     - 0.186
     - 0.181
   * - Bank L0, lane input
     - 64
     - 0.636
     - 0.640
     - 0.597
     - 0.339
     - 0.192
     - 0.109
   * - Bank L1, lane input
     - 64
     - 0.637
     - 0.640
     - 0.600
     - 0.352
     - 0.214
     - 0.135
   * - Bank P0, lane input
     - 64
     - 0.458
     - 0.458
     - 0.497
     - 0.252
     - 0.205
     - 0.089
   * - Bank P1, lane input
     - 64
     - 0.431
     - 0.431
     - 0.469
     - 0.236
     - 0.186
     - 0.083
   * - Bank X, lane input
     - 64
     - 0.092
     - 0.098
     - 0.302
     - 0.050
     - 0.185
     - 0.030
   * - Bank K, masks
     - 128
     - 0.001
     - 0.000
     - 0.585
     - 0.003
     - 0.303
     - 0.047
   * - Bank L0, masks
     - 128
     - 0.001
     - 0.000
     - 0.594
     - 0.009
     - 0.311
     - 0.046
   * - Bank L1, masks
     - 128
     - 0.001
     - 0.000
     - 0.600
     - 0.003
     - 0.346
     - 0.056
   * - Bank P0, masks
     - 128
     - 0.001
     - 0.000
     - 0.592
     - 0.018
     - 0.325
     - 0.069
   * - Bank P1, masks
     - 128
     - 0.001
     - 0.000
     - 0.596
     - 0.018
     - 0.332
     - 0.083
   * - Bank X, masks
     - 128
     - 0.001
     - 0.000
     - 0.577
     - 0.001
     - 0.311
     - 0.053
   * - Mask unit
     - 42
     - 0.003
     - 0.145
     - 0.203
     - 0.036
     - 0.118
     - 0.059
   * - Sequencer
     - 140
     - 1.000
     - 0.339
     - 0.784
     - 0.264
     - 0.353
     - 0.204
   * - Register block
     - 247
     - 0.000
     - 0.077
     - 1.409
     - 0.121
     - 0.576
     - 0.162
   * - Port (pclk)
     - 83
     - 0.001
     - 0.121
     - 0.175
     - 0.026
     - 0.116
     - 0.048
   * - Reset synchronizer, clk
     - 2
     - 0.000
     - 1.000
     - 0.012
     - 0.012
     - 0.004
     - 0.009
   * - Reset synchronizer, pclk
     - 2
     - 0.000
     - 1.000
     - 0.004
     - 0.004
     - 0.003
     - 0.007
   * - Bank K, SRAM clock pin
     - 0
     - -
     - 1.000
     - 0.000
     - 0.000
     - 0.039
     - 0.005
   * - Bank L0, SRAM clock pin
     - 0
     - -
     - 1.000
     - 0.000
     - 0.000
     - 0.037
     - 0.005
   * - Bank L1, SRAM clock pin
     - 0
     - -
     - 1.000
     - 0.000
     - 0.000
     - 0.021
     - 0.005
   * - Bank P0, SRAM clock pin
     - 0
     - -
     - 1.000
     - 0.000
     - 0.000
     - 0.015
     - 0.005
   * - Bank P1, SRAM clock pin
     - 0
     - -
     - 1.000
     - 0.000
     - 0.000
     - 0.021
     - 0.005
   * - Bank X, SRAM clock pin
     - 0
     - -
     - 1.000
     - 0.000
     - 0.000
     - 0.005
     - 0.005
   * - Total
     - 4,262
     - 
     - 
     - 26.18
     - 15.93
     - 11.14
     - 5.51

The load share is that of release 1.0 (the gates change no load), counted on
the RTL of each release in the workload run. The clock activity is the
share of run cycles in which the group's flops get a clock edge, weighted by
flops where a group has several gates. The bank pin groups of K, P0 and P1
are open in nearly every cycle, and the lane input registers of K, L0 and L1
in two thirds of them, so those gates save little, as the design review's
row U8 expected.

Hold repair and data slew
-------------------------

Run 07 had 809 hold cells: 732 on SRAM data inputs, 59 on SRAM addresses,
15 on SRAM enables and 3 on scan data. The SRAM's own hold time causes them.
At the fast corner the Liberty gives 0.39 ns for data in, 0.32 ns for the
address and 0.17 ns for the enables, while the SRAM clock leads the
launching flops by only about 0.10 ns there, because the 0.30 ns lead of the
slow corner is built as skew and shrinks with the corner. The port budgets
caused none. A smaller lead was tried at global route and gave more hold
cells (948 at 0.20 ns) and 0.18 ns less setup, so the lead stays. The extra
SRAM hold margin of 0.10 ns came down to 0.03 ns, because the SRAM's hold
time moves by only about 0.01 ns over the slews seen, and hold repair now
uses only the longest delay cell, ``sg13g2_dlygate4sd3_1``.

Data slew is held to 0.5 ns in the ``func`` constraints, as derived in the
specification's section Timing, and the layout tools hold 0.45 ns so that
sign-off's extraction stays under it.

.. list-table:: Release 1.0 (run 07) and this run
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 09
   * - Power, workload run
     - 62.81 mW
     - 46.68 mW (goal: at most 56.0)
   * - Registers, clock trees
     - 26.18 mW, 11.14 mW
     - 15.93 mW, 5.51 mW
   * - SRAMs, logic
     - 17.26 mW, 8.24 mW
     - 16.04 mW, 9.19 mW
   * - Clock tree cells, of them clock gates
     - 711, 2
     - 872, 59
   * - Gated flops, flops on a free clock
     - 2,978, 1,284
     - 4,176, 86
   * - Hold cells (SRAM data, address, enables; registers; scan)
     - 809 (732, 59, 15; 0; 3)
     - 684 (553, 34, 1; 60; 36)
   * - Worst data slew, slow and fast
     - 1.655 ns, 0.685 ns
     - 0.441 ns, 0.184 ns
   * - Setup slack, worst (slow, func)
     - +0.965 ns
     - +1.372 ns
   * - Hold slack, worst (fast)
     - +0.102 ns
     - +0.059 ns
   * - Clock skew, clk (slow)
     - 0.098 ns
     - 0.193 ns
   * - Cells after synthesis, placed cells
     - 28,738, 34,247
     - 24,749, 33,231
   * - Utilization
     - 56.1%
     - 56.2%
   * - Static IR drop, assumed chip grid
     - 0.048%
     - 0.058% (VDD), 0.044% (VSS)
   * - Coverage, lines and branches
     - 99.7%, 99.7%
     - 99.7%, 99.2%
   * - Mutants caught
     - 93.3% of all, 95.0% in control logic
     - 90% of all (27 of 30), 95% in control logic (19 of 20)
   * - Cycles per exponent bit at 2,048 bits
     - 9,649
     - 9,649

Synthesis gives 4,000 fewer cells, because a gated register needs no
feedback multiplexer. The worst setup path is now the X bank's SRAM read into
its lane input register, 97% of it the macro's access. The worst hold path
is the ``reg_addr`` input into the port's held request, whose capture clock
now passes a gate. The SRAM clock pins lead the mean register arrival by
0.29 to 0.37 ns at the slow corner and 0.12 to 0.17 ns at the fast one. Skew
doubled, because the tree builder balances the gated subtrees against the
free ones coarsely, and 60 hold cells now sit on register paths between
them.

.. code-block:: text

     Slack   Data         SRAM    Reg        Logic         Wire  Input  Start -> End
      (ns)   (ns)     clk-to-Q c-to-Q        cells               delay
     1.372  5.608  5.462   97%  0.000  0.145    3%  0.000    0%  0.000  u_bank_x/u_sram/u_macro -> u_bank_x/read_data[1]$_DFF_P_

   Mode     Slack  Launch   Data  Capture Library  Start -> End
             (ns)    (ns)   (ns)     (ns)    (ns)
   func     0.059   0.274  0.043    0.303  -0.095  reg_addr[5] -> u_port/port_address[5]$_DFF_P_

Each gate was placed beside the flops it clocks. ``make gate-placement``
measures each gate's distance from the centre of its flops on the routed
layout: the median over the 59 gates is 13.7 um and the largest 103.7 um,
for the subtraction operands, whose Z and M halves sit apart beside the P
and K banks. A bank's lane input and write data registers spread along the
SRAM's 400 um pin edge, and their gates stand within 22 um of the middle.

Mutants
-------

The gates moved sign-off's draw. Four of its mutants survive, within the
bars. Mutant 18 (``step[2]`` stuck at 0 in the pass limit) is the change
that release 1.0 drew as mutant 17, which ``make mutant-proofs`` proves
unable to reach a port. Mutants 20, 23 and 95 each weaken the masking of one
bank (a next-mask bit inverted, the X bank's high-half enable inverted, the
L1 bank's high half never loaded), which no port shows, because a consistent
mask cancels. The own check ``make mask-check`` follows every bank's masks
against the random words fed in, and its self-test applies the three
mutations and sees each fail in its own bank alone. Only the locked
testbench counts at the release, so these three stay survivors there.

Not checked: the DRC density rules (sign-off notes it), glitches on the gate
enables, and pattern-based test coverage of the gates' enables. The load
shares come from RTL simulation, not the routed netlist.
