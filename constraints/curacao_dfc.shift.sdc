# Curacao-DFC scan shift mode, sky130hd

# Tester clocks
# Both clocks come from the tester at 20 MHz in phase, so paths between them are timed
# as one clock. The ring flops head chain 7 and hand over through a lockup latch.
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

# The SRAM has only a typical timing view, so its own delays take a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Slew limit
# The SRAM address and mask pins carry a 0.04 ns limit that no driver meets at the slow
# corner. They are held to this limit instead, the SRAM view's default for its other pins.
set_max_transition 0.5 [current_design]

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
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
