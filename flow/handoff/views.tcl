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
