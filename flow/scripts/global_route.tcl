# Global routing and repair on its wires
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 4_2_repair 1

global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt
estimate_parasitics -global_routing
recount_port_budgets

global_route -start_incremental
repair_design
repair_timing -setup
set hold_options [list -hold_margin $hold_margin]
if {[info exists hold_padding_limit]} {
  lappend hold_options -max_utilization $hold_padding_limit
}
repair_timing -hold {*}$hold_options
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
report_stage 5_1_global_route
save_checkpoint 5_1_global_route
