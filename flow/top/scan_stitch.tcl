# psc_top scan chains of the top's own flops, stitched by location
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 3_1_global_place

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The top's scan flops at their global places; the tiles' flops are inside
# their blocks and have chains of their own. Spare flops join no chain.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list [$box xCenter] [$box yCenter] $inst]
}

# Follows a net through the buffers and inverters that placement put on it,
# and tells whether it reaches a tile.
proc reaches_tile {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {u_tile_\d+$} [$inst getName]]} {
      return 1
    }
    if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $::repeaters} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [reaches_tile [$pin getNet]]} {
        return 1
      }
    }
  }
  return 0
}

# The top's own chains are the scan inputs that reach no tile
set repeaters [lmap master [get_lib_cells {BUF* INV* HB*}] {get_name $master}]
set top_chains {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL" || ![reaches_tile $net]} {
    lappend top_chains $chain
  }
}
set top_chains [lsort -integer $top_chains]

set chains [llength $top_chains]
set length [expr {int(ceil([llength $flops] / double($chains)))}]
if {$length > $scan_chain_limit} {
  error "chains of $length flops exceed the limit of $scan_chain_limit"
}

# Orders flops in bands of rows that alternate in direction, from north to
# south or the other way.
proc snake {flops southward} {
  global scan_band_height units
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set band [expr {int($y / ($scan_band_height * $units))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set order [expr {$southward ? "-decreasing" : "-increasing"}]
  lmap entry [lsort -integer -index 0 $order [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Takes away a net that nothing reads any more, with the tie cells and
# buffers that only drove it.
proc remove_unread {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
    return
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_unread $input
    }
  }
  odb::dbNet_destroy $net
}

# Chains
# Each chain takes a strip of the die with an equal share of the top's flops,
# west to east. It runs south through the strip's west half and back north
# through its east half, so that both ends are near the north edge, where its
# scan pins sit above the spine. Each flop's SI takes the QN of the one
# before, so the chain inverts.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set flops [lsort -integer -index 0 $flops]
foreach chain $top_chains {
  set first [expr {[lsearch $top_chains $chain] * $length}]
  set strip [lrange $flops $first [expr {$first + $length - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [snake [lrange $strip 0 [expr {$half - 1}]] 1] \
    [snake [lrange $strip $half end] 0]]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $previous
    }
  }

  # The scan output leaves the tie cell that synthesis gave it
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL"} {
    remove_unread $tied
  }

  puts $report "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], [llength $order] flops"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "Scan chain $chain: [llength $order] flops"
}
close $report

estimate_parasitics -placement
report_stage 3_2_scan_stitch
save_checkpoint 3_2_scan_stitch
