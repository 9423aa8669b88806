# Read-back of one level's hand-off views at one corner and mode
# Every step must run, and the make rule fails on any warning in the log.
set design $::env(DESIGN)
set corner $::env(CORNER)
set mode $::env(MODE)
set handoff $::env(HANDOFF)
suppress_message STA 1212

proc fail {message} {
  puts "FAIL $::design $::corner $::mode: $message"
  exit 1
}

proc require {file} {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
  return $file
}

# Physical views
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef [require $lef]
}
foreach partition $::env(PARTITIONS) {
  read_lef [require $handoff/$partition.lef]
}
read_lef [require $handoff/$design.lef]

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || ![$master isBlock]} {
  fail "$design.lef holds no block $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# Pins, their sides and layers
set lef_pins {}
set supply_layers {}
set sides {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {![llength $boxes]} {
    fail "pin $name has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      dict set supply_layers $name [[$box getTechLayer] getName] 1
    }
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  foreach box $boxes {
    set side [expr {[$box yMin] == 0 ? "south" : [$box xMax] == $width ? "east" :
      [$box yMax] == $height ? "north" : [$box xMin] == 0 ? "west" : ""}]
    if {$side eq ""} {
      fail "pin $name has a shape away from the edge"
    }
    dict incr sides "$side [[$box getTechLayer] getName]"
  }
}
foreach supply {VDD VSS} {
  if {![dict exists $supply_layers $supply]} {
    fail "$design.lef has no supply pin $supply"
  }
  set layers [lsort [dict keys [dict get $supply_layers $supply]]]
  if {$layers ne [lsort $::env(SUPPLY_LAYERS)]} {
    fail "supply pin $supply is on $layers, not on $::env(SUPPLY_LAYERS)"
  }
}

# Obstructions, routing layers only
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] eq "ROUTING"} {
    dict set blocked [$layer getName] 1
  }
}
if {[lsort [dict keys $blocked]] ne [lsort $::env(OBSTRUCTED_LAYERS)]} {
  fail "obstructions on [lsort [dict keys $blocked]], not on $::env(OBSTRUCTED_LAYERS)"
}
puts [format "LEF %s: %.3f x %.3f um, %d signal pins, supply on %s, obstructions on %s" $design \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [dict size $lef_pins] \
  $::env(SUPPLY_LAYERS) [lsort -dictionary [dict keys $blocked]]]
puts "LEF $design pin shapes by side and layer: $sides"

# Timing views beside the kit's libraries
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty [require $lib]
}
foreach partition $::env(PARTITIONS) {
  read_liberty [require $handoff/$partition.$corner.lib]
}
read_liberty [require $handoff/$design.$corner.lib]

set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
  fail "$design.$corner.lib holds [llength $cells] cells named $design"
}
set cell [lindex $cells 0]

set buses {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} {
    dict set buses [$port name] 1
  }
}
$ports finish
set lib_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_property $pin name]
  if {![dict exists $buses $name]} {
    dict set lib_pins $name [get_property $pin direction]
  }
}
foreach {name direction} $lef_pins {
  if {![dict exists $lib_pins $name]} {
    fail "pin $name of $design.lef is missing in $design.$corner.lib"
  }
  if {[dict get $lib_pins $name] ne $direction} {
    fail "pin $name is $direction in $design.lef and [dict get $lib_pins $name] in $design.$corner.lib"
  }
}
foreach name [dict keys $lib_pins] {
  if {![dict exists $lef_pins $name]} {
    fail "pin $name of $design.$corner.lib is missing in $design.lef"
  }
}

# Arcs
# Every output leaves a register on the clock, and the named inputs meet
# registers, so each has a setup and a hold check.
set arcs {}
foreach set [$cell timing_arc_sets] {
  if {[$set from] ne "NULL"} {
    dict set arcs [[$set to] name] [$set role] [[$set from] name]
  }
}
set clock $::env(CLOCK_PIN)
foreach {name direction} $lef_pins {
  if {$direction eq "output" && ![dict exists $arcs $name "Reg Clk to Q"]} {
    fail "output $name has no arc from $clock in $design.$corner.lib"
  }
}
set checked 0
foreach pattern $::env(CHECKED_INPUTS) {
  set matched 0
  foreach {name direction} $lef_pins {
    if {$direction ne "input" || ![string match $pattern $name]} {
      continue
    }
    incr matched
    foreach role {setup hold} {
      if {![dict exists $arcs $name $role] || [dict get $arcs $name $role] ne $clock} {
        fail "input $name has no $role check against $clock in $design.$corner.lib"
      }
    }
  }
  if {!$matched} {
    fail "no input of $design matches $pattern"
  }
  incr checked $matched
}
puts "Liberty $design $corner: [dict size $lib_pins] pins as in the LEF, every output timed from $clock, $checked inputs with setup and hold checks"

# Netlist linked against the views
# The kit's fill, decap and tap cells have no timing view, so the warning for
# them is held back and every master without one is checked here instead.
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[llength [get_lib_cells -quiet */$name]] == 0 && ![regexp -- $::env(UNTIMED_CELLS) $name]} {
      fail "$name has an abstract and no timing view"
    }
  }
}
suppress_message ORD 2011
read_verilog [require $handoff/$design.v]
link_design $design
set instances [llength [get_cells *]]
foreach partition $::env(PARTITIONS) {
  puts "Netlist $design: [llength [get_cells -filter "ref_name == $partition" *]] instances of $partition"
}
puts "Netlist $design: $instances instances linked"

# Scan chains
set chains [open [require $handoff/$design.scan_chains.txt]]
set rows 0
foreach line [split [read $chains] \n] {
  if {[regexp {^#} $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\d+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\d+)\s+(yes|no)\s+\S} $line -> chain in out flops inverts]} {
    fail "$design.scan_chains.txt: can't read '$line'"
  }
  foreach port [list $in $out] {
    if {![dict exists $lef_pins $port]} {
      fail "$design.scan_chains.txt names $port, which $design does not have"
    }
  }
  if {$flops > $::env(CHAIN_LENGTH_MAX)} {
    fail "chain $chain holds $flops flops"
  }
  incr rows
}
close $chains
set scan_inputs [llength [get_ports scan_in*]]
if {$rows != $scan_inputs} {
  fail "$design.scan_chains.txt lists $rows chains for $scan_inputs scan inputs"
}
puts "Scan chains $design: $rows chains listed"

# Parasitics
read_spef [require $handoff/$design.spef]

# Constraints
set sdc [require $handoff/$design.$mode.$corner.sdc]
set source [open $sdc]
set text [read $source]
close $source
foreach word {source at_mean_arrival mean_clock_arrival} {
  if {[regexp "(^|\\n)\\s*$word\\s|\\\[$word\\s" $text]} {
    fail "[file tail $sdc] uses $word"
  }
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Port slacks against those of the constraints with their reference registers
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  dict set ports [get_full_name $port] $port
}
set figures [open [require $::env(FIGURES)]]
set compared 0
set worst_difference 0.0
foreach line [split [read $figures] \n] {
  if {[regexp {^#} $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name setup hold
  if {![dict exists $ports $name]} {
    fail "no port $name"
  }
  set port [dict get $ports $name]
  foreach {side reference} [list max $setup min $hold] {
    set slack [get_property $port slack_$side]
    if {$reference eq "INF" || $slack eq "INF"} {
      if {$reference ne $slack} {
        fail "$name: $side slack $slack, $reference with the constraints"
      }
      continue
    }
    set difference [expr {abs($slack - $reference)}]
    set worst_difference [expr {max($worst_difference, $difference)}]
    if {$difference > 0.01} {
      fail [format "%s: %s slack %.3f ps, %.3f ps with the constraints" $name $side $slack $reference]
    }
    incr compared
  }
}
close $figures
puts [format "SDC %s %s %s: %d port slacks within %.3f ps of the constraints" \
  $design $mode $corner $compared $worst_difference]

puts "PASS $design $corner $mode"
