# Honeyeater-PKA

Honeyeater-PKA is the RSA modular exponentiation engine of a secure element for payment and identity
cards. It computes x^e mod M for moduli of 256 to 2,048 bits and blinded exponents of up to 2,112 bits
with a Montgomery ladder whose every exponent bit costs the same cycles and the same SRAM accesses, and
it keeps every SRAM word masked with a random value that changes between multiplications. It is hardened
as one flat macro `pka` in IHP SG13G2: four multiplier lanes, six 256x64 single-port SRAMs and about
30,000 standard cells, with the engine on `clk` at 137 MHz and the register port on `pclk` at 50 MHz.

![Placement density with the six SRAMs and the south-edge pins](doc/layout.png)

The picture is the placed layout of commit 4048dbb (`make picture`): SRAMs in two columns of three, the
lanes in band A between the ladder and partial-sum banks, and the pins at the foot of the central channel.

## Targets and measured results

The design is **signed off**: the whole sign-off run of commit 4048dbb on the frozen outline ends with
`SIGNOFF PASS pka` (`runs/05-signoff-frozen-outline.rst`), and the project's own checks pass on the same
layout. Figures are from that run unless the row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Engine clock, setup, every mode and corner | 7.30 ns, slack >= 0 | +0.581 ns (slow, func) | sign-off `slack` |
| Hold, every mode and corner | slack >= 0 | +0.073 ns (fast, shift) | sign-off `slack` |
| Throughput at 2,048 bits | <= 9,700 cycles per exponent bit | 9,649 at the ports (model: 9,648) | sign-off `bench`, run `+test=workload` |
| Result | bit-exact against the model | 48 of 48 vector cases, every w from 4 to 32 | sign-off `bench`, `gatesim` |
| Standard cells | about 30,000 (limit 60,000) | 28,534 after synthesis, plus six SRAMs | sign-off `size` |
| Utilization | 56% | 56.2% | sign-off `placement` |
| Outline | 1.6:1, fixed at RTL freeze | 1,802.40 x 1,126.44 um (1.600:1), frozen | `flow/settings.tcl` |
| Pins | all on the south edge | 132 of 132 | `make check-layout` |
| Scan | full scan, eight chains | 4,262 flops on 7 chains of 596-597 (clk) and 1 of 85 (pclk); 128 bits shift through each | `make scan-check` |
| Clock tree | fanout 8, typical clock slew <= 150 ps | skew 0.144 ns, slew 63 ps, SRAM clocks 0.3 ns early at slow | sign-off `clocks`, `make clock-report` |
| Static IR drop | 3% per rail | 0.05% (0.62 mV) at the assumed chip grid's crossings | sign-off `ir` |
| Power, 2,048-bit workload | recorded | 63.3 mW | sign-off `power` |
| Routing, antennas, DRC, LVS | clean | 0 router violations, 0 antenna violations, 0 DRC markers, LVS clean | sign-off |
| Coverage | 90% of lines and branches | 99.7% and 99.7% | sign-off `coverage` |
| Mutants | 85% of all, 70% in control | 93.3% and 95.0%, three survivors listed in the run record | sign-off `mutants` |
| TopMetal2 spacing (TM2.bR) | no violation | nothing drawn on TopMetal2 | `make tm2-check` |

## What is closed and what is open

Closed: the specification, interface guide, integration notes and review table (`doc/`), the reference
model and its vectors, the RTL (frozen), the testbench, the constraints, the layout flow from synthesis to
GDS, the hand-off views, the own checks, and a whole sign-off run that passes. The block is one flat
level, so sign-off's timing is its flat timing and no separate flat-timing check applies. The constraints
set no clock-path slew limit, so the clock slew is judged by sign-off's own bar alone.

Open and known weaknesses: the DRC density rules were not checked (sign-off notes it), the SRAM macros are
checked as the kit's black boxes, the IR-drop figure rests on the chip grid assumed in the integration
notes, three mutants survive with no effect seen at the ports, and an erased SRAM word reads back as its
bank's current mask (review row W1). The review table (`doc/design_review.rst`) lists each finding with
the test or run that covers it.

## Building and testing

You need the installed `signoff` command, which is the project's sign-off, and the four design tools
named in `tools/README.rst`, together with Verilator, OpenROAD and Python 3. Nothing else is fetched.

    make test        # the landing test that CI runs
    make synth       # gate netlist, build/synth/pka.v
    make place       # floorplan to detailed placement, build/layout/placed.def
    make picture     # doc/layout.png
    make gds         # clock trees, routing and the GDS, build/layout/final.gds
    make equivalence # placed netlist against the RTL
    make early       # sign-off's constraint and placement rules on the placed layout
    make own-checks  # scan shift, reset unknowns, bank traces, clock report, TopMetal2 spacing
    make signoff     # everything above, then the whole sign-off run

`make test` runs the model's self-test and the vector check, `signoff run signoff/pka.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with the floorplan and scan check and its
failing case, `signoff run --early` on the placed layout, the equivalence proof of the placed netlist, the
routed layout and GDS, and the own checks with their self-tests. `make signoff` rebuilds everything from a
clean checkout, runs the own checks and the whole sign-off run, and takes about 25 minutes.
`build/` is a scratch folder and is never committed. The tool-specific files live in `tools/`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface guide, integration notes, review table, layout picture |
| `rtl/` | one module per file; `pka.sv` is the top |
| `tb/` | top-level testbench |
| `model/` | reference model, vector generator and self-test |
| `tests/` | vectors written by the model and failing cases (`tests/cases/`), benches of the own checks |
| `scripts/` | scan chain tracer, trace comparison, TopMetal2 rule, chip-grid feed points |
| `constraints/` | SDC for the func and shift modes and for the layout flow |
| `flow/` | layout stages, settings and the floorplan check |
| `tools/` | the tool layer: synthesis script, make includes, equivalence job |
| `signoff/` | sign-off configuration, locked limits, chip-grid feed points |
| `runs/` | the runs table and a record of each run that decided something |
