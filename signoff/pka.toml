# Honeyeater-PKA sign-off configuration
include = ["signoff/pka.limits.toml", "signoff/$grid.toml"]
design = "design.json"

# The design gives the twelve bench runs 40 s together. In the release run of commit 5f5e9d3 (run 23), with the six
# sign-off runs side by side, release 1.1's took 21.8 s, and release 1.4's took 37.7 s. Every tool's time-out is doubled, so
# that a loaded or slower machine does not stop the bench, and no run is shortened.
patience = 2

# The chip grid's feed points: -D grid=power_sources_half takes TopMetal2 straps at half the assumed density.
[vars]
grid = "power_sources"

[files]
synth = "build/synth/pka.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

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
from = ["u_port.port_request", "u_regs.regs_ack", "u_regs.regs_irq"]
reason = "request, acknowledge and interrupt levels of the four-phase register port, each through a two-flop synchronizer"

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
