# Worst setup and hold slack of one routed layout in one mode at one corner,
# in a session of its own: with several corners loaded, a divided clock's
# latency mixes them. Reads CORNER_LIB_FILES, LEF_FILES, DEF, SDC_FILE, SPEF
# and TIMING_MODE from the environment and prints these lines, each once:
#   TIMING sdc COUNT             warnings and errors while reading SDC_FILE
#   TIMING unconstrained COUNT   lines of check_setup
#   TIMING setup|hold WNS_PS TNS_PS
foreach file $::env(CORNER_LIB_FILES) {
  read_liberty $file
}
foreach file $::env(LEF_FILES) {
  read_lef $file
}
read_def $::env(DEF)

# Parasitics
# The constraints count the port budgets from the registers' mean clock
# arrival, and pick the registers that stand for it when they are read, so
# an extracted layout's parasitics come first, as in sign-off. Read after
# them, the top's budgets counted from registers picked on bare wires, and
# the gate read -0.9 ps of hold at SS on a layout that sign-off gave
# +25.8 ps (run 29). A placement estimate stays after the constraints:
# openroad crashes on their set_load once the timing graph has estimated
# wires.
set extracted [file exists $::env(SPEF)]
if {$extracted} {
  read_spef $::env(SPEF)
}

# Constraints
# A name that matches nothing is only a warning in the timer, so the read's
# warnings and errors are counted, and repeated below for the log.
set ::clock_tree_built 1
utl::redirectStringBegin
set sdc_error [catch {read_sdc $::env(SDC_FILE)} message]
set sdc_faults [lsearch -all -inline -regexp [split [utl::redirectStringEnd] \n] {(WARNING|ERROR|Error)}]
if {$sdc_error} {
  lappend sdc_faults $message
}
foreach fault $sdc_faults {
  puts "sdc fault: $fault"
}
puts "TIMING sdc [llength $sdc_faults]"
if {$sdc_error} {
  exit 1
}
set_propagated_clock [all_clocks]

# The top's shift constraints hold scan_en high for sign-off. A clock gate
# whose test enable is held high passes no rising edge in this timer, which
# leaves its registers unconstrained, so the shift mode times scan_en with
# its port budget here, as the flow's shift repair does.
if {$::env(TIMING_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

if {!$extracted} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Unconstrained endpoints
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set unconstrained [lsearch -all -inline -regexp [split [utl::redirectStringEnd] \n] {\S}]
foreach line $unconstrained {
  puts "check_setup: $line"
}
puts "TIMING unconstrained [llength $unconstrained]"

foreach {side check} {max setup min hold} {
  puts [format "TIMING %s %.1f %.1f" $check [sta::worst_slack -$side] [sta::total_negative_slack -$side]]
}
