# Honeyeater-PKA release 1.10 sign-off configuration, the metal-only mend of DONE on release 1.4
include = ["signoff/pka.limits.toml", "signoff/$grid.toml"]
design = "eco/done_design.json"

# The design gives the twelve bench runs 40 s together. In the release run of commit 5f5e9d3 (run 23), with the six
# sign-off runs side by side, release 1.4's took 37.7 s, the most of releases 1.1 to 1.4. Every tool's time-out is
# doubled, so that a loaded or slower machine does not stop the bench, and no run is shortened.
patience = 2

# The chip grid's feed points: -D grid=power_sources_half takes TopMetal2 straps at half the assumed density.
[vars]
grid = "power_sources"

[files]
synth = "build/done/synth/pka.v"
def = "build/done/layout/final.def"
gds = "build/done/layout/final.gds"

# Release 1.4's routed layout stays as it was in its base layers, placement and clock tree
[frozen]
start = "build/metal/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "the mend of release 1.10 is a metal-only change on release 1.4's routed layout, with one spare buffer and one spare mux joined to the logic"

# The bank mask checker watches the SRAM write pins at every erase, which the ports never show, so it kills the
# mutants that weaken one bank's mask. Sign-off counts an extra bench in its coverage and mutant checks, but not at a
# release.
[[extra_bench]]
top = "pka_tb"
files = ["tb/pka_port_monitor.sv", "build/done/tb/pka_tb.sv", "tests/masks/bank_mask_checker.sv"]
plusargs = ["+test=rng"]
timescale = "1ns/1ps"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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

# Workload power at the signed-off period, 11% below release 1.0's 62.81 mW
[[goal]]
figure = "power_mw"
max = 56.0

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
min = 7
max = 7
