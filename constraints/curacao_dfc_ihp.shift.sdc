# Curacao-DFC scan shift mode, IHP SG13G2 reference

# Tester clocks
# Both clocks come from the tester at 20 MHz in phase, so paths between them are timed
# as one clock.
create_clock -name clk -period 50.0 -waveform {0 25} [get_ports clk]
create_clock -name ring_clk -period 50.0 -waveform {0 25} [get_ports ring_clk]
set_clock_uncertainty -setup 0.375 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# Test controls
# Shift holds scan enable and test mode high. Test mode bypasses both reset
# synchronizers, so the reset ports reach the flops directly and are timed as inputs.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Tester inputs and outputs, 40% of the shift period each way
set core_inputs [get_ports {pix_valid pix_data* pix_sof pix_eol desc_valid desc_data* res_ready rst_n scan_in*}]
set core_outputs [get_ports {pix_ready desc_ready res_valid res_data* scan_out*}]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 20.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 20.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs
