# Timing repair behind the clock tree
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 4_1_cts 1

estimate_parasitics -placement
repair_design
repair_timing -setup
if {![info exists hold_repair_after_latency] || !$hold_repair_after_latency} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_stage 4_2_repair
save_checkpoint 4_2_repair
