# Honeyeater-PKA

**Release 1.4 is commit e3dfe63.** It makes `reg_irq` low by the acknowledge of the write that
clears `DONE` or `IRQ_EN`, so a level-sensitive interrupt input no longer sees the interrupt after the handler has
cleared it (specification, section Release 1.4 metal-only change; review rows X1 to X14). `regs_irq` is now gated
with the next values of `DONE` and `IRQ_EN`, and the acknowledge synchronizer has a third stage, which costs one
`pclk` edge of register-port latency, and up to two cycles an access back to back. The change is wired into release
1.3's layout on four of its spares (a flop, an AND gate, an `o21ai` and a mux): no cell added, removed, moved or
resized, 16 nets rerouted with every other wire held, and only Metal2 to Metal5 and Via1 to Via4 differ in the
GDS. Setup is +0.537 ns, hold +0.059 ns, the `clk` tree is unchanged to 0.2 ps, and the workload takes 45.3 mW
(its run is 2.3% longer with the slower port). From a clean checkout of it, `make signoff` ends with `SIGNOFF
PASS` for all four configurations (`pka`, `pka_eco`, `pka_spare`, `pka_metal`), and `signoff run
signoff/pka_metal.toml --release` passes too (runs 15 and 16, `runs/15-release-1.4-metal.rst`).

Release 1.3 is commit ca981e5. It adds 675 spare cells (45 clusters of gates, a flop, a clock gate, a
repeater and a hold delay cell) and 225 tie cells to release 1.2's routed layout, so that a fault found after
tape-out can be fixed in the metal and via layers alone (specification, section Spare cells; review rows W1 to
W8). Every cell of release 1.2 keeps its place and every one of its wires is held: the ECO added 900 cells,
removed none (only 1,348 fill cells, each listed), moved and resized none, and routed only the 225 new tie
nets. Setup is +0.537 ns, hold +0.059 ns, clock skew 0.215 ns as in release 1.2, and the workload takes
46.6 mW. It also closes release 1.2's test gaps: an abort in the scrub's last cycle, a check of the scrub's
masked writes, and a bank mask checker that kills mutants 20, 23 and 96. From a clean checkout of it, `make
signoff` ends with `SIGNOFF PASS` for all three configurations (`pka`, `pka_eco`, `pka_spare`), and `signoff
run signoff/pka_spare.toml --release` passes too (`runs/13-release-1.3-spares.rst`). It is the layout that
release 1.4 starts from.

Release 1.2 is commit 10f7131. It is an ECO on release 1.1's routed layout that ends every run with a
256-cycle scrub, so that after `DONE` no window word reads back XORed with two masks of its bank (review row
V1). The RTL and testbench changes are patches in `eco/`, and the frozen RTL, flow and constraints still give
release 1.1's routed DEF byte for byte. The ECO added 852 cells, removed 345, moved and resized none, and
rerouted 2,133 nets; setup is +0.544 ns, hold +0.059 ns and the workload takes 46.6 mW. From a clean checkout
of it, `make signoff` ends with `SIGNOFF PASS pka` for release 1.1's configuration and `SIGNOFF PASS pka_eco`
for the ECO's, and `signoff run signoff/pka_eco.toml --release` passes too (`runs/11-release-1.2-eco.rst`).
It is the layout that release 1.3 starts from.

Release 1.1 is commit 934b941 (`runs/10-release-1.1.rst`): fine-grain clock gating, 46.7 mW on the 2,048-bit
workload against 62.8 mW for release 1.0, signed off with `SIGNOFF PASS pka` from a clean checkout. It is the
layout that release 1.2 starts from, and `make signoff` still signs it off beside the ECO.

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

![ECO layout of release 1.2 with the 852 added cells highlighted](doc/layout_eco.png)

Release 1.2's layout (`make eco-picture`, run 11) with the cells that the ECO added highlighted: they lie in
band B, beside the sequencer and the K and X banks.

![Release 1.3's layout with the 675 spares and 225 ties highlighted](doc/layout_spare.png)

Release 1.3's layout (`make spare-picture`, run 13) with its spare clusters highlighted: four rows over band
A, two over band B and one in the port channel, each only where logic lies near.

![Release 1.4's change with its four used spares and 16 rerouted nets highlighted](doc/layout_metal.png)

The region of release 1.4's change (`make metal-picture`, run 15), 170 um wide and 290 um high: the used spares of
cluster 04 (right of centre) and cluster 44 (lower middle) and the rerouted nets, from the register block above to the
port's synchronizers in the port channel below.

## Targets and measured results

The figures are release 1.4's, from the sign-off run of the metal configuration (run 15), unless the row says
otherwise. Release 1.3's are in run 13, release 1.2's in run 11. Release 1.1's are in run 10, which equal those of run 09 (`runs/09-clock-gating.rst`, where the
paths, clock trees, hold cells and the power of each register group before and after the gating are given).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Engine clock, setup, every mode and corner | 7.30 ns, slack >= 0 | +0.537 ns (slow, func), on the scrub's path from `counter` to K's write data (release 1.2: +0.544 ns, release 1.1: +1.372 ns) | sign-off `slack` |
| Hold, every mode and corner | slack >= 0 | +0.059 ns (fast) | sign-off `slack` |
| `reg_irq` at a write that clears `DONE` or `IRQ_EN` | low by the `pclk` edge at which `reg_ack` rises, unless a run ends since; refused writes leave it | 638 clearing, 320 keeping and refused writes, a W1C swept across a run's end, both resets in each cycle of a clearing write, 73 phase bins at 7.3 ns and 9.1 ns, with one edge of margin for a late synchronizer; release 1.3's RTL fails; 8 mutants of the patched lines killed | ECO bench run `port`, `make metal-bench-selftest`, `make metal-irq-netlist`, `make metal-mutants`, `make metal-formal` |
| Register port latency (release 1.4) | at most two `pclk` cycles more per access | one edge more to `reg_ack`; 10 cycles an access back to back against 8 | ECO bench run `port` |
| Metal-only change on release 1.3's layout (release 1.4) | no cell added, removed, moved or resized; base layers, placement and clock tree frozen; only the plan's 16 nets rerouted | 0, 0, 0, 0; 16 nets; only Metal2 to Metal5 and Via1 to Via4 differ; one clock pin joined (the used spare flop) | sign-off `frozen` and goals of `signoff/pka_metal.toml`, `make metal-masks` |
| Throughput at 2,048 bits | <= 9,700 cycles per exponent bit | 9,648 at the ports (model: 9,648; release 1.1: 9,649, one cycle of crossing jitter) | sign-off `bench`, run `+test=workload` |
| Window after a run | every word reads as written or 0 | the failing case's five reads and 6 x 66 words after each checked run read as the interface guide says; release 1.1 fails the same bench; aborts in scrub cycle 255 and the cycle after it behave as specified; 1,660 scrub writes of four scrubs all stored under the current mask | ECO bench runs `erase`, `refuse`, `stalls`, `sweep`; `make eco-bench-selftest`, `make eco-erase-after-run`, `make eco-scrub-mask` |
| Spare cells on release 1.2's layout | ports, pins, pin order, outline, placement, clock tree and netlist frozen but for the spares; 900 cells added, none removed, moved or resized, only the 225 tie nets routed | 900 added, 0 removed (1,348 fill cells, listed), 0 moved, 0 resized, 225 nets routed; clock skew and insertion delay within 0.4 ps of release 1.2's | sign-off `frozen` and goals of `signoff/pka_spare.toml`, `make spare-frozen-check` |
| Distance to the nearest spare of each kind | control at most 400 um, datapath 200 um, medians 100 um | control 375 um (median 89 um), datapath 190 um (86 um), the same with release 1.4's four used spares left out | `make spare-distance`, `make metal-distance` |
| Reach of each spare kind, slow corner | as the specification gives, slew <= 0.45 ns | `a221oi_1` 90 um to `and2_1` and `mux2_1` 365 um; `buf_2` 0.25 ns over 400 um | `make spare-reach` |
| ECO on release 1.1's layout (release 1.2) | ports, pins, pin order, outline, placement and clock tree frozen; at most 1,000 cells added, 500 removed, 3,000 nets rerouted, none moved or resized | 852 added, 345 removed (each listed), 2,133 nets rerouted, 0 moved, 0 resized | sign-off `frozen` and goals of `signoff/pka_eco.toml` |
| Result | bit-exact against the model | 48 of 48 vector cases, every w from 4 to 32 | sign-off `bench`, `gatesim` |
| Erased operands | read zero, no unmasked SRAM write | 396 of 396 words read 0 after `rst_n` and `ABORT`; 6,144 erase writes masked | run `+test=erase`, `make erase-check` |
| Standard cells | about 30,000 (limit 60,000) | 24,768 after synthesis of the patched RTL (release 1.1: 24,749), plus six SRAMs | sign-off `size` |
| Utilization | 56% | 57.1% with the spares (cell area 574,702 um2; release 1.2: 56.4%, release 1.1: 56.2%) | sign-off `placement` |
| Outline | 1.6:1, fixed at RTL freeze | 1,802.40 x 1,126.44 um (1.600:1), frozen | sign-off `goals` |
| Pins | all on the south edge | 132 of 132 | `make check-layout` |
| Scan | full scan, eight chains | 4,263 flops on 7 chains of 596-597 (clk) and 1 of 86 (pclk, 85 before release 1.4); 128 bits shift through each; the 44 tied spare flops left are on no chain and named by the check | `make scan-check`, `make metal-own-checks` |
| Clock tree | fanout 8, typical clock slew <= 150 ps | release 1.1's tree, frozen; skew 0.215 ns, unchanged by the spares and by release 1.4 (insertion delay +0.2 ps, `pclk` skew 0.015 ns with one sink more) (release 1.1: 0.193 ns, the release 1.2 router moved some clock wires beside the patch), slew 64 ps, SRAM clocks 0.31-0.36 ns early at slow, 59 clock gates | sign-off `clocks`, `make record-report`, `make eco-own-checks` |
| Static IR drop | 3% per rail, 1% of it for the block | 0.057% (0.69 mV) at the assumed chip grid's crossings; release 1.1: 0.058%, and 0.058% at half the grid's density | sign-off `ir`, `make ir-half-grid` |
| Power, 2,048-bit workload | at most 56.0 mW (release 1.0: 62.8 mW) | 45.3 mW over a run 2.3% longer than release 1.3's, whose 46.6 mW spread 0.5% more energy: registers 15.6, SRAMs 15.3, clock trees 5.4, logic 9.0 (release 1.1: 46.7 mW) | sign-off `power` and its goal |
| Clock-gate enables | none depends on the exponent | 59 enables equal in five pairs of runs of different exponents | `make gate-trace-check` |
| Ports of release 1.1 against release 1.0 | no change visible at the ports | every output equal in 3,018,975 cycles of random traffic, runs, aborts and resets; not run on release 1.2, whose scrub changes the ports by design | `make release-diff-check` |
| Equivalence of the ECOs | patched, spared and changed layouts equal to their patched RTL | all three proved (mode replace, scan enable low); the netlist patch proved register by register against the patched RTL's synthesis before placement | `make eco-equivalence`, `make spare-equivalence`, `make metal-equivalence`, `tools/eco_patch.sh`, sign-off `equiv`, `rtl` |
| Data slew | at most 0.5 ns (specification, Timing) | 0.446 ns (slow; release 1.1: 0.441 ns) | sign-off `electrical`, `make repair-report` |
| Routing, antennas, DRC, LVS | clean | 0 router violations, 0 antenna violations, 0 DRC markers, LVS clean | sign-off |
| Coverage | 90% of lines and branches | 99.7% and 99.2% | sign-off `coverage` |
| Mutants | 85% of all, 70% in control | 96.7% and 100% with the bank mask checker as an extra bench, 90% and 95% by the testbench alone, which is what counts at a release; survivor 18 is proved unable to reach a port on both sequencers, and 20, 23 and 96 (each weakening one bank's mask) are killed only by the checker | sign-off `mutants`, `make mutant-proofs`, `make eco-mutant-proofs`, `make eco-mask-mutants` |
| TopMetal2 spacing (TM2.bR) | no violation | nothing drawn on TopMetal2 | `make tm2-check` |
| Hand-off views | GDS, LEF, netlist, SPEF, Liberty at both corners | LEF with antenna data, Liberty of both modes at both corners, each within 5 ps of the layout at every port; release 1.4's LEF equals release 1.3's, whose LEF equals release 1.2's but for the order of the two supply pins, and release 1.2's equals release 1.1's but for the antenna data of `scan_in[0]` | `make views`, `make eco-views`, `make spare-views`, `make metal-views` |

## What is closed and what is open

Closed: release 1.4's metal-only change (review rows X1 to X14), made on release 1.3's spares with every other
wire held and its own sign-off configuration, which passes with the frozen base layers, placement and clock tree,
its targets and the power goal; the interface guide, the specification's sections Register access and Crossings and
the integration notes give the new rule, the access costs and the longer chain 7, and the workaround for a
level-sensitive interrupt input is needed only with releases 1.3 and earlier.

Open and known weaknesses of release 1.4: the simulator never resolves a synchronizer late, so the bench holds the
order with one edge of margin and a second clock period, and the formal proof models the synchronizers (`make
metal-formal`). A run that ends one cycle after a clearing write can still give `reg_irq` a low pulse of one
`pclk` cycle before it rises again, as in release 1.3, which the set-wins exception allows. No `o21ai_1` of the
layout could drive the `irq_en` D net to a cluster, so the change formed that term again from stronger nets; a
later fix that needs a weak gate's output must do the same or use a cluster's repeater. No pattern generator runs
on the longer chain 7. The `clk`-side and SRAM weaknesses of releases 1.1 to 1.3 below remain.

Closed: release 1.3's spare cells (review rows W1 to W8), made as a second ECO with every wire of release 1.2
held and its own sign-off configuration, which passes with the frozen layout, netlist and clock tree, its
targets and the power goal; the abort in the scrub's last cycle (row V7), the check of the scrub's masked
writes, and the bank mask checker that kills mutants 20, 23 and 96 in sign-off's mutant check. Release
1.2's scrub after every run (review rows V1 to V13), made as an ECO on release 1.1's routed
layout with its own sign-off configuration, which passes with the frozen layout, its targets and the power
goal; the specification, interface guide, integration notes and review table (`doc/`), the reference
model and its vectors, the RTL (frozen, with the erase fix of review row T1 and the clock gates of release
1.1, rows U1 to U16, and release 1.2's patch in `eco/`), the testbench (locked since release 1.0, and
release 1.2's patch that adds checks to its runs), the constraints with the data slew limit,
the layout flow from synthesis to GDS, the hand-off views and their checks, the own checks, and the whole
sign-off and release runs, which pass. The workload power goal of 56.0 mW is met at 46.7 mW. The block is
one flat level, so sign-off's timing is its flat timing and no separate flat-timing check applies. The
constraints set no clock-path slew limit, so the clock slew is judged by sign-off's own bar alone.

Open and known weaknesses of release 1.3: no planted metal-only fix has been run through sign-off, so each
spare kind's reach (specification, section Spare cells) is held by `make spare-reach`, a timing run into RC
lines, not by the layout. That check was added after the release run, and it corrected two reach figures
of the specification (`nand2_1` 230 um, `inv_1` 355 um). The spare flops and clock gates are on no scan chain, with their test enables tied. Sign-off counts an
extra bench only outside a release, so at `--release` its mutant figures are 90% and 95% with 20, 23 and 96
as survivors, which no bench that sees only the ports can kill. The bank mask checker looks at erases only,
and the scrub check runs four cases with the random port always valid and no abort or reset in a scrub.

Open and known weaknesses of release 1.2: the scrub writes each bank's current mask about 200 times in every
run (row V11), which a power analysis could average. The ECO's testbench does not run the scrub at L = 2 at
the ports (only the clock-gate trace pairs run at L = 2 on the patched RTL). The bench patch changes one expected value,
the run length, by the scrub's 256 cycles, in the cycle check and in the stall run's measure of waits.
Sign-off timed the ECO's routed wires about 0.28 ns worse than the layout tool, so the ECO's repairs keep
0.35 ns in hand. The router rerouted the net of `scan_in[0]` beside the patch, so release 1.2's abstract
differs from release 1.1's in that pin's antenna data.

Open and known weaknesses of release 1.1, which releases 1.2 and 1.3 keep: three mutants of release 1.1's draw (20, 23 and 95, each weakening one bank's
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
    make eco-gds       # release 1.2: patched RTL, its synthesis, the proved netlist patch and the ECO layout,
                       # build/eco/layout/final.gds
    make eco-views     # release 1.2's hand-off views and their checks, build/eco/views
    make eco-equivalence  # release 1.2's routed netlist against the patched RTL
    make eco-own-checks   # the own checks on the patched RTL and layout, and the reads after a run
    make eco-picture   # doc/layout_eco.png with the ECO's added cells highlighted
    make spare-gds     # release 1.3: spare plan, placement and tie routing with every wire held,
                       # build/spare/layout/final.gds
    make spare-views   # release 1.3's hand-off views and their checks, build/spare/views
    make spare-equivalence  # release 1.3's routed netlist against the patched RTL
    make spare-own-checks   # the own checks on the spared layout, with the distance to the spares
    make spare-picture # doc/layout_spare.png with the spares highlighted
    make spare-reach   # slew of each spare kind into RC lines, against the specification's reach
    make metal-gds     # release 1.4: the metal-only change on release 1.3's layout, build/metal/layout/final.gds
    make metal-views   # release 1.4's hand-off views and their checks, build/metal/views
    make metal-equivalence  # release 1.4's routed netlist against the RTL with both patches
    make metal-own-checks   # the own checks on the changed layout, with the distance to the spares left
    make metal-report  # slew, slack and routed length of the changed nets, and the two crossing delays
    make metal-masks   # stream layers that differ from release 1.3's GDS, metal and via only
    make metal-formal  # proof of the order of reg_irq and reg_ack with early or late synchronizers
    make metal-picture # doc/layout_metal.png with the used spares and changed nets highlighted

`make test` runs the model's self-test and the vector check; for release 1.4 `signoff run signoff/pka_metal.toml
--only lock,design,bench`, the changed layout, its equivalence proof, the interrupt checks on release 1.3's RTL, the
mutants of the patched lines, the distances to the spares left, the mask list with its self-test and the order
proof; for release 1.3 `signoff run
signoff/pka_spare.toml --only lock,design,bench`, the spare layout, its equivalence proof, the check of the
listed exceptions and removed fill, and the distance, reach, scan and self-test checks of the spares; for release 1.2
`signoff run signoff/pka_eco.toml --only lock,design,bench`, the ECO layout, its equivalence proof, the check
of the listed removed cells, the failing case on release 1.1's RTL, the scrub mask check and the bank mask
mutants; for release 1.1 it runs `signoff run signoff/pka.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with the floorplan and scan check and its
failing case, `signoff run --early` on the placed layout, the equivalence proof of the placed netlist, the
routed layout and GDS, the own checks, the views and the mutant proofs, each with its self-test. `make
signoff` rebuilds everything from a clean checkout, release 1.1, the ECO on it, the spare cells on that and the
metal-only change on those, runs the own checks of each and the whole sign-off of `signoff/pka.toml`,
`signoff/pka_eco.toml`, `signoff/pka_spare.toml` and `signoff/pka_metal.toml`, in about 100 minutes on 8 threads. `build/` is a scratch folder and is never committed. The
tool-specific files live in `tools/`, the layout scripts in `flow/`, the constraints in `constraints/`,
and the runs table and records in `runs/`.

## Hand-off views

`make views` writes into `build/views`: `pka.gds`, `pka.lef`, the netlist `pka.v`, `pka_slow.spef` and
`pka_fast.spef`, Liberty of the `func` and `shift` modes at the slow and fast corners
(`pka_func_slow.lib`, `pka_func_fast.lib`, `pka_shift_slow.lib`, `pka_shift_fast.lib`), and the SDC of
both modes. `make eco-views`, `make spare-views` and `make metal-views` write release 1.2's, 1.3's and 1.4's into
`build/eco/views`, `build/spare/views` and `build/metal/views`. The integration notes (`doc/integration.rst`) describe them, what changed in each
release, their checks, the IR-drop
budget, the metal density, the scan chains and what is not delivered.
