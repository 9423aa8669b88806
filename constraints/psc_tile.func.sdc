# psc_tile, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 673.4 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
# Scan enable is held low, so every flop takes its functional input and every
# clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set controls [get_ports {leaf_merge* mid_* root_* bank_*}]

# Drain lanes: 270 ps at the block's pin, then the top's port buffer and the
# short wire from the south strip into the tile.
set_input_delay {*}$outside -max 330 [get_ports drain_lane*]

# Controls leave spine registers and cross up to about 420 um of channel
# through repeaters.
set_input_delay {*}$outside -max 450 $controls

# Read data: the SRAM's 218 ps clock-to-output with its 10% typical-only
# derate, less the 50 ps by which its clock leads, plus the jog over the SRAM
# row.
set_input_delay {*}$outside -max 300 [get_ports sram_rdata*]

# Write data: the SRAM's 50 ps setup on a clock 50 ps early, plus the jog back
# over the SRAM row.
set_output_delay {*}$outside -max 150 [get_ports sram_wdata*]

# Hold budgets
# Drain lanes: at least the top's port buffer at the fast corner.
set_input_delay {*}$outside -min 10 [get_ports drain_lane*]

# Controls: at least a spine register's clock-to-output at the fast corner,
# with no wire counted.
set_input_delay {*}$outside -min 30 $controls

# Read data: the SRAM's 218 ps clock-to-output with its 10% early derate,
# less the 50 ps by which its clock leads.
set_input_delay {*}$outside -min 140 [get_ports sram_rdata*]

# Write data: the SRAM's 50 ps hold is met by its clock leading by 50 ps.
set_output_delay {*}$outside -min 0 [get_ports sram_wdata*]

# Scan ports
# They keep their shift budgets. With scan enable low, scan_in reaches only
# scan-data pins that capture nothing, and scan_out only repeats a functional
# flop, so their setup paths are false in this mode. Their hold checks stay.
set_input_delay {*}$outside -max 1000 [get_ports scan_in*]
set_output_delay {*}$outside -max 1000 [get_ports scan_out*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
