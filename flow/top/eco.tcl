# psc_top timing repair on the routed and extracted wires
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 5_2_route 1

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
report_worst_slack -max
report_worst_slack -min

# Each round resizes and buffers on the extracted wires, routes the changed
# nets again and keeps the round only if it gains. Slew and load repair stay
# out: the global route stage has met those limits, and a round that took
# them up buffered the result bus with weak cells and lost 240 ps.
repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -skip_design {*}$eco_options \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
                    -top_routing_layer [lindex [split $signal_layers -] 1]]
check_wiring
drt::check_drc -output_file $::env(REPORTS_DIR)/5_3_eco_drc.rpt -fixed_pairs off -fixed_pairs_spacing off

extract_parasitics -ext_model_file $rules
report_stage 5_3_eco
save_checkpoint 5_3_eco
