# Metal-only change on the signed-off layout, made with its spare cells
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 6_0_base 1

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set edits_file $::env(ECO_EDITS)
set checkpoint $::env(ECO_CHECKPOINT)

# Edit list
# One edit a line, words separated by blanks, '#' to the end of a line is a
# comment:
#   use INSTANCE CELL          claim a spare, which must be of CELL
#   net NAME                   create a net
#   disconnect INSTANCE PIN
#   connect INSTANCE PIN NET
#   reroute NET                route a net again that no edit touches
proc edit_error {line text} {
  error "$::edits_file:$line: $text"
}

proc find_pin {line name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    edit_error $line "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    edit_error $line "$name ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# The spares' tie nets are dont_touch as well. A claimed spare's pin may
# leave or join one, and the net is held again afterwards.
proc change_pin {line iterm net} {
  set held [expr {$net ne "NULL" && [$net isDoNotTouch]}]
  if {$held && [$iterm getInst] ni $::spares} {
    edit_error $line "[$net getName] is dont_touch, and [[$iterm getInst] getName] is no claimed spare"
  }
  if {$held} {
    $net setDoNotTouch 0
  }
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect $net
  } else {
    $iterm disconnect
  }
  if {$held} {
    $net setDoNotTouch 1
  }
}

set edits {}
set source [open $edits_file]
set line 0
foreach text [split [read $source] \n] {
  incr line
  set words [regexp -all -inline {\S+} [regsub {#.*$} $text ""]]
  if {[llength $words] > 0} {
    lappend edits [list $line {*}$words]
  }
}
close $source
if {[llength $edits] == 0} {
  error "$edits_file holds no edit"
}

# Timing before
# The base's own extraction is read, so that the figures before and after
# come from the same extractor.
read_spef $::env(ECO_BASE_SPEF)
recount_port_budgets
set report $::env(REPORTS_DIR)/eco_timing.rpt
file delete $report
proc report_touched {label} {
  tee -file $::report -append [list puts "== $label"]
  tee -file $::report -append {report_worst_slack -max}
  tee -file $::report -append {report_worst_slack -min}
  foreach pin $::endpoints {
    tee -file $::report -append [list report_checks -path_delay min -through $pin -digits 1]
    tee -file $::report -append [list report_checks -path_delay max -through $pin -digits 1]
  }
}

# Base pins that the edits move, timed before and after
set endpoints {}
foreach edit $edits {
  lassign $edit line command name pin
  if {$command eq "connect" && ![string match spare_* $name]} {
    lappend endpoints "$name/$pin"
  }
}
report_touched "base"

# Edits
global_route -start_incremental
set spares {}
set touched {}
set pins {}
foreach edit $edits {
  set line [lindex $edit 0]
  set words [lrange $edit 1 end]
  switch -- [lindex $words 0] {
    use {
      if {[llength $words] != 3} {
        edit_error $line "use takes an instance and its cell"
      }
      lassign $words - name cell
      if {![string match spare_* $name]} {
        edit_error $line "$name is not a spare cell"
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        edit_error $line "no spare $name"
      }
      if {[[$inst getMaster] getName] ne $cell} {
        edit_error $line "$name is a [[$inst getMaster] getName], not a $cell"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          edit_error $line "$name is in use: [[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
        }
      }
      # Spares are placed dont_touch, which bars their pins from new nets
      $inst setDoNotTouch 0
      lappend spares $inst
    }
    net {
      if {[llength $words] != 2} {
        edit_error $line "net takes a name"
      }
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} {
        edit_error $line "net $name exists"
      }
      odb::dbNet_create $block $name
    }
    disconnect {
      if {[llength $words] != 3} {
        edit_error $line "disconnect takes an instance and a pin"
      }
      set iterm [find_pin $line {*}[lrange $words 1 2]]
      if {[[$iterm getInst] isDoNotTouch]} {
        edit_error $line "[[$iterm getInst] getName] is dont_touch: claim it with use first"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        edit_error $line "[join [lrange $words 1 2] /] is on no net"
      }
      if {[$net getSigType] ni {SIGNAL CLOCK}} {
        edit_error $line "[join [lrange $words 1 2] /] is a supply pin"
      }
      lappend touched [$net getName]
      lappend pins $iterm
      change_pin $line $iterm $net
    }
    connect {
      if {[llength $words] != 4} {
        edit_error $line "connect takes an instance, a pin and a net"
      }
      set iterm [find_pin $line {*}[lrange $words 1 2]]
      set net [$block findNet [lindex $words 3]]
      if {$net eq "NULL"} {
        edit_error $line "no net [lindex $words 3]"
      }
      if {[$iterm getNet] ne "NULL"} {
        edit_error $line "[join [lrange $words 1 2] /] is still on [[$iterm getNet] getName]: disconnect it first"
      }
      if {[[$iterm getInst] isDoNotTouch]} {
        edit_error $line "[[$iterm getInst] getName] is dont_touch: claim it with use first"
      }
      lappend touched [$net getName]
      lappend pins $iterm
      change_pin $line $iterm $net
    }
    reroute {
      if {[llength $words] != 2} {
        edit_error $line "reroute takes a net"
      }
      if {[$block findNet [lindex $words 1]] eq "NULL"} {
        edit_error $line "no net [lindex $words 1]"
      }
      lappend touched [lindex $words 1]
    }
    default {
      edit_error $line "unknown edit '[lindex $words 0]'"
    }
  }
}

# Every edited input must end on a net with exactly one driver
foreach iterm $pins {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    if {[$iterm isInputSignal]} {
      error "$name is left open"
    }
    continue
  }
  set drivers [llength [lsearch -all -inline -exact [lmap other [$net getITerms] { $other isOutputSignal }] 1]]
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "[$net getName], on $name, has $drivers drivers"
  }
}

foreach inst $spares {
  $inst setDoNotTouch 1
}
set touched [lsort -unique $touched]
puts "Edits: [llength $edits] on [llength $touched] nets, [llength $spares] spares used"

# Routing
# The touched nets lose their wires and are routed again from new guides.
# Every other wire stays where it is. Where the router stops on a pin without
# an access point (DRT-1231) on a net that no edit touched, that net needs a
# reroute line as well.
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
check_routed_wiring
check_routed_rules $::env(REPORTS_DIR)/eco_drc.rpt
set listed [open $::env(REPORTS_DIR)/eco_nets.txt w]
puts $listed [join $touched \n]
close $listed

# Timing after
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS_DIR)/eco.spef
read_spef $::env(RESULTS_DIR)/eco.spef
recount_port_budgets
report_touched "after the change"
save_checkpoint $checkpoint
