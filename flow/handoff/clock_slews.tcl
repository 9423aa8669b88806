# Slews of each generated clock at its source pin, as the sign-off timer gives them
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
# Driving cells left out, as for the views
set source [open $::env(SDC_FILE)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
set copy_file $::env(OUT).sdc
set copy [open $copy_file w]
puts $copy [join $lines \n]
close $copy
read_sdc $copy_file
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set out [open $::env(OUT) w]
puts $out "# source pin, rise min max, fall min max (ps)"
set found 0
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    continue
  }
  foreach pin [$clock sources] {
    set name [get_full_name $pin]
    set slews {}
    foreach property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {
      set value [get_property $pin $property]
      if {![string is double -strict $value] || $value <= 0} {
        error "$name has no $property: '$value'"
      }
      lappend slews [format %.3f $value]
    }
    lassign $slews rise_min rise_max fall_min fall_max
    puts $out "$name $rise_min $rise_max $fall_min $fall_max"
    incr found
  }
}
close $out
if {!$found} {
  error "$::env(SDC_FILE) generates no clock"
}
puts "slews of $found generated clock sources written to $::env(OUT)"
