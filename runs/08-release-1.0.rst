Release 1.0
===========

Run: a clean checkout of commit e84c2f8 with an empty build folder, in which
``make signoff THREADS=8`` rebuilt synthesis, the layout, the GDS, the views,
the own checks, the feed points of both chip grids and the mutant proofs
from nothing and ran the whole sign-off, then ``signoff run signoff/pka.toml
--release`` and ``make views views-selftest``. The RTL, the flow and the
outline are those of run 07, with the testbench case of review row T2 and
the proof of mutant 13 added.

The verdicts:

.. code-block:: text

   make signoff:        SIGNOFF PASS pka: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff --release:   SIGNOFF PASS pka: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks:          own checks: pass
   mutant proofs:       proofs: 4 passed, 0 failed
   views:               func models passed every check; shift models passed every check;
                        abstract and parasitics passed every check
   views-selftest:      every planted fault was found

Both sign-off runs compared their figures with ``runs/signoff.csv`` (``record
16 of 16 items passed``), and every figure equals that of run 07, because the
flow gives the same layout from the same inputs. Neither run had anything
pending: ``signoff/pending`` and ``tb/pending`` do not exist. The lock check
compared the project with the locked limits, including the goal on the
frozen die area. ``make signoff`` took 22 minutes on 8 threads and the
release run 9 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/signoff.csv (run 07)
     - Release run
   * - Cycles per exponent bit
     - 9,649
     - 9,649
   * - Cells after synthesis
     - 28,738
     - 28,738
   * - Cell area
     - 556,580 um2
     - 556,580 um2
   * - Setup slack, worst
     - +0.965 ns
     - +0.965 ns
   * - Hold slack, worst
     - +0.102 ns
     - +0.102 ns
   * - Wire length
     - 2,231,480 um
     - 2,231,480 um
   * - Power, workload run
     - 62.81 mW
     - 62.81 mW
   * - Die area
     - 2,030,300 um2
     - 2,030,300 um2

The views check in this run read the abstract with 89 input pins carrying
``ANTENNAGATEAREA`` (0.18 to 1.45 um2) and 43 output pins carrying
``ANTENNADIFFAREA``, found the four timing models within 2.2 ps of the
layout at every port arc (224 in ``func``, 252 in ``shift``), and matched the
abstract's outline, 132 signal pins and 47 supply straps with the GDS. The
routed picture made in this checkout has the same pixels as
``doc/layout.png``.

Not checked by the release: the DRC density rules, the inside of the SRAM
macros, glitch power and a typical-corner model. Mutant 13 survives, within
the mutants bar, as review row T2 gives.
