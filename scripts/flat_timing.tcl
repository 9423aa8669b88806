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

# The shift constraints hold scan_en high for sign-off, under which it keeps
# the test ports' budget. Here it is timed, to the top's own flops and clock
# gates and to the tiles' pins.
if {$::env(MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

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

set failed 0

# Scan enable in the shift mode
if {$::env(MODE) eq "shift"} {
  # The top's own cells on scan_en: flops and clock gates
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set ends [dict create flops {} {clock gates} {}]
  foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
    if {[string match u_tile_* [get_full_name $pin]] || [get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    dict lappend ends [expr {[dict exists $registers $cell] ? "flops" : "clock gates"}] $pin
  }
  set figures {}
  dict for {kind pins} $ends {
    if {![llength $pins]} {
      lappend figures "no $kind"
      continue
    }
    lappend figures [format "%d %s setup %.1f ps, hold %.1f ps" [llength $pins] $kind \
      [worst_slack max -from [get_ports scan_en] -to $pins] [worst_slack min -from [get_ports scan_en] -to $pins]]
  }
  puts "flat shift $::env(CORNER), scan_en into the top's own cells: [join $figures {; }]"

  # Each tile's scan_en pin against the tile's own budget
  # The tile is signed off with scan_en at most SCAN_EN_BUDGET's first value
  # late and at least its second early against the mean clock arrival of its
  # own flops (the tile's shift constraints), so every tile pin must keep to
  # that in the flat view: the late side at SS, the early side at FF. The pin
  # is hierarchical and has no arrival of its own, so it is bounded from both
  # sides: late by the tile's cells on scan_en, early by the top's driver of
  # the net.
  if {![info exists ::env(SCAN_EN_BUDGET)] || [llength $::env(SCAN_EN_BUDGET)] != 2
      || ![string is double -strict [lindex $::env(SCAN_EN_BUDGET) 0]]
      || ![string is double -strict [lindex $::env(SCAN_EN_BUDGET) 1]]} {
    puts "FAIL flat shift $::env(CORNER), scan_en at the tile pins: no late and early budget in SCAN_EN_BUDGET"
    exit 1
  }
  lassign $::env(SCAN_EN_BUDGET) late_budget early_budget

  # Mean clock arrival of each tile's flops, midway between early and late
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![regexp {^(u_tile_[^/]+)/} [get_full_name $pin] -> tile]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      dict lappend arrivals $tile [expr {($early + $late) / 2}]
    }
  }

  set rows {}
  set unmeasured {}
  foreach tile [lsort [lmap cell $tiles { get_full_name $cell }]] {
    set late_times {}
    foreach pin [get_pins -of_objects [get_nets $tile/scan_en]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend late_times [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]
      }
    }
    set early_times {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $tile/scan_en]]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
        lappend early_times [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]
      }
    }
    set numbers [lmap time [concat $late_times $early_times] {
      if {![string is double -strict $time] || abs($time) >= 1e6} continue
      set time
    }]
    if {![dict exists $arrivals $tile] || ![llength $late_times] || ![llength $early_times]
        || [llength $numbers] != [llength $late_times] + [llength $early_times]} {
      lappend unmeasured $tile
      continue
    }
    set flops [dict get $arrivals $tile]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    lappend rows [list $tile [llength $flops] $mean \
      [expr {[tcl::mathfunc::max {*}$late_times] - $mean}] [expr {[tcl::mathfunc::min {*}$early_times] - $mean}]]
  }

  set report [open $::env(REPORT) a]
  puts $report "\nscan_en at each tile pin after the mean clock arrival of the tile's flops (ps)"
  puts $report [format "%-10s %6s %10s %10s %10s" tile flops mean latest earliest]
  foreach row $rows {
    puts $report [format "%-10s %6d %10.1f %10.1f %10.1f" {*}$row]
  }
  close $report

  if {[llength $rows] != 16} {
    set verdict FAIL
    set text [format "%d of 16 tiles measured, no arrival at %s" [llength $rows] [join $unmeasured {, }]]
  } elseif {$::env(CORNER) eq "SS"} {
    lassign [lindex [lsort -real -decreasing -index 3 $rows] 0] tile count mean worst
    set verdict [expr {$worst <= $late_budget ? "PASS" : "FAIL"}]
    set text [format "latest %.1f ps at %s (at most %.1f ps)" $worst $tile $late_budget]
  } else {
    lassign [lindex [lsort -real -increasing -index 4 $rows] 0] tile count mean late worst
    set verdict [expr {$worst >= $early_budget ? "PASS" : "FAIL"}]
    set text [format "earliest %.1f ps at %s (at least %.1f ps)" $worst $tile $early_budget]
  }
  puts "$verdict flat shift $::env(CORNER), scan_en at the tile pins after their flops' mean clock arrival: $text"
  if {$verdict ne "PASS"} {
    set failed 1
  }
}

set verdict PASS
if {$setup < 0 || $hold < 0} {
  set verdict FAIL
}
puts [format "%s flat %s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" \
  $verdict $::env(MODE) $::env(CORNER) $setup $setup_tns $hold $hold_tns]
if {$verdict ne "PASS" || $failed} {
  exit 1
}
