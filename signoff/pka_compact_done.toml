# Honeyeater-PKA release 1.10 sign-off configuration, the metal-only mend of DONE on release 1.6, the compact derivative
include = ["signoff/pka_compact.limits.toml", "signoff/$grid.toml"]
design = "compact/done_design.json"

# The twelve bench runs took 31 s to 38 s of their 40 s on a loaded machine (runs 21 and 22), so every tool's time-out
# is doubled, and no run is shortened.
patience = 2

# The chip grid's feed points over the derivative's outline
[vars]
grid = "power_sources_compact"

[files]
synth = "build/done_compact/synth/pka.v"
def = "build/done_compact/layout/final.def"
gds = "build/done_compact/layout/final.gds"

# Release 1.6's routed layout stays as it was in its base layers, placement and clock tree
[frozen]
start = "build/compact/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "the mend of release 1.10 is a metal-only change on release 1.6's routed layout, with one spare buffer and one spare mux joined to the logic"

# The bank mask checker, with the derivative's binding into the 64-word macros, watches the SRAM write pins at every
# erase, which the ports never show, so it kills the mutants that weaken one bank's mask. Sign-off counts an extra
# bench in its coverage and mutant checks, but not at a release.
[[extra_bench]]
top = "pka_tb"
files = ["tb/pka_port_monitor.sv", "build/done/tb/pka_tb.sv", "build/compact/tb/bank_mask_checker.sv"]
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

# Targets of the metal-only change, set in the specification before its run
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 8
max = 8
