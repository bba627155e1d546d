# FCE scan shift mode

# Test clock
# The tester drives all six clock ports from one 25 MHz source, so every flop shifts on one clock.
create_clock -name test_clk -period 40.0 [get_ports {core_clk stb_clk0 stb_clk1 stb_clk2 stb_clk3 fab_clk}]
set_clock_uncertainty -setup 1.20 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Scan enable is high for the whole shift, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high, so the resets reach every flop straight from their pins and the clock gates stay open.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive for the whole shift. With test_mode high they reach every flop's reset
# pin straight from the ports, so a switching reset would be timed against all three clock trees at once.
set_case_analysis 1 [get_ports {core_rst_n fab_rst_n}]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# test_clk: every port
# The tester drives and samples every other port on test_clk at 40% of the period.
set test_outside [at_mean_arrival test_clk]
set_input_delay {*}$test_outside -max 16.0 [all_inputs -no_clocks]
set_input_delay {*}$test_outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$test_outside -max 16.0 [all_outputs]
set_output_delay {*}$test_outside -min 0.0 [all_outputs]

# Functional paths between clock trees
# The lane and fab trees are much shorter than the core tree, so functional paths from them into core flops would
# need hold delay here. scan_en keeps every flop on its scan input, so their D and clock gate inputs are never
# taken in shift, and only those hold checks are dropped. Scan inputs and the lockup latches keep theirs.
set functional_inputs [get_pins -filter "full_name !~ *lockup*" {*/D */GATE}]

# Gray write pointers, overflow flags and the AHB request at their first synchronizer stage.
set_false_path -hold -to [get_pins {u_receiver*.u_fifo.u_write_pointer_sync.first_stage*/D u_receiver*.u_overflow_sync.first_stage*/D u_bridge.u_request_sync.first_stage*/D}]
# FIFO words into the extractors.
set_false_path -hold -from [get_cells u_receiver*.u_fifo.storage*] -to $functional_inputs
# Held AHB address, write flag and write data into the bridge.
set_false_path -hold -from [get_cells {held_address* held_write* held_data*}] -to $functional_inputs
