# psc_top fill, extraction, final reports and the merged GDS
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 5_3_eco 1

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

# The SRAM view of the kit has no layout, so its cells stay empty in the GDS.
write_gds -tech $::env(PLATFORM_DIR)/KLayout/asap7.lyt \
  -cells [concat $::env(GDS_FILES) $::env(TILE_GDS)] -allow_empty {^fakeregfile_} \
  $results/6_final.gds
