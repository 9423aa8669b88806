# Gate-level simulation of a routed level with the kit's cell models

KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
KIT_CELL_MODELS := $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) $(KIT_MODELS)/empty.v

# $(call scan_shift_sim,DIR,NETLISTS,PLUSARGS[,TOP_LEVEL])
# The kit models RVT alone, so the LVT and SLVT cells get run-time copies
# under their own names. poppy exits 1 on the bench's $error, and the pass
# line must be there as well.
# NETLISTS are the level's netlist first, then those of its macros and their
# models; TOP_LEVEL 1 has the bench drive psc_top rather than psc_tile.
define scan_shift_sim
$(1)/shift.pass: $(2) $(3) scripts/scan_shift_tb.sv rtl/psc_pkg.sv tools/sim.mk
	@echo "$(firstword $(2)): scan shift"
	@rm -rf $(1)/cells $(1)/shift.pass
	@mkdir -p $(1)/cells

	@for vt in R L SL; do \
	  for model in $(KIT_CELL_MODELS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$$${vt}/g" $$$$model > $(1)/cells/$$$${vt}_$$$$(basename $$$$model); \
	  done; \
	done

	@{ echo rtl/psc_pkg.sv; printf '%s\n' $(2); ls $(1)/cells/*.v; echo scripts/scan_shift_tb.sv; cat $(3); } > $(1)/files.f
	@/usr/bin/time -f '%e s, %M KB' -o $(1)/shift.time \
	  $(SIM) sim -f $(1)/files.f --top scan_shift_tb $(if $(4),-G TOP_LEVEL=$(4)) -nospecify --timescale 1ns/1ps \
	  > $(1)/shift.log 2>&1 \
	  || { tail -15 $(1)/shift.log; exit 1; }
	@grep -q '^SCAN SHIFT PASS' $(1)/shift.log || { tail -15 $(1)/shift.log; exit 1; }
	@grep '^chain\|^SCAN SHIFT' $(1)/shift.log
	@touch $$@
endef
