# Timing view of the routed tile at one corner, for the top
source $::env(SCRIPTS_DIR)/common.tcl
set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)

# One corner a session, or the view takes the slow corner's clock-to-output
define_corners $corner
foreach file $::env(VIEW_LIB_FILES) {
  read_liberty -corner $corner $file
}
read_db $results/6_final.odb

# The top drives the tile's ports with its own cells, so the view is timed
# from a run-time copy of the constraints without the driving cells.
set source [open $::env(SDC_FILE)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^set_driving_cell}]
close $source
set copy [open $results/views.sdc w]
puts $copy [join $lines \n]
close $copy

set ::clock_tree_built 1
read_sdc $results/views.sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $results/$::env(DESIGN_NAME).$corner.lib

# Mean clock insertion at the flops
# The view gives only the shortest and longest clock tree paths. The top
# matches its registers to the flops' mean, which lies above their midpoint.
set arrivals {}
foreach pin [all_registers -clock_pins -clock clk] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend arrivals $arrival
  }
}
if {![llength $arrivals]} {
  error "no clock arrival at the tile's flops"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set report [open $results/$::env(DESIGN_NAME).$corner.insertion w]
puts $report [format "flops %d mean %.2f min %.2f max %.2f port_slew %.2f" [llength $arrivals] $mean \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [get_property [get_ports clk] slew_max_rise]]
close $report
