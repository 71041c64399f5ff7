Honeyeater-PKA design review
============================

The plan was reviewed by working concrete cases through it: ordinary
operation, limits, errors and mode changes, and the area, timing and power
budgets. Each fault below was shown with a failing case, and the plan was
fixed as the table gives. Rows R1 to R17 come from the first review, S1
to S4 from the second and T1 to T6 from the third, which read the signed-off
design, its records and its hand-off. The weakness that the second review
left open as W1 turned out to be a fault and is row T1. The fixes of rows T1
to T6 are in release 1.0, commit e84c2f8, whose clean-checkout sign-off and
release runs (run 08) pass, and mutant 13 of row T2 stayed open there.

Rows U1 to U16 come from a review of the clock-gating plan of release 1.1,
made from the specification and the plan alone before the RTL was changed.
Their fixes are in release 1.1, commit 934b941, whose clean-checkout
sign-off and release runs (run 10) pass. Mutant 13 is not in release 1.1's
draw, whose survivors run 09 gives.

Row V1 is a fault of release 1.1 shown by simulation after its release, and
rows V2 to V13 come from a review of the fix plan, made from the
specification and the plan alone before the patch was written. Their fixes
are release 1.2, made as an ECO on release 1.1's routed layout (run 11).

Rows W1 to W8 come from a review of the spare cell plan of release 1.3, made
from the specification, the interface guide and the plan alone before any
layout run. The plan in the specification's section Spare cells is the
fixed one.

Rows X1 to X14 come from a review of the plan of release 1.4's metal-only
change, made from the specification, the interface guide and the plan with
its RTL patch alone, before the first layout run was judged. The plan in the
specification's section Release 1.4 metal-only change is the fixed one.

Rows Y1 to Y9 come from a review of the plan of release 1.5, the 6.00 ns speed grade, made from the requirements,
the specification, the interface guide and the grade's limits alone, with the kit's Liberty to recompute the budgets,
before the first layout run was judged. The plan in the specification's section Release 1.5 speed grade at 6.00 ns
is the fixed one.

Row Y10 is a fault of the released bench found when it first ran the grade at 6.00 ns (run 17). Its fix is a third
bench patch of the grade alone, which adds and reparameterizes checks and drops none.

Rows Z1 to Z6 come from a review of the plan of release 1.6, the compact derivative, made from the requirements, the
specification, the derivative's limits and RTL patch and the kit's views of both SRAM macros alone. The plan in the
specification's section Release 1.6 compact derivative is the fixed one.

Rows Z7 and Z8 are faults found when the derivative's bench and checks first ran. Z7 is fixed by a bench patch of the
derivative alone, which adds one binding and changes nothing else in the bank mask checker.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At w = 4, s = 18 and an iteration of ⌈s/L⌉ + 3 = 8 cycles, word 0 of
       the next T is written 10 to 13 cycles after the iteration starts but
       read at cycle 8, so the old word is used. This is a data dependency
       and hits w = 4 to 6 at least.
     - serious
     - N = max(⌈s/L⌉ + 3, N\ :sub:`min`), with N\ :sub:`min` = 11 derived
       from the pipeline and used by the reference model.
     - Testbench runs ``smoke`` and ``sizes``, vector cases 0 to 10
       (w = 4, 5, 6 and 8 among them) against the model, with the bank
       assertions on.
   * - R2
     - The read-to-write distance of T is 10 or more, so iteration i writes
       T words 29 to 32 while iteration i+1 streams the same P bank.
       Word-parity interleave collides at every boundary for odd w (w = 31,
       words 28 to 31 against 0 to 3) and in every cycle for an even
       distance. One stall cycle an iteration costs 260 cycles a bit.
     - serious
     - Word j of iteration i lives in P bank (j + i·N) mod 2, and one register
       stage switched by the parity of N makes the distance odd against N.
     - Testbench run ``sweep``, every w from 4 to 32 (vector cases 11 to
       39), with each bank asserting that it never gets two requests in one
       cycle.
   * - R3
     - The pass after R\ :sub:`1` = Mont(R\ :sup:`2`, x) re-encodes only M
       and M~, so R\ :sub:`0` = Mont(R\ :sup:`2`, 1) unmasks R\ :sup:`2` with
       the new mask and every MODEXP is wrong with ``ERROR`` clear.
       Re-encoding R\ :sup:`2` in every pass would make a bit 9,792 cycles.
     - serious
     - The pass after the first step-1 product also re-encodes
       R\ :sup:`2`, once a run. A start consumes R\ :sup:`2` and x, and a
       start without both rewritten is refused with ``STALE``.
     - Testbench run ``refuse``, a second start refused until R\ :sup:`2`
       and x are both rewritten, then a correct run.
   * - R4
     - At L = 3, 48-bit lane groups straddle 64-bit words and, with the bit
       mask tied to ones, T\ :sub:`out` needs a read-modify-write on a busy
       bank, which makes a bit 12,520 cycles. At L = 2, bits 32 to 63 of
       each word had no lane.
     - serious
     - The RTL takes L = 4 or L = 2 (two cycles a word), and L = 3 is not
       planned. L stays 4 unless the first synthesis puts L = 2 nearer
       30,000 cells, and the throughput limit follows L.
     - The first synthesis (``make synth``) gives 25,833 standard cells at
       L = 4. L = 2 has fewer cells and so cannot come nearer 30,000, and L
       stays 4.
   * - R5
     - ``rst_n`` falls at 21 ns during a ``STATUS`` read after the first
       ``pclk`` acknowledge stage took a 1 at 20 ns, and ``reg_ack`` still
       rises at 40 ns with data from a cleared register. ``prst_n`` falls at
       5 ns during a write with ``START``, the second ``clk`` request stage
       still rises at 10.3 ns, and the engine executes a write that the port
       withdrew.
     - serious
     - Each reset is synchronized into both clocks. The copy of ``prst_n``
       on ``clk`` clears the request synchronizer and the sampling, and the
       copy of ``rst_n`` on ``pclk`` clears the acknowledge synchronizer and
       holds ``reg_ack`` low. The port drops its request on the synchronized
       acknowledge.
     - Testbench runs ``reset_engine``, ``reset_port`` and ``reset_both``,
       which cut a read and a write in every cycle at the minimum reset
       length and make an access in the first cycle after release.
   * - R6
     - ``rng_valid`` stays low after the first multiplication. ``BUSY``
       stays 1, the window refuses writes and ``prst_n`` does not reach the
       engine, so only ``rst_n`` recovers.
     - serious
     - ``ABORT`` in ``CTRL`` ends the run, erases every operand, clears
       ``BUSY`` and sets ``ERROR``. ``RNG_WAIT`` in ``STATUS`` shows the
       wait.
     - Testbench run ``rng``, with ``rng_valid`` held low in mid-run, a
       ``STATUS`` read, an abort, then a correct run.
   * - R7
     - Fetching an exponent word every 64 bits gives bit 64k an extra access
       to X, so the access sequence differs by bit position.
     - minor
     - X is read whole in every pass, and the sequencer takes the current
       exponent word there.
     - Testbench run ``workload``, equal cycle counts and random-word timing
       of vector cases 7 and 40 at the ports, and the own check
       ``make trace-check``, which records every bank's enable, write and
       address in every cycle for cases 7 and 40 and compares them, and
       holds a run with two 200-bit exponents to one repeating access
       pattern.
   * - R8
     - A central mask unit sending each band-A bank its masks puts about 512
       more wires through the 210 um channel, about 91 % of its tracks.
     - minor
     - The masks sit in ``pka_bank``, and the mask unit broadcasts 32-bit
       random words.
     - Global routing of runs 04 and 05 used 27% of the tracks. Its tightest
       gcells, in the channel at the height of band B, reached 103% to 106%
       of the reduced capacity that the router plans with, and detailed
       routing finished with no violation.
   * - R9
     - Window reads, and writes of w, exponent length and m', during a run
       meet a streaming bank or change the schedule in mid-run.
     - minor
     - Refused with ``BUSY`` while a run is busy. ``STATUS`` is always
       readable.
     - Testbench run ``refuse``, every guarded access while busy.
   * - R10
     - Masks that reset to a constant leave operands loaded before the first
       refresh readable after a second reset.
     - minor
     - The window is closed after a reset until the masks are drawn. S2 and
       S4 replace the holding with an erase and an immediate refusal.
     - Testbench runs ``reset_engine``, ``reset_port`` and ``reset_both``.
   * - R11
     - The quotient register feeds L multipliers (q·m~), not 2L, which is 64
       loads a bit at L = 4 if one register drives them all.
     - minor
     - Text fixed. ``pka_quotient`` holds one equal copy per lane
       (``COPIES`` = ``LANES``), and each copy drives only its own lane's
       q·m~ multiplier, so every bit has 16 loads, buffered as a balanced
       tree of fanout 8 at most. The A digit is copied per lane in the same
       way.
     - Sign-off fanout and slew checks on the routed design.
   * - R12
     - Iteration 0 reads T\ :sub:`in` from a P bank that still holds the
       last product under a refreshed mask.
     - minor
     - Text fixed. Iteration 0 takes T\ :sub:`in` as zero.
     - Every MODEXP of the testbench runs ``smoke``, ``sizes``, ``sweep``,
       ``maxexp`` and ``workload``.
   * - R13
     - About 450 hold delay cells on the SRAM inputs and 150 tie cells were
       not counted.
     - minor
     - Estimate updated.
     - The routed netlist of run 04 holds 707 hold delay cells and 1,238
       tie cells.
   * - R14
     - Band B is near 60 % density after the clock tree and repair.
     - minor
     - Band B is now about 200 um tall and band A about 530 um.
     - Not measured per band. The whole core is at 56.1% after the outline
       was frozen (run 05), and the routed layout has no router violation.
   * - R15
     - The block's 3 % IR drop and the chip grid's drop add.
     - minor
     - No change. The 3 % is the block's own, measured from its TopMetal1
       pins at the chip grid's crossings, and the Honeyeater-PKA integration
       notes, section Power, state the grid that is assumed.
     - Sign-off static IR drop check, fed at the assumed grid's crossings
       (run 05).
   * - R16
     - Step 3 gives Y ≤ M~+1, not Y ≤ M~.
     - minor
     - Text fixed. Z < 2M still holds.
     - The reference model asserts both bounds in every run, and its
       self-test drives step 3 with the largest ladder value.
   * - R17
     - Any wait for random words counts in the per-bit cycle figure.
     - minor
     - The measuring runs hold ``rng_valid`` high.
     - Testbench run ``workload``, which holds ``rng_valid`` high.
   * - S1
     - A reset copy asserted asynchronously into the other domain, which is
       still running, can release or strike between the stages of a transfer
       and corrupt that domain in mid-transfer.
     - serious
     - Each reset's copy in the other clock domain is synchronized on
       assertion and on release and used there as a synchronous clear.
     - Testbench runs ``reset_engine``, ``reset_port`` and ``reset_both``,
       and the sign-off clock-domain crossing check.
   * - S2
     - A reset did not erase the SRAMs. After it, every word of a bank reads
       back XORed with m1 ⊕ m2 (the old and the new mask), the zero words of
       the exponent read as m1 ⊕ m2 itself, and that value gives the whole
       exponent.
     - serious
     - After ``rst_n`` and after an abort every word of all six SRAMs is
       erased before ``READY`` rises.
     - Testbench run ``reset_engine``, which loads operand words before the
       reset and checks that none of them can be read after ``READY``.
   * - S3
     - After an abort the window accepted operands before new masks
       existed.
     - serious
     - ``READY`` is required after an abort too, and an abort loses every
       operand.
     - Testbench runs ``rng`` and ``refuse``, in which window accesses are
       refused with ``NOT_READY`` until ``READY`` rises after an abort and a
       start is then refused with ``STALE``.
   * - S4
     - A window access held until the masks are filled blocks the only
       register port if the random-number source never delivers, so neither
       ``STATUS`` nor ``ABORT`` can be reached.
     - serious
     - A window access or start while ``READY`` is 0 is refused at once with
       ``NOT_READY``.
     - Testbench run ``rng``, in which window accesses and a start are
       refused at once while the random port is starved and ``STATUS`` stays
       readable.
   * - T1
     - After a reset or an abort the erase wrote zero into every SRAM word
       without a mask, which the masking rule forbids. A window read of a
       word not written since returned 0 XOR the bank's current mask, the
       mask itself, and that mask then protected the operands loaded before
       the first multiplication of the run.
     - serious
     - The masks are drawn and committed before the erase, which then
       writes each bank's current mask, zero under that mask. An erased
       word reads 0, and ``READY`` still rises in the 273rd cycle when the
       random words come in time. The specification, the interface guide
       and the reference model carry the rule.
     - Testbench run ``erase``, which reads all 396 operand words after
       ``rst_n`` and after two aborts without writing them and expects 0,
       and ``make erase-check``, which requires every erase write to carry
       the bank's current mask. On the RTL before the fix the run failed
       with 18 misses and the check with 6,144 unmasked writes. Run 07.
   * - T2
     - Three mutants survived sign-off's mutants check with only the
       argument that no effect was seen at the ports: 13
       (``u_sequencer.start_run`` stuck at 1 for ``cycle_last``), 17
       (``u_sequencer.step[2]`` stuck at 0 in ``pass_limit``) and 96 (the
       lost reset of ``u_bank_l0.read_pending``).
     - minor
     - None for the design, which is never changed to remove a mutant.
       Mutants 17 and 96 are proved unable to reach a port: SBY miters of
       the RTL against a mutated copy, from reset under free inputs, on
       smtbmc with z3, keep every output of the sequencer (17) and every
       SRAM pin and every used read word of the L0 bank (96) equal by
       k-induction. Mutant 13 changes the sequencer's outputs ``n_odd``,
       ``stream_bank`` and ``sub_bank`` when ``WORDS`` is written outside a
       run. A miter of the register block with two copies of the sequencer
       and the datapath proves that every request to the banks, the mask
       unit and the register block stays equal, that the P-bank writes differ
       only while the engine flushes and are erased before any P read, and
       that the lane inputs agree from the fourth cycle of a run. The lanes
       and the quotient unit are cut out of that miter, so it does not show
       that their state left from an abort is gone before it reaches a P
       write of the next run. Mutant 13 therefore stays open.
     - ``make mutant-proofs`` (tasks m17, m96 and m13, about 40 s) and its
       self-test, in which planted faults that reach an output give
       counterexamples. The testbench run ``erase`` aborts runs in REDUCE
       and in SQUARE, writes an odd ``WORDS`` before ``READY`` and checks the
       next run against its vector. It passes on the RTL and does not kill
       mutant 13, which is evidence but no proof.
   * - T3
     - No run record gave a path of the routed design, so what limits the
       clock and hold could not be seen.
     - minor
     - ``make record-report`` writes the five worst setup paths with their
       SRAM, cell and wire shares, the worst hold path of each mode, the
       clock trees of each corner, the power split and the global-route
       congestion from the sign-off run and the routed layout.
     - Run 07, whose record quotes them.
   * - T4
     - The README showed the placement density of an older commit.
     - minor
     - ``make picture`` draws the routed layout: SRAMs, cells, Metal3
       routing and the TopMetal1 straps.
     - The picture of run 07 in the README.
   * - T5
     - The integration notes let the chip grid's drop add to the block's
       3 %, while the specification's 3 % is per rail and shared between
       the levels.
     - moderate
     - The notes give the block 1 % and the chip grid 2 %, and sign-off
       judges the block's share through a goal. The block's drop is given
       for the assumed grid and for one of half the density.
     - Run 07 (sign-off's ir check and goal) and ``make ir-half-grid``.
   * - T6
     - The layout flow read the SRAM's timing from the open flow's platform
       copy, which gives the data outputs' 64 fF load limit as a quoted value
       in farads. The layout tool read it as zero, so its repair gave up on
       every SRAM output, and in run 06 three outputs came out over 64 fF
       (67.9 fF at slow).
     - serious
     - The flow reads the SRAM's Liberty from the kit, and the repair after
       global routing keeps 10 % of each capacitance limit in hand.
     - Sign-off's electrical check in run 07.
   * - U1
     - The gating plan opened a bank's write-data gate on "write request or
       stream write" without saying which request each write kind raises. If
       the erase were a third kind, the write-data register would not load in
       ERASE, and every word would be written with a stale or zero value that
       is not under the new mask.
     - serious
     - The write-data enable is the input of the bank's write pin register,
       which every write raises (window, erase, pass write-back, product
       copy, T, Z and D writes, stream writes), so no write kind can miss it.
     - Testbench run ``erase``, ``make erase-check`` and
       ``make release-diff-check``.
   * - U2
     - The plan loaded the register block's read data only for reads, while
       the register is also loaded with zero on a write or a refused access.
       A STATUS read followed by a refused access would have returned the
       STATUS value again.
     - moderate
     - The enable is the register's own load condition: an executed or
       refused access, or a window read completing.
     - ``make release-diff-check`` (refused accesses and writes after reads,
       compared with release 1.0 at every acknowledge).
   * - U3
     - Neither the testbench nor the enable trace would see a gate whose
       enable misses a load or clear that shows only after a reset, an abort,
       a refusal or a stall of the random port.
     - moderate
     - Every enable is written as the OR of its registers' own load and
       clear conditions. An own check runs the RTL beside release 1.0's under
       random port traffic, runs, aborts, resets and random-port stalls, and
       compares every output in every cycle.
     - ``make release-diff-check`` and its self-test, which drops one clear
       term and must fail.
   * - U4
     - The plan gave the port's read data an asynchronous reset, which the
       review took for the register that has none on purpose.
     - minor
     - None needed. The port's ``reg_rdata`` had its reset in release 1.0
       and keeps it. The register without a reset is the register block's
       read data, which stays without one.
     - Sign-off's rtl and equivalence checks, ``make release-diff-check``.
   * - U5
     - If a re-encoding read set only its own token, the lane input register
       gated on ``read_pending`` would not load in a pass, and every live word
       would be written back wrong.
     - moderate
     - None needed in the RTL: every read sets ``read_pending``, re-encoding
       or not. The specification says so in the gate table.
     - Every testbench run with a pass, and ``make release-diff-check``.
   * - U6
     - The plan said that requests stop at an ABORT, but T, Z and D writes
       already in flight still reach the banks during FLUSH.
     - minor
     - The text was corrected. The pin and write-data gates open for those
       writes as they come, and the erase follows.
     - Testbench runs ``reset_engine`` and ``erase`` (aborts in every step),
       ``make release-diff-check``.
   * - U7
     - The SRAM clock lead matters against the pin, write-data and lane
       input registers, which move from one shared gate to three subtrees a
       bank. Nothing held the lead against each of them.
     - moderate
     - The clock tree is built through the gates with the SRAM lead kept,
       and the run record gives the lead and the SRAM read and hold slack of
       each bank.
     - ``make record-report`` in the run record of release 1.1, and
       sign-off's slack at both corners.
   * - U8
     - The pin group of a bank has 14 flops, under the plan's own bar of 16,
       and the lane input registers of L0, L1 and K load in about 34 of 36
       multiplication cycles.
     - minor
     - Kept. The pins follow the bank's own access enable, and X is idle for
       most of a run. The per-group table in the run record shows what each
       gate saves.
     - The power-by-group table of release 1.1.
   * - U9
     - One gate for four quotient copies, or for four A-digit copies,
       cannot stand beside each lane, and the quotient register is in the
       quotient loop.
     - moderate
     - One gate a copy, in the quotient unit and the datapath, behind the
       engine gate so that each register keeps exactly its release 1.0
       enable.
     - Sign-off's slack (setup on the quotient loop, gating checks) in the
       run record of release 1.1.
   * - U10
     - The plan's enables for the pass addresses, the bit index, the A digit
       in step 4 and the window registers rested on conditions that the
       specification does not define.
     - moderate
     - Each enable is taken from the RTL's own load and clear expressions and
       given in the specification's gate table.
     - ``make release-diff-check`` and every testbench run.
   * - U11
     - A clear of the sampled request or the window request on a reset
       would be missed by their enables.
     - minor
     - None needed. Those registers have no synchronous clear, and their
       asynchronous resets need no clock.
     - ``make release-diff-check`` with resets during accesses.
   * - U12
     - The enable trace compared only two runs of two exponent bits with the
       random port always valid, at four lanes, so a leak through the final
       borrow, a stall or the two-lane build would not show.
     - moderate
     - The trace check adds a pair with long exponents, a pair with both
       outcomes of the final subtraction, the same random-port stall pattern
       in both runs, and a pair at two lanes. Glitches on the enables are not
       simulated, and that stays open.
     - ``make gate-trace-check`` and its self-test with a planted enable that
       follows the ladder bit.
   * - U13
     - The mask unit's enable takes ``rng_valid``, a primary input, so its
       gate could open in reset, and the plan did not say which clock the
       random port is on.
     - minor
     - The random port is synchronous to ``clk`` and its budgets are on
       ``clk``. The enable includes ``rng_ready``, which is 0 in reset.
     - Sign-off's sdc, slack and crossings checks.
   * - U14
     - The plan miscounted its gates and gave no power estimate per group.
     - minor
     - The run record of release 1.1 gives power by group before and after,
       and the gate count from synthesis.
     - The run record of release 1.1.
   * - U15
     - The new gated subtrees change hold in the shift mode.
     - minor
     - Hold is repaired with the scan enable free, and sign-off times the
       shift mode at both corners. No pattern generator is run, so test
       coverage of the gates' enables is not measured.
     - Sign-off's slack in the shift mode, ``make scan-check``.
   * - U16
     - A bank gate's enable is a combinational request from the sequencer,
       and the gate's clock pin is earlier than its flops', so the path has
       less time than the old path to the pin registers.
     - minor
     - Each enable is one OR of requests. Sign-off times every gate's
       enable as a gating check.
     - Sign-off's slack (gating) at the slow corner.
   * - V1
     - After reset, M word 12 (``WSEL`` 0, ``WINDEX`` 12) reads 0. After a run
       of vector case 2 (w = 4, ``EXPLEN`` 24) it reads 791e45d0, f23c8ba0,
       791e45d0, f23c8ba0 over four reads, and unwritten word 20 of x reads
       79174000, where 0 is promised. A pass re-encodes only the live words,
       so every other K and X word stays under the mask it was written with
       and reads back XORed with two masks. R\ :sup:`2` and x, which the
       firmware knows, give away the XOR of two masks of their bank.
     - serious
     - A 256-cycle scrub after the final subtraction overwrites every dead K
       and X word with zero under the current mask, before ``DONE`` (section
       Scrub after a run), made as the release 1.2 ECO.
     - The ECO's testbench run ``erase`` (the failing case, on release 1.1 too
       by ``make eco-bench-selftest``), ``make eco-erase-after-run`` and its
       self-test on release 1.1.
   * - V2
     - The plan changed only the interface guide. The specification states the
       old run length in several sections, the model's cycle counts are
       release 1.1's, and the locked testbench checks every run's length
       against the locked vector file.
     - moderate
     - The sections Reduction and final subtraction, Run length, Throughput,
       Masking and re-encoding and RTL freeze give release 1.2. The model and
       the locked vector file keep release 1.1's counts, and the ECO's
       testbench adds the scrub's 256 cycles to them, with the same tolerance.
       That is the one expected value that the bench patch changes, in the
       cycle check and in the stall run's measure of waits.
     - All twelve runs of the ECO's testbench, and the workload run's 9,649
       cycles per bit.
   * - V3
     - The scrub's writes were assumed to reach K and X alone, and a bank's
       pin and write-data gates open only on a write request.
     - moderate
     - The scrub raises the same write request with the zero source as the
       erase does, for K and X only, so both gates open on it.
     - The ECO's testbench reads the whole window after runs in ``stalls``,
       ``sweep``, ``refuse`` and ``erase``, and ``make eco-own-checks`` runs
       the gate trace on the patched RTL.
   * - V4
     - If the engine gate's enable listed states, the sequencer's counter
       would stop 15 cycles into the scrub, and ``DONE`` would never rise.
     - moderate
     - The enable is any state but IDLE, which holds through the scrub.
     - The run length checks of the ECO's testbench (vector count + 256).
   * - V5
     - The plan did not say where the scrub takes w from.
     - minor
     - The scrub takes the word count that the sequencer registers at the
       start, which ``WORDS`` writes cannot change while ``BUSY`` is 1.
     - The ECO's ``refuse`` run: w = 4, then w = 32 twice, then w = 4 with
       M words 10 to 65 read as 0.
   * - V6
     - The live-range compares add logic to the K and X request paths.
     - minor
     - Both banks use the same compare of the counter's low bits with w,
       which synthesis builds once.
     - Sign-off's slack on the ECO layout.
   * - V7
     - An abort in the scrub's last cycle meets the end of the run.
     - minor
     - The abort takes priority over the end of the scrub in the sequencer,
       as over the end of the final subtraction in release 1.1, so ``DONE``
       stays 0 and the erase follows.
     - The ECO's ``erase`` run aborts in the scrub and checks ``STATUS``,
       ``reg_irq``, the erase and a following run. From release 1.3 it aims
       at scrub cycle 255 and at the cycle after the scrub, checks from the
       port clock's edges that the abort was taken in that cycle, and expects
       ``DONE`` at 0 with no interrupt in the first case and ``DONE`` with
       the abort's error in the second. The earlier aims at 16, 128 and 240
       land one cycle late.
   * - V8
     - The final borrow that selects Z or D must hold through the scrub.
     - minor
     - The borrow register loads only in the final subtraction.
     - Every run of the ECO's testbench reads the result after ``DONE``.
   * - V9
     - A stalled random-number port must not stall the scrub.
     - minor
     - The scrub takes no mask and waits for nothing.
     - The ECO's ``stalls`` run, with gaps in ``rng_valid``, and the run
       length checks.
   * - V10
     - Words of M and M~ above 2w+1 that the firmware wrote read 0 after a
       run, and the result words above 2w+1 were undefined.
     - minor
     - The interface guide's window table gives each operand after ``DONE``.
     - The ECO's ``refuse`` run fills the words above the live range at w = 4,
       5 and 31 and reads both sides of the edge after the run.
   * - V11
     - The scrub writes each bank's current mask about 200 times in every run,
       on the SRAM bit lines and the write-data register, where the erase
       writes it once after a reset.
     - minor
     - None. It is inherent in zero under the current mask, and it is listed
       as a weakness of release 1.2.
     - Not covered.
   * - V12
     - A scrub of the window's 33 words of each region would take 161 cycles.
     - minor
     - The scrub walks all 256 addresses, which is simpler and the same for
       every w.
     - ``make eco-own-checks`` runs the bank access trace pairs on the
       patched RTL.
   * - V13
     - The plan named only L = 4.
     - minor
     - The scrub does not depend on L.
     - The gate-trace pairs at L = 2 on the patched RTL. The testbench runs
       only L = 4, so the scrub at L = 2 is not checked at the ports.
   * - W1
     - The spares are of the smallest drive and the first plan had no
       repeater. At the slow corner an ``a221oi_1`` reaches 0.84 ns of slew
       over 200 um and an ``o21ai_1`` 0.63 ns, over the data slew limit at
       the datapath's distance target, and the plan's 0.2 ns for 400 um of
       wire was 0.5 ns to 1.3 ns.
     - serious
     - A ``sg13g2_buf_2`` in every cluster repeats a long wire (0.26 ns of
       slew over 400 um). The specification gives each kind's reach, and the
       0.2 ns sentence is gone.
     - ``make spare-reach`` times each kind into RC lines at the slow
       corner and holds the specification's reach figures, and ``make
       spare-distance`` holds the distances on the final layout. It failed
       the first figures for ``nand2_1`` (240 um against 230 um) and
       ``inv_1`` (360 um against 355 um), which were then corrected. No
       planted fix has been run through sign-off's electrical check.
   * - W2
     - The spare clock gate had no recipe, and the mix had nothing to repair
       hold with. A gate joined to a leaf puts its flops 0.10 ns to 0.22 ns
       late at the fast corner, and a direct path from a flop of the same
       leaf then misses hold by up to 0.032 ns.
     - moderate
     - The specification gives the gate's recipe, its load bound, and the
       timing of every path into and out of its flops at both corners. A
       ``sg13g2_dlygate4sd3_1`` in every cluster gives 0.28 ns for hold.
     - Not covered by a run. A fix that uses the gate is timed by its own
       sign-off.
   * - W3
     - A spare gate used in front of a chain flop with its test enable still
       tied stops that flop in shift, and a spare flop put on a chain needs
       ``SCE`` on ``scan_en``. Release 1.3's 45 spare flops are on no chain.
     - moderate
     - The recipes join ``SCE`` to ``scan_en``. The scan chain check counts a
       flop as a spare only if every input is tied and its output open, and
       names each one.
     - ``make spare-own-checks`` runs the scan shift check on the final
       netlist, and its self-test fails on a planted fault.
   * - W4
     - A fill site can lie under release 1.2's held wires, so a spare there
       could short to a held Metal1 shape or have pins that no via can
       reach.
     - moderate
     - The router's pin access among the held wires decides whether a site
       is free. The plan is made again without the sites whose pins the
       router finds shut in until every pin is reached.
     - The placement rounds of the spare stage, and sign-off's routing and
       DRC checks on the final layout.
   * - W5
     - The tied spare flops are unclocked registers for timing, unmatched
       registers for equivalence, and cells that no mutant can reach.
     - minor
     - Mutants are drawn on the RTL, which has no spares. Sign-off's own
       treatment of the spares is taken as it reports it.
     - Sign-off's clocks, constrained, equiv and structure checks on the
       spare configuration, and ``make spare-equivalence``.
   * - W6
     - A cluster holds one ``a221oi`` against 17 % of the sample fix, so a
       fix that needs two takes the second from the next cluster.
     - minor
     - None. The sample's ``a221oi`` gates form one wide select that no metal
       fix could rebuild, and the next cluster lies 129 um to 199 um away,
       within the buffered reach.
     - ``make spare-distance``.
   * - W7
     - The plan said that every register is behind a clock gate and that
       every flop has a reset. 92 flops run from the clocks directly, the
       port's holding registers have no reset, and the clusters hold no
       tie-high cell.
     - minor
     - Both sentences are corrected. A constant 1 is taken from an idle
       inverting spare.
     - Not needed beyond the review.
   * - W8
     - The clock tree target had no tolerance, the fill list left out fill
       under the ties, and the counts of added and removed cells did not say
       whether fill counts.
     - minor
     - Skew and insertion delay are held within 5 ps. The fill list covers
       spares and ties, and sign-off counts no fill either way.
     - The run record of release 1.3 and ``make spare-frozen-check``.
   * - X1
     - The plan did not count the ``pclk`` flops after each synchronizer,
       and its figure for release 1.3 (a fall one to three cycles after the
       acknowledge) implied one register more on the interrupt path, with
       which the third stage would not be enough.
     - serious
     - Both paths end in one register (``reg_ack`` and ``reg_irq``), so the
       acknowledge path is one flop deeper. The specification now counts the
       edges, and release 1.3's figure is corrected to one edge before to two
       after.
     - The ECO bench's ``irq`` run at 7.3 ns requires one edge of margin in
       simulation, where no synchronizer resolves late, and at 9.1 ns it
       moves the executing ``clk`` edge across ``pclk`` edges. ``make
       metal-bench-selftest`` shows both failing on release 1.3's RTL.
       ``make metal-formal`` proves the order with each synchronizer early
       or late, and fails on release 1.3's RTL.
   * - X2
     - The targets held no functional proof that the rewired nets carry the
       next values, or that ``u_port/_001_`` is the copy of ``rst_n`` and
       not its inverse.
     - serious
     - Equivalence of the final netlist with the synthesis of the RTL with
       both patches is a target, and the bench runs on the final netlist.
     - Sign-off's equiv and gatesim checks on ``signoff/pka_metal.toml``,
       ``make metal-equivalence`` and ``make metal-irq-netlist``.
   * - X3
     - Registering ``regs_irq`` from the next values alone makes every rise
       of ``reg_irq`` one ``clk`` cycle earlier, and up to two edges before
       the acknowledge of a ``CTRL`` write that sets ``IRQ_EN``, against the
       rule that the rise stays as in release 1.3.
     - moderate
     - ``regs_irq`` is the AND of the present and the next values, so it
       rises one cycle after ``DONE`` and ``IRQ_EN`` as before and falls
       with the acknowledge. The change keeps ``u_regs/_1478_`` and adds the
       next-value term from cluster 04.
     - The ``irq`` run checks each rise at the ``clk`` edge that release 1.3
       would use, and kills the mutant that drops the present values.
   * - X4
     - Chain 7 grows and every later scan position moves, and the scan check
       knows the spare flops by name.
     - moderate
     - The integration notes give the new chain length and the flop's
       position. The scan check counts a flop as a spare only if every input
       is tied and its output is open, so the used flop is on chain 7 and 44
       spares remain.
     - ``make metal-own-checks`` (scan shift of all eight chains on the
       final netlist, chain 7 with 86 flops). No ATPG is run.
   * - X5
     - The two new scan paths run from flop to flop, and using the delay
       cell would add nets to the planned list.
     - moderate
     - The plan names both paths and says what a delay cell would cost.
     - Sign-off's slack check in the ``shift`` mode at the fast corner.
   * - X6
     - A repair step of the earlier ECOs would add buffers or diodes.
     - moderate
     - The change runs no repair step, and the targets allow no added cell.
     - Sign-off's frozen check and its ``cells_added`` goal of 0.
   * - X7
     - The order depends on both levels reaching their first stages at
       nearly the same time, which the 20 ns bound of each crossing path
       only just ensures.
     - minor
     - The specification gives the bound (the interrupt path less than
       about 19 ns slower) and the run record the routed figures.
     - Run 15.
   * - X8
     - The ``pclk`` tree target had no limit, and the whole leaf net is
       routed again.
     - minor
     - Skew at the ``pclk`` flops at most 0.050 ns. The leaf is shared by
       the three stages by choice.
     - ``make metal-own-checks`` (clock report) and sign-off's clocks check.
   * - X9
     - Setup on the new ``regs_irq`` paths was not estimated.
     - minor
     - None beyond the timing run.
     - Sign-off's slack check, run 15.
   * - X10
     - Wire lengths of the reset, scan enable and clock branches, and the
       reach of the flop outputs, were not given.
     - minor
     - The run record gives the routed lengths. The first layout showed that
       an existing ``o21ai_1`` could not drive the ``irq_en`` D net to any
       cluster (0.558 ns of slew), so the plan forms that term again from
       stronger nets.
     - Sign-off's electrical check.
   * - X11
     - The cost table, the crossing table and the interface guide's
       sentence on ``reg_irq`` needed changes.
     - minor
     - All three are changed.
     - Not needed beyond the review.
   * - X12
     - A run that ends one cycle after or before a clearing write gives
       ``regs_irq`` a pulse shorter than a ``pclk`` period.
     - minor
     - The high pulse is gone with the fix of X3. The low pulse of a run
       that ends after the write remains, as in release 1.3, and falls
       under the set-wins exception.
     - The ``irq`` run's sweep of a ``STATUS`` write across the run's end.
   * - X13
     - The used spares leave cluster 44 without a flop or an AND gate, and
       cluster 04 without a mux and one ``o21ai_1``.
     - minor
     - None needed. The distances to the spares left still meet the
       section Spare cells' targets.
     - ``make metal-distance``.
   * - X14
     - ``reg_irq`` may fall on the same edge on which ``reg_ack`` rises, so
       a receiver on a faster clock could see the acknowledge first by the
       difference of their output delays.
     - minor
     - None. Both are registers on one ``pclk`` leaf, and the port budgets
       of the specification bound their output delays.
     - Sign-off's timing of the ``reg_*`` outputs.
   * - Y1
     - At the slow corner ``A_DIN`` needs 0.99 ns of hold. With a write-data register's clock-to-output of 0.36 ns
       (early-derated) and the 0.05 ns uncertainty it needs a derated lead of 0.68 ns, and a lead of 0.75 ns less
       0.12 ns of derates gives 0.63 ns, a slack of −0.05 ns. The plan asked for hold at the fast corner only and
       gave the fast holds as up to 0.41 ns, where the kit gives 0.64 ns (``A_ADDR``).
     - serious
     - The targets ask for hold at both corners, as in every release, and the flow repairs hold at both. The
       section SRAM input paths gives the holds of both corners and keeps room for a delay cell on each data and
       address pin.
     - Sign-off's hold check at both corners in both modes; the run record's worst SRAM-input hold of each bank.
   * - Y2
     - The clock report's lead (mean register arrival less ``A_CLK``, no derates) is not what sign-off sees: the
       derates take about 0.12 ns, the earliest read or write-data register of a bank can be 0.1 ns before the mean,
       and at the fast corner the same tree gives about 0.33 ns, so a ±0.10 ns band around 0.75 ns there would fail
       every SRAM. A bank at 0.66 ns passes the report and can miss ``A_DIN`` hold by 0.24 ns without repair.
     - moderate
     - The report's figure is stated as the tree builder's goal, checked at the slow corner only and on the routed
       layout's extracted wires. Sign-off's setup and hold at each SRAM decide timing, and the run record gives the
       worst read setup and input hold of each bank at both corners.
     - ``make grade-own-checks`` (clock report); the run record of the grade.
   * - Y3
     - The read-path table quoted the access for an 8 ps clock edge (5.18 ns) where 0.1 ns gives 5.22 ns, topped
       the range at 5.29 ns where the kit gives 5.46 ns, and allowed 0.14 ns for the XOR and wires where the XOR's
       worst arc alone takes 0.20 ns derated. The path is 0.26 ns short of 6.00 ns, not 0.14 ns, so the lead needed
       is about 0.4 ns, and the margin at the band's lower edge about 0.15 ns, not 0.4 ns.
     - minor
     - The table and the margins are restated. The read path still closes at the lower edge.
     - Sign-off's setup check of the read paths at each bank.
   * - Y4
     - The fallback branch for the SRAM clocks was to be taken 0.75 ns before the leaves, but its own buffer adds
       0.14 ns or more, so it would give at most about 0.61 ns, below the band.
     - minor
     - The tap is taken the branch's delay earlier. The tree builder reached the target, so the fallback was not
       used.
     - The clock stage's printed leads and the clock report.
   * - Y5
     - At 6.00 ns the engine's part of a register access is shorter, so ``reg_ack`` can rise 4 ``pclk`` edges after
       the request is taken, where the section Register access gives 5 to 6, and the reset table's ``clk`` counts
       stand for other times (80 ns is 14 ``clk`` cycles, and 36 ns of ``prst_n`` is less than its 2 ``pclk``
       cycles).
     - minor
     - The grade's section states the ``pclk`` edges at 6.00 ns and which column of the reset table binds. The RTL's
       cycles do not change.
     - The released bench's ``port``, ``irq`` and reset runs at 6.00 ns.
   * - Y6
     - The grade's locked limits hold no power goal, no frozen pins and the 3 % IR limit, not the block's 1 %, and
       the plan both fixed the SRAM places and let a macro move.
     - minor
     - The grade's sign-off configuration carries the 68.1 mW power goal, the 1 % IR goal, the feed points and a
       frozen table against release 1.4's routed layout. A moved macro is a recorded miss of the SRAM places target.
     - The grade's sign-off run (goals and frozen check).
   * - Y7
     - The SRAM Liberty gives no minimum cycle time, and the slow access is 84 % to 91 % of 6.00 ns, so nothing
       shows that the macro may cycle at 6.00 ns.
     - minor
     - None possible with the kit's views. The specification and the release notes state it as an assumption that
       no check covers.
     - Not covered.
   * - Y8
     - Release 1.3's 675 spares were 2.0007 % of its cells. Counted before the tree and hold repair, the grade's
       spares would be over 2 %.
     - minor
     - The share is counted against the routed standard cells, leaving out fill, taps, spares and ties.
     - The grade's run record (spare count and share) and ``make grade-distance``.
   * - Y9
     - Before the tree the layout constraints have no lead, so placement and its repair see all 384 read paths at
       about −0.2 ns, which only the tree can mend, and spend their effort there.
     - minor
     - The grade's layout constraints put the planned lead on the SRAM clock pins as a latency until the tree is
       built.
     - The grade's placement timing (run 18: worst slack 0 after detailed placement, against −0.244 ns without).
   * - Y10
     - At 6.00 ns, three ``pclk`` periods hold exactly ten ``clk`` cycles, so ``pclk`` edges fall on only three
       phases of ``clk``. The ``port`` run's phase sweep reached 3 of its 73 bins, the ``erase`` run could not aim
       its ``ABORT`` at scrub cycle 255 (no two ``pclk`` edges lie 1,589 ``clk`` cycles apart), and the end-of-run
       clears at 1,588, 1,589, 1,591 and 1,592 cycles could not be placed. In ``reset_both`` (seed 3) a reset fell
       exactly on the falling ``pclk`` edge at which the port monitor samples, and in that time step the monitor saw
       ``prst_n`` low before the reset had cleared ``reg_ack``. The design has no fault there: a copy with a
       synchronous clear of ``reg_ack`` fails the same check at the same edge.
     - moderate
     - The grade's bench patch steps the phase of ``pclk`` once, by stretching one low half-period, where no edge in
       reach falls in the wanted bin or span. Every other period stays 20.0 ns, and sign-off reads the applied period
       as 20.0 ns. A reset due on a falling ``pclk`` edge goes 1 ps ahead of it. Each check that aimed and missed now
       runs; at 7.30 ns the two end-of-run points that were skipped before are checked too.
     - The bench runs ``port``, ``erase`` and ``reset_both`` at 6.00 ns and 7.30 ns; ``make grade-bench-selftest``
       (release 1.3's RTL fails the interrupt rule at 6.00 ns).
   * - Z1
     - The plan counted about 264 nets across the P row. Counted from release 1.4's module ports with the bands of
       the floorplan, the K and X requests and addresses (42), the X stream address (9), the mask control (8), the
       register handshakes (17), the run's sizes (34) and others bring it to about 335, 88 % of the gap's 382
       upright tracks, and the outline can never grow.
     - serious
     - The count was taken from the first layout (370 nets cross the P row, 334 through the gap, 36 in the side
       margins), and the plan now states it with the fallback of a channel up to 104.2 um within the ceiling. The
       gap is kept free of cells.
     - Run 21 (0 router violations) and every later routed run of the derivative.
   * - Z2
     - The locked die-area ceiling of 1,780,000 um\ :sup:`2` would let a die of 1,687.0 x 1,054.4 um pass, 1.4 %
       above the frozen outline.
     - moderate
     - The derivative's sign-off configuration holds the die area to 1,754,035 um\ :sup:`2` as a goal.
     - The derivative's sign-off run (goals).
   * - Z3
     - The pins' target said "as release 1.4" although every pin moves, and the SRAM places had no target, so the
       new pin row, the macro places and the cell-free gap were held by nothing.
     - moderate
     - Targets for the pin row (south edge between K and X at a 0.48 um step) and the SRAM places, held by the
       layout check, and order and shapes by sign-off's frozen check.
     - ``make compact-check-layout`` (in the landing test).
   * - Z4
     - The plan said the two macros' Liberty tables are equal. Clock to output differs by up to 4.4 ps, data and
       bit-mask setup and hold by 0.6 ps, and the fall arcs reach 5.04 ns and 1.85 ns, outside the quoted ranges.
     - minor
     - The plan states the differences. They are far inside the lead's 0.10 ns tolerance, so the lead stands.
     - The derivative's clock report and SRAM path report.
   * - Z5
     - At a 0.48 um step on alternate layers, pins of one layer stand two tracks apart, not four as the plan said.
     - minor
     - Text corrected. Pin access was tried by the router on the first layout.
     - Run 21 (every pin reached, 0 router violations).
   * - Z6
     - The target asked for no 64-word bank addressed above 0x3F in the gate-level runs, but the assertion is only
       in the RTL and synthesis removes the two upper address bits, so nothing could flag it there.
     - minor
     - The depth target is held in the RTL runs, and the equivalence of each netlist to the RTL carries it to them.
     - Sign-off's bench and equivalence checks; ``make compact-depth-selftest``.
   * - Z7
     - The bank mask checker binds its sampler only into the 256x64 macro. On the derivative it finds 2 of 6 macros
       and fails every run that it watches, so it could judge none of the 64-word banks' erase values.
     - serious
     - The derivative's bench patch binds the same sampler into the 64x64 macro, with the six address bits widened
       to the sampler's eight. Nothing else in the checker changes.
     - ``make compact-masks-check`` (the patched checker finds the six banks' words, the locked one 2 of 6 macros);
       ``make compact-mask-mutants`` (mask faults planted in L0, P0 and P1 are killed at their banks); sign-off's
       mutant check (the same 29 of 30 and 20 of 20 as release 1.4).
   * - Z8
     - An erase that skips the 64-word banks, or writes only their words 0 to 31, passes the bench, the bank mask
       checker and sign-off, since the checker only judges the values of the erase's first write and no mutant of
       the draw lies on the new erase line.
     - moderate
     - The derivative's erase check holds every erase to write each of the 64 words of L0, L1, P0 and P1 and the
       256 words of K and X under the current mask.
     - ``make compact-erase-check`` and its self-test, which plants the skipped, the short and the overrunning
       erase.
