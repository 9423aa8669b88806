# Parasitics of a routed DEF in OpenROAD, as sign-off extracts them
# Reads RCX_DEF and writes RCX_SPEF. The cuts take the kit's resistances, as
# in the flow's own sessions.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(RCX_DEF)
source $::env(SCRIPTS_DIR)/via_resistances.tcl
set_via_resistances
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "cut [$layer getName]: [$layer getResistance] ohm"
  }
}
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RCX_SPEF)
