# Detailed routing
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 5_1_global_route 1

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
check_routed_wiring

save_checkpoint 5_2_route
