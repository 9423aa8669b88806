# Vt mix of a layout against the leakage budget's limits
# Reads DEF, SLVT_MAX and RVT_MIN (percent of cells), and MACRO_LEFS where
# the layout holds macros, from the environment.
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF)]
if {[info exists ::env(MACRO_LEFS)]} {
  lappend lefs {*}$::env(MACRO_LEFS)
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(DEF)

# Taps, fill and decap are no logic, and macros count at their own level
set count {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    error "[$master getName] has no Vt in its name"
  }
  dict incr count $vt
}

set cells [tcl::mathop::+ {*}[dict values $count]]
set rvt [expr {100.0 * [dict get $count R] / $cells}]
set lvt [expr {100.0 * [dict get $count L] / $cells}]
set slvt [expr {100.0 * [dict get $count SL] / $cells}]
set verdict [expr {$slvt <= $::env(SLVT_MAX) && $rvt >= $::env(RVT_MIN) ? "PASS" : "FAIL"}]
puts [format "%s: %d cells, RVT %.1f%% (at least %s%%), LVT %.1f%%, SLVT %.1f%% (at most %s%%): %s" \
  [file tail $::env(DEF)] $cells $rvt $::env(RVT_MIN) $lvt $slvt $::env(SLVT_MAX) $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
