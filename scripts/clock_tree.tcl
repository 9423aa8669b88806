# Clock insertion delay and skew of a routed level at one corner
if {[info exists ::env(PARTITION)]} {
  # The top with each partition read as its own netlist and parasitics, so
  # that the tree is measured to the partitions' flops as they are built
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
} else {
  foreach lef [concat $::env(TECH_LEF) $::env(LEF_FILES)] {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_def $::env(DEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set partitions {}
if {[info exists ::env(PARTITION)]} {
  set partitions [get_cells -filter "ref_name == $::env(PARTITION)" *]
  if {[llength $partitions] == 0} {
    error "no instance of $::env(PARTITION)"
  }
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
  }
}

# The tree is measured without the derates for on-chip variation, which
# belong to the timing checks. Arrivals count from the ideal edge at the clock
# port, so they include the SDC's driving cell there.
unset_timing_derate

# Sinks by clock: register clock pins, the clock pins of memories, those of
# clock gates, and those of dividers (the instances that CLOCK_SOURCES names)
set dividers {}
if {[info exists ::env(CLOCK_SOURCES)]} {
  set dividers $::env(CLOCK_SOURCES)
}
proc is_divider {cell} {
  set name [get_full_name $cell]
  foreach pattern $::dividers {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set sinks {}
foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    set kind memories
  } elseif {[is_divider $cell]} {
    set kind dividers
  } elseif {[get_property $pin is_register_clock]} {
    set kind registers
  } else {
    set kind gates
  }
  # A spare clock gate's CLK stays tied low until a fix uses the gate
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0 && [regexp {(^|/)spare_[^/]*$} [get_full_name $cell]]} {
    continue
  }
  if {[llength $clocks] == 0} {
    error "[get_full_name $pin] has no clock"
  }
  foreach clock $clocks {
    dict lappend sinks [get_full_name $clock] $kind $pin
  }
}

# Spread of each kind, from the earliest to the latest arrival
proc spread {pins} {
  set earliest {}
  set latest {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early [get_full_name $pin]]
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $pin]]
    }
  }
  list {*}$earliest {*}$latest
}

set failures 0
set skew_limit $::env(SKEW_LIMIT)
foreach {clock limit} $::env(INSERTION_LIMITS) {
  if {![dict exists $sinks $clock]} {
    puts "$::env(CORNER) $clock: no sinks"
    incr failures
    continue
  }
  foreach kind {registers memories gates dividers} {
    set pins {}
    foreach {found pin} [dict get $sinks $clock] {
      if {$found eq $kind} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    lassign [spread $pins] early early_pin late late_pin
    set skew [expr {$late - $early}]
    set verdict PASS
    if {$late > $limit} {
      set verdict FAIL
    }
    # Skew is held among registers only, since a clock gate sits one stage up
    # its own branch and always arrives early, and memories and dividers are
    # tapped early on purpose.
    if {$kind eq "registers" && $skew > $skew_limit} {
      set verdict FAIL
    }
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "%s %s %s: %d pins, insertion %.1f to %.1f ps (at most %s), spread %.1f ps%s: %s" \
      $::env(CORNER) $clock $kind [llength $pins] $early $late $limit $skew \
      [expr {$kind eq "registers" ? " (at most $skew_limit)" : ""}] $verdict]
    puts "  earliest $early_pin, latest $late_pin"
  }

  # Share of the insertion inside each partition, from its clock pin to its
  # registers. The reader puts the pin's arrival at the first cell behind it,
  # so the partition's wire from pin to that cell counts as outside.
  if {[llength $partitions] == 0} {
    continue
  }
  set inside {}
  foreach partition $partitions {
    set name [get_full_name $partition]
    set entry {}
    foreach pin [get_pins $name/*] {
      if {$clock in [lmap each [get_property $pin clocks] { get_full_name $each }]} {
        set entry $pin
      }
    }
    if {$entry eq ""} {
      continue
    }
    set pins {}
    foreach {found pin} [dict get $sinks $clock] {
      if {$found eq "registers" && [string first $name/ [get_full_name $pin]] == 0} {
        lappend pins $pin
      }
    }
    lassign [spread $pins] early early_pin late late_pin
    lappend inside [list [expr {$late - [get_property $entry arrival_max_rise]}] $late_pin \
      [expr {$early - [get_property $entry arrival_min_rise]}]]
  }
  if {[llength $inside] == 0} {
    continue
  }
  set inside [lsort -real -index 0 $inside]
  lassign [lindex $inside end] worst worst_pin
  set least [tcl::mathfunc::min {*}[lmap each $inside { lindex $each 2 }]]
  set verdict [expr {$worst > $::env(PARTITION_LIMIT) ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s %s inside %s: %d instances, %.1f to %.1f ps (at most %s): %s" \
    $::env(CORNER) $clock $::env(PARTITION) [llength $inside] $least $worst $::env(PARTITION_LIMIT) $verdict]
  puts "  latest $worst_pin"
}

if {$failures != 0} {
  error "$failures clock limits missed at $::env(CORNER)"
}
