# Functional mode constraints of the 6.00 ns speed grade
#
# The same constraints as the released functional mode (pka_func.sdc), with the engine clock and the bounds that
# count one engine period at 6.00 ns.

# Engine clock
create_clock -name clk -period 6.00 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Port clock
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test controls
# Scan is off in functional mode, so the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports scan_mode]
# The scan enable is low in functional mode, so every flop loads its data pin and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.050 [get_ports {reg_ack reg_rdata* reg_irq}]
set_load 0.020 [get_ports {rng_ready scan_out*}]
set_max_fanout 8 [current_design]
# Data slew is held to 0.5 ns (specification, section Timing). The limit is set on the clocks, so that it binds
# their data paths and leaves the clock trees to their own rules.
set_max_transition -data_path 0.50 [all_clocks]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Random number port
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2.9 [get_ports {rng_valid rng_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {rng_valid rng_data*}]
set_output_delay {*}$outside -max 2.9 [get_ports rng_ready]
set_output_delay {*}$outside -min 0.0 [get_ports rng_ready]

# Scan ports of the engine chains
set engine_scan_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set engine_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set_input_delay {*}$outside -max 8.0 [get_ports [concat scan_en scan_mode $engine_scan_in]]
set_input_delay {*}$outside -min 0.0 [get_ports [concat scan_en scan_mode $engine_scan_in]]
set_output_delay {*}$outside -max 8.0 [get_ports $engine_scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports $engine_scan_out]

# Register port
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 9.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 9.0 [get_ports {reg_ack reg_rdata* reg_irq}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_ack reg_rdata* reg_irq}]

# Scan ports of the port chain
set_input_delay {*}$outside -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# Crossings between clk and pclk
# Every crossing ends in a two-flop synchronizer or in data that stay held until a synchronized request or acknowledge
# takes them. One period of the receiving clock bounds each path, so a held word settles long before it is taken.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 6.00 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks have no phase relation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# A reset pin has no budget of its own. The zero delay only gives the timer a start for the bounds below.
set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] 0.0 [get_ports prst_n]
# Each reset asserts at once and releases through a synchronizer in each clock. One period of the receiving clock
# bounds every path from the pins.
set_max_delay 6.00 -ignore_clock_latency -from [get_ports {rst_n prst_n}] -to [get_clocks clk]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n prst_n}] -to [get_clocks pclk]
# The release is resynchronized in each clock, so a hold check from the pins has no meaning.
set_false_path -hold -from [get_ports {rst_n prst_n}]
