# Port buffers, electrical repair, legal placement and timing repair
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 3_2_scan_stitch

estimate_parasitics -placement
buffer_ports -buffer_cell $buffer_cell
repair_design
foreach tie_pin $tie_pins {
  repair_tie_fanout -separation 1 $tie_pin
}
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage 3_3_place
save_checkpoint 3_3_place
