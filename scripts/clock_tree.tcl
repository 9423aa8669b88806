# Clock insertion delay and skew of a routed level at one corner
foreach lef [concat $::env(TECH_LEF) $::env(LEF_FILES)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The tree is measured without the derates for on-chip variation, which
# belong to the timing checks. Arrivals count from the ideal edge at the clock
# port, so they include the SDC's driving cell there.
unset_timing_derate

# Sinks by clock: register clock pins, and the clock pins of clock gates
set sinks {}
foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
  set kind [expr {[get_property $pin is_register_clock] ? "registers" : "gates"}]
  set clocks [get_property $pin clocks]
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
  foreach kind {registers gates} {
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
    # its own branch and always arrives early.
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
}

if {$failures != 0} {
  error "$failures clock limits missed at $::env(CORNER)"
}
