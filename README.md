# Honeyeater-PKA

**Release 1.1 is commit 934b941.** It adds fine-grain clock gating and draws 46.7 mW on the 2,048-bit
workload, against 62.8 mW for release 1.0. From a clean checkout of it, `make signoff` and `signoff run
signoff/pka.toml --release` both end with `SIGNOFF PASS pka`, and the own checks, the mutant proofs and
the views with their checks pass (`runs/10-release-1.1.rst`).

Release 1.0 is commit e84c2f8 (`runs/08-release-1.0.rst`): setup +0.965 ns, hold +0.102 ns, 28,738 cells
after synthesis, 62.8 mW on the workload, signed off with `SIGNOFF PASS pka`. It still builds from its
commit.

Honeyeater-PKA is the RSA modular exponentiation engine of a secure element for payment and identity
cards. It computes x^e mod M for moduli of 256 to 2,048 bits and blinded exponents of up to 2,112 bits
with a Montgomery ladder whose every exponent bit costs the same cycles and the same SRAM accesses, and
it keeps every SRAM word masked with a random value that changes between multiplications. It is hardened
as one flat macro `pka` in IHP SG13G2: four multiplier lanes, six 256x64 single-port SRAMs and about
30,000 standard cells, with the engine on `clk` at 137 MHz and the register port on `pclk` at 50 MHz.

![Routed layout with the six SRAMs, Metal3 routing and the TopMetal1 straps](doc/layout.png)

The picture is the routed layout of release 1.1 (`make picture`, run 09): the
SRAMs in two columns of three, the standard cells and their Metal3 routing between them, and the vertical
TopMetal1 supply straps.

## Targets and measured results

The figures are from the release run of commit 934b941 on the frozen outline (run 10), which equal
those of run 09 (`runs/09-clock-gating.rst`, where the paths, clock trees, hold cells and the power of
each register group before and after the gating are given), unless the row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Engine clock, setup, every mode and corner | 7.30 ns, slack >= 0 | +1.372 ns (slow, func) | sign-off `slack` |
| Hold, every mode and corner | slack >= 0 | +0.059 ns (fast) | sign-off `slack` |
| Throughput at 2,048 bits | <= 9,700 cycles per exponent bit | 9,649 at the ports (model: 9,648) | sign-off `bench`, run `+test=workload` |
| Result | bit-exact against the model | 48 of 48 vector cases, every w from 4 to 32 | sign-off `bench`, `gatesim` |
| Erased operands | read zero, no unmasked SRAM write | 396 of 396 words read 0 after `rst_n` and `ABORT`; 6,144 erase writes masked | run `+test=erase`, `make erase-check` |
| Standard cells | about 30,000 (limit 60,000) | 24,749 after synthesis, plus six SRAMs | sign-off `size` |
| Utilization | 56% | 56.2% | sign-off `placement` |
| Outline | 1.6:1, fixed at RTL freeze | 1,802.40 x 1,126.44 um (1.600:1), frozen | sign-off `goals` |
| Pins | all on the south edge | 132 of 132 | `make check-layout` |
| Scan | full scan, eight chains | 4,262 flops on 7 chains of 596-597 (clk) and 1 of 85 (pclk); 128 bits shift through each | `make scan-check` |
| Clock tree | fanout 8, typical clock slew <= 150 ps | skew 0.193 ns, slew 64 ps, SRAM clocks 0.29-0.37 ns early at slow, 59 clock gates | sign-off `clocks`, `make record-report` |
| Static IR drop | 3% per rail, 1% of it for the block | 0.058% (0.69 mV) at the assumed chip grid's crossings, 0.058% (0.70 mV) at half its density | sign-off `ir`, `make ir-half-grid` |
| Power, 2,048-bit workload | at most 56.0 mW (release 1.0: 62.8 mW) | 46.7 mW: registers 15.9, SRAMs 16.0, clock trees 5.5, logic 9.2 | sign-off `power` and its goal |
| Clock-gate enables | none depends on the exponent | 59 enables equal in five pairs of runs of different exponents | `make gate-trace-check` |
| Ports against release 1.0 | no change visible at the ports | every output equal in 3,018,975 cycles of random traffic, runs, aborts and resets | `make release-diff-check` |
| Data slew | at most 0.5 ns (specification, Timing) | 0.441 ns (slow) | sign-off `electrical`, `make repair-report` |
| Routing, antennas, DRC, LVS | clean | 0 router violations, 0 antenna violations, 0 DRC markers, LVS clean | sign-off |
| Coverage | 90% of lines and branches | 99.7% and 99.2% | sign-off `coverage` |
| Mutants | 85% of all, 70% in control | 90% and 95%; survivor 18 is proved unable to reach a port, and survivors 20, 23 and 95 (masking) fail the own mask check | sign-off `mutants`, `make mutant-proofs`, `make mask-check` |
| TopMetal2 spacing (TM2.bR) | no violation | nothing drawn on TopMetal2 | `make tm2-check` |
| Hand-off views | GDS, LEF, netlist, SPEF, Liberty at both corners | LEF with antenna data, Liberty of both modes at both corners, each within 5 ps of the layout at every port | `make views` |

## What is closed and what is open

Closed: the specification, interface guide, integration notes and review table (`doc/`), the reference
model and its vectors, the RTL (frozen, with the erase fix of review row T1 and the clock gates of release
1.1, rows U1 to U16), the testbench (locked since release 1.0), the constraints with the data slew limit,
the layout flow from synthesis to GDS, the hand-off views and their checks, the own checks, and the whole
sign-off and release runs, which pass. The workload power goal of 56.0 mW is met at 46.7 mW. The block is
one flat level, so sign-off's timing is its flat timing and no separate flat-timing check applies. The
constraints set no clock-path slew limit, so the clock slew is judged by sign-off's own bar alone.

Open and known weaknesses: three mutants of release 1.1's draw (20, 23 and 95, each weakening one bank's
mask) survive the locked testbench, which cannot see a consistent mask at the ports. The own mask check
kills all three, but only the locked testbench counts at the release. Mutant 13 of release 1.0's draw is
not in the new draw, and its proof now holds `scan_en` low. Hold slack at the fast corner fell from +0.102
to +0.059 ns, with the port's held request behind a gate as the worst path. Clock skew doubled to 0.193 ns
because gated subtrees are balanced coarsely. Glitches on the clock-gate enables are not simulated, and no
pattern generator measures test coverage of the enables. The DRC density rules were not checked (sign-off
notes it), and the block carries no metal fill, so its density figures in the integration notes are left to
the chip's fill. The SRAM macros are checked as the kit's black boxes, the IR-drop figure rests on the chip
grid assumed in the integration notes, and glitch power is not counted. The erase and mask checks run on the
RTL only, because they follow internal signals that the flat netlist does not keep. There is no model of the
typical corner. The review table (`doc/design_review.rst`) lists each finding with the test or run that
covers it.

## Building and testing

You need the installed `signoff` command, which is the project's sign-off, and the four design tools
named in `tools/README.rst`, together with Verilator, OpenROAD, KLayout's Python module, SBY with Yosys
and Z3, ImageMagick (for the picture only) and Python 3. Nothing else is fetched.

    make test          # the landing test that CI runs
    make synth         # gate netlist, build/synth/pka.v
    make place         # floorplan to detailed placement, build/layout/placed.def
    make gds           # clock trees, routing and the GDS, build/layout/final.gds
    make views         # hand-off views and their checks, build/views
    make equivalence   # placed netlist against the RTL
    make early         # sign-off's constraint and placement rules on the placed layout
    make own-checks    # scan shift, reset unknowns, bank and clock-gate traces, clock report, TopMetal2
                       # spacing, erase writes, masks, ports against release 1.0
    make mutant-proofs # proofs on mutants 17, 96 and 13 of release 1.0's draw (17 is 18 in release 1.1's)
    make power-groups  # register and clock-tree power by group from the last sign-off run
    make repair-report # hold cells by class and the worst data slew of the routed layout
    make signoff       # everything above, then the whole sign-off run
    make record-report # path, clock tree, power and congestion excerpts of the last sign-off run
    make picture       # doc/layout.png from the routed layout

`make test` runs the model's self-test and the vector check, `signoff run signoff/pka.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with the floorplan and scan check and its
failing case, `signoff run --early` on the placed layout, the equivalence proof of the placed netlist, the
routed layout and GDS, the own checks, the views and the mutant proofs, each with its self-test. `make
signoff` rebuilds everything from a clean checkout, runs the own checks and the whole sign-off run, and
takes about 25 minutes on 8 threads. `build/` is a scratch folder and is never committed. The
tool-specific files live in `tools/`, the layout scripts in `flow/`, the constraints in `constraints/`,
and the runs table and records in `runs/`.

## Hand-off views

`make views` writes into `build/views`: `pka.gds`, `pka.lef`, the netlist `pka.v`, `pka_slow.spef` and
`pka_fast.spef`, Liberty of the `func` and `shift` modes at the slow and fast corners
(`pka_func_slow.lib`, `pka_func_fast.lib`, `pka_shift_slow.lib`, `pka_shift_fast.lib`), and the SDC of
both modes. The integration notes (`doc/integration.rst`) describe them, their checks, the IR-drop
budget, the metal density, the scan chains and what is not delivered.
