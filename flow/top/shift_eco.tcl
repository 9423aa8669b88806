# psc_top hold repair on the routed wires in scan shift
# The functional constraints time the register block's chain links into the
# core from the divided clock, while in shift both ends take clk. Sign-off
# found a 14 ps hold miss on such a link (run 12), so the shift mode gets a
# routed hold pass of its own, with scan_en and test_mode held high as
# sign-off holds them.
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 5_3_eco 1 shift

# Only the chain links are repaired here. In shift the register block runs on
# clk, which moves the mean arrival that the port budgets count from, and
# turns its functional paths into the core into paths of one clock. A pass
# over all of these padded the drain inputs and the register block's paths
# into the core by up to 120 ps, which functional setup can't spare, while
# sign-off's shift mode failed hold at one scan input alone. So every path to
# a port or to a data pin other than a scan input is left out.
set functional_ends {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin name] ne "SI"} {
    lappend functional_ends $pin
  }
}
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]
set_false_path -hold -to $functional_ends

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
report_worst_slack -min

repair_on_routes 2 0 $eco_hold_margin \
  [list -ext_model_file $rules] \
  [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1]]
check_routed_wiring
check_routed_rules $::env(REPORTS_DIR)/5_4_shift_eco_drc.rpt

extract_parasitics -ext_model_file $rules
report_stage 5_4_shift_eco
save_checkpoint 5_4_shift_eco
