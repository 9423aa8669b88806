# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS RTL_FILES..
lassign $argv top out_dir sdc threads
set rtl_files [lrange $argv 4 end]

set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
file mkdir $out_dir
set_thread_count $threads

# Libraries at SS, RVT first
foreach vt {RVT LVT SLVT} {
  read_liberty [file join $lib_dir asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
  read_liberty [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
  read_liberty [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [file join $lib_dir asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [file join $lib_dir asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}

# Macro views last, since the first library sets the time unit
if {[info exists ::env(MACRO_LIBS)]} {
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

# Cells kept out
# Flops are mapped to DFFHQN, whose scan twin SDFH the layout swaps in after
# the floorplan, so the Q-output DFFHQx4 and the scan flops themselves stay
# out. Sequential cells stay RVT. The weakest sizes are barred for pin access.
set_dont_use {
  DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
  *x1p*_ASAP7* *xp*_ASAP7*
}
foreach vt {L SL} {
  set_dont_use [list DFF*_ASAP7_75t_$vt SDF*_ASAP7_75t_$vt ICG*_ASAP7_75t_$vt]
}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}
set_port_buffer BUFx2_ASAP7_75t_R

# Registers
# Every register of the RTL stays under its own name and stores its own value,
# so that the sign-off's RTL check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium

# Reports
report_results > [file join $out_dir results.rpt]
report_cell_usage > [file join $out_dir cells.rpt]
report_design_area > [file join $out_dir area.rpt]
report_checks -path_count 10 > [file join $out_dir paths.rpt]
write_register_record [file join $out_dir registers.tsv]

write_netlist [file join $out_dir $top.v]
