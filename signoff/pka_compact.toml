# Honeyeater-PKA release 1.6 sign-off configuration, the compact derivative of release 1.4 with 64-word L and P banks
include = ["signoff/pka_compact.limits.toml", "signoff/$grid.toml"]
design = "compact/design.json"

# The twelve bench runs took 31 s to 38 s of their 40 s on a loaded machine (runs 21 and 22), so every tool's time-out
# is doubled, and no run is shortened.
patience = 2

# The chip grid's feed points over the derivative's outline
[vars]
grid = "power_sources_compact"

[files]
synth = "build/compact/synth/pka.v"
def = "build/compact/layout/final.def"
gds = "build/compact/layout/final.gds"

# The derivative keeps release 1.4's ports and pin order on its own outline. Sign-off's pin check compares places as
# well as shapes, so it cannot serve across outlines; the layout check holds the pin row instead.
[frozen]
start = "build/metal/layout/final.def"
keep = ["ports", "pin_order"]
reason = "the derivative replaces release 1.4 in a smaller slot of the chip, so its ports and the order of its pins along the south edge stay as release 1.4 has them"

# The bank mask checker, with the derivative's binding into the 64-word macros, watches the SRAM write pins at every
# erase, which the ports never show, so it kills the mutants that weaken one bank's mask. Sign-off counts an extra
# bench in its coverage and mutant checks, but not at a release.
[[extra_bench]]
top = "pka_tb"
files = ["tb/pka_port_monitor.sv", "build/metal/tb/pka_tb.sv", "build/compact/tb/bank_mask_checker.sv"]
plusargs = ["+test=rng"]
timescale = "1ns/1ps"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pka_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pka_shift.sdc"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "prst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a reset synchronizer in each clock"

[power]
mode = "func"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.regs_ack"]
stages = 3
reason = "acknowledge level of the four-phase register port, through a three-flop synchronizer, one stage more than the interrupt's"

[[crossing]]
scheme = "synchroniser"
from = ["u_port.port_request", "u_regs.regs_irq"]
reason = "request and interrupt levels of the four-phase register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_port.port_write", "u_port.port_wdata", "u_port.port_address"]
to = ["u_regs.sampled_write", "u_regs.sampled_wdata", "u_regs.sampled_address"]
reason = "held in the port from the request until the acknowledge, and sampled on clk only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.regs_rdata"]
to = ["u_port.reg_rdata"]
reason = "held by the register block while its acknowledge level is high, and captured on pclk only under the synchronized acknowledge"

# The block's share of the specification's 3% static IR drop; the chip grid above keeps the other 2%
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# Workload power at most release 1.4's 45.31 mW (run 16); the energy of a run is recorded against its 57.36 uJ
[[goal]]
figure = "power_mw"
max = 45.31

# The derivative's frozen outline
[[goal]]
figure = "die_area_um2"
max = 1754035
