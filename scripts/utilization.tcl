# Cell utilization of a layout against the floorplan target
# Reads DEF and UTILIZATION_TARGET (percent) from the environment.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF)] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($units * $units)}]

# Fill and decap are left out, taps count
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
  incr cells
}

set target $::env(UTILIZATION_TARGET)
set utilization [expr {100.0 * $cell_area / $core_area}]
set verdict [expr {$utilization <= $target ? "PASS" : "FAIL"}]
puts [format "%s: %d cells, %.1f um2 in a core of %.1f um2, %.2f%% against %s%%: %s" \
  [file tail $::env(DEF)] $cells $cell_area $core_area $utilization $target $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
