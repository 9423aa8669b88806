# Via resistance for extraction
# The technology LEF gives the cuts no resistance, so extraction left every
# via out: setup read up to 24 ps better and hold up to 17 ps better than at
# sign-off, which extracts with the kit's values (run 12). The kit's values
# are taken from its wire settings, in kilohms.
proc set_via_resistances {} {
  set source [open $::env(PLATFORM_DIR)/setRC.tcl]
  set found 0
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
      incr found
    }
  }
  close $source
  if {$found == 0} {
    error "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
  }
}
