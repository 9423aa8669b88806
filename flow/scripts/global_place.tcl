# Global placement
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 2_3_scan_swap

global_placement -timing_driven -density $place_density

# Spares
if {[info exists spare_clusters]} {
  source $::env(SCRIPTS_DIR)/spares.tcl
}

estimate_parasitics -placement
report_stage 3_1_global_place
save_checkpoint 3_1_global_place
