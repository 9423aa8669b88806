# psc_top global placement
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 2_3_scan_swap

global_placement -timing_driven -density $place_density

# Result port registers by their pins
# The east strip region holds the port registers, but the timing-driven
# placer pulls them and their reset gates up to the port's reset copy near
# the strip's middle (res_data[69] ended 58 um north of its pin in run 20).
# The 335 ps output budget cannot carry that wire in the flat view, so each
# register goes to its pin's row, with the gate and buffers that feed it
# alone and the inverters and buffers between it and the pin. The input side
# has a full period and is left to timing repair.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc sole_load {net} {
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  expr {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 ? [lindex $loads 0] : ""}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set registers 0
set moved 0
set shift_total 0.0
set shift_largest 0.0
foreach inst [$block getInsts] {
  if {![regexp {^u_result_port\.res_data\[(\d+)\]\$} [string map {\\ {}} [$inst getName]] -> bit]} {
    continue
  }
  set pin [$block findBTerm "res_data\[$bit\]"]
  set pin_box [$pin getBBox]
  set row [expr {round(([$pin_box yCenter] - $row_height / 2.0 - $core_bottom) / $row_height)}]
  set y [expr {$core_bottom + $row * $row_height}]
  set shift [expr {abs([[$inst getBBox] yMin] - $y) / double($units)}]
  incr registers
  set shift_total [expr {$shift_total + $shift}]
  set shift_largest [expr {max($shift_largest, $shift)}]

  # Cells to move: the register, its fan-in up to the first gate, its fan-out
  # up to the pin
  set group [list $inst]
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [sole_load [$iterm getNet]] eq "" || [[$driver getMaster] isSequential]} {
      break
    }
    lappend group $driver
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set iterm [lindex [lmap other [$driver getITerms] {
      expr {[$other isInputSignal] ? $other : [continue]}
    }] 0]
  }
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set load [sole_load $net]
    if {$load eq "" || ![regexp {^(BUF|INV|HB)} [[[$load getInst] getMaster] getName]]} {
      break
    }
    lappend group [$load getInst]
    set net [output_net [$load getInst]]
  }

  # Side by side on the row, west of the register's own x; legalization
  # spreads them
  set x [[$inst getBBox] xMin]
  foreach cell $group {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set x [expr {$x - [[$cell getMaster] getWidth]}]
  }
  incr moved [llength $group]
}
puts [format "Result port: %d cells to their pins' rows, registers moved %.1f um on average, at most %.1f um" \
  $moved [expr {$shift_total / $registers}] $shift_largest]

# Spares
source $::env(SCRIPTS_DIR)/spares.tcl

estimate_parasitics -placement
report_stage 3_1_global_place
save_checkpoint 3_1_global_place
