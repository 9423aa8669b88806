# psc_top last setup repair on the routed wires, as sign-off extracts them
# The routed repair aims 5 ps above zero on the router's extraction, which reads
# single paths up to 8 ps better than OpenROAD's: in run 22 the bank 1 add
# select into tile 0 read +5.5 ps in the flow and missed by 2.9 ps at
# sign-off. Here the ends under the margin on OpenROAD's extraction are
# repaired by resizing cells alone, with no new buffers, no cell moves and
# no change to the clock trees. Only the resized cells may move in
# legalization, and only their nets are routed again.
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 5_5_hold_eco 1

read_openroad_parasitics 5_5_hold_eco
recount_port_budgets
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set late [find_timing_paths -path_delay max -slack_max $signoff_setup_margin \
  -group_path_count 1000 -endpoint_path_count 1]
puts "Setup ends under $signoff_setup_margin ps: [llength $late]"
foreach path $late {
  puts [format "  %-60s %7.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

global_route -start_incremental
if {[llength $late]} {
  repair_timing -setup -setup_margin $signoff_setup_margin -skip_buffering \
    -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_cell_moves \
    -skip_placing_again -skip_last_gasp
}

# Resized cells
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "setup repair added $name, which this stage does not allow"
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
    puts "resized $name: [dict get $masters $name] to [[$inst getMaster] getName]"
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "setup repair removed cells, which this stage does not allow"
}
puts "Resized cells: [llength $resized]"

# Only the resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Their nets are routed again
set touched {}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched $net
    }
  }
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {[llength $resized]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_6_setup_eco_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
}
check_routed_wiring
check_routed_rules $::env(REPORTS_DIR)/5_6_setup_eco_drc.rpt

# The result on OpenROAD's extraction
read_openroad_parasitics 5_6_setup_eco 1
recount_port_budgets
report_worst_slack -max
report_worst_slack -min
report_stage 5_6_setup_eco
save_checkpoint 5_6_setup_eco
