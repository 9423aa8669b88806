# Clock tree
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 3_3_place

estimate_parasitics -placement
set tree_options [clock_tree_bounds $max_skew]
if {[info exists sink_cluster_size]} {
  lappend tree_options -sink_clustering_size $sink_cluster_size
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options
detailed_placement

# The port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_stage 4_1_cts
save_checkpoint 4_1_cts
