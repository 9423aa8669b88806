# psc_top timing repair on the routed and extracted wires
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 5_2_route 1

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
report_worst_slack -max
report_worst_slack -min

repair_on_routes $eco_rounds $eco_setup_margin $eco_hold_margin \
  [list -ext_model_file $rules] \
  [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1]]
check_routed_wiring
check_routed_rules $::env(REPORTS_DIR)/5_3_eco_drc.rpt

extract_parasitics -ext_model_file $rules
report_stage 5_3_eco
save_checkpoint 5_3_eco
