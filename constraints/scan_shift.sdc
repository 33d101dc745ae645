# times in ps, loads in fF

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their arcs carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Every scan flop takes its scan input, and every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]
# Scan test bypasses the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# reset
# rst_n stays asynchronous in scan test, where it passes the synchronizer bypass
# straight to the logic reset. One period bounds it.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 10000
# The tester moves rst_n only while the clock is stopped, so rst_n has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
