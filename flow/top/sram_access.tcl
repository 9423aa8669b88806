# SRAM pin access from the escape gap
#
# The SRAM pins are 24 nm squares on the macro's west edge, with the macro's
# M4 supply stripes and obstruction a few tens of nanometres inside. A via
# dropped onto a pin from M5 overlaps them, so we keep M5 off each pin column
# and the router reaches every pin along M4 from the gap to its west.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set west [$box xMin]
  odb::dbObstruction_create $block $m5 [expr {$west - round(0.1 * $units)}] [$box yMin] \
    [expr {$west + round(0.3 * $units)}] [$box yMax]
}
