# times in ps, loads in fF

# clock
create_clock -name clk -period 1000 [get_ports clk]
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

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 450 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 400 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Note that strip_ready drives the load enable of the output register directly,
# so its 450 ps budget leaves about 520 ps for that fanout of 161 flops.

# reset
# rst_n is asynchronous at the port. With test_mode free it also reaches every
# register through the synchronizer bypass, which only scan test uses, so it gets
# the scan shift period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 10000
# The synchronizer resolves an rst_n edge at any time, so rst_n has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# test controls
# scan_en and test_mode stay free here, unlike in the sign-off modes, so that the
# flow repairs hold on the shift paths too. In operation they are held at 0 and
# move only in scan test, which runs at 10 ns, so their setup is bounded by that
# period and not by 1 GHz. Hold stays timed.
set_max_delay -ignore_clock_latency -from [get_ports {scan_en test_mode}] 10000
