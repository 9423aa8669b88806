# Floorplan: outline, rows, tracks, pins and taps
source $::env(SCRIPTS_DIR)/common.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_libraries
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints

# Outline and rows
set outline [list 0 0 $tile_width $tile_height]
initialize_floorplan -site $site -die_area $outline -core_area $outline
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Pins
# Ports are taken by name pattern and sorted by bit, so that each group keeps
# the order of its bus.
proc bits {pattern} {
  set found {}
  foreach port [get_ports $pattern] {
    set name [get_name $port]
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      set base $name
      set index 0
    }
    lappend found [list $base $index $name]
  }
  lmap entry [lsort -index 0 [lsort -index 1 -integer $found]] { lindex $entry 2 }
}

# Places the pins evenly along one edge, west to east, each on the track
# nearest to its share of the edge.
proc place_edge {names edge} {
  global tile_width tile_height pin_layer pin_margin
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[$block getTech] findLayer $pin_layer]]
  set tracks [$grid getGridX]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set units [$block getDbUnitsPerMicron]

  set y [expr {$edge eq "north" ? $tile_height : 0}]
  set step [expr {($tile_width - 2 * $pin_margin) / [llength $names]}]
  set slot 0
  foreach name $names {
    set x [expr {($pin_margin + ($slot + 0.5) * $step) * $units}]
    set track [expr {round(($x - $first) / double($pitch))}]
    set x [expr {($first + $track * $pitch) / double($units)}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -force_to_die_boundary
    incr slot
  }
}

proc bank_group {bank} {
  set names {}
  foreach name [bits bank_*] {
    if {[lindex [split $name {[]}] 1] == $bank} {
      lappend names $name
    }
  }
  set width [expr {[llength [bits sram_rdata*]] / [llength [bits bank_load*]]}]
  for {set bit 0} {$bit < $width} {incr bit} {
    set index [expr {$width * $bank + $bit}]
    lappend names "sram_rdata\[$index\]" "sram_wdata\[$index\]"
  }
  return $names
}

place_edge [bits drain_lane*] south

set scan_pins {}
foreach in [bits scan_in*] out [bits scan_out*] {
  lappend scan_pins $in $out
}
set north [concat \
  [bank_group 0] [bank_group 1] \
  [bits leaf_merge*] [bits mid_*] \
  clk scan_en $scan_pins [bits root_*] \
  [bank_group 2] [bank_group 3]]
place_edge $north north

set unplaced [llength [all_inputs]]
incr unplaced [llength [all_outputs]]
incr unplaced [expr {-[llength $north] - [llength [bits drain_lane*]]}]
if {$unplaced != 0} {
  error "$unplaced ports have no place in the pin plan"
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Edge rows
# The first and last rows take no logic, only their taps and fill. Their
# rails lie on the die edge, where no via to the straps fits, so each is fed
# along M1 and M2 from a single via at one end: with logic in them the drop
# was 5.2% on VDD and 3.7% on VSS. The blockages leave the taps free.
set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] != 0 && [$box yMax] != $die_top} {
    continue
  }
  set taps {}
  foreach inst [$block getInsts] {
    set tap [$inst getBBox]
    if {[$inst isFixed] && [$tap yMin] == [$box yMin]} {
      lappend taps [list [$tap xMin] [$tap xMax]]
    }
  }
  set x [$box xMin]
  foreach tap [lsort -integer -index 0 $taps] {
    lassign $tap left right
    if {$left > $x} {
      odb::dbBlockage_create $block $x [$box yMin] $left [$box yMax]
    }
    set x $right
  }
  if {[$box xMax] > $x} {
    odb::dbBlockage_create $block $x [$box yMin] [$box xMax] [$box yMax]
  }
}

report_design_area
save_checkpoint 2_1_floorplan
