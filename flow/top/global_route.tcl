# psc_top global routing, latency matching and repair on its wires
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 4_2_repair 1
source [file join [file dirname [info script]] latency.tcl]
source [file join [file dirname [info script]] sram_access.tcl]
set units [[ord::get_db_block] getDbUnitsPerMicron]

# The route is kept even with overflow, so that the repairs and the report
# below show where it stands; the overflow is judged from the report before
# detailed routing starts.
global_route -allow_congestion -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt
estimate_parasitics -global_routing
set parasitics -global_routing
global_route -start_incremental

# Latency matching on the routed clock wires, as in the clock tree stage
proc root {name} {
  get_name [get_cells -regexp "${name}\\d*"]
}
foreach name {tiles registers srams register_clock} {
  report_latency $name
}
pad_root [root clock_registers] registers [mean [measure_tiles]]
set register_mean [mean [measure_registers]]
pad_root [root clock_srams] srams [expr {$register_mean - $sram_lead}]
pad_root [root clock_divider] divider [expr {$register_mean - $divider_advance}]
pad_root [root clock_register_clock_end] register_clock $register_mean
foreach name {tiles registers srams divider register_clock} {
  report_latency $name
}

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
report_stage 5_1_global_route
save_checkpoint 5_1_global_route
