# Router commands beyond OpenROAD's, called by the layout scripts

# Opens, dead ends and rings in the routed metal
proc check_routed_wiring {} {
  set faults [check_wiring]
  if {$faults != 0} {
    error "routed wiring has $faults faults"
  }
}

# Repair on extracted routes
# Each round resizes and buffers on the extracted wires, routes the changed
# nets again and keeps the round only if it gains. Without -all_gains the
# repair stopped at once on a route that missed by 100 ps; with it, it
# reached -17 ps. Slew and load repair stay out (-skip_design): a round that
# took them up buffered the result bus with weak cells and lost 240 ps.
proc repair_on_routes {rounds setup_margin hold_margin extract_args route_args} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -skip_design -all_gains -more_rounds \
    -extract_args $extract_args -route_args $route_args
}

# Skew bound for the tree builder
# Without a bound the builder spends skew on timing. Where the caller delays
# trees against each other itself, balancing between them is left out.
proc clock_tree_bounds {max_skew {balance_trees 1}} {
  set options [list -max_skew $max_skew]
  if {!$balance_trees} {
    lappend options -no_tree_balance
  }
  return $options
}

# Design rules as the router checks them
proc check_routed_rules {report} {
  drt::check_drc -output_file $report -fixed_pairs off -fixed_pairs_spacing off
}
