# Loading and saving a stage's design

source $::env(LEVEL_SETTINGS)
source $::env(LAYOUT_HOOKS)
set clock_tree_built 0

proc read_libraries {} {
  define_corners slow fast
  foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $file
  }
  foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $file
  }
}

# Constraints, wire values and barred cells
proc read_constraints {{mode func}} {
  # Behind the clock tree the port budgets count from its mean arrival
  if {$mode eq "shift"} {
    read_sdc $::env(SHIFT_SDC_FILE)
  } else {
    read_sdc $::env(SDC_FILE)
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }

  # The flow leaves scan_en free, so that it gets a buffer tree and the shift
  # paths get hold repair. Its setup is the shift mode's, at 4 ns, so the
  # functional budget is not applied to it here; sign-off's functional mode
  # holds it low by case analysis.
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
  }

  # The shift mode times scan_en with the test ports' budget, which the
  # constraints give it under their case analysis.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }

  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
}

source $::env(SCRIPTS_DIR)/via_resistances.tcl

# Parasitics as sign-off extracts them
# The router's extraction and OpenROAD's take the same rules and cut
# resistances, and come within a few percent on each net's total resistance
# and capacitance, but they split a net into its resistors differently. On
# the routed top of run 22 the long nets of the register block's clock tree
# then came up to 9 ps slower a stage in OpenROAD's, and a shift hold path
# read +13.9 ps on the router's parasitics against -2.9 ps on OpenROAD's,
# which sign-off uses. With OpenROAD's SPEF read in, the router's timer gave
# sign-off's slack within 0.2 ps on both of the run's misses. The stages that
# pick cells by slack after routing therefore read these. NAME is the DEF's
# and the SPEF's name in the results folder: a saved checkpoint's DEF, or
# with CURRENT 1 the design as it stands, written under that name first.
proc read_openroad_parasitics {name {current 0}} {
  set def $::env(RESULTS_DIR)/$name.def
  set spef $::env(RESULTS_DIR)/$name.openroad.spef
  if {$current} {
    write_def $def
  } elseif {![file exists $def]} {
    error "no DEF $def to extract"
  }
  set ::env(RCX_DEF) $def
  set ::env(RCX_SPEF) $spef
  file delete $spef
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    $::env(SCRIPTS_DIR)/extract.tcl > $::env(LOG_DIR)/$name.openroad.log 2>@1
  if {![file exists $spef]} {
    error "OpenROAD wrote no parasitics for $name (see $::env(LOG_DIR)/$name.openroad.log)"
  }
  read_spef $spef
}

proc load_checkpoint {name {tree_built 0} {mode func}} {
  set ::clock_tree_built $tree_built
  read_libraries
  read_db $::env(RESULTS_DIR)/$name.odb
  set_via_resistances
  read_constraints $mode
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# The port budgets count from the register nearest the mean clock arrival,
# picked when the constraints are read. Picked before the wires were known,
# it left input paths about 12 ps better in the flow than at sign-off
# (run 12), so they are read again once the parasitics are in.
proc recount_port_budgets {{mode func}} {
  read_constraints $mode
}

proc save_checkpoint {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

proc report_stage {name} {
  set file $::env(REPORTS_DIR)/$name.rpt
  file delete $file
  foreach command {
    report_design_area
    {report_worst_slack -max}
    {report_tns -max}
    {report_worst_slack -min}
    {report_tns -min}
    {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
    {report_checks -path_delay min -group_path_count 3 -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  } {
    tee -file $file -append $command
  }
}
