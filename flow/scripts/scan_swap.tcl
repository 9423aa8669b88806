# Scan flops in place of plain ones
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 2_2_pdn

# The scan flop has the plain one's pins plus SE and SI, so each flop is made
# anew under its own name with the same connections, and SE joins scan_en. SI
# stays open until the chains are stitched after placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
dict for {plain scan} $scan_flops {
  dict set swaps $plain [$db findMaster $scan]
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $swaps $master]} {
    continue
  }
  set name [$inst getName]
  set region [$inst getRegion]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [dict get $swaps $master] $name]
  if {$region ne "NULL"} {
    $region addInst $flop
  }
  dict for {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}
global_connect

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    incr plain
  }
}
puts "Scan flops: $swapped swapped, $plain plain flops left"
if {$plain != 0} {
  error "$plain flops have no scan twin"
}

report_design_area
save_checkpoint 2_3_scan_swap
