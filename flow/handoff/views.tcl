# Timing view of a routed level at one corner, for the chip
set corner $::env(CORNER)

# One corner a session, or the fast view takes the slow corner's clock-to-output
define_corners $corner
foreach file $::env(LIB_FILES) {
  read_liberty -corner $corner $file
}
read_db $::env(ODB)

# The chip drives the ports with its own cells, and a driving cell on the
# clock port would be counted into every arc, so the view is timed from a
# run-time copy of the hand-off constraints without the driving cells.
set source [open $::env(SDC_FILE)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
set copy_file $::env(WORK_DIR)/[file tail $::env(SDC_FILE)]
set copy [open $copy_file w]
puts $copy [join $lines \n]
close $copy

read_sdc $copy_file
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Generated clock sources
# The timer that writes the views gave the register clock select's output a rising slew of 25.5 ps
# at SS where the sign-off timer gives 32.5 ps, so every register clock arc
# of the view came out 1.6 ps early and the view read hold on cfg_rst_n high.
# The sign-off timer's slews, measured by flow/handoff/clock_slews.tcl, are
# assigned here. A divided clock's source follows its divider, not the clk
# slew that the view is characterised over, so a fixed slew serves.
if {[info exists ::env(CLOCK_SLEWS)] && $::env(CLOCK_SLEWS) ne ""} {
  set source [open $::env(CLOCK_SLEWS)]
  set assigned 0
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 5} {
      error "$::env(CLOCK_SLEWS): can't read '$line'"
    }
    lassign $line name rise_min rise_max fall_min fall_max
    set pin [get_pins $name]
    set_assigned_transition -rise -min $rise_min $pin
    set_assigned_transition -rise -max $rise_max $pin
    set_assigned_transition -fall -min $fall_min $pin
    set_assigned_transition -fall -max $fall_max $pin
    incr assigned
  }
  close $source
  if {!$assigned} {
    error "$::env(CLOCK_SLEWS) gives no slew"
  }
}
write_timing_model -scene $corner -library_name $::env(DESIGN)_$corner $::env(OUT)

# Say where the view came from
set view [open $::env(OUT)]
set text [read $view]
close $view
set corner_name [dict get {slow SS typical TT fast FF} $corner]
set note "$::env(DESIGN) at $corner_name, written by flow/handoff/views.tcl from the routed layout and [file tail $::env(SDC_FILE)]"
if {![regsub {comment : "[^"]*";} $text "comment : \"$note\";" text]} {
  error "$::env(OUT) has no comment attribute"
}
set view [open $::env(OUT) w]
puts -nonewline $view $text
close $view
