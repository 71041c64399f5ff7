# Honeyeater-PKA

Honeyeater-PKA is the RSA modular exponentiation engine of a secure element for payment and identity
cards. It computes x^e mod M for moduli of 256 to 2,048 bits and blinded exponents of up to 2,112 bits
with a Montgomery ladder whose every exponent bit costs the same cycles and the same SRAM accesses, and
it keeps every SRAM word masked with a random value that changes between multiplications. It is hardened
as one flat macro `pka` in IHP SG13G2: four multiplier lanes, six 256x64 single-port SRAMs and about
30,000 standard cells, with the engine on `clk` at 137 MHz and the register port on `pclk` at 50 MHz.

![Placement density with the six SRAMs and the south-edge pins](doc/layout.png)

The picture is the placed layout of commit 598b062 (`make picture`): SRAMs in two columns of three, the
lanes in band A between the ladder and partial-sum banks, and the pins at the foot of the central channel.

## Targets and measured results

Figures are from commit 598b062 unless the row says otherwise. The design is **not signed off**: the
flow stops at detailed placement, and the routed layout, the clock trees and a whole sign-off run are
still open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Engine clock, slow corner (1.08 V, 125 C), setup | 7.30 ns, WNS >= 0 | placed, ideal clocks: worst +0.354 ns, TNS 0 | `make place`, `runs/03-first-placement.rst` |
| Hold, fast corner | >= 0 | not measured (no clock tree yet); placed slow-corner hold before the tree -0.692 ns | `runs/03-first-placement.rst` |
| Throughput at 2,048 bits | <= 9,700 cycles per exponent bit | 9,649 at the ports (model: 9,648) | sign-off `bench`, run `+test=workload` |
| Result | bit-exact against the model | 48 of 48 vector cases, every w from 4 to 32 | sign-off `bench` |
| Standard cells | about 30,000 (limit 60,000) | 28,534 after synthesis, plus six SRAMs | `runs/02-carry-save-products.rst` |
| Utilization | 56% | 53.6% at placement, before the tree and repair | `runs/03-first-placement.rst` |
| Outline | 1.6:1, fixed at RTL freeze | 1,820.64 x 1,137.78 um die (1.600:1), not yet frozen | `flow/settings.tcl` |
| Pins | all on the south edge | 132 of 132 | `make check-layout` |
| Scan | full scan, eight chains (seven on clk, one on pclk) | 4,260 flops on 7 x 596-597 + 85 | `make check-layout` |
| Coverage | 90% of lines and branches | 99.7% of lines and branches | sign-off `coverage` |
| Mutants | 26 of 30 caught, 14 of 20 in control | passes, 3 survivors with no effect seen at the ports | sign-off `mutants` |
| Gate-level simulation | every run on both netlists | not run yet | |
| Static IR drop | 3% per rail | not measured (no routed grid yet) | |
| Routing, DRC, LVS, antennas | clean | not run | |

## What is closed and what is open

Closed: the specification, interface guide, integration notes and review table (`doc/`), the reference
model and its vectors (`model/`, `tests/cases/`), the RTL of every unit (`rtl/`), the self-checking
testbench (`tb/`, twelve runs, all passing), the func and shift constraints (`constraints/`), and the
layout flow through floorplan, SRAM and pin placement, power grid, scan insertion, placement and scan
stitching (`flow/`).

Open: clock trees, hold repair, routing, extraction, the hand-off views, a whole sign-off run,
gate-level and scan simulation, IR drop, DRC and LVS, and RTL freeze with the outline. `signoff/pending`
lists each open sign-off item with its reason. Known weaknesses are listed in the review table
(`doc/design_review.rst`), among them that an erased SRAM word reads back as its bank's current mask.

## Building and testing

You need the installed `signoff` command, which is the project's sign-off, and the four design tools
named in `tools/README.rst`, together with Verilator, OpenROAD and Python 3. Nothing else is fetched.

    make test        # the landing test that CI runs
    make synth       # gate netlist, build/synth/pka.v
    make place       # floorplan to detailed placement, build/layout/placed.def
    make picture     # doc/layout.png
    make eqcheck     # placed netlist against the RTL
    make early       # sign-off's constraint and placement rules on the placed layout

`make test` runs the model's self-test and the vector check, `signoff run signoff/pka.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and scan check with its failing
case, `signoff run --early` on the placed layout, and the equivalence proof of the placed netlist.
`build/` is a scratch folder and is never committed. The tool-specific files live in `tools/`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface guide, integration notes, review table, layout picture |
| `rtl/` | one module per file; `pka.sv` is the top |
| `tb/` | top-level testbench and its open items (`tb/pending`) |
| `model/` | reference model, vector generator and self-test |
| `tests/cases/` | vectors written by the model, and the layout check's failing case |
| `constraints/` | SDC for the func and shift modes and for the layout flow |
| `flow/` | layout stages, settings and the floorplan check |
| `tools/` | the tool layer: synthesis script, make includes, equivalence job |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the runs table and a record of each run that decided something |
