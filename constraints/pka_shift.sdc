# Scan shift constraints

# Engine clock at the shift rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Port clock at the shift rate
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test controls
# Test mode takes the reset pins around the reset synchronizers, so the tester owns every reset.
set_case_analysis 1 [get_ports scan_mode]
# Every flop loads its scan input and every clock gate is open while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets released during a shift, since a reset would clear the chains.
set_case_analysis 1 [get_ports {rst_n prst_n}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.050 [get_ports {reg_ack reg_rdata* reg_irq}]
set_load 0.020 [get_ports {rng_ready scan_out*}]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Engine ports and chains
set outside [at_mean_arrival clk]
set engine_inputs [get_ports {rst_n scan_en scan_mode rng_valid rng_data* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set engine_outputs [get_ports {rng_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 8.0 $engine_inputs
set_input_delay {*}$outside -min 0.0 $engine_inputs
set_output_delay {*}$outside -max 8.0 $engine_outputs
set_output_delay {*}$outside -min 0.0 $engine_outputs

# Register port and its chain
set outside [at_mean_arrival pclk]
set port_inputs [get_ports {prst_n reg_req reg_write reg_addr* reg_wdata* scan_in[7]}]
set port_outputs [get_ports {reg_ack reg_rdata* reg_irq scan_out[7]}]
set_input_delay {*}$outside -max 8.0 $port_inputs
set_input_delay {*}$outside -min 0.0 $port_inputs
set_output_delay {*}$outside -max 8.0 $port_outputs
set_output_delay {*}$outside -min 0.0 $port_outputs

# Crossings between clk and pclk
# The specification gives the two shift clocks no phase relation, and no chain changes clock. A path between them
# ends at a data pin that the shift ignores, and keeps the functional bound of one period of the receiving clock.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Without a phase relation a hold check between the clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
