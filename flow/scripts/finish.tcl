# Fill, extraction, final reports and the hand-off files other than the GDS
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 5_2_route 1

# The edge rows' blockages go before fill, so that every row is filled
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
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
# Obstructions follow the shapes, bloated by two pitches, so that the pins
# on the tile edge keep their access from the channel. Whole-layer blockages
# covered the pins and the top could not reach them. The top's abstract is
# made from this one with coarser blockages (scripts/lef_blockages.py).
write_abstract_lef -bloat_factor 2 $results/$::env(DESIGN_NAME).detailed.lef
