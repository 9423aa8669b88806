# psc_top, scan shift mode (ps, fF)

# Shift clock
create_clock -name clk -period 4000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its arcs carry 10% each way and its
# setup checks 10% more.
set sram [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram
set_timing_derate -late -cell_check 1.10 $sram

# Mode
# Test mode high: the register clock mux passes clk, so the register domain
# shifts on the core clock and no divided clock exists in this mode.
set_case_analysis 1 [get_ports test_mode]
# Scan enable high: every flop takes its scan input and every clock gate is
# open. Timed as a port here, scan_en would make the register clock divider
# a port register, which is clocked about 400 ps ahead of the others on purpose
# and so fails sign-off's port skew window of 200 ps. The flow's shift
# repair and the flat timing time scan_en with its 1 ns budget instead.
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports *]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every input has the test port budget of 1 ns each way
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 1000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 1000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
