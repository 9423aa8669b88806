# Abstract of the routed top for the chip, with its M8 and M9 supply grid as pins
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Chip grid layers
# The straps on these layers are where the chip grid joins the block, so they
# are given to the supply pins. Their shapes and the vias up to them are taken
# out of this session's database, which is not saved, so that the layers carry
# no obstruction. Only the supply nets may use them.
set grid_layers {}
foreach name $::env(GRID_LAYERS) {
  lappend grid_layers [$tech findLayer $name]
}

proc touches_grid {sbox} {
  if {![$sbox isVia]} {
    return [expr {[$sbox getTechLayer] in $::grid_layers}]
  }
  set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
  return [expr {[$via getTopLayer] in $::grid_layers || [$via getBottomLayer] in $::grid_layers}]
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    error "supply net [$net getName] has no pin"
  }

  set pinned {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pinned [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set straps 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![touches_grid $sbox]} {
        continue
      }
      if {![$sbox isVia]} {
        set shape [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {$shape ni $pinned} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin {*}$shape
          $bpin setPlacementStatus FIRM
          lappend pinned $shape
        }
        incr straps
      }
      odb::dbSBox_destroy $sbox
    }
  }
  if {$straps == 0} {
    error "supply net [$net getName] has no strap on $::env(GRID_LAYERS)"
  }
  puts "[$net getName]: $straps straps on $::env(GRID_LAYERS) given to the pin"
}

write_abstract_lef $::env(OUT).raw

# Obstructions on the chip grid layers could only come from signal wiring
set lef [open $::env(OUT).raw]
set text [read $lef]
close $lef
set start [string first "\n  OBS" $text]
set obstructions [expr {$start < 0 ? "" : [string range $text $start end]}]
foreach name $::env(GRID_LAYERS) {
  if {[regexp "\n\\s*LAYER $name ;" $obstructions]} {
    error "the abstract obstructs $name, which carries signal wiring"
  }
}

set lef [open $::env(OUT) w]
puts $lef "# $::env(DESIGN) abstract, written by flow/handoff/abstract.tcl from the routed layout"
puts -nonewline $lef $text
close $lef
file delete $::env(OUT).raw
