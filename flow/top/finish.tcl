# psc_top fill, extraction and final reports
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 5_6_setup_eco 1

filler_placement $fill_cells
global_connect
check_placement

set results $::env(RESULTS_DIR)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
recount_port_budgets
report_clock_skew
report_stage 6_final
save_checkpoint 6_final
write_verilog $results/6_final.v

