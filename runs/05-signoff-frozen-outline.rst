Sign-off on the frozen outline
==============================

Run: ``make gds own-checks power-sources-check`` and ``signoff run
signoff/pka.toml --record`` on commit 4048dbb, with the outline frozen at
1,802.40 x 1,126.44 um (run 04 gives the derivation), the register-port
crossings listed, and the IR-drop analysis fed at the 517 crossings of the
assumed chip TopMetal2 grid with the block's TopMetal1 straps.

The run ends with ``SIGNOFF PASS pka: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``, and every own check passes on the same
layout (scan shift through all eight chains, reset unknowns, bank access
traces, clock report, TopMetal2 spacing). The record was written by this
run, so it was not compared.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04 (old outline)
     - Run 05 (frozen outline)
   * - Die
     - 1,820.64 x 1,137.78 um
     - 1,802.40 x 1,126.44 um
   * - Utilization
     - 55.0%
     - 56.2%
   * - Setup slack, worst (slow, func)
     - +0.452 ns
     - +0.581 ns
   * - Hold slack, worst
     - +0.063 ns (shift, fast)
     - +0.073 ns (shift, fast)
   * - Hold slack, func, fast
     - +0.105 ns
     - +0.076 ns
   * - Clock skew, clk
     - not recorded
     - 0.144 ns
   * - Clock slew at the typical corner
     - 62 ps
     - 63 ps
   * - Wire length
     - 2,224,200 um
     - 2,193,106 um
   * - Power, workload run
     - 63.0 mW
     - 63.3 mW
   * - Static IR drop
     - 3% limit, fed over the straps' whole length
     - 0.05% (0.62 mV), fed at the grid's crossings
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
   * - Coverage, lines and branches
     - 99.7%, 99.7%
     - 99.7%, 99.7%
   * - Mutants caught
     - passed
     - 93.3% of all, 95.0% in control logic

Three mutants survive: ``u_sequencer.start_run`` stuck at 1 in the logic of
``cycle_last``, ``u_sequencer.step[2]`` stuck at 0 in ``pass_limit``, and
the lost reset of ``u_bank_l0.read_pending``. The first reloads the run
sizes while the engine is idle, the second aliases a state in which no pass
runs, and the third changes one idle cycle after reset, and none of them was
seen to change a port. They are within the bars and stay listed here.

Not checked by this run: the DRC density rules (sign-off notes that density
was not checked), the inside of the SRAM macros (the kit's black boxes), and
glitch power. The IR drop rests on the chip grid that the integration notes
assume.

A second ``make signoff`` from a clean checkout of commit 871e1e8, which
rebuilt synthesis, the layout and the GDS from nothing, gave the same
figures and ``SIGNOFF PASS pka: 30 passed``, with the record check now
comparing them against ``runs/signoff.csv``.
