# psc_top last setup repair on the routed wires, as sign-off extracts them
# The routed repair aims 5 ps above zero on the router's extraction, which reads
# single paths up to 8 ps better than OpenROAD's: in run 22 the bank 1 add
# select into tile 0 read +5.5 ps in the flow and missed by 2.9 ps at
# sign-off. Here the ends under the margin on OpenROAD's extraction are
# repaired by taking out hold buffers that they can spare and by resizing
# cells, with no new cells, no cell moves and no change to the clock trees.
# In run 24 resizing alone stopped 0.1 ps short at sign-off on drain inputs
# whose hold buffers leave them tens of ps of hold at FF. Only the resized cells may move in
# legalization, and only their nets and those of the removed buffers are
# routed again. A last step gives a register that is still late on its input
# a later clock.
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 5_5_hold_eco 1

read_openroad_parasitics 5_5_hold_eco
recount_port_budgets
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set masters {}
set buffer_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict set masters [$inst getName] $master
  if {[string match BUF* $master]} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    dict set buffer_nets [$inst getName] $nets
  }
}

set late [find_timing_paths -path_delay max -slack_max $signoff_setup_margin \
  -group_path_count 1000 -endpoint_path_count 1]
puts "Setup ends under $signoff_setup_margin ps: [llength $late]"
foreach path $late {
  puts [format "  %-60s %7.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

global_route -start_incremental

# Hold buffers that a late end can spare
# Drain inputs into the tiles carry hold buffers from the earlier repairs,
# and in run 24 the worst of them, 0.1 ps short of setup at sign-off, had
# 45 ps of hold at FF. On each end under the margin whose worst hold exceeds
# spare_hold_floor, the last hold buffer of the path is taken out.
set unpadded {}
foreach path $late {
  set end [get_property $path endpoint]
  if {[get_property $end slack_min] <= $spare_hold_floor} {
    continue
  }
  set last ""
  foreach point [get_property $path points] {
    set cell [get_cells -of_objects [get_property $point pin]]
    set name [get_full_name $cell]
    if {[regexp {^(pin_)?hold\d+$} $name] && [string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
      set last $name
    }
  }
  if {$last ne "" && $last ni $unpadded} {
    lappend unpadded $last
    puts [format "unpad %s: %s, hold %.1f ps, setup %.2f ps" [get_full_name $end] $last \
      [get_property $end slack_min] [get_property $path slack]]
  }
}
if {[llength $unpadded]} {
  remove_buffers {*}$unpadded
}
puts "Hold buffers taken out: [llength $unpadded]"

if {[llength $late]} {
  repair_timing -setup -setup_margin $signoff_setup_margin -skip_buffering \
    -skip_gate_cloning -skip_pin_swap -skip_cell_moves \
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
# Removed buffers: the nets that they joined are routed again
set rejoined {}
set removed 0
dict for {name master} $masters {
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  if {![dict exists $buffer_nets $name]} {
    error "setup repair removed $name ($master), which is not a buffer"
  }
  incr removed
  puts "removed $name ($master)"
  foreach net_name [dict get $buffer_nets $name] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      lappend rejoined $net
    }
  }
}
puts "Resized cells: [llength $resized], removed buffers: $removed"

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
set touched $rejoined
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
if {[llength $touched]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_6_setup_eco_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
}
check_routed_wiring

# Useful skew for registers late on their input
# A register whose data input is still under the margin, while the paths
# that it starts and its input's hold have room, takes its clock one buffer
# later. The buffer is the slowest of skew_buffers whose delay leaves the
# register's input and its own paths about even, and covers the shortfall.
# The east edge's copy of the reset register is such a register: its wire
# from the rst_n pin under the spine is already buffered with the strongest
# cells, and its clock leaf runs early for the result port's outputs. Only
# the new buffers move, and only their clock nets are routed again.
read_openroad_parasitics 5_6_setup_eco 1
recount_port_budgets
set still_late [find_timing_paths -path_delay max -slack_max $signoff_setup_margin \
  -group_path_count 100 -endpoint_path_count 1]
set skewed {}
set skew_clock_pins {}
set skew_cells {}
# A register on a port path, from an input or to an output, stays within
# port_skew_cap of the registers' mean arrival, below sign-off's 5% of the
# period.
set clock_arrivals {}
foreach pin [get_pins -hierarchical */CLK -filter "is_register_clock == 1"] {
  if {"clk" in [lmap each [get_property $pin clocks] { get_name $each }]} {
    lappend clock_arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$clock_arrivals] / double([llength $clock_arrivals])}]
foreach path $still_late {
  set end [get_property $path endpoint]
  set cell [get_cells -of_objects $end]
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$inst getName] in $skewed} {
    continue
  }
  set onward [find_timing_paths -path_delay max -from $cell -group_path_count 1]
  set onward_slack [expr {[llength $onward] ? [get_property [lindex $onward 0] slack] : 1e9}]
  set hold [get_property $end slack_min]
  set note [format "%s: setup %.2f ps, its own paths %.1f ps, hold %.1f ps" [$inst getName] \
    [get_property $path slack] $onward_slack $hold]
  set even [expr {min($onward_slack - [get_property $path slack], $hold) / 2}]
  set shortfall [expr {$signoff_setup_margin - [get_property $path slack]}]
  set room 1e9
  set from_ports [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -to $cell -group_path_count 1]
  set to_ports [find_timing_paths -path_delay max -from $cell -to [all_outputs] -group_path_count 1]
  if {[llength $from_ports] || [llength $to_ports]} {
    set arrival [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] arrival_max_rise]
    set room [expr {$register_mean + $port_skew_cap - $arrival}]
    append note [format ", port register %.1f ps after the mean" [expr {$arrival - $register_mean}]]
  }
  set cell_name ""
  foreach {candidate delay} $skew_buffers {
    if {$delay <= $even && $delay <= $room && $delay >= $shortfall} {
      set cell_name $candidate
      break
    }
  }
  if {$cell_name eq ""} {
    puts "skew left out $note"
    continue
  }
  lappend skewed [$inst getName]
  dict set skew_cells [$inst getName] $cell_name
  append note ", $cell_name"
  dict set skew_clock_pins [$inst getName] [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  puts "skew $note"
}
puts "Registers given a later clock: [llength $skewed]"

if {[llength $skewed]} {
  global_route -start_incremental
  set clock_nets {}
  foreach name $skewed {
    set inst [$block findInst $name]
    lappend clock_nets [[$inst findITerm CLK] getNet]
    set box [$inst getBBox]
    set x [expr {[$box xCenter] / double([$block getDbUnitsPerMicron])}]
    set y [expr {[$box yCenter] / double([$block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell [dict get $skew_cells $name] -load_pins [dict get $skew_clock_pins $name] \
      -location [list $x $y] -buffer_name skew_delay -net_name skew_delay_out
    lappend clock_nets [[$inst findITerm CLK] getNet]
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match skew_delay* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  foreach net [lsort -unique $clock_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_6_skew_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
  check_routed_wiring
}
check_routed_rules $::env(REPORTS_DIR)/5_6_setup_eco_drc.rpt

# The result on OpenROAD's extraction
read_openroad_parasitics 5_6_setup_eco 1
recount_port_budgets
report_worst_slack -max
report_worst_slack -min
report_stage 5_6_setup_eco
save_checkpoint 5_6_setup_eco
