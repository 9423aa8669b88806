# psc_top, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 673.4 [get_ports clk]

# Register clock
# The divide-by-2 clock is defined on the register clock mux output rather
# than on the divider flop, where the tree builder fails. The divider takes
# clk_reg_phase on every core edge, so clk_reg rises with a rising edge of clk.
set reg_clock_root [get_pins -of_objects [get_nets clk_reg] -filter "direction == output"]
create_generated_clock -name clk_reg -source [get_ports clk] -divide_by 2 $reg_clock_root

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
# Test mode low: the register domain takes the divided clock.
set_case_analysis 0 [get_ports test_mode]
# Scan enable low: every flop takes its functional input and every clock gate
# follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports *]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival clk_reg]

# Drain ports
set drain_in [get_ports {drain*_valid drain*_tag* drain*_data*}]
set_input_delay {*}$core -max 270 $drain_in
set_input_delay {*}$core -min 0 $drain_in
set_output_delay {*}$core -max 300 [get_ports drain*_ready]
set_output_delay {*}$core -min 0 [get_ports drain*_ready]

# Result port
set result_in [get_ports {res_req res_addr*}]
set result_out [get_ports {res_ready res_valid res_data*}]
set_input_delay {*}$core -max 300 $result_in
set_input_delay {*}$core -min 0 $result_in
set_output_delay {*}$core -max 335 $result_out
set_output_delay {*}$core -min 0 $result_out

# Register port
set axi_in [get_ports s_axi_* -filter "direction == input"]
set axi_out [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$register -max 670 $axi_in
set_input_delay {*}$register -min 0 $axi_in
set_output_delay {*}$register -max 670 $axi_out
set_output_delay {*}$register -min 0 $axi_out

# Phase, resets and test ports
set other_in [get_ports {clk_reg_phase rst_n cfg_rst_n test_mode scan_en scan_in*}]
set_input_delay {*}$core -max 270 $other_in
set_input_delay {*}$core -min 0 $other_in
set_output_delay {*}$core -max 300 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# With scan enable low, scan_in reaches only scan-data pins, which capture
# nothing, and scan_out only repeats a functional flop, so neither has a setup
# budget in this mode. Their hold checks stay.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
