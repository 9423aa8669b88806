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
# Each listed path needs as many buffers as bring it to the target, at the
# hold that a buffer adds at FF. They go on the first input pin along the
# path, from the register block's output on, whose functional setup can pay
# a buffer's delay at SS for each; buffers already put on a pin of the path
# count. In run 24 a branch pin with setup for one buffer only left a path
# listed at -11.8 ps still 0.75 ps short at sign-off.
set buffer_hold 12.0
set buffer_setup 28.0
set counts {}
foreach name $pins {
  dict set counts $name 1
}
set source [open $::env(RESULTS_DIR)/5_4_shift_hold_pins.txt]
set listed [lsort -real -index 0 [lmap line [split [read $source] \n] {
  if {[llength $line] < 2} { continue }
  set line
}]]
close $source
set branches 0
foreach line $listed {
  set slack [lindex $line 0]
  set need [expr {int(ceil(($hold_target - $slack) / $buffer_hold))}]
  foreach name [lrange $line 1 end] {
    if {[dict exists $counts $name]} {
      incr need [expr {-[dict get $counts $name]}]
    }
  }
  foreach name [lrange $line 1 end] {
    if {$need <= 0} {
      break
    }
    set setup [get_property [get_pins $name] slack_max]
    set have [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    set room [expr {int(floor(($setup - $setup_floor) / $buffer_setup)) + 1 - $have}]
    set add [expr {min($need, $room)}]
    if {$add > 0} {
      dict set counts $name [expr {$have + $add}]
      if {$name ni $pins} {
        lappend pins $name
        incr branches
      }
      incr need -$add
      puts [format "shift path at %.2f ps: %d buffer(s) at %s, setup %.1f ps" $slack $add $name $setup]
    }
  }
  if {$need > 0} {
    puts [format "shift path at %.2f ps: %d buffer(s) short, no room for them on its pins" $slack $need]
  }
}
puts "Shift hold branches: $branches pins padded"

# Buffers at each pin
global_route -start_incremental
set units [$block getDbUnitsPerMicron]
set touched {}
foreach name $pins {
  set iterm [$block findITerm $name]
  set box [$iterm getBBox]
  set location [list [expr {[$box xCenter] / double($units)}] [expr {[$box yCenter] / double($units)}]]
  for {set i 0} {$i < [dict get $counts $name]} {incr i} {
    lappend touched [[$iterm getNet] getName]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $name] -location $location \
      -buffer_name pin_hold -net_name pin_hold_out
  }
  lappend touched [[$iterm getNet] getName]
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
