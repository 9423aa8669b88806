# Faults that stop CI, held against one level's routed layout
# Reads LEVEL, DEF, SPEF, SDC_FILE, SHIFT_SDC_FILE, LEF_FILES, SLOW_LIB_FILES,
# FAST_LIB_FILES, DRC_REPORT, PENDING, LOG_PREFIX and NUM_CORES from the
# environment.
set level $::env(LEVEL)
set failures 0
set used {}

# Timing sessions
# Each mode and corner is timed in a session of its own, since with several
# corners loaded a divided clock's latency mixes them. They start here and run
# beside the checks below, one thread each and at most NUM_CORES - 1 at a
# time, so that with this session they keep to NUM_CORES. Each writes its own
# log, LOG_PREFIX.MODE_CORNER.log.
set modes [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
set timing_script [file join [file dirname [info script]] gate_timing.tcl]
set sessions {}
foreach mode [dict keys $modes] {
  foreach {corner tag} {slow ss fast ff} {
    lappend sessions [list $mode $corner $tag]
  }
}
set waiting $sessions
set running {}
set session_failed {}
set slots [expr {max(1, $::env(NUM_CORES) - 1)}]

proc session_log {session} {
  lassign $session mode corner tag
  return "$::env(LOG_PREFIX).${mode}_$tag.log"
}

proc start_sessions {} {
  while {[llength $::waiting] && [llength $::running] < $::slots} {
    set ::waiting [lassign $::waiting session]
    lassign $session mode corner
    set log [session_log $session]
    file delete $log
    set command [list env CORNER_LIB_FILES=$::env([string toupper $corner]_LIB_FILES) \
                   SDC_FILE=[dict get $::modes $mode] TIMING_MODE=$mode \
                   [info nameofexecutable] -exit -no_splash -threads 1 $::timing_script >& $log]
    if {[catch {open |$command w} channel]} {
      dict set ::session_failed $session "not started: $channel"
    } else {
      lappend ::running [list $session $channel]
    }
  }
}

proc finish_session {} {
  set ::running [lassign $::running entry]
  lassign $entry session channel
  if {[catch {close $channel} message]} {
    dict set ::session_failed $session [lindex [split $message \n] end]
  }
  start_sessions
}

start_sessions

# Open rows of this level, as LEVEL.flow.ITEM with * allowed. Sign-off reads
# the same file and takes a key with a colon for one of its own checks, so
# these keys have none.
set pending {}
if {[file exists $::env(PENDING)]} {
  set file [open $::env(PENDING)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key] && [string match "$level.flow.*" $key]} {
      lappend pending $key
    }
  }
  close $file
}

# One line an item. A failure with a pending row prints OPEN and does not count.
proc verdict {item ok detail} {
  set key "$::level.flow.$item"
  set listed 0
  foreach row $::pending {
    if {[string match $row $key]} {
      set listed 1
      if {!$ok} {
        dict set ::used $row 1
      }
    }
  }
  if {$ok} {
    set word PASS
  } elseif {$listed} {
    set word OPEN
  } else {
    set word FAIL
    incr ::failures
  }
  puts [format "%-4s %-34s %s" $word $key $detail]
}

# Tool warnings and errors among the lines of a captured log
proc faults_in {text} {
  lsearch -all -inline -regexp [split $text \n] {(WARNING|ERROR|Error)}
}

# A count and the first few names
proc count_of {names what} {
  set text "[llength $names] $what"
  if {[llength $names]} {
    set shown [lrange $names 0 2]
    if {[llength $names] > 3} {
      lappend shown ...
    }
    append text " ([join $shown {, }])"
  }
  return $text
}

# Libraries and layout
# The checks here need one corner; slack is timed one corner a session below
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}

# The kit's Liberty warns of its own, so only the layout's read is judged
utl::redirectStringBegin
foreach file $::env(LEF_FILES) {
  read_lef $file
}
read_def $::env(DEF)
set read_faults [faults_in [utl::redirectStringEnd]]
set block [ord::get_db_block]
verdict read [expr {![llength $read_faults]}] \
  "[file tail $::env(DEF)]: [llength [$block getInsts]] instances, [count_of $read_faults {warnings and errors}]"

# Constraints
# A name that matches nothing is only a warning in the timer, so every
# warning and error of the read counts here.
set ::clock_tree_built 1
utl::redirectStringBegin
set sdc_error [catch {read_sdc $::env(SDC_FILE)} message]
set sdc_faults [faults_in [utl::redirectStringEnd]]
if {$sdc_error} {
  lappend sdc_faults $message
}
verdict sdc [expr {![llength $sdc_faults]}] \
  "[file tail $::env(SDC_FILE)]: [count_of $sdc_faults {warnings and errors}]"
set_propagated_clock [all_clocks]

# Parasitics
# They are read after the constraints, because openroad crashes on set_load
# of a port once the timing graph has wires (seen with the top's set_load on
# every port).
if {[file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate, no SPEF"
}

# Unconstrained endpoints
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set unconstrained [lsearch -all -inline -regexp [split [utl::redirectStringEnd] \n] {\S}]
verdict unconstrained [expr {![llength $unconstrained]}] \
  "check_setup: [count_of $unconstrained lines]"

# Placement
utl::redirectStringBegin
set placement_error [catch {check_placement -verbose}]
set placement_faults [faults_in [utl::redirectStringEnd]]
verdict placement [expr {!$placement_error && ![llength $placement_faults]}] \
  "check_placement: [count_of $placement_faults {warnings and errors}]"

# Macros: placed and fixed, inside the core, on the manufacturing grid, not
# turned by 90 degrees and clear of each other
set core [$block getCoreArea]
set tech [$block getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
set bad_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}
      || [$inst getOrient] ni {R0 R180 MX MY}
      || $x % $grid || $y % $grid
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros [$inst getName]
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend bad_macros "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
verdict macros [expr {![llength $bad_macros]}] \
  "[llength $macros] macros, [count_of $bad_macros illegal]"

# Supply pins: every cell's and macro's on a supply net that has wires
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net ni $supply_nets} {
      lappend loose [$iterm getName]
    }
  }
}
set bare_nets {}
foreach net $supply_nets {
  if {![llength [$net getSWires]] || ![llength [$net getBTerms]]} {
    lappend bare_nets [$net getName]
  }
}
verdict supply [expr {[llength $supply_nets] && ![llength $loose] && ![llength $bare_nets]}] \
  "[llength $supply_nets] supply nets, [count_of $loose {pins off them}], [count_of $bare_nets {nets without wires or pins}]"

# Signal nets: routed, and one piece from every terminal
# Shapes and pin boxes go into buckets by layer and by 2 um square, and those
# that touch in a bucket are joined. Via shapes stand for their whole box on
# both of their layers.
proc find {node} {
  upvar parent parent
  while {$parent($node) != $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

proc touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

set bucket [expr {2 * [$block getDbUnitsPerMicron]}]
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set unrouted {}
set open {}
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set terminals {}
  foreach iterm [$net getITerms] {
    lappend terminals [lmap pair [$iterm getGeometries] {
      lassign $pair layer rect
      list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }]
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend terminals $boxes
  }
  if {[llength $terminals] < 2} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  incr routed

  # Nodes: the terminals first, then every wire shape
  set nodes {}
  foreach boxes $terminals {
    lappend nodes $boxes
  }
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend nodes [list [list [[$via getBottomLayer] getName] {*}$rect] [list [[$via getTopLayer] getName] {*}$rect]]
      } else {
        lappend nodes [list [list [[$shape getTechLayer] getName] {*}$rect]]
      }
    }
  }

  array unset parent
  array unset buckets
  for {set node 0} {$node < [llength $nodes]} {incr node} {
    set parent($node) $node
    foreach box [lindex $nodes $node] {
      lassign $box layer x0 y0 x1 y1
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
          lappend buckets($layer,$bx,$by) [list $node [lrange $box 1 end]]
        }
      }
    }
  }
  foreach key [array names buckets] {
    set members $buckets($key)
    for {set i 0} {$i < [llength $members]} {incr i} {
      lassign [lindex $members $i] a box_a
      for {set j [expr {$i + 1}]} {$j < [llength $members]} {incr j} {
        lassign [lindex $members $j] b box_b
        if {[touch $box_a $box_b]} {
          set parent([find $a]) [find $b]
        }
      }
    }
  }
  set root [find 0]
  for {set node 1} {$node < [llength $terminals]} {incr node} {
    if {[find $node] != $root} {
      lappend open [$net getName]
      break
    }
  }
}
verdict routing [expr {![llength $unrouted] && ![llength $open]}] \
  "$routed nets routed, [count_of $unrouted unrouted], [count_of $open open]"

# Router DRC report: one 'violation type' line a marker, its detail lines
# indented below it
set markers 0
set unread {}
if {[file exists $::env(DRC_REPORT)]} {
  set file [open $::env(DRC_REPORT)]
  foreach line [split [read $file] \n] {
    if {[regexp {^violation type:} $line]} {
      incr markers
    } elseif {[regexp {^\S} $line]} {
      lappend unread $line
    }
  }
  close $file
  verdict drc [expr {!$markers && ![llength $unread]}] \
    "[file tail $::env(DRC_REPORT)]: $markers violations, [count_of $unread {lines not understood}]"
} else {
  verdict drc 0 "no router DRC report ($::env(DRC_REPORT))"
}

# Setup and hold in each mode at each corner
# A session that fails, leaves out a figure, repeats one or prints a TIMING
# line that is not understood fails every item of its mode and corner, so a
# figure of one mode can never stand in for the other's. A slack beyond a
# microsecond is the timer's value for no path, and fails too.
while {[llength $running]} {
  finish_session
}
set shift_counts {}
foreach session $sessions {
  lassign $session mode corner tag
  set log [session_log $session]
  set output ""
  if {[file exists $log]} {
    set file [open $log]
    set output [read $file]
    close $file
  }
  set figures {}
  set unread {}
  foreach line [split $output \n] {
    if {![string match TIMING* $line]} {
      continue
    }
    if {[regexp {^TIMING (setup|hold) (\S+) (\S+)$} $line -> check wns tns]
        && [string is double -strict $wns] && [string is double -strict $tns]
        && ![dict exists $figures $check]} {
      dict set figures $check [list $wns $tns]
    } elseif {[regexp {^TIMING (sdc|unconstrained) (\d+)$} $line -> section count]
              && ![dict exists $figures $section]} {
      dict set figures $section $count
    } else {
      lappend unread $line
    }
  }
  set fault ""
  if {[dict exists $session_failed $session]} {
    set fault "the session failed ([dict get $session_failed $session])"
  } elseif {[llength $unread]} {
    set fault [count_of $unread {lines not understood}]
  } elseif {[llength [dict keys $figures]] != 4} {
    set fault "[join [lmap section {sdc unconstrained setup hold} {
      if {[dict exists $figures $section]} continue
      set section
    }] {, }] missing"
  }
  set prefix [expr {$mode eq "func" ? "" : "${mode}_"}]
  foreach check {setup hold} {
    set item $prefix${check}_$tag
    if {$fault ne ""} {
      verdict $item 0 "no figure taken from the $mode $corner session ($fault): [file tail $log]"
      continue
    }
    lassign [dict get $figures $check] slack tns
    if {abs($slack) >= 1e6} {
      verdict $item 0 "no $check path timed in the $mode mode at the $corner corner: [file tail $log]"
      continue
    }
    verdict $item [expr {$slack >= 0}] \
      [format "WNS %.1f ps, TNS %.1f ps, %s mode, %s, %s corner alone" $slack $tns $mode $parasitics $corner]
  }
  if {$mode ne "func"} {
    foreach section {sdc unconstrained} {
      dict lappend shift_counts $section [expr {$fault eq "" ? [dict get $figures $section] : "no count"}]
    }
  }
}

# Constraints of the shift mode, read in its sessions as the functional ones
# are read above
lassign [dict get $shift_counts sdc] at_ss at_ff
verdict shift_sdc [expr {$at_ss eq "0" && $at_ff eq "0"}] \
  "[file tail [dict get $modes shift]]: warnings and errors $at_ss at SS, $at_ff at FF"
lassign [dict get $shift_counts unconstrained] at_ss at_ff
verdict shift_unconstrained [expr {$at_ss eq "0" && $at_ff eq "0"}] \
  "check_setup in the shift mode: lines $at_ss at SS, $at_ff at FF"

# A row that covers no failure must go
set stale [lmap row $pending {
  if {[dict exists $used $row]} continue
  set row
}]
verdict pending [expr {![llength $stale]}] "[count_of $stale {rows that cover no failure}]"

puts "$level: $failures items failed"
if {$failures} {
  exit 1
}
