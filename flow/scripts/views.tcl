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
