# Synthesis constraints of the 6.00 ns speed grade

# The grade's functional constraints
source [file join [file dirname [info script]] pka_167_func.sdc]

# Planned SRAM clock lead
# The clock tree clocks the six SRAMs this much before the registers (specification, section 6.00 ns speed grade).
# Synthesis has ideal clocks, so the lead stands here as a latency on the SRAM clock pins; the read paths then
# get the time that the tree will give them, and the input paths lose it.
set_clock_latency -0.75 [get_pins -hierarchical */A_CLK]
