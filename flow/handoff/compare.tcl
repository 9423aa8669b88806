# Port slacks of one level's timing view against its netlist
set design $::env(DESIGN)
set corner $::env(CORNER)
set side $::env(SIDE)
set handoff $::env(HANDOFF)
set work $::env(WORK_DIR)
suppress_message STA 1212

# Fill, decap and tap cells have no timing view, and the read-back checks
# every other master for one.
suppress_message ORD 2011

proc fail {message} {
  puts "FAIL $::design $::corner $::side: $message"
  exit 1
}

proc require {file} {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
  return $file
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef [require $lef]
}
foreach partition $::env(PARTITIONS) {
  read_lef [require $handoff/$partition.lef]
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty [require $lib]
}
foreach partition $::env(PARTITIONS) {
  read_liberty [require $handoff/$partition.$corner.lib]
}

# Port declarations of the level's module
# The netlist is large, so it is read a line at a time up to the module's
# first line after its declarations.
set source [open [require $handoff/$design.v]]
set declarations {}
set names {}
set inside 0
while {[gets $source line] >= 0} {
  if {!$inside} {
    set inside [string match "module $design (*" $line]
  } elseif {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*);} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[llength $names] && [string trim $line] ne ""} {
    break
  }
}
close $source
if {![llength $names]} {
  fail "$design.v declares no ports"
}

if {$side eq "view"} {
  read_lef [require $handoff/$design.lef]
  read_liberty [require $handoff/$design.$corner.lib]
  set top ${design}_wrapper
  set wrapper [open $work/$top.$corner.v w]
  puts $wrapper "module $top ([join $names {, }]);"
  puts $wrapper [join $declarations \n]
  set connections {}
  foreach name $names {
    lappend connections ".$name\($name\)"
  }
  puts $wrapper "  $design core ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $work/$top.$corner.v
  link_design $top
} elseif {$side eq "netlist"} {
  read_verilog $handoff/$design.v
  link_design $design
  read_spef [require $handoff/$design.spef]
} else {
  fail "SIDE must be view or netlist"
}

# Constraints
# The view has no inside, so its copy leaves out each line that names one of
# INTERNAL_NAMES. A clock generated inside the level is not in the view
# either: its arcs hang on the master's port. Port budgets on such a clock
# are moved onto the master, with the source latency that the timer adds to
# them in the netlist written in, and with its division as a multicycle.
set sdc [require $handoff/$design.func.$corner.sdc]
if {$side eq "view"} {
  set source [open $sdc]
  set lines [split [read $source] \n]
  close $source

  set masters {}
  set generated {}
  foreach line $lines {
    if {[regexp {^\s*create_clock\s+-name\s+(\S+)\s.*\[get_ports\s+(\S+)\]\s*$} $line -> name port]} {
      dict set masters $port $name
    } elseif {[regexp {^\s*create_generated_clock\s+-name\s+(\S+)\s+-source\s+\[get_ports\s+(\S+)\]\s+-divide_by\s+(\d+)\s} $line -> name port ratio]} {
      dict set generated $name [dict create port $port ratio $ratio]
    } elseif {[regexp {^# (\S+) leaves its source ([-\d.]+) ps late and ([-\d.]+) ps early$} $line -> name late early]} {
      dict set latencies $name [dict create max $late min $early]
    }
  }
  dict for {name clock} $generated {
    if {![dict exists $masters [dict get $clock port]] || ![info exists latencies] || ![dict exists $latencies $name]} {
      fail "$design.func.$corner.sdc gives no master or source latency for $name"
    }
  }

  set kept {}
  set dropped 0
  set moved 0
  foreach line $lines {
    if {[regexp {^(\s*set_(input|output)_delay)\s+-clock\s+(\S+)\s+-(max|min)\s+(\S+)\s+(.+)$} $line \
        -> command direction name side delay objects] && [dict exists $generated $name]} {
      # In the netlist the port's launch or capture and the register's clock
      # share the path up to the clock's source, and the timer takes the
      # spread of that path back. The view's arcs hold that path at its
      # other extreme, so the source latency added is the one that cancels
      # it: early at -max on inputs, late at -min, and the other way round on
      # outputs.
      set clock [dict get $generated $name]
      set late [dict get $latencies $name max]
      set early [dict get $latencies $name min]
      if {$direction eq "input"} {
        set delay [expr {$delay + ($side eq "max" ? $early : $late)}]
        set path "-from $objects"
      } else {
        set delay [expr {$delay - ($side eq "max" ? $late : $early)}]
        set path "-to $objects"
      }
      lappend kept [format "%s -clock %s -%s %.3f %s" $command [dict get $masters [dict get $clock port]] $side $delay $objects]
      lappend kept "set_multicycle_path [dict get $clock ratio] -setup $path"
      lappend kept "set_multicycle_path [expr {[dict get $clock ratio] - 1}] -hold $path"
      incr moved
      continue
    }
    set internal 0
    foreach pattern [regexp -all -inline {\S+} $::env(INTERNAL_NAMES)] {
      if {[regexp -- $pattern $line]} {
        set internal 1
      }
    }
    if {$internal} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  set sdc $work/$design.view.$corner.sdc
  set copy [open $sdc w]
  puts $copy [join $kept \n]
  close $copy
  puts "$dropped lines of the constraints left out, $moved budgets moved onto a master clock"
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Worst slack at each port with a budget
# A clock port lies on every register's path, so its slack in the netlist is
# that of the level's inside, which the view leaves out by design.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property -quiet $source direction] eq "input"} {
      lappend clock_ports [get_full_name $source]
    }
  }
}
# A port that the netlist leaves unconnected (drain tag bits 9 to 13, for
# example) has no path, though the timer still reads its budget as a slack.
set slacks {}
set unconnected 0
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set net [get_nets -quiet [get_full_name $port]]
  if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} {
    incr unconnected
    continue
  }
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  if {$setup ne "INF" || $hold ne "INF"} {
    dict set slacks [get_full_name $port] [list $setup $hold]
  }
}
if {![dict size $slacks]} {
  fail "no port has a budget"
}

if {$side eq "netlist"} {
  set out [open $::env(OUT) w]
  dict for {name pair} $slacks {
    puts $out "$name $pair"
  }
  close $out
  puts "PASS $design $corner $side: [dict size $slacks] ports with a budget, $unconnected unconnected"
  exit 0
}

# The view against the netlist
# Ports left without a budget must match NOT_COMPARED. A view that reads more
# slack than the netlist would hide a miss at the chip, so no port may read
# more than TOLERANCE ps over the netlist. Less slack only costs margin, and
# is counted.
set reference [open [require $::env(REFERENCE)]]
set table [open $::env(OUT) w]
puts $table "# port check view netlist difference (ps)"
set compared 0
set skipped 0
set optimistic 0
set pessimistic 0
set lowest {0.0 ""}
set highest {0.0 ""}
foreach line [split [read $reference] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name setup hold
  if {![dict exists $slacks $name]} {
    set expected 0
    foreach pattern $::env(NOT_COMPARED) {
      if {[string match $pattern $name]} {
        set expected 1
      }
    }
    if {!$expected} {
      fail "$name has a budget in the netlist and none in the view"
    }
    incr skipped
    continue
  }
  foreach check {setup hold} netlist [list $setup $hold] view [dict get $slacks $name] {
    if {$netlist eq "INF" || $view eq "INF"} {
      if {$netlist ne $view} {
        fail "$name: $check slack $view ps in the view, $netlist ps in the netlist"
      }
      continue
    }
    set difference [expr {$view - $netlist}]
    puts $table [format "%s %s %.2f %.2f %+.2f" $name $check $view $netlist $difference]
    if {$difference < [lindex $lowest 0]} {
      set lowest [list $difference "$name $check"]
    }
    if {$difference > [lindex $highest 0]} {
      set highest [list $difference "$name $check"]
    }
    if {$difference > $::env(TOLERANCE)} {
      incr optimistic
    } elseif {$difference < -$::env(TOLERANCE)} {
      incr pessimistic
    }
    incr compared
  }
  dict unset slacks $name
}
close $reference
close $table
if {[dict size $slacks]} {
  fail "[dict size $slacks] ports have a budget in the view and none in the netlist, such as [lindex [dict keys $slacks] 0]"
}
set summary [format "%d port slacks compared, %d ports not compared; the view reads from %+.1f ps (%s) to %+.1f ps (%s) against the netlist, %d more than %.1f ps under it" \
  $compared $skipped {*}$lowest {*}$highest $pessimistic $::env(TOLERANCE)]
if {$optimistic} {
  fail "$optimistic read more than $::env(TOLERANCE) ps over the netlist; $summary"
}
puts "PASS $design $corner view: $summary"
