# psc_tile, one stage a target

TILE := psc_tile
TILE_DIR := $(BUILD_DIR)/$(TILE)
TILE_RESULTS := $(TILE_DIR)/results
TILE_REPORTS := $(TILE_DIR)/reports
TILE_LOGS := $(TILE_DIR)/logs
TILE_STAMPS := $(TILE_DIR)/stamps

TILE_RTL := rtl/psc_pkg.sv rtl/psc_clock_gate.sv $(sort $(wildcard rtl/psc_tile*.sv))
TILE_SDC := constraints/$(TILE).func.sdc
TILE_SETTINGS := flow/tile/settings.tcl

# Stage scripts share the loader, the level's settings and the kit
TILE_COMMON := $(SCRIPTS_DIR)/common.tcl $(SCRIPTS_DIR)/via_resistances.tcl tools/layout_hooks.tcl $(TILE_SETTINGS) $(TILE_SDC) $(KIT_STAMP) tools/tools.mk

tile_env := DESIGN_NAME=$(TILE) LEVEL_SETTINGS=$(CURDIR)/$(TILE_SETTINGS) \
  SDC_FILE=$(CURDIR)/$(TILE_SDC) \
  RESULTS_DIR=$(CURDIR)/$(TILE_RESULTS) REPORTS_DIR=$(CURDIR)/$(TILE_REPORTS)

# $(call tile_stage,STAGE,SCRIPT,INPUT,OUTPUT)
# The stage runs its script on the checkpoint of the stage before and writes
# its own, with the run time beside the log.
define tile_stage
$(eval $(call content_stamp,$(TILE_STAMPS)/$(1),$(3) $(SCRIPTS_DIR)/$(2) $(TILE_COMMON),$(TOOL_VERSIONS)))
$(4): $(TILE_STAMPS)/$(1)
	@mkdir -p $(TILE_RESULTS) $(TILE_REPORTS) $(TILE_LOGS)
	@echo "$(TILE): $(1)"
	@$(tile_env) /usr/bin/time -f '%e s, %M KB' -o $(TILE_LOGS)/$(1).time \
	  $(PNR) $(SCRIPTS_DIR)/$(2) > $(TILE_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(TILE_LOGS)/$(1).log; exit 1; }
.PHONY: $(TILE)-$(1)
$(TILE)-$(1): $(4)
endef

# Synthesis
$(eval $(call content_stamp,$(TILE_STAMPS)/1_synth,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl $(KIT_STAMP),$(TOOL_VERSIONS)))
$(TILE_RESULTS)/1_synth.v: $(TILE_STAMPS)/1_synth
	@mkdir -p $(TILE_RESULTS) $(TILE_REPORTS)/synth $(TILE_LOGS)
	@echo "$(TILE): 1_synth"
	@/usr/bin/time -f '%e s, %M KB' -o $(TILE_LOGS)/1_synth.time \
	  $(SYNTH) $(TILE) $(TILE_REPORTS)/synth $(TILE_SDC) $(NUM_CORES) $(TILE_RTL) > $(TILE_LOGS)/1_synth.log 2>&1 \
	  || { tail -20 $(TILE_LOGS)/1_synth.log; exit 1; }
	@cp $(TILE_REPORTS)/synth/$(TILE).v $@

# Layout
$(eval $(call tile_stage,2_1_floorplan,floorplan.tcl,$(TILE_RESULTS)/1_synth.v,$(TILE_RESULTS)/2_1_floorplan.odb))
$(eval $(call tile_stage,2_2_pdn,pdn.tcl,$(TILE_RESULTS)/2_1_floorplan.odb,$(TILE_RESULTS)/2_2_pdn.odb))
$(eval $(call tile_stage,2_3_scan_swap,scan_swap.tcl,$(TILE_RESULTS)/2_2_pdn.odb,$(TILE_RESULTS)/2_3_scan_swap.odb))
$(eval $(call tile_stage,3_1_global_place,global_place.tcl,$(TILE_RESULTS)/2_3_scan_swap.odb $(SCRIPTS_DIR)/spares.tcl,$(TILE_RESULTS)/3_1_global_place.odb))
$(eval $(call tile_stage,3_2_scan_stitch,scan_stitch.tcl,$(TILE_RESULTS)/3_1_global_place.odb,$(TILE_RESULTS)/3_2_scan_stitch.odb))
$(eval $(call tile_stage,3_3_place,detail_place.tcl,$(TILE_RESULTS)/3_2_scan_stitch.odb,$(TILE_RESULTS)/3_3_place.odb))
$(eval $(call tile_stage,4_1_cts,cts.tcl,$(TILE_RESULTS)/3_3_place.odb,$(TILE_RESULTS)/4_1_cts.odb))
$(eval $(call tile_stage,4_2_repair,repair.tcl,$(TILE_RESULTS)/4_1_cts.odb,$(TILE_RESULTS)/4_2_repair.odb))
$(eval $(call tile_stage,5_1_global_route,global_route.tcl,$(TILE_RESULTS)/4_2_repair.odb,$(TILE_RESULTS)/5_1_global_route.odb))
$(eval $(call tile_stage,5_2_route,detail_route.tcl,$(TILE_RESULTS)/5_1_global_route.odb,$(TILE_RESULTS)/5_2_route.odb))
$(eval $(call tile_stage,6_finish,finish.tcl,$(TILE_RESULTS)/5_2_route.odb,$(TILE_RESULTS)/6_final.odb))
$(TILE_RESULTS)/6_final.def: $(TILE_RESULTS)/6_final.odb
	@test -f $@

# GDS from the final DEF and the kit's cell layouts
$(eval $(call content_stamp,$(TILE_STAMPS)/6_gds,$(TILE_RESULTS)/6_final.def scripts/gds_merge.py $(KIT_STAMP),))
$(TILE_RESULTS)/6_final.gds: $(TILE_STAMPS)/6_gds
	@echo "$(TILE): gds"
	@$(GDS_MERGE) --def $(TILE_RESULTS)/6_final.def --lef $(TECH_LEF) $(SC_LEF) --gds $(GDS_FILES) \
	  --out $@ > $(TILE_LOGS)/6_gds.log 2>&1 || { tail -20 $(TILE_LOGS)/6_gds.log; exit 1; }

# Timing views of the routed tile, one corner a run
define tile_view
$(eval $(call content_stamp,$(TILE_STAMPS)/view_$(1),$(TILE_RESULTS)/6_final.odb $(SCRIPTS_DIR)/views.tcl $(TILE_COMMON),$(TOOL_VERSIONS)))
$(TILE_RESULTS)/$(TILE).$(1).lib: $(TILE_STAMPS)/view_$(1)
	@echo "$(TILE): view $(1)"
	@$(tile_env) VIEW_CORNER=$(1) VIEW_LIB_FILES="$(2)" \
	  /usr/bin/time -f '%e s, %M KB' -o $(TILE_LOGS)/view_$(1).time \
	  $(PNR) $(SCRIPTS_DIR)/views.tcl > $(TILE_LOGS)/view_$(1).log 2>&1 \
	  || { tail -20 $(TILE_LOGS)/view_$(1).log; exit 1; }
endef
$(eval $(call tile_view,slow,$(SLOW_LIB_FILES)))
$(TILE_RESULTS)/$(TILE).slow.insertion: $(TILE_RESULTS)/$(TILE).slow.lib
	@test -f $@
$(eval $(call tile_view,typical,$(TYPICAL_LIB_FILES)))
$(eval $(call tile_view,fast,$(FAST_LIB_FILES)))

# Abstract from the power grid, so that the top can start its floorplan
$(eval $(call tile_stage,2_4_abstract,abstract.tcl,$(TILE_RESULTS)/2_2_pdn.odb,$(TILE_RESULTS)/$(TILE).early.lef))

# Each stage writes a DEF beside its database
$(TILE_RESULTS)/%.def: $(TILE_RESULTS)/%.odb
	@test -f $@

# Utilization and Vt mix of the placed and the routed tile
TILE_CHECKED := $(TILE_RESULTS)/3_3_place.def $(TILE_RESULTS)/6_final.def

$(TILE_REPORTS)/utilization.txt: $(TILE_CHECKED) scripts/utilization.tcl
	@rm -f $@
	@for def in $(TILE_CHECKED); do \
	  DEF=$$def UTILIZATION_TARGET=$(UTILIZATION_TARGET) $(CHECK_TOOL) scripts/utilization.tcl > $@.log 2>&1 \
	    || { cat $@.log; exit 1; }; \
	  tail -1 $@.log | tee -a $@; \
	done

$(TILE_REPORTS)/vt_mix.txt: $(TILE_CHECKED) scripts/vt_mix.tcl
	@rm -f $@
	@for def in $(TILE_CHECKED); do \
	  DEF=$$def SLVT_MAX=$(SLVT_MAX) RVT_MIN=$(RVT_MIN) $(CHECK_TOOL) scripts/vt_mix.tcl > $@.log 2>&1 \
	    || { cat $@.log; exit 1; }; \
	  tail -1 $@.log | tee -a $@; \
	done

$(TILE_REPORTS)/spares_check.txt: $(TILE_RESULTS)/6_final.def scripts/spares_check.tcl $(TILE_SETTINGS)
	@DEF=$< LEVEL_SETTINGS=$(TILE_SETTINGS) SPARE_SHARE=$(SPARE_SHARE) $(CHECK_TOOL) scripts/spares_check.tcl > $@.log 2>&1 \
	  || { grep -v '^\[' $@.log; exit 1; }
	@grep -v '^\[' $@.log | tail -1 | tee $@

.PHONY: $(TILE)-checks
$(TILE)-checks: $(TILE_REPORTS)/utilization.txt $(TILE_REPORTS)/vt_mix.txt $(TILE_REPORTS)/spares_check.txt

.PHONY: $(TILE)-all $(TILE)-clean $(TILE)-views $(TILE)-synth $(TILE)-floorplan $(TILE)-pdn $(TILE)-abstract-early $(TILE)-place $(TILE)-cts $(TILE)-route $(TILE)-final
$(TILE)-synth: $(TILE_RESULTS)/1_synth.v
$(TILE)-floorplan: $(TILE_RESULTS)/2_1_floorplan.odb
$(TILE)-pdn: $(TILE_RESULTS)/2_2_pdn.odb
$(TILE)-abstract-early: $(TILE_RESULTS)/$(TILE).early.lef
$(TILE)-place: $(TILE_RESULTS)/3_3_place.odb
$(TILE)-cts: $(TILE_RESULTS)/4_2_repair.odb
$(TILE)-route: $(TILE_RESULTS)/5_2_route.odb
$(TILE)-final: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds
$(TILE)-all: $(TILE)-final $(TILE)-views $(TILE)-abstract-early $(TILE)-checks
$(TILE)-views: $(TILE_RESULTS)/$(TILE).lef $(foreach corner,slow typical fast,$(TILE_RESULTS)/$(TILE).$(corner).lib)
$(TILE_RESULTS)/$(TILE).detailed.lef: $(TILE_RESULTS)/6_final.odb
	@test -f $@

# The top's abstract: M1 and M2 blocked whole, M3 and M4 whole but for a band
# along the pin edges. With the shapes on every layer, the sign-off router
# check took 18 to 24 minutes over each tile-wide window of the tile row, on
# two threads, and 2 minutes over the SRAM row above; with these blockages
# it takes half a minute (run 13).
$(TILE_RESULTS)/$(TILE).lef: $(TILE_RESULTS)/$(TILE).detailed.lef scripts/lef_blockages.py
	@python3 scripts/lef_blockages.py $< $@ --solid M1,M2 --banded M3,M4 --band 1.0

$(TILE)-clean:
	rm -rf $(TILE_DIR)

# Equivalence of the routed netlist, scan stitched, with the RTL
TILE_EQUIV := $(TILE_DIR)/equiv
$(TILE_RESULTS)/6_final.v: $(TILE_RESULTS)/6_final.odb
	@test -f $@
$(eval $(call equiv_level,$(TILE),$(TILE_EQUIV),$(TILE_RTL),$(TILE_SDC),$(TILE_RESULTS)/1_synth.v,$(TILE_RESULTS)/6_final.v,clk))

.PHONY: $(TILE)-equiv
$(TILE)-equiv: $(TILE_EQUIV)/equiv.pass

# Scan shift through every chain of the routed tile
TILE_SCAN := $(TILE_DIR)/scan
$(TILE_REPORTS)/scan_chains.txt: $(TILE_RESULTS)/3_2_scan_stitch.odb
	@test -f $@

$(TILE_SCAN)/chains.f: $(TILE_RESULTS)/6_final.def $(TILE_REPORTS)/scan_chains.txt scripts/scan_chains.tcl
	@mkdir -p $(@D)
	@DEF=$< CHAIN_REPORT=$(TILE_REPORTS)/scan_chains.txt OUT=$@ LEF_FILES="$(SC_LEF)" LIB_FILES="$(SLOW_LIB_FILES)" \
	  $(CHECK_TOOL) scripts/scan_chains.tcl > $(TILE_SCAN)/chains.log 2>&1 \
	  || { rm -f $@; tail -5 $(TILE_SCAN)/chains.log; exit 1; }
$(eval $(call scan_shift_sim,$(TILE_SCAN),$(TILE_RESULTS)/6_final.v,$(TILE_SCAN)/chains.f))

.PHONY: $(TILE)-scan-shift
$(TILE)-scan-shift: $(TILE_SCAN)/shift.pass

# Clock insertion and skew of the routed tile at SS and FF
TILE_INSERTION_MAX := 300
TILE_SKEW_MAX := 60
$(TILE_RESULTS)/6_final.spef: $(TILE_RESULTS)/6_final.odb
	@test -f $@

tile_clock_env = DEF=$(TILE_RESULTS)/6_final.def SPEF=$(TILE_RESULTS)/6_final.spef SDC_FILE=$(TILE_SDC) \
  LEF_FILES="$(SC_LEF)" INSERTION_LIMITS="clk $(TILE_INSERTION_MAX)" SKEW_LIMIT=$(TILE_SKEW_MAX)

$(TILE_REPORTS)/clock_tree.txt: $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.spef $(TILE_SDC) scripts/clock_tree.tcl
	@rm -f $@
	@$(tile_clock_env) CORNER=SS LIB_FILES="$(SLOW_LIB_FILES)" $(CHECK_TOOL) scripts/clock_tree.tcl > $@.SS.log 2>&1 \
	  || { grep -v '^\[' $@.SS.log | tail -6; exit 1; }
	@$(tile_clock_env) CORNER=FF LIB_FILES="$(FAST_LIB_FILES)" $(CHECK_TOOL) scripts/clock_tree.tcl > $@.FF.log 2>&1 \
	  || { grep -v '^\[' $@.FF.log | tail -6; exit 1; }
	@grep -h -v '^\[' $@.SS.log $@.FF.log | tee $@

.PHONY: $(TILE)-clock-tree
$(TILE)-clock-tree: $(TILE_REPORTS)/clock_tree.txt
