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

# LVT twins for the registers that the level's settings name
if {[info exists lvt_registers]} {
  set fast 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $lvt_registers {
      if {[string match $pattern $name]} {
        $inst swapMaster [$db findMaster [string map {_75t_R _75t_L} [[$inst getMaster] getName]]]
        incr fast
        break
      }
    }
  }
  puts "LVT registers: $fast"
  if {$fast == 0} {
    error "no register matches lvt_registers"
  }
}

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
