# psc_top last hold repair on the routed wires
# The routed repair stopped short of its hold target at the drain inputs of
# tile 8, next to the spine: 174 pins were under 3 ps in the flow and two
# were 0.1 ps under zero at sign-off, while their setup had 30 ps or more to
# spare (run 12). Sign-off read these pins 0.4 ps worse than the flow. Each
# pin under the target whose setup can take a buffer's 28 ps at SS gets one
# buffer in front of it.
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 5_4_shift_eco 1

# The pins are picked on OpenROAD's extraction, which sign-off uses
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
read_openroad_parasitics 5_4_shift_eco
recount_port_budgets
report_worst_slack -max
report_worst_slack -min

# Pins to pad
# On sign-off's extraction the target needs only cover the padded nets'
# new routes.
set hold_target 3.0
set setup_floor 31.0
set block [ord::get_db_block]
set pins {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 10000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin slack_max] > $setup_floor} {
    lappend pins [get_full_name $pin]
  }
}
puts "Hold pins: [llength $pins] under $hold_target ps with over $setup_floor ps of setup"

# Branches short of hold in shift, listed by the shift repair
set source [open $::env(RESULTS_DIR)/5_4_shift_hold_pins.txt]
set branches 0
foreach line [split [read $source] \n] {
  if {[llength $line] != 2} {
    continue
  }
  set pin [get_pins [lindex $line 0]]
  if {[get_property $pin slack_max] > $setup_floor && [get_full_name $pin] ni $pins} {
    lappend pins [get_full_name $pin]
    incr branches
  }
}
close $source
puts "Shift hold branches: $branches with over $setup_floor ps of setup"

# One buffer at each pin
global_route -start_incremental
set units [$block getDbUnitsPerMicron]
set touched {}
foreach name $pins {
  set iterm [$block findITerm $name]
  lappend touched [[$iterm getNet] getName]
  set box [$iterm getBBox]
  set location [list [expr {[$box xCenter] / double($units)}] [expr {[$box yCenter] / double($units)}]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $name] -location $location \
    -buffer_name pin_hold -net_name pin_hold_out
}
detailed_placement
check_placement

# The padded nets are routed again
foreach name [lsort -unique $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_hold_eco_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
check_routed_wiring
check_routed_rules $::env(REPORTS_DIR)/5_5_hold_eco_drc.rpt

extract_parasitics -ext_model_file $rules
report_stage 5_5_hold_eco
save_checkpoint 5_5_hold_eco
