# Spare cells of a layout: count, ties, open outputs and reach
# Reads DEF, LEVEL_SETTINGS (for spare_reach), SPARE_SHARE (percent of the
# other cells) and MACRO_LEFS where the layout holds macros, from the
# environment.
source $::env(LEVEL_SETTINGS)
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF)]
if {[info exists ::env(MACRO_LEFS)]} {
  lappend lefs {*}$::env(MACRO_LEFS)
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set faults {}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Spares by cluster, and the level's other cells
# A spare is named spare_CLUSTER_CELL_INDEX, or spare_CLUSTER_tieLEVEL for
# its cluster's tie cells.
set clusters {}
set masters {}
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^spare_(.+)_(tie(low|high)|[a-z0-9]+_\d+)$} $name -> cluster]} {
    lappend others $inst
    continue
  }
  dict lappend clusters $cluster $inst
  dict incr masters [$master getName]

  # Inputs on the cluster's tie nets, or a flop's clock; outputs open
  set tied [list spare_${cluster}_low spare_${cluster}_high]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ![string match spare_*_tie* $name]} {
        lappend faults "$name/$pin drives [$net getName]"
      }
    } elseif {$net eq "NULL"} {
      lappend faults "$name/$pin is open"
    } elseif {[$net getName] ni $tied && !([string match SDF* [$master getName]] && $pin eq "CLK")} {
      lappend faults "$name/$pin is on [$net getName]"
    }
  }
}

# Reach: every other cell against the nearest cluster's mean place
set spots [lmap {cluster insts} $clusters {
  set places [lmap inst $insts { centre $inst }]
  list [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}] \
    [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
}]
set farthest 0.0
set farthest_name none
foreach inst $others {
  lassign [centre $inst] x y
  set nearest inf
  foreach spot $spots {
    set nearest [expr {min($nearest, hypot($x - [lindex $spot 0], $y - [lindex $spot 1]))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
set farthest [expr {$farthest / $units}]

set spares [tcl::mathop::+ 0 {*}[dict values $masters]]
set share [expr {[llength $others] ? 100.0 * $spares / [llength $others] : 0.0}]
foreach {master count} [lsort -stride 2 -index 0 $masters] {
  puts [format "  %-24s %4d" $master $count]
}
set verdict [expr {$spares > 0 && ![llength $faults] && $farthest <= $spare_reach && $share >= $::env(SPARE_SHARE) ? "PASS" : "FAIL"}]
foreach fault [lrange $faults 0 9] {
  puts "  fault: $fault"
}
puts [format "%s: %d spares in %d clusters, %.2f%% of %d other cells (at least %s%%), farthest cell %.1f um from a cluster (%s, at most %s um), %d faults: %s" \
  [file tail $::env(DEF)] $spares [dict size $clusters] $share [llength $others] $::env(SPARE_SHARE) \
  $farthest $farthest_name $spare_reach [llength $faults] $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
