# psc_top global route of the placed design, for its congestion map and
# timing on routed wires
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 3_3_place

global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/3_4_overflow.rpt
estimate_parasitics -global_routing
report_stage 3_4_congestion
save_checkpoint 3_4_congestion
