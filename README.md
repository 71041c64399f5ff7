# Honeyeater-PKA

Honeyeater-PKA is the RSA modular exponentiation engine of a secure element for payment and identity cards. It
computes x^e mod M for moduli of 256 to 2,048 bits and blinded exponents of up to 2,112 bits, fully reduced and
bit-exact against the reference model. A Montgomery ladder gives every exponent bit the same cycles and SRAM accesses,
and every SRAM word is masked with a random value that changes between multiplications. The block is one flat hard
macro `pka` in IHP SG13G2, with four multiplier lanes, six single-port SRAMs of 64-bit words and about 30,000 standard
cells. The engine runs on `clk` and the register port on `pclk` at 50 MHz.

Release 1.4 runs the engine at 7.30 ns (137 MHz) with six 256x64 SRAMs. Release 1.5 is its speed grade at 6.00 ns
(166.7 MHz), with the same RTL, outline, pins and SRAM places, so it fits the same slot. Release 1.6 is a compact
derivative of release 1.4 for a cost-reduced chip: four banks use the 64x64 SRAM, so its die is 13.6 % smaller, with
release 1.4's function, ports and cycles at 7.30 ns, in a slot of its own. Release 1.10 mends all three so that `DONE`
is set on the `clk` edge at which `BUSY` falls, where they set it one edge later and a `STATUS` read at that edge saw
both at 0. Each mend is a metal-only change on the release's routed layout, in its slot and with its pins, timing
targets and `reg_irq` edges.

![Routed layout of release 1.6 with the two 256x64 and four 64x64 SRAMs and the standard cells between them](doc/layout_compact.png)

The picture is release 1.6's routed layout, drawn by `make compact-picture` (run 22).

## Targets and measured results

Every figure below is from run 24, the release run of commit 2eb1d66: from a clean checkout, `make signoff` rebuilt
every layout, with routed DEFs byte-equal to those of the release commits, signed off all six configurations and ran
the own checks that give the SRAM clock leads, scan, erase, `reg_irq` and spare figures. Run 25, the release run of
release 1.7 (commit 82ef73c), rebuilt the same routed DEFs with the same sign-off slacks, and the row with the block's
metal fill is its own. Run 26, the release run of release 1.8 (commit 31eda3c), rebuilt them again, byte-equal, and
the rows of power and views with fill are its own. Run 27, the release run of release 1.9 (commit c3651b3), rebuilt
them again, byte-equal, and the rows of pins and hand-off views are its own. Every limit is the specification's, and
the [release notes](doc/release_notes.rst) give earlier releases' figures.

| Target | Limit | Release 1.4, commit e3dfe63, run 24 | Release 1.5, commit 383fcc6, run 24 | Release 1.6, commit 5f5e9d3, run 24 |
|---|---|---|---|---|
| Setup, every mode and corner | slack >= 0 | +0.537 ns (scrub counter to K's write data) | +0.466 ns at 6.00 ns (X bank's SRAM read) | +1.331 ns (P0's SRAM read) |
| Hold, every mode and corner | slack >= 0 | +0.059 ns | +0.058 ns | +0.066 ns |
| SRAM clock lead, slow corner | 0.30 ± 0.10 ns (1.5: 0.75 ± 0.10 ns) | 0.31 to 0.36 ns | 0.70 to 0.77 ns | 0.32 to 0.38 ns |
| `reg_irq` at a write that clears `DONE` or `IRQ_EN` | low by the `reg_ack` edge | holds, bench and proof | holds, bench | holds, bench |
| Throughput at 2,048 bits | <= 9,700 cycles per bit | 9,648 | 9,648 | 9,648 |
| Result | bit-exact against the model | 48 of 48 cases | 48 of 48, RTL and both netlists | 48 of 48, RTL and both netlists |
| Erased operands and window after a run | read 0, every SRAM write masked | holds | holds | holds, all 768 words erased |
| Standard cells after synthesis | at most 60,000 | 24,734 | 25,442 | 24,710 |
| Utilization | 56% at sizing | 57.1% with the spares | 56.8% with the spares | 56.0% with the spares |
| Outline | 1.6:1, frozen | 1,802.40 x 1,126.44 um | the same | 1,675.20 x 1,047.06 um |
| Pins (plan check, run 27) | 132 on the south edge | 132, as planned | 132, places frozen, as planned | 132, order frozen, 0.48 um step, as planned |
| Scan | full scan, eight chains | 4,263 flops | 4,263 flops | 4,255 flops |
| Clock tree | fanout 8, typical slew <= 150 ps | skew 0.215 ns, slew 64 ps | skew 0.145 ns, slew 63 ps | skew 0.148 ns, slew 54 ps |
| Static IR drop | 1%, the block's share of the 3% per rail | 0.057% | 0.052% | 0.053% |
| Power, 2,048-bit workload | 56.0 mW (1.5: 68.1 mW; 1.6: 45.31 mW) | 45.3 mW | 53.1 mW | 44.2 mW |
| Workload energy | recorded | 57.36 uJ | 56.99 uJ | 56.00 uJ |
| Data slew | at most 0.5 ns | 0.446 ns | 0.452 ns | 0.444 ns |
| Routing, antennas, DRC, LVS | clean | clean | clean | clean |
| Setup and hold with the block's metal fill (run 25, commit 82ef73c) | slack >= 0 | +0.395 ns, +0.0606 ns | +0.466 ns, +0.0595 ns | +1.330 ns, +0.0648 ns |
| Power and static IR drop with the block's metal fill (run 26, commit 31eda3c) | the power goal above, 1% | 45.97 mW, 0.059% | 53.95 mW, 0.054% | 44.93 mW, 0.055% |
| Hand-off views with fill (run 26) | Liberty and SPEF at both corners | checked, 2.2 ps from the layout at most | checked, 1.3 ps | checked, 1.4 ps |
| Coverage, lines and branches | 90% | 99.7%, 99.2% | 99.7%, 99.2% | 99.7%, 99.2% |
| Mutants, all and control | 85%, 70% | 96.7%, 100% with the mask checker | 96.7%, 100% | 96.7%, 100% |
| Equivalence, routed netlist | equal to its RTL | proved | proved | proved |
| Hand-off views (run 27) | GDS, LEF, netlist, SPEF, Liberty at both corners | all, SPEF from sign-off's extraction, models 3.2 ps from its timer at most | the same, 1.6 ps | the same, 2.2 ps |
| Spares | control 400 um, datapath 200 um | 671 left, 375 um, 190 um | 645, 382 um, 185 um | 630, within both |

### Release 1.10

Every figure below is from run 28, the release run of release 1.10 (commit e181920): a clean checkout ran `make
signoff-build`, which rebuilt every layout with the six earlier routed DEFs byte-equal to runs 20 to 27, and then
signed off the three mends side by side.

| Target | Limit | Mend of release 1.4 | Mend of release 1.5 | Mend of release 1.6 |
|---|---|---|---|---|
| `STATUS` at the end of a run | `DONE` 1 from the edge at which `BUSY` falls, a later `DONE` write clears it | holds, bench on RTL and netlist | holds, bench on RTL and netlist | holds, bench on RTL and netlist |
| `reg_irq`, `BUSY`, run length | as in the release | as release 1.4, bench and proof | as release 1.5, bench | as release 1.6, bench |
| Sign-off | `SIGNOFF PASS` | pass | pass | pass |
| Setup, hold, every mode and corner | slack >= 0 | +0.532 ns, +0.059 ns | +0.467 ns at 6.00 ns, +0.058 ns | +1.331 ns, +0.066 ns |
| Power, static IR drop | the release's goal, 1% | 45.31 mW, 0.057% | 53.13 mW, 0.052% | 44.23 mW, 0.053% |
| Cells added, removed, moved or resized | none | none | none | none |
| Nets rerouted | as planned | 7 | 7 | 8 |
| Spares | control 400 um, datapath 200 um | 669 left, 375 um, 190 um | 643, 382 um, 185 um | 628, within both |
| Equivalence, routed netlist | equal to its RTL | proved | proved | proved |
| Routing, antennas, DRC, LVS | clean | clean | clean | clean |

## What is closed and what is open

Closed: release 1.0 (e84c2f8, the engine at 7.30 ns), 1.1 (934b941, clock gating), 1.2 (10f7131, a 256-cycle scrub by
ECO), 1.3 (ca981e5, 675 spare cells), 1.4 (e3dfe63, `reg_irq` order by a metal-only change), 1.5 (383fcc6, the 6.00 ns
grade), 1.6 (5f5e9d3, the compact derivative), 1.7 (82ef73c, a filled stream for releases 1.4 to 1.6, with which
every slack stays positive and every SRAM lead in its window) and 1.8 (31eda3c, the Liberty and SPEF views, power and
IR drop that go with the filled streams, with power and drop under their goals, and the fill's distance to the
outline), 1.9 (c3651b3, the SPEF and models without fill of every release from sign-off's extraction, and a check
of every layout's pin plan) and 1.10 (e181920, `DONE` set on the edge at which `BUSY` falls, by a metal-only change on
each of releases 1.4, 1.5 and 1.6). Commit 2eb1d66 gives the sign-off
configurations of releases 1.1 to 1.4 the doubled time-outs that those of 1.5 and 1.6 already had, because in run 23
release 1.4's bench took 37.7 s of its 40 s. No design changed.

Open, each in full in the [release notes](doc/release_notes.rst):

- Release 1.10's three layouts have no filled stream and no views, timing or power with fill. The proof that a refused
  write leaves `reg_irq` as it was assumes the engine's run order on release 1.10's register block, and the
  `run_end` test at two lanes covers one case. Releases 1.1 to 1.3 set `DONE` one edge late too and are not mended.

- The simulator never resolves a synchronizer late, so the order of `reg_irq` and `reg_ack` rests on one edge of bench
  margin and on a proof with modelled synchronizers. Three mutants that weaken one bank's mask survive the testbench.
- Four spares are used; the reach of every other spare rests on a timing check into RC lines. The scrub writes each
  bank's current mask about 200 times a run, which a power analysis could average.
- The filled streams leave TopMetal2 and the front-end fill to the chip, which must make up the block's Activ for the
  kit's global 35 %. The timing, views and power with fill tie the fill to a rail, and no floating-fill extraction was
  made. The SRAMs are the kit's black boxes, and there is no typical-corner model.
- The layout flow's timing after detailed routing and the ECO scripts' timing read the layout tool's own extraction,
  whose port figures on release 1.4 lay up to 101 ps from sign-off's. Sign-off and, from release 1.9 on, every
  hand-off view use sign-off's extraction.
- Release 1.5 assumes the SRAMs cycle at 6.00 ns at the slow corner, which the kit's Liberty does not state.
- Sign-off's frozen check compares only release 1.6's pin order (the project's pin plan check holds its 0.48 um step),
  and its P-row gap carries 334 nets on 382 tracks.
- The benches keep little margin to half of their doubled 80 s time-out on some runs. At `make signoff`'s default of
  three side by side, release 1.5's took 38.45 s in run 26 and the slowest 22.01 s in run 27, and with six release
  1.6's took 42.05 s in run 25. In run 28 the mends' benches took 38.2 to 48.8 s, summed over their runs' simulator
  wall times, three side by side at four threads.

## Building and testing

You need the `signoff` command, which is the project's sign-off, and the tools that the [Tools guide](tools/README.rst)
lists with their versions and steps: the installed synthesis, layout, simulation and equivalence tools, and Verilator,
OpenROAD with its timer, KLayout's Python module, SBY with Yosys and Z3, ImageMagick, Tcl and Python 3 with NumPy.

    make test       # the landing test that CI runs (about 25 minutes)
    make signoff    # clean rebuild and whole sign-off of releases 1.1 to 1.6 and 1.10's three mends
    make -k -j3 fill-all   # after it: fill, filled streams and their views, timing, power and decks with fill

The [build guide](doc/build.rst) lists every make target, what the landing test and `make signoff` run and how long
they take, and where each release's hand-off views are written (`make views` to `make compact-views`). The
[integration notes](doc/integration.rst) describe the views and what changed in each release. `build/` is a scratch
folder and is never committed.
