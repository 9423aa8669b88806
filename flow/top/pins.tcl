# psc_top pins, placed from the tile and SRAM positions; sourced by the floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Macro extents
set tile_span {}
set sram_spans {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set span [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  if {[regexp {u_tile_(\d+)$} [$inst getName] -> lane]} {
    dict set tile_span [scan $lane %d] $span
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sram_spans $span
  }
}

# Put pins in a row along one edge from a start, on the layer's tracks. South
# and north pins sit on vertical M5 tracks (0.012 + 0.048 k), east pins on
# horizontal M4 tracks (0.012 + 0.048 k).
proc place_row {names edge start step} {
  global die_width die_height
  set position $start
  foreach name $names {
    set track [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    switch $edge {
      south { place_pin -pin_name $name -layer M5 -location [list $track 0.120] -pin_size {0.024 0.240} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $track [expr {$die_height - 0.120}]] -pin_size {0.024 0.240} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - 0.120}] $track] -pin_size {0.240 0.024} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

# Drain data, south edge, lane-major: lane l of ports 0 to 7 under tile l
set step 0.144
dict for {lane span} $tile_span {
  set names {}
  for {set port 0} {$port < 8} {incr port} {
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend names "drain${port}_data\[[expr {32 * $lane + $bit}]\]"
    }
  }
  lassign $span west east
  set start [expr {($west + $east - ([llength $names] - 1) * $step) / 2}]
  place_row $names south $start $step
}

# Spine pins, south edge between lanes 7 and 8, the clock in the middle
proc drain_control {ports} {
  set names {}
  foreach port $ports {
    lappend names "drain${port}_valid"
    for {set bit 0} {$bit < 14} {incr bit} {
      lappend names "drain${port}_tag\[$bit\]"
    }
    lappend names "drain${port}_ready"
  }
  return $names
}

set names [concat [drain_control {0 1 2 3}] {clk_reg_phase rst_n clk cfg_rst_n} [drain_control {4 5 6 7}]]
set spine_west [lindex [dict get $tile_span 7] 1]
set spine_east [lindex [dict get $tile_span 8] 0]
set step 0.192
set start [expr {($spine_west + $spine_east) / 2 - ([lsearch $names clk] * $step)}]
place_row $names south $start $step

# Scan pins, north edge. A tile's chains take the scan ports that connect to
# it, placed above its part of the edge that no SRAM or escape gap covers.
# The top's own chains and the test controls sit above the spine.
set scan_ports {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$port getName] -> direction chain]} {
    continue
  }
  set owner top
  set net [$port getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[regexp {u_tile_(\d+)$} [[$iterm getInst] getName] -> lane]} {
        set owner [scan $lane %d]
      }
    }
  }
  dict lappend scan_ports $owner [list $chain $direction [$port getName]]
}

proc chain_order {ports} {
  lmap entry [lsort -integer -index 0 [lsort -index 1 $ports]] { lindex $entry 2 }
}

set step 0.192
dict for {lane span} $tile_span {
  lassign $span west east
  foreach sram $sram_spans {
    lassign $sram sram_west sram_east
    set sram_west [expr {$sram_west - $escape_gap}]
    if {$sram_east <= $west || $sram_west >= $east} {
      continue
    }
    if {$sram_west - $west >= $east - $sram_east} {
      set east $sram_west
    } else {
      set west $sram_east
    }
  }
  if {![dict exists $scan_ports $lane]} {
    error "pins: no scan ports reach u_tile_[format %02d $lane]"
  }
  set names [chain_order [dict get $scan_ports $lane]]
  set start [expr {($west + $east - ([llength $names] - 1) * $step) / 2}]
  place_row $names north $start $step
}

set names [concat {test_mode scan_en} [chain_order [dict get $scan_ports top]]]
set start [expr {($spine_west + $spine_east - ([llength $names] - 1) * $step) / 2}]
place_row $names north $start $step

# Result and register ports, east edge, north to south: the result data
# arrives along the SRAM row, the register port lies below it.
set names {}
for {set bit 511} {$bit >= 0} {incr bit -1} {
  lappend names "res_data\[$bit\]"
}
lappend names res_valid res_ready res_req
for {set bit 8} {$bit >= 0} {incr bit -1} {
  lappend names "res_addr\[$bit\]"
}
set axi {}
foreach port [$block getBTerms] {
  if {[string match s_axi_* [$port getName]]} {
    lappend axi [$port getName]
  }
}
set names [concat $names [lsort -dictionary $axi]]
set step [expr {floor(($die_height - 4.0) / [llength $names] / 0.048) * 0.048}]
place_row $names east [expr {$die_height - 2.0}] -$step

# Every port placed
set loose {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    lappend loose [$port getName]
  }
}
if {[llength $loose]} {
  error "pins: [llength $loose] ports not placed: [lrange $loose 0 9]"
}
