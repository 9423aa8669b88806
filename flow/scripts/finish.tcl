# Fill, extraction, final reports and the hand-off files
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 5_2_route 1

filler_placement $fill_cells
global_connect
check_placement

set results $::env(RESULTS_DIR)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_clock_skew
report_stage 6_final
save_checkpoint 6_final

write_verilog $results/6_final.v
write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_NAME).lef
write_gds -tech $::env(PLATFORM_DIR)/KLayout/asap7.lyt -cells $::env(GDS_FILES) $results/6_final.gds
