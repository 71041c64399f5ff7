Release 1.1
===========

Run: a clean checkout of commit 934b941 with an empty build folder, in which
``make signoff THREADS=8`` rebuilt synthesis, the layout, the GDS, the views,
the own checks, the feed points of both chip grids and the mutant proofs
from nothing and ran the whole sign-off. Beside it, ``signoff run
signoff/pka.toml --release -j 6 --out build/signoff/release`` ran on the
same build, and then ``make views views-selftest``. The RTL, the flow and
the outline are those of run 09.

The verdicts:

.. code-block:: text

   make signoff:        SIGNOFF PASS pka: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff --release:   SIGNOFF PASS pka: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks:          own checks: pass
   mutant proofs:       proofs: 4 passed, 0 failed
   views:               func models passed every check; shift models passed every check;
                        the abstract matches the stream
   views-selftest:      every planted fault was found

Both sign-off runs compared their figures with ``runs/signoff.csv`` (``record
16 of 16 items passed``), and every figure equals that of run 09, because the
flow gives the same layout from the same inputs. Neither run had anything
pending: ``signoff/pending`` and ``tb/pending`` do not exist. The lock check
compared the project with the locked limits and the locked testbench, and the
goal of 56.0 mW on ``power_mw`` passed at 46.68 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 08)
     - Release 1.1 (this run)
   * - Cycles per exponent bit
     - 9,649
     - 9,649
   * - Cells after synthesis
     - 28,738
     - 24,749
   * - Cell area
     - 556,580 um2
     - 557,743 um2
   * - Setup slack, worst
     - +0.965 ns
     - +1.372 ns
   * - Hold slack, worst
     - +0.102 ns
     - +0.059 ns
   * - Wire length
     - 2,231,480 um
     - 2,091,770 um
   * - Power, workload run
     - 62.81 mW
     - 46.68 mW
   * - Die area
     - 2,030,300 um2
     - 2,030,300 um2

Release 1.0 still builds from its commit: ``make gds`` in a clean checkout of
e84c2f8 gave a routed DEF byte for byte equal to that of run 08.

The own checks of this run include the three added for release 1.1, each
with its self-test: the clock-gate enable trace (59 enables in five pairs of
runs), the comparison with release 1.0's RTL at every port (12 seeds) and
the mask check, which answers mutants 20, 23 and 95 of this draw. Only the
locked testbench counts at the release, where those three stay survivors
within the mutants bar (90% of all, 95% in control logic).

Not checked by the release: the DRC density rules, the inside of the SRAM
macros, glitch power, glitches on the clock-gate enables and a typical-corner
model.
