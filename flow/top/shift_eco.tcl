# psc_top hold repair on the routed wires in scan shift
# The functional constraints time the register block's chain links into the
# core from the divided clock, while in shift both ends take clk. Sign-off
# found a 14 ps hold miss on such a link (run 12), so the shift mode gets a
# routed hold pass of its own, with test_mode held high as sign-off holds it
# and scan_en timed with its port budget.
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 5_3_eco 1 shift

# Only the chain links are repaired here. In shift the register block runs on
# clk, which moves the mean arrival that the port budgets count from, and
# turns its functional paths into the core into paths of one clock. A pass
# over all of these padded the drain inputs and the register block's paths
# into the core by up to 120 ps, which functional setup can't spare, while
# sign-off's shift mode failed hold at one scan input alone. So every path to
# a port but the chain outputs, and to a data pin other than a scan input,
# is left out.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
read_openroad_parasitics 5_3_eco
recount_port_budgets shift

set functional_ends {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin name] ne "SI"} {
    lappend functional_ends $pin
  }
}

# Data paths short of hold in shift
# In shift the register block's leaves come about 80 ps ahead of the core's
# at FF, since its clock skips the divider, and paths from it into the spine
# missed hold at sign-off by 13.5 ps (run 14) and 0.5 ps (run 15). A repair
# at their ends cost the spine's own paths into the same pins 140 ps of
# setup (run 17). The first pin after the register block's output on each
# such path is listed here with its input pins, and the hold stage pads the
# first of them whose functional setup allows. Every such path into an endpoint is listed, not only its
# worst: in run 23 the padding of the worst left the next path from the
# register block into the same flop 2.4 ps short at sign-off.
set listing [open $::env(RESULTS_DIR)/5_4_shift_hold_pins.txt w]
foreach path [find_timing_paths -path_delay min -to $functional_ends -slack_max $eco_hold_margin \
    -group_path_count 5000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
  set points [get_property $path points]
  if {[llength $points] < 3 || ![string match */* [get_full_name [get_property $path startpoint]]]} {
    continue
  }
  # The slack, then the input pins along the path, the first after the
  # register block's output first, without the end itself
  set inputs {}
  foreach point [lrange $points 1 end-1] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "input"} {
      lappend inputs [get_full_name $pin]
    }
  }
  puts $listing [format "%.2f %s" [get_property $path slack] $inputs]
}
close $listing

set_false_path -hold -from [all_inputs]
set other_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_name $port]]} {
    lappend other_outputs $port
  }
}
set_false_path -hold -to $other_outputs
set_false_path -hold -to $functional_ends

# The flat view counts the ports from the mean of all flops, which at FF
# lies about 14 ps after the top's registers (run 15), and there the first
# top chain's output had 0.1 ps of hold. The chain outputs get 20 ps more
# hold here than their budget.
set_output_delay {*}[at_mean_arrival clk] -min -20 [get_ports scan_out*]
report_worst_slack -min

repair_on_routes 2 0 $eco_hold_margin \
  [list -ext_model_file $rules] \
  [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1]]
check_routed_wiring
check_routed_rules $::env(REPORTS_DIR)/5_4_shift_eco_drc.rpt

extract_parasitics -ext_model_file $rules
report_stage 5_4_shift_eco
save_checkpoint 5_4_shift_eco

