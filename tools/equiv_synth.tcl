# Synthesis of a level as tools/synth.tcl runs it, with gatesyn's inner stages
# for eqcheck: gatesyn tools/equiv_synth.tcl STAGES_DIR TOP OUT_DIR SDC THREADS RTL_FILES..
set stages_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

# We wrap synthesize rather than copy the script, so that the stages come from
# exactly the settings of the flow's own synthesis.
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::stages_dir
}

source [file join [file dirname [info script]] synth.tcl]
