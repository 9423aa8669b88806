# Flat timing of the top with every tile's netlist and parasitics
#
# Env: TOP_NETLIST, TOP_SPEF, TILE_NETLIST, TILE_SPEF, LIB_FILES (kit cells of
# one corner and the SRAM), SDC_FILE, CORNER, MODE, REPORT. The tiles are read
# as netlists, never as their timing views, so paths through a tile's
# registers and its clock tree are timed as they are built.

foreach name {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF SDC_FILE} {
  if {![file exists $::env($name)]} {
    puts "FAIL flat $::env(MODE) $::env(CORNER): $name $::env($name) is missing"
    exit 1
  }
}

# Design
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design psc_top

# Parasitics, each tile instance from the tile's own extraction
read_spef $::env(TOP_SPEF)
set tiles [get_cells u_tile_*]
if {[llength $tiles] != 16} {
  puts "FAIL flat $::env(MODE) $::env(CORNER): [llength $tiles] tile instances, 16 expected"
  exit 1
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# Constraints behind the tree
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Figures
# The timer answers in seconds
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]

set report [open $::env(REPORT) w]
puts $report "flat $::env(MODE) $::env(CORNER)"
puts $report [format "setup WNS %.1f ps, TNS %.1f ps" $setup $setup_tns]
puts $report [format "hold WNS %.1f ps, TNS %.1f ps" $hold $hold_tns]
close $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORT)

# Register to register alone
# The port budgets count from the mean clock arrival of all registers, which
# in a flat view are mostly the tiles' flops, so port paths can differ from
# the hierarchical view while the paths between registers agree.
set internal {}
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -from [all_registers -clock_pins] \
    -to [all_registers -data_pins] -group_path_count 1]
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  lappend internal $worst
}
puts [format "flat %s %s, register to register: setup %.1f ps, hold %.1f ps" \
  $::env(MODE) $::env(CORNER) {*}$internal]

# Port paths
proc worst_slack {side args} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side {*}$args -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
puts [format "flat %s %s, inputs: setup %.1f ps, hold %.1f ps; outputs: setup %.1f ps, hold %.1f ps" \
  $::env(MODE) $::env(CORNER) \
  [worst_slack max -from [all_inputs]] [worst_slack min -from [all_inputs]] \
  [worst_slack max -to [all_outputs]] [worst_slack min -to [all_outputs]]]

# Mean late arrival of clk at the top's registers and at the tiles' flops
set arrivals [dict create top {} tile {}]
foreach pin [all_registers -clock_pins -clock clk] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    dict lappend arrivals [expr {[string match u_tile_* [get_full_name $pin]] ? "tile" : "top"}] $arrival
  }
}
set means {}
dict for {group values} $arrivals {
  lappend means [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
}
puts [format "flat %s %s, mean clk arrival: top registers %.1f ps, tile flops %.1f ps" \
  $::env(MODE) $::env(CORNER) {*}$means]

set verdict PASS
if {$setup < 0 || $hold < 0} {
  set verdict FAIL
}
puts [format "%s flat %s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" \
  $verdict $::env(MODE) $::env(CORNER) $setup $setup_tns $hold $hold_tns]
if {$verdict ne "PASS"} {
  exit 1
}
