# Spare cells for metal-only fixes, made after global placement

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cluster spots
# A cluster stands at the mean place of the registers that its patterns
# match. Names are matched without their escapes, and * is the only
# wildcard. A group given several parts is cut along x into equal shares,
# each with a cluster of its own.
set spots {}
foreach {name mix clock parts patterns} $spare_clusters {
  set places {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $plain]} {
        lappend places [centre $inst]
        break
      }
    }
  }
  if {[llength $places] < $parts} {
    error "spare cluster $name: [llength $places] registers match $patterns"
  }
  set places [lsort -integer -index 0 $places]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * [llength $places] / $parts}]
    set last [expr {($part + 1) * [llength $places] / $parts - 1}]
    set share [lrange $places $first $last]
    set x [expr {[tcl::mathop::+ {*}[lmap place $share { lindex $place 0 }]] / [llength $share]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $share { lindex $place 1 }]] / [llength $share]}]
    set label [expr {$parts > 1 ? "$name$part" : $name}]
    lappend spots [list $label $mix $clock $x $y]
  }
}

# Places a cell may take
# A raster over the rows, which stop at the macros and their halos. Port
# buffers, tie cells and repeaters are placed after this stage, so the rows
# and not the cells of the moment decide what the clusters must reach.
set step [expr {round(4.0 * $units)}]
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax]]
}
set places {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  set row [expr {($y - [$core yMin]) / $row_height}]
  if {![dict exists $spans $row]} {
    continue
  }
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    foreach span [dict get $spans $row] {
      if {[lindex $span 0] <= $x && $x < [lindex $span 1]} {
        lappend places [list $x $y]
        break
      }
    }
  }
}

proc distance_to_spots {place} {
  lassign $place x y
  set nearest inf
  foreach spot $::spots {
    set dx [expr {$x - [lindex $spot 3]}]
    set dy [expr {$y - [lindex $spot 4]}]
    set nearest [expr {min($nearest, hypot($dx, $dy))}]
  }
  return $nearest
}

# Cover clusters
# Places beyond reach of every cluster are binned in squares of the reach,
# and each bin gets a cluster of the small mix at its place nearest to the
# mean of its open places. A second pass catches the corners of wide bins.
set reach [expr {$spare_reach * $units}]
set covers 0
for {set pass 0} {$pass < 4} {incr pass} {
  set open [lsearch -all -inline -not -exact [lmap place $places {
    expr {[distance_to_spots $place] > $reach ? $place : ""}
  }] {}]
  if {![llength $open]} {
    break
  }
  set bins {}
  foreach place $open {
    lassign $place x y
    dict lappend bins [list [expr {int(($x - [$core xMin]) / $reach)}] [expr {int(($y - [$core yMin]) / $reach)}]] $place
  }
  dict for {bin members} $bins {
    set x [expr {[tcl::mathop::+ {*}[lmap place $members { lindex $place 0 }]] / double([llength $members])}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $members { lindex $place 1 }]] / double([llength $members])}]
    set best [lindex [lsort -real -index 0 [lmap place $members {
      list [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}] {*}$place
    }]] 0]
    lappend spots [list cover$covers $spare_cover_mix {} [lindex $best 1] [lindex $best 2]]
    incr covers
  }
}
set farthest [tcl::mathfunc::max {*}[lmap place $places { distance_to_spots $place }]]
if {$farthest > $reach} {
  error "spares: a placeable row lies [format %.1f [expr {$farthest / $units}]] um from the nearest cluster"
}

# Cells
# Each cluster gets its own tie cells, and every spare input is tied to the
# level at which the cell leaks least in the kit's tables. Flops take the
# cluster's clock, so the tree builder gives them a leaf like any register.
# Their QN stays open and they join no scan chain.
set tie_masters {low TIELOx1_ASAP7_75t_R high TIEHIx1_ASAP7_75t_R}
set tie_pins {low L high H}
set report [open $::env(REPORTS_DIR)/spares.txt w]
set made 0
set held {}
foreach spot $spots {
  lassign $spot label mix clock x y
  set prefix spare_$label
  set cells {}

  # The legalizer keeps cells out of a region that they do not belong to,
  # so a cluster whose spot lies in a region joins it
  set region NULL
  foreach candidate [$block getRegions] {
    foreach box [$candidate getBoundaries] {
      if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
        set region $candidate
      }
    }
  }

  foreach level {low high} {
    set tie [odb::dbInst_create $block [$db findMaster [dict get $tie_masters $level]] ${prefix}_tie$level]
    set net [odb::dbNet_create $block ${prefix}_$level]
    [$tie findITerm [dict get $tie_pins $level]] connect $net
    dict set ties $level $net
    lappend cells $tie
    lappend held $tie
  }

  foreach {cell count level} [dict get $spare_mixes $mix] {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "no spare cell $cell"
    }
    set base [string tolower [lindex [split $cell _] 0]]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master ${prefix}_${base}_$i]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[string match SDF* $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect [$block findNet $clock]
        } else {
          $iterm connect [dict get $ties $level]
        }
      }
      lappend cells $inst
      if {![string match SDF* $cell]} {
        lappend held $inst
      }
    }
  }

  # Rows of about six microns centred on the spot; legalization follows
  set width [expr {round(6.0 * $units)}]
  set area 0
  foreach inst $cells {
    incr area [expr {[[$inst getMaster] getWidth] * $row_height}]
  }
  set rows [expr {int(ceil($area / double($width * $row_height)))}]
  set left [expr {round($x) - $width / 2}]
  set cell_x $left
  set cell_y [expr {round($y) - $rows * $row_height / 2}]
  foreach inst $cells {
    if {$cell_x - $left >= $width} {
      set cell_x $left
      incr cell_y $row_height
    }
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    incr cell_x [[$inst getMaster] getWidth]
    if {$region ne "NULL"} {
      $region addInst $inst
    }
  }
  incr made [llength $cells]
  puts $report [format "%-14s %-8s %8.2f %8.2f %3d cells" $prefix $mix [expr {$x / $units}] [expr {$y / $units}] [llength $cells]]
}
close $report
global_connect

# Repair leaves the gates, the tie cells and the tie nets alone. The flops
# stay free, because the tree builder stops at a register it may not touch.
set_dont_touch [get_cells [lmap inst $held { $inst getName }]]
set_dont_touch [get_nets spare_*]

puts [format "Spares: %d cells in %d clusters, %d of them to cover the rows; farthest row place %.1f um from a cluster" \
  $made [llength $spots] $covers [expr {$farthest / $units}]]
