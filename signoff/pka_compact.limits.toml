# Honeyeater-PKA compact derivative, level pka with 64-word L and P banks: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size 30,000 cells; this ceiling is twice that
cells = 60000

[limits]
ir_drop_pct = 3

# TopMetal2 belongs to the chip grid
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# engine clock, shortest period of the jittered generator
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.30
uncertainty_ns = [0.05, 0.22]

# CPU port clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# scan shift at 25 MHz on both clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# random-number port, generator beside the block
[[timing.port]]
name = "rng_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20

# register port on pclk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 50

# scan ports, and every port in shift
[[timing.port]]
name = "*"
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

# throughput at 2,048 bits and four lanes: two multiplications and two passes per exponent bit
[[goal]]
figure = "bench_bit_cycles"
max = 9700

# outline of the compact derivative: release 1.4's routed cells with two 256x64 and four 64x64 SRAMs
# at 56% and 1.6:1 need about 1,760,000 um2; this ceiling is 12% below release 1.4's die and never grows
[[goal]]
figure = "die_area_um2"
max = 1780000
