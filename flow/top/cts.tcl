# psc_top clock tree: trunk to the tiles, register and SRAM trees behind it
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 3_3_place
source [file join [file dirname [info script]] latency.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::units)}
}

# Places one clock buffer in front of the given load pins and returns it
proc clock_buffer {name cell loads x y} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $loads \
    -location [list $x $y] -buffer_name $name -net_name ${name}_out]
  return [get_name $inst]
}

# Tile clock pins, and the trunk's row in the channel above them
set tiles [lsort [lmap inst [$block getInsts] {
  if {![regexp {^u_tile_\d+$} [$inst getName]]} continue
  $inst getName
}]]
set tile_pins {}
foreach tile $tiles {
  set box [[[$block findInst $tile] findITerm clk] getBBox]
  lappend tile_pins [list [microns [$box xCenter]] [microns [$box yMax]] $tile/clk]
}
set tile_top [lindex $tile_pins 0 1]
set channel_y [expr {$tile_top + $trunk_height}]

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set spine_x [microns [$port_box xCenter]]

# Pins off the clock
# The SRAMs come off the clock before the tree is built, so that the builder
# does not put them on the tiles' macro tree; they get a tree of their own.
# The register clock's divider and multiplexer come off too.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  lappend sram_pins [list [$inst getName]/rclk [$inst getName]/wclk]
}
set divider_pin [get_full_name [get_pins -of_objects [get_cells u_clock_divider.divided_clk*] -filter "is_register_clock == 1"]]
set mux_pin u_clock_mux.u_mux/A1
foreach pin [concat {*}$sram_pins $divider_pin $mux_pin] {
  disconnect_pin clk $pin
}

# Divided clock
# Placement treats the divided clock as data, so it may leave the multiplexer
# away from the divider, with a small inverter and repeaters on the wire
# between them. We take the repeaters out, size the inverter up and put both
# cells beside the divider, so that any long wire of the register clock is in
# its tree, built from clock buffers.
set mux [$block findInst u_clock_mux.u_mux]
set net [[$mux findITerm B1] getNet]
while {1} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {![string match BUF* [[$driver getMaster] getName]]} {
    break
  }
  set input [[$driver findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $driver} {
      set load $iterm
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set net $input
}
$driver swapMaster [[ord::get_db] findMaster $divided_clock_inverter]
set divider [$block findInst [lindex [split $divider_pin /] 0]]

# Phase register and divider at their pin
# The 270 ps budget of clk_reg_phase leaves little for wire: the port's own
# 10 fF load takes 40 ps and its buffer 48. The buffer goes to the pin, the
# phase register beside it and the divider next to that.
set phase_register [$block findInst [get_name [get_cells u_clock_divider.phase_q*]]]
foreach iterm [[[$phase_register findITerm D] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
set pin_box [[lindex [[$block findBTerm clk_reg_phase] getBPins] 0] getBBox]
set core [$block getCoreArea]
set inset [expr {round(2.0 * $units)}]
set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - 2 * $inset)}]
set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - $inset)}]
$port_buffer setLocation $x $y
$port_buffer setPlacementStatus PLACED
set y [expr {$y + $inset}]
$phase_register setLocation [expr {$x - 2 * $inset}] $y
$phase_register setPlacementStatus PLACED
$divider setLocation $x $y
$divider setPlacementStatus PLACED
$divider swapMaster [[ord::get_db] findMaster $divider_cell]

# The divider's QN also starts a scan chain. That branch gets a buffer of its
# own, so that hold repair, which leaves clock nets alone, can pad it.
set scan_loads {}
foreach iterm [[[$driver findITerm A] getNet] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $driver} {
    lappend scan_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $scan_loads]} {
  insert_buffer -buffer_cell $buffer_cell -load_pins $scan_loads \
    -location [list [microns $x] [microns $y]] -buffer_name divider_scan -net_name divider_scan_out
}
set step [expr {round(2.0 * $units)}]
$driver setLocation [expr {$x + $step}] $y
$driver setPlacementStatus PLACED
$mux setLocation [expr {$x + 2 * $step}] $y
$mux setPlacementStatus PLACED

# Tile trunk
# A binary tree along the channel, one level per doubling of the tile span,
# so that every tile clock pin is the same number of buffers and the same
# length of wire from the spine. The buffers of the last level sit just over
# the tiles, so that the short stubs to the tile pins, which reach down to
# M3, are shorter still.
set level $tile_pins
set depth 0
while {[llength $level] > 2} {
  set next {}
  foreach {west east} $level {
    lassign $west west_x
    lassign $east east_x
    set x [expr {($west_x + $east_x) / 2}]
    set y [expr {$depth == 0 ? $tile_top + $pair_height : $channel_y}]
    set name clock_tile_${depth}_[llength $next]
    set buffer [clock_buffer $name $clock_trunk_buffer [list [lindex $west 2] [lindex $east 2]] $x $y]
    lappend next [list $x $y $buffer/A]
  }
  set level $next
  incr depth
}

# Half branches, with repeaters on their runs to the spine, as many on the
# shorter side as on the longer
set span [tcl::mathfunc::max {*}[lmap half $level { expr {abs($spine_x - [lindex $half 0])} }]]
set repeaters [expr {int(ceil($span / $trunk_repeater_step)) - 1}]
set halves {}
foreach half $level side {west east} {
  lassign $half x y pin
  for {set i $repeaters} {$i >= 1} {incr i -1} {
    set at [expr {$spine_x + ($x - $spine_x) * $i / ($repeaters + 1.0)}]
    set buffer [clock_buffer clock_${side}_$i $clock_trunk_buffer [list $pin] $at $channel_y]
    set pin $buffer/A
  }
  lappend halves $pin
}
set spine_node [clock_buffer clock_spine_node $clock_trunk_buffer $halves $spine_x $channel_y]

# Result port root beside the spine node
# The result port's registers stand in the east strip, 400 um from the
# spine. On the register tree the builder left their branch 14 to 65 ps
# after the registers' mean (run 28), where sign-off holds registers on port
# paths to 5% of the period. They get a tree of their own, whose latency
# buffers bring it to result_lag after the registers' mean.
set result_loads [lmap pin [result_pins] { get_full_name $pin }]
set result_root [clock_buffer clock_result $clock_trunk_buffer $result_loads $spine_x [expr {$channel_y + 8.0}]]

# Register root beside the spine node
set register_loads {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  set name [get_full_name $pin]
  if {$name ni [list $spine_node/A $result_root/A]} {
    lappend register_loads $name
  }
}
set register_root [clock_buffer clock_registers $clock_trunk_buffer $register_loads $spine_x [expr {$channel_y + 4.0}]]

# Spine trunk, from the clock pin up to the channel
set spine_steps [expr {int(ceil($channel_y / $trunk_repeater_step))}]
for {set i 1} {$i <= $spine_steps} {incr i} {
  set y [expr {$channel_y * ($i - 1) / double($spine_steps) + 3.0}]
  insert_buffer -buffer_cell $clock_trunk_buffer -net clk \
    -location [list $spine_x $y] -buffer_name clock_spine_$i -net_name clock_spine_${i}_in
}

# SRAM root
# The SRAMs' own tree starts at the clock pin, ahead of the spine trunk, so
# that latency buffers can bring it to its lead over the registers.
foreach pin [concat {*}$sram_pins] {
  connect_pin clk $pin
}
set sram_root [clock_buffer clock_srams $clock_trunk_buffer [concat {*}$sram_pins] [expr {$spine_x + 2.0}] 3.0]

# Register clock root
# The divider's clock sets the register clock, through its clock to output
# and the register clock's trunk, so the divider and the multiplexer's test
# input get a root of their own at the clock pin.
foreach pin [list $divider_pin $mux_pin] {
  connect_pin clk $pin
}
set divider_root [clock_buffer clock_divider $clock_trunk_buffer [list $divider_pin $mux_pin] [expr {$spine_x - 2.0}] 3.0]

# Trunk wires
# Wide, widely spaced wires on the trunk, since its nets run hundreds of
# microns and every tile sees their delay.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]] && [$inst getName] ni [list $register_root $result_root $sram_root $divider_root]} {
    set net [[$inst findITerm Y] getNet]
    lappend trunk_nets [$net getName]
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
foreach name [concat $trunk_nets clk] {
  [$block findNet $name] setSigType CLOCK
}
detailed_placement

# Register clock trunk
# The multiplexer is weak, so a trunk buffer stands beside it, and a chain of
# them runs on to the middle of the register clock's registers, wherever
# placement put them; the tree builder takes it from there. Each buffer goes
# in front of the registers, so the chain grows from the multiplexer on, and
# the net clk_reg, on which the constraints define the register clock, stays
# at the multiplexer's output.
set sinks [lmap pin [get_pins -of_objects [get_nets clk_reg] -filter "direction == input"] { get_full_name $pin }]
set sink_x [mean [lmap pin $sinks { microns [[[$block findInst [file dirname $pin]] getBBox] xCenter] }]]
set sink_y [mean [lmap pin $sinks { microns [[[$block findInst [file dirname $pin]] getBBox] yCenter] }]]
set box [$mux getBBox]
set mux_x [microns [$box xCenter]]
set mux_y [microns [$box yCenter]]
set steps [expr {max(1, int(ceil((abs($sink_x - $mux_x) + abs($sink_y - $mux_y)) / $trunk_repeater_step)))}]
for {set i 0} {$i <= $steps} {incr i} {
  set x [expr {$mux_x + ($sink_x - $mux_x) * $i / double($steps)}]
  set y [expr {$mux_y + ($sink_y - $mux_y) * $i / double($steps)}]
  set name [expr {$i == $steps ? "clock_register_clock_end" : "clock_register_clock_$i"}]
  set register_clock_root [clock_buffer $name $clock_trunk_buffer $sinks $x $y]
}
foreach inst [get_cells -regexp {clock_register_clock_.+}] {
  set net [get_nets -of_objects [get_pins [get_name $inst]/Y]]
  assign_ndr -ndr clock_trunk -net [get_name $net]
  [$block findNet [get_name $net]] setSigType CLOCK
}

# Register trees
# The nets behind the clock gates are left out, so that the builder balances
# the gates' own delay against the ungated registers. Each gate drives the
# few flops of one slot entry. The builder is kept from delaying one tree to
# meet another, since the latency buffers below do that to our targets.
set tree_nets {}
foreach root [list $register_root $result_root $sram_root $divider_root $register_clock_root] {
  lappend tree_nets [get_name [get_nets -of_objects [get_pins $root/Y]]]
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -apply_ndr none {*}[clock_tree_bounds $max_skew 0] {*}$register_tree_options

# Leaf buffers of registers in a placement region
# The legalizer keeps a cell out of a region that it does not belong to. The
# builder's leaf buffers for the result data registers, which stand in the
# east interface strip on their pins' rows, were kept out of it and came to
# rest about 60 um north of their sinks, and sign-off found 71 of those
# clock pins over its 60 ps slew limit at TT (run 23). A leaf buffer whose
# sinks all lie in one region joins that region at their mean place.
set leaf_moves 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![llength $sinks] || [$driver getRegion] ne "NULL"} {
    continue
  }
  set region [[lindex $sinks 0] getRegion]
  if {$region eq "NULL"} {
    continue
  }
  set x 0.0
  set y 0.0
  set shared 1
  foreach sink $sinks {
    if {[$sink getRegion] ne $region} {
      set shared 0
      break
    }
    set box [$sink getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  if {!$shared} {
    continue
  }
  set x [expr {round($x / [llength $sinks] - [[$driver getMaster] getWidth] / 2.0)}]
  set y [expr {round($y / [llength $sinks] - [[$driver getMaster] getHeight] / 2.0)}]
  $region addInst $driver
  $driver setLocation $x $y
  incr leaf_moves
}
puts "Leaf buffers to their sinks' region: $leaf_moves"
detailed_placement

# The port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints

# Latency matching
# The top's registers are delayed to the mean arrival at the tiles' flops,
# less what routing adds to their tree beyond the trunk, and the SRAM clock
# pins to sram_lead ahead of them. Global routing matches them again on its
# wires.
estimate_parasitics -placement
foreach name {tiles registers} {
  report_latency $name
}
pad_root $register_root registers [expr {[mean [measure_tiles]] - $register_wire_allowance}]

# SRAMs and the register clock
# The divider is clocked well ahead of the core registers, and the register
# clock's trunk then brings its leaves to the core registers' mean.
estimate_parasitics -placement
set register_mean [mean [measure_registers]]
pad_root $sram_root srams [expr {$register_mean - $sram_lead}]
pad_root $divider_root divider [expr {$register_mean - $divider_advance}]
pad_root $register_clock_root register_clock $register_mean
pad_root $result_root result [expr {$register_mean + $result_lag}]
detailed_placement

estimate_parasitics -placement
foreach name {tiles registers result srams register_clock} {
  report_latency $name
}
report_clock_skew
report_stage 4_1_cts
save_checkpoint 4_1_cts
