# Honeyeater-PKA release 1.5 sign-off configuration, the 6.00 ns speed grade of release 1.4
include = ["signoff/pka_167.limits.toml", "signoff/$grid.toml"]
design = "grade/design.json"

# The design gives the twelve bench runs 40 s together. At 6.00 ns they took 34.2 s (run 19), and 39.2 s while other
# runs shared the machine, since the port run steps pclk 146 times. Every tool's time-out is doubled, so that a slower
# machine does not stop the bench, and no run is shortened.
patience = 2

# The chip grid's feed points: -D grid=power_sources_half takes TopMetal2 straps at half the assumed density.
[vars]
grid = "power_sources"

[files]
synth = "build/g167/synth/pka.v"
def = "build/g167/layout/final.def"
gds = "build/g167/layout/final.gds"

# The grade takes release 1.4's slot: the same outline, ports, pin shapes and pin order
[frozen]
start = "build/metal/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is placed in the same slot of the chip as release 1.4, so its outline and pins stay as release 1.4 has them"

# The bank mask checker watches the SRAM write pins at every erase, which the ports never show, so it kills the
# mutants that weaken one bank's mask. Sign-off counts an extra bench in its coverage and mutant checks, but not at a
# release.
[[extra_bench]]
top = "pka_tb"
files = ["tb/pka_port_monitor.sv", "build/g167/tb/pka_tb.sv", "tests/masks/bank_mask_checker.sv"]
plusargs = ["+test=rng"]
timescale = "1ns/1ps"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pka_167_func.sdc"]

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

# Workload power at 6.00 ns: release 1.1's 56.0 mW budget at the same energy per engine cycle, 56.0 x 7.30 / 6.00
[[goal]]
figure = "power_mw"
max = 68.1
