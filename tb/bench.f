+incdir+build/bench/tb
rtl/psc_pkg.sv
rtl/psc_bank_ctl.sv
rtl/psc_bank_issue.sv
rtl/psc_clear_engine.sv
rtl/psc_clock_divider.sv
rtl/psc_clock_gate.sv
rtl/psc_clock_mux.sv
rtl/psc_counters.sv
rtl/psc_regs.sv
rtl/psc_result_path.sv
rtl/psc_result_port.sv
rtl/psc_spine.sv
rtl/psc_spine_credit.sv
rtl/psc_spine_node.sv
rtl/psc_spine_slot.sv
rtl/psc_sram_2p.sv
rtl/psc_tile.sv
rtl/psc_tile_bank.sv
rtl/psc_tile_node.sv
rtl/psc_tile_slot.sv
rtl/psc_top.sv
build/bench/tb/fakeregfile_128x64.sv
build/bench/tb/cells/AO22x2_ASAP7_75t_R.sv
build/bench/tb/cells/ICGx1_ASAP7_75t_R.sv
build/bench/tb/cells/INVx1_ASAP7_75t_R.sv
build/bench/model/psc_model.sv
build/bench/tb/psc_tb_pkg.sv
build/bench/tb/psc_tb.sv
