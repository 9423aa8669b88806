# Worst setup and hold slack of one routed layout at one corner, in a session
# of its own: with several corners loaded, a divided clock's latency mixes
# them. Reads CORNER_LIB_FILES, LEF_FILES, DEF, SDC_FILE and SPEF from the
# environment and prints one line a check:
#   TIMING setup|hold WNS_PS TNS_PS
foreach file $::env(CORNER_LIB_FILES) {
  read_liberty $file
}
foreach file $::env(LEF_FILES) {
  read_lef $file
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
foreach {side check} {max setup min hold} {
  puts [format "TIMING %s %.1f %.1f" $check [sta::worst_slack -$side] [sta::total_negative_slack -$side]]
}
