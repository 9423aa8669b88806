# psc_top floorplan: outline, tiles, SRAM row, pins and taps
source $::env(SCRIPTS_DIR)/common.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_libraries
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Objects by name
set tiles {}
set srams {}
set sram_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {u_tile_(\d+)$} $name -> lane]} {
    dict set tiles [scan $lane %d] $inst
  } elseif {[[$inst getMaster] isBlock] && [regexp {u_bank(\d)_slice(\d)} $name -> bank slice]} {
    dict set srams $bank $slice $inst
    incr sram_count
  }
}
if {[dict size $tiles] != 16} {
  error "floorplan: found [dict size $tiles] tiles u_tile_NN, expected 16"
}
if {$sram_count != 32} {
  error "floorplan: found $sram_count SRAMs u_bank<b>_slice<s>, expected 32"
}

# Sizes from the abstracts
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set sram_master [[dict get $srams 0 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# The tile must sit on the site and vertical track grid (1.728 um) and on the
# row grid (0.27 um), so that its pins and rows line up with the top's.
set x_grid 1.728
set row_height 0.270
foreach {size step} [list $tile_width $x_grid $tile_height $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "floorplan: tile size $tile_width x $tile_height is off the $step um grid"
  }
}

# Widths across the die, west to east. Half a channel stands west of lane 0.
# The spine (19 steps of 1.728 um) and the east strip of port registers (12
# steps) keep the tiles of the east half on the grid.
set channel 3.456
set spine 32.832
set east_strip 20.736
set pitch [expr {$tile_width + $channel}]
set half [expr {8 * $tile_width + 7 * $channel}]
set west_margin [expr {$channel / 2}]
set die_width [expr {$west_margin + 2 * $half + $spine + $east_strip}]

# Heights, south to north. The core stops a row height short of every edge:
# on the south and north edges the rails' vias would stick out of the die,
# and grid straps that touch the die's edge would become supply pins there.
# The SRAM row sits at the north edge, on the M4 track pitch so that its M4
# pins fall on tracks. The south strip of drain port buffers is 22 rows, the
# channel of repeaters and buses 149 rows.
set margin $row_height
set south_strip [expr {22 * $row_height}]
set bus_channel [expr {149 * $row_height}]
set tile_y [expr {$margin + $south_strip}]
set sram_y [expr {ceil(($tile_y + $tile_height + $bus_channel) / 0.048) * 0.048}]
set core_top [expr {$margin + ceil(($sram_y + $sram_height - $margin) / $row_height) * $row_height}]
set die_height [expr {$core_top + $margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] $core_top] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, pitch %.3f um" \
  $die_width $die_height $tile_width $tile_height $pitch]

# Tiles, lane order west to east, the spine between lanes 7 and 8
dict for {lane inst} $tiles {
  set x [expr {$west_margin + $lane * $pitch + ($lane >= 8 ? $spine - $channel : 0)}]
  dict set tile_x $lane $x
  place_macro -macro_name [$inst getName] -location [list $x $tile_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Routing over the tiles
# The tile's abstract blocks only its own shapes, so the gaps between them
# look like free tracks on M2 to M6. The tiles use those layers throughout, so
# the top keeps them clear and crosses on M7 alone; a strip along the north
# and south edges stays open for the ways into the tile pins. The plain
# channels between tiles are closed too, or the router takes them as a
# shortcut: six AXI wires ran down the channel between tiles 8 and 9 on M5
# (run 12).
set tech [$block getTech]
dict for {lane x} $tile_x {
  set east [expr {$x + $tile_width + ($lane in {7 15} ? 0 : $channel)}]
  foreach layer {M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {round($x * $dbu)}] [expr {round(($tile_y + $tile_pin_strip) * $dbu)}] \
      [expr {round($east * $dbu)}] [expr {round(($tile_y + $tile_height - $tile_pin_strip) * $dbu)}]
  }
}

# SRAM row
# The four banks of slice s sit over the channel between tiles 2s and 2s+1,
# bank 0 westmost. Each SRAM has its pins on its west edge and an escape gap
# on that side for them.
set escape_gap 4.032
set sram_step [expr {$escape_gap + $sram_width}]
dict for {bank row} $srams {
  dict for {slice inst} $row {
    set center [expr {[dict get $tile_x [expr {2 * $slice}]] + $tile_width + $channel / 2}]
    set x [expr {$center + ($bank - 2) * $sram_step + $escape_gap}]
    set x [expr {round($x / 0.048) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
  }
}

# East interface
# The registers of the result port are kept in the east strip, next to their
# pins, so that the 335 ps port budget covers only a short wire. So are the
# register block's address and write data registers, whose inputs have 670 ps
# of the register clock's period. Other cells may share the strip.
set east_west [expr {[dict get $tile_x 15] + $tile_width + $channel / 2}]
set region [odb::dbRegion_create $block east_interface]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {round($east_west * $dbu)}] [expr {round($margin * $dbu)}] \
  [expr {round(($die_width - $margin) * $dbu)}] [expr {round($core_top * $dbu)}]
foreach inst [$block getInsts] {
  if {[regexp {^u_result_port\.|^u_regs\.(write_word|read_word|write_data|write_strobe)} [$inst getName]]} {
    $region addInst $inst
  }
}

# Result port reset gates
# The port's reset copy gates all 512 result data inputs. Synthesis gives
# those gates no module name, and placement put them by the result bus's
# source at the spine: the reset ran 400 um west and each gated bit 400 um
# back (-194 ps at placement). The gates between the reset copy and the
# port's registers join the strip.
proc is_register {inst} {
  expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

# Cells that the pins reach through logic, forward or backward, up to the
# next register
proc cone {iterms forward} {
  set found {}
  set pins $iterms
  for {set depth 0} {$depth < 8 && [llength $pins]} {incr depth} {
    set next {}
    foreach pin $pins {
      set net [$pin getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[is_register $inst] || [[$inst getMaster] isBlock] || [dict exists $found $inst]} {
          continue
        }
        if {$forward ? [$other isInputSignal] : [$other isOutputSignal]} {
          dict set found $inst 1
          foreach side [$inst getITerms] {
            if {$forward ? [$side isOutputSignal] : [$side isInputSignal]} {
              lappend next $side
            }
          }
        }
      }
    }
    set pins $next
  }
  dict keys $found
}

set reset_outputs {}
set port_inputs {}
foreach inst [$region getRegionInsts] {
  foreach iterm [$inst getITerms] {
    if {[string match {*port_rst_n*} [$inst getName]] && [$iterm isOutputSignal]} {
      lappend reset_outputs $iterm
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      lappend port_inputs $iterm
    }
  }
}
set feeding [cone $port_inputs 0]
set gates 0
foreach inst [cone $reset_outputs 1] {
  if {$inst in $feeding} {
    $region addInst $inst
    incr gates
  }
}
puts "floorplan: $gates reset gates of the result port in the east interface strip"
puts "floorplan: [llength [$region getRegionInsts]] cells in the east interface strip"

# Register block
# The register block sits in the channel over the spine. Its AXI budgets
# leave half of the 1346.8 ps register clock for the wire from the east edge,
# and here its clock stays short from the divider by the clk_reg_phase pin,
# and its outputs short to the core logic that they feed.
set spine_middle [expr {[dict get $tile_x 7] + $tile_width + $spine / 2 - $channel / 2}]
set register_region [odb::dbRegion_create $block register_block]
$register_region setRegionType INCLUSIVE
odb::dbBox_create $register_region \
  [expr {round(($spine_middle - $register_block_width / 2) * $dbu)}] [expr {round(($tile_y + $tile_height) * $dbu)}] \
  [expr {round(($spine_middle + $register_block_width / 2) * $dbu)}] [expr {round($sram_y * $dbu)}]
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.} [$inst getName]]} {
    $register_region addInst $inst
  }
}
puts "floorplan: [llength [$register_region getRegionInsts]] cells in the register block region"

# Pins
source [file join [file dirname [info script]] pins.tcl]

# Rows and taps
# A halo of one escape gap on each side of every macro keeps cells out of the
# channels between tiles and out of the SRAMs' escape gaps, where rows would
# be too short for taps anyway. One row of halo keeps top cells off the
# tiles' north and south edges.
tapcell \
  -halo_width_x $escape_gap \
  -halo_width_y $row_height \
  -row_min_width 14 \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell

report_design_area
save_checkpoint 2_1_floorplan
