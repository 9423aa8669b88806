# A new buffer in place of a decap cell, connected to nothing
read_db $::env(LAYOUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match DECAPx10_ASAP7* [[$inst getMaster] getName]]} {
    break
  }
}
lassign [$inst getLocation] x y
set orient [$inst getOrient]
odb::dbInst_destroy $inst
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_added_buffer]
$buffer setOrient $orient
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
puts "added [$buffer getName] at $x $y"
write_def $::env(OUT_DEF)
