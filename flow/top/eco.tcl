# psc_top timing repair on the routed and extracted wires
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 5_2_route 1

source [file join [file dirname [info script]] latency.tcl]
set units [[ord::get_db_block] getDbUnitsPerMicron]

# The router's timer reads extracted clock nets right only from a SPEF
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
proc read_routed_parasitics {} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::env(RESULTS_DIR)/5_3_eco.in.spef
  read_spef $::env(RESULTS_DIR)/5_3_eco.in.spef
  recount_port_budgets
}
read_routed_parasitics

# Latency trim
# On the detailed routes the registers came out about 11 ps earlier against
# the tiles' flops than on the global routes (run 15), so they are trimmed
# to routed_register_lag after the flops here. Only the tiles move against
# the rest of the top.
foreach name {tiles registers result srams register_clock} {
  report_latency $name
}
set target [expr {[mean [measure_tiles]] + $routed_register_lag}]
global_route -start_incremental
set trim [trim_top_latency $target]
if {[llength $trim]} {
  detailed_placement
  check_placement
  set block [ord::get_db_block]
  foreach inst $trim {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental
if {[llength $trim]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_trim_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
}
read_routed_parasitics
trim_root_flavor $target
trim_result_flavor [expr {[mean [measure_registers]] + $result_lag}]
even_port_leaves $port_leaf_cap
foreach name {tiles registers result srams register_clock} {
  report_latency $name
}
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
