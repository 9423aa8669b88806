# Hand-off SDC of one level, mode and corner, with every port budget as a number
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# Constraints behind the tree
# The budgets ask for the registers' clock arrival while the file is read, so
# the parasitics are in place before it and read again after it, once the
# port loads are set.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Clock arrival at each reference register
# The timer adds the reference pin's late arrival to a -max delay and its
# early arrival to a -min delay, at the corner loaded. A plain number on a
# generated clock gets that clock's source latency from the timer, and the
# common clock credit along it, so the number holds only the arrival beyond
# the source.
set source [open $::env(SDC_FILE)]
set lines [split [string trimright [read $source] \n] \n]
close $source

set arrivals {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    set words [set ::$name]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
      error "$name is '$words', not a clock with a reference pin: is the clock propagated?"
    }
    set pin [lindex $words 3]
    set arrival [dict create clock $clock pin [get_full_name $pin] \
      max [get_property $pin arrival_max_rise] min [get_property $pin arrival_min_rise] \
      source_max 0.0 source_min 0.0]
    set clock_object [lindex [get_clocks $clock] 0]
    if {[$clock_object is_generated]} {
      set root [lindex [$clock_object sources] 0]
      dict set arrival source_max [get_property $root arrival_max_rise]
      dict set arrival source_min [get_property $root arrival_min_rise]
    }
    dict set arrivals $name $arrival
  }
}
if {![dict size $arrivals]} {
  error "$::env(SDC_FILE) sets no budget against the mean clock arrival"
}

# Hand-off copy
set corner_names {slow SS typical TT fast FF}
set corner [dict get $corner_names $::env(CORNER)]
set relative $::env(SDC_FILE)
if {![regexp {^# (.+) \((ps, fF)\)$} [lindex $lines 0] -> title units]} {
  error "$relative: the first line is not the title with its units"
}
set output [list \
  "# $title at $corner ($units)" \
  "# Written by flow/handoff/sdc.tcl from $relative and the routed layout." \
  "# Each port budget holds the arrival of its clock at the register nearest" \
  "# the registers' mean at this corner, less the clock's source latency, which" \
  "# the timer adds itself. The budgets on clk count from the edge at the clk pin."]

foreach line [lrange $lines 1 end] {
  if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
    set source [open $sourced]
    set defines [regexp {proc\s+at_mean_arrival\s} [read $source]]
    close $source
    if {!$defines} {
      error "$relative: can't carry '$line' into a file that stands alone"
    }
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line -> name]} {
    set arrival [dict get $arrivals $name]
    lappend output [format "# %s reaches %s %.3f ps late and %.3f ps early" \
      [dict get $arrival clock] [dict get $arrival pin] [dict get $arrival max] [dict get $arrival min]]
    if {[dict get $arrival source_max] != 0.0} {
      lappend output [format "# %s leaves its source %.3f ps late and %.3f ps early" \
        [dict get $arrival clock] [dict get $arrival source_max] [dict get $arrival source_min]]
    }
    continue
  }
  if {[regexp {^(\s*set_(input|output)_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+)$} $line \
      -> command direction name side budget objects]} {
    if {![dict exists $arrivals $name] || ![string is double -strict $budget]} {
      error "$relative: can't resolve '$line'"
    }
    set arrival [dict get $arrivals $name]
    set beyond_source [expr {[dict get $arrival $side] - [dict get $arrival source_$side]}]
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set delay [expr {$budget + $sign * $beyond_source}]
    lappend output [format "%s -clock %s -%s %.3f %s" $command [dict get $arrival clock] $side $delay $objects]
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/} $line]} {
    error "$relative: can't resolve '$line'"
  }
  foreach name [dict keys $arrivals] {
    if {[string first "\$$name" $line] >= 0} {
      error "$relative: can't resolve '$line'"
    }
  }
  lappend output $line
}

set sdc [open $::env(OUT_SDC) w]
puts $sdc [join $output \n]
close $sdc

# Port slacks as these constraints give them, for the read-back to compare
set figures [open $::env(OUT_FIGURES) w]
puts $figures "# port setup hold (ps)"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $figures "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $figures
puts "Hand-off SDC written: $::env(OUT_SDC)"
