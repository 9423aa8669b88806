# Worst slack at each endpoint of a routed layout, one corner a session
# Reads CORNER_LIB_FILES, LEF_FILES, DEF, SDC_FILE, SPEF, SIDE (max or min),
# LIMIT_PS and REPORT from the environment. Each line of the report holds
# side, endpoint, slack in ps and startpoint, tab-separated.
foreach name {DEF SDC_FILE SPEF} {
  if {![file exists $::env($name)]} {
    puts "FAIL endpoint slack: $name $::env($name) is missing"
    exit 1
  }
}
foreach file $::env(CORNER_LIB_FILES) {
  read_liberty $file
}
foreach file $::env(LEF_FILES) {
  read_lef $file
}
read_def $::env(DEF)

# Parasitics ahead of the constraints, so that the port budgets count from
# the mean clock arrival on the routed wires
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set side $::env(SIDE)
set paths [find_timing_paths -path_delay $side -slack_max $::env(LIMIT_PS) \
  -group_path_count 100000 -endpoint_path_count 1]
set report [open $::env(REPORT) w]
foreach path $paths {
  puts $report [join [list $side [get_full_name [get_property $path endpoint]] \
    [format %.2f [get_property $path slack]] [get_full_name [get_property $path startpoint]]] \t]
}
close $report
puts "endpoint slack: [llength $paths] endpoints under $::env(LIMIT_PS) ps ($side)"
