# One logic cell of the base moved a site to the east
read_db $::env(LAYOUT)
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst findITerm Y] ne "NULL"} {
    break
  }
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [$site getWidth]}] $y
puts "moved [$inst getName] from $x $y"
write_def $::env(OUT_DEF)
