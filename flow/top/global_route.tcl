# psc_top global routing, latency matching and repair on its wires
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 4_2_repair 1
source [file join [file dirname [info script]] latency.tcl]
source [file join [file dirname [info script]] sram_access.tcl]
set units [[ord::get_db_block] getDbUnitsPerMicron]

# The kit's 25% off every layer, as the stock flow takes. Without it global
# routing counted no overflow where detailed routing then left 25,000
# violations, most of them shorts on M2, M4 and M6 in the channel.
set_global_routing_layer_adjustment M2-M7 0.25

# The router writes a congestion report only where it finds congestion, so
# the last run's reports go first.
foreach name {5_1_congestion 5_1_congestion_repair} {
  file delete $::env(REPORTS_DIR)/$name.rpt
}

# The route is kept even with overflow, so that the repairs and the report
# below show where it stands; the overflow is judged from the report before
# detailed routing starts.
global_route -allow_congestion -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt
estimate_parasitics -global_routing
set parasitics -global_routing
recount_port_budgets
global_route -start_incremental

# A buffer halfway along each wire that still breaks a slew limit
proc mend_slew {} {
  set block [ord::get_db_block]
  set report [file join $::env(REPORTS_DIR) 5_1_slew.txt]
  tee -file $report -quiet {report_check_types -max_slew -violators}
  set source [open $report]
  set lines [split [read $source] \n]
  close $source
  set mended 0
  foreach line $lines {
    if {![regexp {^(\S+)/(\w+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set load [$block findITerm $inst_name/$pin_name]
    if {$load eq "NULL" || ![$load isInputSignal]} {
      continue
    }
    set driver NULL
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set load_box [[$load getInst] getBBox]
    set driver_box [[$driver getInst] getBBox]
    set x [expr {([$load_box xCenter] + [$driver_box xCenter]) / 2.0 / $::units}]
    set y [expr {([$load_box yCenter] + [$driver_box yCenter]) / 2.0 / $::units}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [list $inst_name/$pin_name] \
      -location [list $x $y] -buffer_name slew_repeater -net_name slew_repeater_out
    incr mended
  }
  puts "mend_slew: $mended repeaters"
}

# Latency matching on the routed clock wires, as in the clock tree stage
proc root {name} {
  get_name [get_cells -regexp "${name}\\d*"]
}
foreach name {tiles registers result srams register_clock} {
  report_latency $name
}
pad_root [root clock_registers] registers [expr {[mean [measure_tiles]] + $register_lag}]
set register_mean [mean [measure_registers]]
pad_root [root clock_srams] srams [expr {$register_mean - $sram_lead}]
pad_root [root clock_divider] divider [expr {$register_mean - $divider_advance}]
pad_root [root clock_register_clock_end] register_clock $register_mean
pad_root [root clock_result] result [expr {$register_mean + $result_lag}]
foreach name {tiles registers result srams divider register_clock} {
  report_latency $name
}

# No repair_design on the routed wires: it buffered 18,000 nets for edges
# over the tiles and took WNS from -264 to -910 ps with chains of small
# buffers. Setup repair alone reached -135 ps; each of the few slew misses
# left gets a repeater.
repair_timing -setup
mend_slew
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
report_stage 5_1_global_route
save_checkpoint 5_1_global_route
