# psc_tile, scan shift mode (ps, fF)

# Shift clock
create_clock -name clk -period 4000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set controls [get_ports {leaf_merge* mid_* root_* bank_*}]

# Scan ports: the top's test port budget of 1 ns each way. Scan enable is
# timed here rather than held, so that its tree to every flop and clock gate
# is checked against the shift clock. It reaches this pin through the top's
# own tree as well, so its budget is the top's 1 ns and 1.5 ns for that tree,
# which the top's flat timing holds it to.
set_input_delay {*}$outside -max 2500 [get_ports scan_en]
set_input_delay {*}$outside -max 1000 [get_ports scan_in*]
set_output_delay {*}$outside -max 1000 [get_ports scan_out*]

# Functional ports keep their functional budgets, which this clock meets with
# room to spare.
set_input_delay {*}$outside -max 330 [get_ports drain_lane*]
set_input_delay {*}$outside -max 450 $controls
set_input_delay {*}$outside -max 300 [get_ports sram_rdata*]
set_output_delay {*}$outside -max 150 [get_ports sram_wdata*]

# Hold budgets, as in the functional mode
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_input_delay {*}$outside -min 10 [get_ports drain_lane*]
set_input_delay {*}$outside -min 30 $controls
set_input_delay {*}$outside -min 140 [get_ports sram_rdata*]
set_output_delay {*}$outside -min 0 [get_ports sram_wdata*]
