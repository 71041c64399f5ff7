# Honeyeater-PKA

Honeyeater-PKA is the RSA modular exponentiation engine of a secure element for payment and identity cards. It
computes x^e mod M for moduli of 256 to 2,048 bits and blinded exponents of up to 2,112 bits, and its result is
fully reduced and bit-exact against the reference model. A Montgomery ladder gives every exponent bit the same
cycles and the same SRAM accesses, and every SRAM word is masked with a random value that changes between
multiplications. The block is hardened as one flat macro `pka` in IHP SG13G2, with four multiplier lanes, six
single-port SRAMs of 64-bit words and about 30,000 standard cells. The engine runs on `clk` and the register port on
`pclk` at 50 MHz.

Release 1.4 runs the engine at 7.30 ns (137 MHz) with six 256x64 SRAMs. Release 1.5 is a speed grade of release
1.4 at 6.00 ns (166.7 MHz). It has the same RTL, outline, pins and SRAM places and its own implementation, and it is
signed off with `signoff/pka_167.toml`. You place either one in the same slot of the chip. Release 1.6 is a compact
derivative of release 1.4 for a cost-reduced chip: its ladder and partial-sum banks use the 64x64 SRAM, so its die is
13.6 % smaller, with release 1.4's function, ports and cycles at 7.30 ns. It is signed off with
`signoff/pka_compact.toml` and needs a slot of its own.

![Routed layout of release 1.6 with the two 256x64 and four 64x64 SRAMs and the standard cells between them](doc/layout_compact.png)

The picture is release 1.6's routed layout, drawn by `make compact-picture` (run 22).

## Targets and measured results

Release 1.4's figures come from run 15, the sign-off of `signoff/pka_metal.toml`, and hold for commit e3dfe63,
whose release run (run 16) rebuilt the same layout. Release 1.5's figures come from run 19, the sign-off of
`signoff/pka_167.toml` on the files of commit 51c537b, and hold for the release commit 383fcc6, whose release run
(run 20) rebuilt the same layout. Release 1.6's figures come from run 22, the sign-off of `signoff/pka_compact.toml`
on the layout of run 21 at commit 1cca1cc, and hold for the release commit 5f5e9d3, whose release run (run 23)
rebuilt the same layout.
Every limit is the specification's. The [release notes](doc/release_notes.rst) give the figures of earlier
releases.

| Target | Limit | Release 1.4 at 7.30 ns | Release 1.5 at 6.00 ns | Release 1.6 at 7.30 ns | Source |
|---|---|---|---|---|---|
| Setup, every mode and corner | slack >= 0 at the release's period | +0.537 ns (slow, scrub counter to K's write data) | +0.466 ns (slow, X bank's SRAM read path) | +1.331 ns (slow, P0's SRAM read path) | sign-off `slack` |
| Hold, every mode and corner | slack >= 0 | +0.059 ns (fast) | +0.058 ns (fast) | +0.066 ns (fast) | sign-off `slack` |
| SRAM clock lead, slow corner | 0.30 ± 0.10 ns at each SRAM, 0.75 ± 0.10 ns for release 1.5 | 0.31 to 0.36 ns (planned 0.30 ns) | 0.70 to 0.77 ns | 0.32 to 0.38 ns | clock report, `make grade-own-checks`, `make compact-own-checks` |
| `reg_irq` at a write that clears `DONE` or `IRQ_EN` | low by the `pclk` edge at which `reg_ack` rises, unless a run ends since | holds in 638 clearing and 320 other writes, proved with early or late synchronizers | the same bench checks at 6.00 ns; release 1.3 fails them | the same bench checks at 7.30 ns | ECO bench run `port`, `make metal-formal` |
| Throughput at 2,048 bits | <= 9,700 cycles per exponent bit | 9,648 | 9,648 | 9,648 | sign-off `bench` |
| Window after a run | every word reads as written or 0 | holds after every checked run, every scrub write masked | holds, same bench runs at 6.00 ns | holds, same bench runs | ECO bench runs, `make eco-erase-after-run`, `make eco-scrub-mask` |
| Result | bit-exact against the model | 48 of 48 vector cases, w from 4 to 32 | 48 of 48, RTL and both netlists | 48 of 48, RTL and both netlists | sign-off `bench`, `gatesim` |
| Erased operands | read 0, no unmasked SRAM write | 396 of 396 words read 0, 6,144 erase writes masked | holds, same bench run at 6.00 ns | holds; every erase writes all 768 words of the six banks masked | run `+test=erase`, `make erase-check`, `make compact-erase-check` |
| Standard cells | at most 60,000 | 24,734 after synthesis, plus six SRAMs | 25,442 after synthesis for speed, plus six SRAMs | 24,710 after synthesis, plus six SRAMs | sign-off `size` |
| Utilization | 56% | 57.1% with the spares (574,702 um2) | 56.8% with the spares (569,324 um2) | 56.0% with the spares (571,202 um2) | sign-off `placement` |
| Outline | 1.6:1, frozen | 1,802.40 x 1,126.44 um | the same, frozen against release 1.4 | 1,675.20 x 1,047.06 um, 13.6% less area | sign-off `goals` and `frozen` |
| Pins | all on the south edge | 132 of 132 | 132 of 132, positions and order frozen against release 1.4 | 132 of 132 at a 0.48 um step, order frozen against release 1.4 | `make check-layout`, sign-off `frozen` |
| Scan | full scan, eight chains | 4,263 flops, seven chains of 596 or 597 and chain 7 of 86 | 4,263 flops, the same chain lengths | 4,255 flops, seven chains of 595 or 596 and chain 7 of 86 | `make scan-check` |
| Clock tree | fanout 8, typical slew <= 150 ps | skew 0.215 ns, slew 64 ps, 59 clock gates | skew 0.145 ns, slew 63 ps, 59 clock gates | skew 0.148 ns, slew 54 ps, 59 clock gates | sign-off `clocks` |
| Static IR drop | 1% for the block, 3% per rail | 0.057% (0.69 mV) | 0.052% (0.62 mV) | 0.053% (0.63 mV) | sign-off `ir` |
| Power, 2,048-bit workload | 56.0 mW at 7.30 ns, 68.1 mW at 6.00 ns, release 1.4's 45.31 mW for release 1.6 | 45.3 mW | 53.1 mW | 44.2 mW | sign-off `power` |
| Workload energy | recorded | 57.36 uJ (run 15) | 56.99 uJ | 56.00 uJ | sign-off `power` |
| Data slew | at most 0.5 ns | 0.446 ns (slow) | 0.452 ns (slow) | 0.444 ns (slow) | sign-off `electrical` |
| Routing, antennas, DRC, LVS | clean | 0, 0, 0, clean | 0, 0, 0, clean | 0, 0, 0, clean | sign-off |
| Coverage | 90% of lines and branches | 99.7% and 99.2% | 99.7% and 99.2% | 99.7% and 99.2% | sign-off `coverage` |
| Mutants | 85% of all, 70% in control | 90% and 95% by the testbench, 96.7% and 100% with the bank mask checker | 96.7% and 100% with the checker, 90% and 95% at `--release` | the same, with the checker bound into the 64x64 macro | sign-off `mutants` |
| Equivalence | routed netlist equal to its RTL | proved against the RTL with both patches | proved against release 1.4's RTL, placed and routed | proved against its own RTL, placed and routed | sign-off `equiv`, `make metal-equivalence`, `make grade-equivalence`, `make compact-equivalence` |
| Hand-off views | GDS, LEF, netlist, SPEF, Liberty at both corners | all, Liberty within 5 ps of the layout, LEF as release 1.3's | all; LEF as release 1.4's but for obstructions and antenna data | all; LEF 1,675.20 x 1,047.06 um | `make metal-views`, `make grade-views`, `make compact-views` |
| Spares | release 1.3's mix, control 400 um, datapath 200 um | 671 of 675 left, control 375 um, datapath 190 um | 645 in 43 clusters (1.93% of the cells), control 382 um, datapath 185 um | 630 in 42 clusters, within 400 um and 200 um | `make metal-distance`, `make grade-distance`, `make compact-distance` |

## What is closed and what is open

Closed:

- Release 1.0 (commit e84c2f8) signed off the engine at 7.30 ns, with setup +0.965 ns and 62.8 mW on the workload.
- Release 1.1 (commit 934b941) added fine-grain clock gating and takes 46.7 mW on the workload.
- Release 1.2 (commit 10f7131) ends every run with a 256-cycle scrub, made as an ECO on release 1.1's layout.
- Release 1.3 (commit ca981e5) added 675 spare cells and 225 ties to release 1.2's layout with every wire held.
- Release 1.4 (commit e3dfe63) makes `reg_irq` low by the acknowledge of a clearing write, by a metal-only change
  on four of release 1.3's spares.
- Release 1.5 (commit 383fcc6) is the 6.00 ns speed grade of release 1.4, with its own layout on release 1.4's
  outline, pins and SRAM places, signed off beside the released block (design review, rows Y1 to Y10).
- Release 1.6 (commit 5f5e9d3) is the compact derivative of release 1.4, with 64x64 SRAMs for L0, L1, P0 and P1
  on a 1,675.20 x 1,047.06 um outline, signed off beside the released blocks (design review, rows Z1 to Z8).

Open:

- The simulator never resolves a synchronizer late, so the order of `reg_irq` and `reg_ack` rests on one edge of
  bench margin and on a proof with modelled synchronizers.
- Four spares have been used in a signed-off change, and the reach of every other spare rests on a timing check
  into RC lines.
- The scrub writes each bank's current mask about 200 times a run, which a power analysis could average.
- Three mutants that weaken one bank's mask survive the released testbench.
- The block carries no metal fill, the DRC density rules are not checked, the SRAMs are the kit's black boxes and
  there is no model of the typical corner.
- Release 1.5 assumes that the SRAMs cycle at 6.00 ns at the slow corner, which the kit's Liberty does not state
  (row Y7), and its bench steps the phase of `pclk` to reach the phase bins that 6.00 ns and 20 ns leave out.
- Release 1.6's pins step by 0.48 um, which no check measures, and sign-off's frozen check compares only their
  order with release 1.4's, since its pin check compares places too. Its P-row gap carries 334 nets on 382 tracks.
- The bench of releases 1.5 and 1.6 takes up to 39 s of the 40 s given on a loaded machine, so their sign-off
  configurations double every tool's time-out. Release 1.4's, whose released configuration keeps the default, took
  37.7 s with six sign-off runs side by side.

The [release notes](doc/release_notes.rst) list every release's changes and known weaknesses in full.

## Building and testing

You need the `signoff` command, which is the project's sign-off, and the synthesis, layout, simulation and
equivalence tools that [Tools](tools/README.rst) lists with their versions and steps. The open tools are Verilator,
OpenROAD with its timer, KLayout's Python module, SBY with Yosys and Z3, ImageMagick for the pictures, and Python 3
with NumPy.

    make test           # the landing test that CI runs
    make signoff        # clean rebuild and whole sign-off of releases 1.1 to 1.6
    make synth          # gate netlist, build/synth/pka.v
    make place          # floorplan to detailed placement, build/layout/placed.def
    make gds            # release 1.1's routed layout and GDS, build/layout/final.gds
    make views          # hand-off views and their checks, build/views
    make equivalence    # placed netlist against the RTL
    make own-checks     # scan, resets, traces, clock report, TopMetal2, erase, masks, ports against 1.0
    make record-report  # path, clock tree, power and congestion excerpts of the last sign-off run
    make eco-gds        # release 1.2's ECO layout, build/eco/layout/final.gds
    make spare-gds      # release 1.3's spared layout, build/spare/layout/final.gds
    make metal-gds      # release 1.4's changed layout, build/metal/layout/final.gds
    make metal-formal   # proof of the order of reg_irq and reg_ack
    make grade-gds      # release 1.5's layout, build/g167/layout/final.gds
    make grade-signoff  # release 1.5's whole sign-off
    make grade-picture  # release 1.5's layout picture
    make compact-gds    # release 1.6's layout, build/compact/layout/final.gds
    make compact-signoff # release 1.6's whole sign-off

Each later release has the same targets under its own prefix (`eco-`, `spare-`, `metal-`, `grade-`, `compact-`), such as
`-views`, `-equivalence`, `-own-checks` and `-picture`.

`make test` is the landing test. CI runs it through `.ci/run`, which checks that every tool is on the machine and
starts from an empty build folder. It runs the model's self-test and vector check; sign-off's lock, design, bench,
coverage and mutant checks on the frozen RTL; the flow of release 1.1 through detailed placement with the layout
rules, `signoff run --early` and the equivalence of the placed netlist; the same for the 6.00 ns grade (its lock,
design and bench at 6.00 ns, its flow through placement, layout rules, early check and equivalence) and for the
compact derivative (its lock, design and bench, flow through placement, layout rules, early check, placed
equivalence, bank-depth assertion and erase check); and the proofs and checks that need no layout (the mutant
proofs, the spare reach and the proof of the `reg_irq` order), each with its self-test. CI passed in 1,066 s (18 min) on a clean clone of the release commit 5f5e9d3, beside
the release run, and in 1,040 s on commit 1cca1cc. Before release 1.5, `make test` also rebuilt every released layout to GDS with its own
checks and took 24 to 27 minutes.

Everything that needs a routed layout is in `make signoff`, which CI cannot afford: from a clean checkout it rebuilds
release 1.1, the ECO on it, the spares on that, the metal-only change on those, the 6.00 ns grade and the compact
derivative to GDS, with their views and own checks and the self-tests of each, and then runs the whole sign-off of
`signoff/pka.toml`, `signoff/pka_eco.toml`, `signoff/pka_spare.toml`, `signoff/pka_metal.toml`,
`signoff/pka_167.toml` and `signoff/pka_compact.toml`, side by side at two threads each. In the release run of commit 5f5e9d3 (run 23) it took 126 minutes (34 to build,
92 for the sign-off runs) and ended with `SIGNOFF PASS` for all six, and `signoff run signoff/pka_compact.toml
--release` passed too. Release 1.5's release run, with five configurations one after another on 8 threads, took
153 minutes. Side by side the benches run slower: release 1.4's twelve runs took 37.7 s of their 40 s in run 23,
so on a slower machine run `make signoff SIGNOFF_PARALLEL=3`.

`build/` is a scratch folder and is never committed. The tool-specific files are in `tools/`, the layout scripts in
`flow/`, the constraints in `constraints/`, and the runs table and run records in `runs/`.

## Hand-off views

`make views` writes release 1.1's views into `build/views`: `pka.gds`, `pka.lef`, the netlist `pka.v`,
`pka_slow.spef` and `pka_fast.spef`, Liberty of the `func` and `shift` modes at the slow and fast corners
(`pka_func_slow.lib`, `pka_func_fast.lib`, `pka_shift_slow.lib`, `pka_shift_fast.lib`), and the SDC of both modes.
`make eco-views`, `make spare-views`, `make metal-views` and `make grade-views` write the views of releases 1.2 to
1.5 into `build/eco/views`, `build/spare/views`, `build/metal/views` and `build/g167/views`. The
[integration notes](doc/integration.rst) describe the views, what changed in each release and their checks, with
the IR-drop budget, the metal density, the scan chains and what is not delivered.
