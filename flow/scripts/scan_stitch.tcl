# Scan chains stitched by location
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 3_1_global_place

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Scan flops at their global places, spares aside
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list [$box xCenter] [$box yCenter] $inst]
}

set chains [llength [get_ports scan_in*]]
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

proc scan_port_net {name} {
  global block
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Chains
# Each chain takes a strip of the tile with an equal share of the flops, west
# to east. It runs south through the strip's west half and back north through
# its east half, so it starts and ends near the scan pins on the north edge.
# Each flop's SI takes the QN of the one before, so the chain inverts.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set flops [lsort -integer -index 0 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [snake [lrange $strip 0 [expr {$half - 1}]] 1] \
    [snake [lrange $strip $half end] 0]]

  set previous [scan_port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $previous
    }
  }

  # The scan output leaves the tie cell and port buffer that synthesis gave it
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port connect $previous
  foreach iterm [$tied getITerms] {
    set driver [$iterm getInst]
    set tie [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    if {[llength [$tie getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }
  }
  odb::dbNet_destroy $tied

  puts $report "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], [llength $order] flops"
  foreach inst $order {
    puts $report "  [string map {\\ {}} [$inst getName]]"
  }
  puts "Scan chain $chain: [llength $order] flops"
}
close $report

estimate_parasitics -placement
report_stage 3_2_scan_stitch
save_checkpoint 3_2_scan_stitch
