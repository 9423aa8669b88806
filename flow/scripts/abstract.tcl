# Abstract of the tile from its power grid, for the top's floorplan
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 2_2_pdn

write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).early.lef
