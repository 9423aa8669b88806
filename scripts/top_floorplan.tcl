# psc_top floorplan and scan targets, held against a placed DEF
# Reads DEF, TECH_LEF, SC_LEF, MACRO_LEFS and LEVEL_SETTINGS from the environment.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
source $::env(LEVEL_SETTINGS)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  expr {$value / double($::units)}
}

# Each check prints one line and counts a failure
proc verdict {name ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc on_grid {value step} {
  expr {abs($value / $step - round($value / $step)) < 1e-6}
}

# Macros by name
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tile_(\d+)$} [$inst getName] -> lane]} {
    dict set tiles [scan $lane %d] $inst
  } elseif {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    if {![regexp {u_bank(\d)_slice(\d)} [$inst getName] -> bank slice]} {
      error "SRAM [$inst getName] has no bank and slice in its name"
    }
    dict set srams [list $bank $slice] $inst
  }
}
set lanes [lsort -integer [dict keys $tiles]]
verdict tile_count [expr {[llength $lanes] == 16 && [lindex $lanes 0] == 0 && [lindex $lanes end] == 15}] \
  "[dict size $tiles] tiles u_tile_00 to u_tile_15"
if {[dict size $tiles] != 16} {
  error "the floorplan checks need all 16 tiles"
}
verdict sram_count [expr {[dict size $srams] == 32}] "[dict size $srams] SRAMs u_bank<b>_slice<s>"

# Tile outline and grid
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
verdict tile_outline [expr {[on_grid $tile_width 1.728] && [on_grid $tile_height 0.27]}] \
  [format "%.3f x %.3f um, width in steps of 1.728 um, height in rows of 0.27 um" $tile_width $tile_height]

set core [$block getCoreArea]
set off_grid {}
set wrong {}
dict for {lane inst} $tiles {
  set origin [$inst getOrigin]
  if {![on_grid [um [lindex $origin 0]] 1.728] || ![on_grid [um [expr {[lindex $origin 1] - [$core yMin]}]] 0.27]} {
    lappend off_grid [$inst getName]
  }
  if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend wrong [$inst getName]
  }
}
verdict tile_grid [expr {![llength $off_grid]}] "origins on the 1.728 um track grid and on rows: off [llength $off_grid]"
verdict tile_orientation [expr {![llength $wrong]}] "R0 and fixed: [llength $wrong] not"

# Row of tiles: one height, lane order west to east, plain channels, the spine
set channels {}
set order_ok 1
for {set lane 0} {$lane < 15} {incr lane} {
  set this [[dict get $tiles $lane] getBBox]
  set next [[dict get $tiles [expr {$lane + 1}]] getBBox]
  if {[$next xMin] <= [$this xMax] || [$next yMin] != [$this yMin]} {
    set order_ok 0
  }
  if {$lane != 7} {
    lappend channels [um [expr {[$next xMin] - [$this xMax]}]]
  }
}
set spine [um [expr {[[[dict get $tiles 8] getBBox] xMin] - [[[dict get $tiles 7] getBBox] xMax]}]]
verdict tile_row $order_ok "lanes 0 to 15 west to east at one height"
verdict channel_width [expr {[tcl::mathfunc::max {*}$channels] <= 10.0}] \
  [format "plain channels %.3f to %.3f um, at most 10 um" [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]
verdict spine [expr {$spine > 10.0}] [format "spine %.3f um between lanes 7 and 8" $spine]

# SRAM row: R0, so that the pins face west; above its tile pair; at the
# north edge with an escape gap west of each
set die [$block getDieArea]
set misplaced {}
set gaps {}
dict for {key inst} $srams {
  lassign $key bank slice
  set box [$inst getBBox]
  set west [[[dict get $tiles [expr {2 * $slice}]] getBBox] xMin]
  set east [[[dict get $tiles [expr {2 * $slice + 1}]] getBBox] xMax]
  if {[$inst getOrient] ne "R0" || [$box xMin] < $west || [$box xMax] > $east
      || [$core yMax] - [$box yMax] >= 0.27 * $units} {
    lappend misplaced [$inst getName]
  }
  set gap [$box xMin]
  foreach other [dict values $srams] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMax] <= [$box xMin]} {
      set gap [expr {min($gap, [$box xMin] - [$other_box xMax])}]
    }
  }
  lappend gaps [um $gap]
}
verdict sram_placement [expr {![llength $misplaced]}] "R0 above tiles 2s and 2s+1 at the north edge: [llength $misplaced] not [lrange $misplaced 0 3]"
verdict sram_escape [expr {[tcl::mathfunc::min {*}$gaps] >= 4.0}] [format "west escape gap at least %.3f um, 4 um asked" [tcl::mathfunc::min {*}$gaps]]

# Keep-outs: no row or cell in a channel between tiles or in an escape gap,
# and no cell within a row of a tile's north or south edge
set keep_outs {}
for {set lane 0} {$lane < 15} {incr lane} {
  set this [[dict get $tiles $lane] getBBox]
  set next [[dict get $tiles [expr {$lane + 1}]] getBBox]
  if {$lane != 7} {
    lappend keep_outs [list [$this xMax] [$this yMin] [$next xMin] [$this yMax]]
  }
}
dict for {key inst} $srams {
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - round(4.0 * $units)}] [$box yMin] [$box xMin] [$box yMax]]
}
foreach inst [dict values $tiles] {
  set box [$inst getBBox]
  set row [expr {round(0.27 * $units)}]
  lappend keep_outs [list [$box xMin] [expr {[$box yMin] - $row}] [$box xMax] [$box yMin]]
  lappend keep_outs [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $row}]]
}

proc overlaps {box area} {
  lassign $area x0 y0 x1 y1
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

set intruders {}
foreach row [$block getRows] {
  foreach area $keep_outs {
    if {[overlaps [$row getBBox] $area]} {
      lappend intruders [$row getName]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach area $keep_outs {
    if {[overlaps [$inst getBBox] $area]} {
      lappend intruders [$inst getName]
    }
  }
}
verdict keep_outs [expr {![llength $intruders]}] "rows and cells in channels, escape gaps and tile edge rows: [llength $intruders] [lrange $intruders 0 3]"

# Pin sides and order
proc pin_box {port} {
  set pins [$port getBPins]
  if {![llength $pins]} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

proc side {port} {
  global die
  set box [pin_box $port]
  if {![llength $box]} {
    return none
  }
  lassign $box x0 y0 x1 y1
  if {$y0 == [$die yMin]} { return south }
  if {$y1 == [$die yMax]} { return north }
  if {$x1 == [$die xMax]} { return east }
  if {$x0 == [$die xMin]} { return west }
  return inside
}

set wrong_side {}
set drain_pins {}
set spine_west [[[dict get $tiles 7] getBBox] xMax]
set spine_east [[[dict get $tiles 8] getBBox] xMin]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set where [side $port]
  set x [lindex [pin_box $port] 0]
  if {[regexp {^drain(\d)_data\[(\d+)\]$} $name -> port_index bit]} {
    set lane [expr {$bit / 32}]
    set span [[dict get $tiles $lane] getBBox]
    set ok [expr {$where eq "south" && $x >= [$span xMin] && $x <= [$span xMax]}]
    lappend drain_pins [list $x [expr {($lane * 8 + $port_index) * 32 + $bit % 32}]]
  } elseif {[regexp {^(drain\d_(valid|tag|ready)|clk|clk_reg_phase|rst_n|cfg_rst_n)} $name]} {
    set ok [expr {$where eq "south" && $x > $spine_west && $x < $spine_east}]
  } elseif {[regexp {^(res_|s_axi_)} $name]} {
    set ok [expr {$where eq "east"}]
  } elseif {[regexp {^(scan_in|scan_out|scan_en|test_mode)} $name]} {
    set ok [expr {$where eq "north"}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend wrong_side "$name:$where"
  }
}
verdict pin_sides [expr {![llength $wrong_side]}] "drain south, tags and clocks under the spine, result and AXI east, scan north: [llength $wrong_side] wrong [lrange $wrong_side 0 3]"
set ranks [lmap entry [lsort -integer -index 0 $drain_pins] {lindex $entry 1}]
verdict drain_order [expr {[llength $ranks] == 4096 && $ranks eq [lsort -integer $ranks]}] \
  "[llength $drain_pins] drain data pins in lane-major order west to east"

# Routing layers and supply pins
# Signal wires, once routed, are read from the DEF's NETS section
set allowed [[[$block getTech] findLayer M7] getRoutingLevel]
set settings_ok 1
foreach range [list $signal_layers $clock_layers] {
  foreach layer [split $range -] {
    if {[[[$block getTech] findLayer $layer] getRoutingLevel] > $allowed} {
      set settings_ok 0
    }
  }
}
set high_wires 0
set def [open $::env(DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|NEW) (M8|M9|Pad) } $line]} {
    incr high_wires
  }
}
close $def
verdict routing_layers [expr {$settings_ok && !$high_wires}] \
  "signal $signal_layers and clock $clock_layers within M1 to M7, $high_wires wires above M7"
set supply_layers {}
foreach net {VDD VSS} {
  set port [$block findBTerm $net]
  if {$port eq "NULL"} {
    lappend supply_layers "$net:none"
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend supply_layers "$net:[[$box getTechLayer] getName]"
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict supply_pins [expr {$supply_layers eq {VDD:M9 VSS:M9}}] "block supply pins on $supply_layers"

# Scan chains: each scan_in reaches its own scan_out through the top's scan
# flops or through exactly one tile, never both
set repeaters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      lappend repeaters [$master getName]
    }
  }
}

proc next_links {net} {
  set found {}
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      lappend found [list port [$port getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^u_tile_\d+$} [$inst getName]] && [string match scan_in* $pin]} {
      lappend found [list tile $inst [string map {scan_in scan_out} $pin]]
    } elseif {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[[$inst getMaster] getName] in $::repeaters} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[next_links [$out getNet]]
        }
      }
    }
  }
  return $found
}

set chain_faults {}
set longest 0
set chains 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} {
    continue
  }
  incr chains
  set net [$port getNet]
  set flops 0
  set tiles_seen {}
  set end ""
  while {$net ne "NULL" && $end eq ""} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      set end "[llength $links] links"
      break
    }
    lassign [lindex $links 0] kind what pin
    switch $kind {
      port { set end $what }
      flop {
        incr flops
        set net [[$what findITerm QN] getNet]
      }
      tile {
        lappend tiles_seen [$what getName]
        set net [[$what findITerm $pin] getNet]
      }
    }
    if {$flops > 100000} {
      set end loop
    }
  }
  set longest [expr {max($longest, $flops)}]
  set partitions [expr {[llength $tiles_seen] + ($flops > 0)}]
  if {$end ne "scan_out\[$chain\]" || $partitions != 1 || $flops > $scan_chain_limit} {
    lappend chain_faults "$chain:$end:$flops:[llength $tiles_seen]"
  }
}
set outputs [llength [lsearch -all -regexp [lmap port [$block getBTerms] {$port getName}] {^scan_out\[}]]
verdict scan_chains [expr {$chains > 0 && $chains == $outputs && ![llength $chain_faults]}] \
  "$chains chains, each in one partition from scan_in to its scan_out: [llength $chain_faults] faults [lrange $chain_faults 0 3]"
verdict scan_length [expr {$longest <= $scan_chain_limit}] "longest top chain $longest flops, at most $scan_chain_limit"

puts [format "%s: %d checks failed" [file tail $::env(DEF)] $failures]
if {$failures} {
  exit 1
}
