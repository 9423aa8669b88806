# psc_top, one stage a target

TOP := psc_top
TOP_DIR := $(BUILD_DIR)/$(TOP)
TOP_RESULTS := $(TOP_DIR)/results
TOP_REPORTS := $(TOP_DIR)/reports
TOP_LOGS := $(TOP_DIR)/logs
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_SCRIPTS := $(CURDIR)/flow/top

# The tiles come in as hardened blocks, so their RTL stays out of synthesis
TOP_RTL := rtl/psc_pkg.sv $(filter-out rtl/psc_pkg.sv $(wildcard rtl/psc_tile*.sv),$(sort $(wildcard rtl/*.sv)))
TOP_SDC := constraints/$(TOP).func.sdc
TOP_SHIFT_SDC := constraints/$(TOP).shift.sdc
TOP_SETTINGS := flow/top/settings.tcl

# Macro views: the SRAM from the kit (typical only), the tile from its flow
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
TILE_VIEW_LEF ?= $(TILE_RESULTS)/$(TILE).lef
TILE_VIEW_SLOW_LIB ?= $(TILE_RESULTS)/$(TILE).slow.lib
TILE_VIEW_FAST_LIB ?= $(TILE_RESULTS)/$(TILE).fast.lib
TILE_VIEW_GDS ?= $(TILE_RESULTS)/6_final.gds
TILE_VIEW_INSERTION := $(basename $(TILE_VIEW_SLOW_LIB)).insertion
TOP_MACRO_LEFS := $(SRAM_LEF) $(TILE_VIEW_LEF)
TOP_MACRO_LIBS := $(TILE_VIEW_SLOW_LIB) $(SRAM_LIB)

TOP_COMMON := $(SCRIPTS_DIR)/common.tcl $(SCRIPTS_DIR)/via_resistances.tcl tools/layout_hooks.tcl $(TOP_SETTINGS) $(TOP_SDC) $(KIT_STAMP) tools/tools.mk \
  $(TOP_MACRO_LEFS) $(TILE_VIEW_SLOW_LIB) $(TILE_VIEW_FAST_LIB) $(TILE_VIEW_INSERTION)

top_env := DESIGN_NAME=$(TOP) LEVEL_SETTINGS=$(CURDIR)/$(TOP_SETTINGS) \
  SDC_FILE=$(CURDIR)/$(TOP_SDC) SHIFT_SDC_FILE=$(CURDIR)/$(TOP_SHIFT_SDC) \
  RESULTS_DIR=$(CURDIR)/$(TOP_RESULTS) REPORTS_DIR=$(CURDIR)/$(TOP_REPORTS) \
  LOG_DIR=$(CURDIR)/$(TOP_LOGS) MACRO_LEFS="$(TOP_MACRO_LEFS)" \
  SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(TILE_VIEW_SLOW_LIB) $(SRAM_LIB)" \
  FAST_LIB_FILES="$(FAST_LIB_FILES) $(TILE_VIEW_FAST_LIB) $(SRAM_LIB)"

# $(call top_stage,STAGE,SCRIPT,INPUT,OUTPUT)
define top_stage
$(eval $(call content_stamp,$(TOP_STAMPS)/$(1),$(3) $(2) $(TOP_COMMON),$(TOOL_VERSIONS)))
$(4): $(TOP_STAMPS)/$(1)
	@mkdir -p $(TOP_RESULTS) $(TOP_REPORTS) $(TOP_LOGS)
	@echo "$(TOP): $(1)"
	@$(top_env) /usr/bin/time -f '%e s, %M KB' -o $(TOP_LOGS)/$(1).time \
	  $(PNR) $(2) > $(TOP_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/$(1).log; exit 1; }
endef

# Synthesis, with the tile and the SRAM as library cells
$(eval $(call content_stamp,$(TOP_STAMPS)/1_synth,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(KIT_STAMP) $(TOP_MACRO_LIBS),$(TOOL_VERSIONS)))
$(TOP_RESULTS)/1_synth.v: $(TOP_STAMPS)/1_synth
	@mkdir -p $(TOP_RESULTS) $(TOP_REPORTS)/synth $(TOP_LOGS)
	@echo "$(TOP): 1_synth"
	@MACRO_LIBS="$(TOP_MACRO_LIBS)" /usr/bin/time -f '%e s, %M KB' -o $(TOP_LOGS)/1_synth.time \
	  $(SYNTH) $(TOP) $(TOP_REPORTS)/synth $(TOP_SDC) $(NUM_CORES) $(TOP_RTL) > $(TOP_LOGS)/1_synth.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/1_synth.log; exit 1; }
	@cp $(TOP_REPORTS)/synth/$(TOP).v $@

# Layout up to placement
$(eval $(call top_stage,2_1_floorplan,$(TOP_SCRIPTS)/floorplan.tcl,$(TOP_RESULTS)/1_synth.v $(TOP_SCRIPTS)/pins.tcl,$(TOP_RESULTS)/2_1_floorplan.odb))
$(eval $(call top_stage,2_2_pdn,$(TOP_SCRIPTS)/pdn.tcl,$(TOP_RESULTS)/2_1_floorplan.odb,$(TOP_RESULTS)/2_2_pdn.odb))
$(eval $(call top_stage,2_3_scan_swap,$(SCRIPTS_DIR)/scan_swap.tcl,$(TOP_RESULTS)/2_2_pdn.odb,$(TOP_RESULTS)/2_3_scan_swap.odb))
$(eval $(call top_stage,3_1_global_place,$(TOP_SCRIPTS)/global_place.tcl,$(TOP_RESULTS)/2_3_scan_swap.odb $(SCRIPTS_DIR)/spares.tcl,$(TOP_RESULTS)/3_1_global_place.odb))
$(eval $(call top_stage,3_2_scan_stitch,$(TOP_SCRIPTS)/scan_stitch.tcl,$(TOP_RESULTS)/3_1_global_place.odb,$(TOP_RESULTS)/3_2_scan_stitch.odb))
$(eval $(call top_stage,3_3_place,$(SCRIPTS_DIR)/detail_place.tcl,$(TOP_RESULTS)/3_2_scan_stitch.odb,$(TOP_RESULTS)/3_3_place.odb))
$(eval $(call top_stage,3_4_congestion,$(TOP_SCRIPTS)/congestion.tcl,$(TOP_RESULTS)/3_3_place.odb,$(TOP_RESULTS)/3_4_congestion.odb))

# Clock tree, repair and routing
$(eval $(call top_stage,4_1_cts,$(TOP_SCRIPTS)/cts.tcl,$(TOP_RESULTS)/3_3_place.odb $(TOP_SCRIPTS)/latency.tcl,$(TOP_RESULTS)/4_1_cts.odb))
$(eval $(call top_stage,4_2_repair,$(SCRIPTS_DIR)/repair.tcl,$(TOP_RESULTS)/4_1_cts.odb,$(TOP_RESULTS)/4_2_repair.odb))
$(eval $(call top_stage,5_1_global_route,$(TOP_SCRIPTS)/global_route.tcl,$(TOP_RESULTS)/4_2_repair.odb $(TOP_SCRIPTS)/latency.tcl $(TOP_SCRIPTS)/sram_access.tcl,$(TOP_RESULTS)/5_1_global_route.odb))
$(eval $(call top_stage,5_2_route,$(SCRIPTS_DIR)/detail_route.tcl,$(TOP_RESULTS)/5_1_global_route.odb,$(TOP_RESULTS)/5_2_route.odb))
$(eval $(call top_stage,5_3_eco,$(TOP_SCRIPTS)/eco.tcl,$(TOP_RESULTS)/5_2_route.odb $(TOP_SCRIPTS)/latency.tcl,$(TOP_RESULTS)/5_3_eco.odb))
$(eval $(call top_stage,5_4_shift_eco,$(TOP_SCRIPTS)/shift_eco.tcl,$(TOP_RESULTS)/5_3_eco.odb $(TOP_SHIFT_SDC) $(SCRIPTS_DIR)/extract.tcl,$(TOP_RESULTS)/5_4_shift_eco.odb))
# The shift stage also lists the branches that the hold stage pads
$(TOP_RESULTS)/5_4_shift_hold_pins.txt: $(TOP_RESULTS)/5_4_shift_eco.odb
	@test -f $@
$(eval $(call top_stage,5_5_hold_eco,$(TOP_SCRIPTS)/hold_eco.tcl,$(TOP_RESULTS)/5_4_shift_eco.odb $(TOP_RESULTS)/5_4_shift_hold_pins.txt $(SCRIPTS_DIR)/extract.tcl,$(TOP_RESULTS)/5_5_hold_eco.odb))
$(eval $(call top_stage,5_6_setup_eco,$(TOP_SCRIPTS)/setup_eco.tcl,$(TOP_RESULTS)/5_5_hold_eco.odb $(SCRIPTS_DIR)/extract.tcl,$(TOP_RESULTS)/5_6_setup_eco.odb))

# Finish
$(eval $(call top_stage,6_finish,$(TOP_SCRIPTS)/finish.tcl,$(TOP_RESULTS)/5_6_setup_eco.odb,$(TOP_RESULTS)/6_final.odb))
$(TOP_RESULTS)/6_final.def: $(TOP_RESULTS)/6_final.odb
	@test -f $@

# GDS with the tile's layout merged in. The kit's SRAM view has no layout, so
# its cell stays empty.
$(eval $(call content_stamp,$(TOP_STAMPS)/6_gds,$(TOP_RESULTS)/6_final.def $(TILE_VIEW_GDS) scripts/gds_merge.py $(KIT_STAMP) $(TOP_MACRO_LEFS),))
$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/6_gds
	@echo "$(TOP): gds"
	@$(GDS_MERGE) --def $(TOP_RESULTS)/6_final.def --lef $(TECH_LEF) $(SC_LEF) $(TOP_MACRO_LEFS) \
	  --gds $(GDS_FILES) $(TILE_VIEW_GDS) --allow-empty '^fakeregfile_' \
	  --out $@ > $(TOP_LOGS)/6_gds.log 2>&1 || { tail -20 $(TOP_LOGS)/6_gds.log; exit 1; }

# Pictures of the placed layout, drawn by OpenROAD's viewer
$(TOP_REPORTS)/3_3_place.png: $(TOP_RESULTS)/3_3_place.odb $(TOP_SCRIPTS)/picture.tcl
	@echo "$(TOP): pictures"
	@$(top_env) DEF_FILE=$(CURDIR)/$(TOP_RESULTS)/3_3_place.def IMAGE_DIR=$(CURDIR)/$(TOP_REPORTS) \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(NUM_CORES) -no_init -no_splash -gui -exit \
	  $(TOP_SCRIPTS)/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 || { tail -20 $(TOP_LOGS)/picture.log; exit 1; }

# Picture of the routed layout
$(TOP_REPORTS)/6_final.png: $(TOP_RESULTS)/6_final.odb $(TOP_SCRIPTS)/picture_routed.tcl
	@echo "$(TOP): routed picture"
	@$(top_env) DEF_FILE=$(CURDIR)/$(TOP_RESULTS)/6_final.def IMAGE_FILE=$(CURDIR)/$@ \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(NUM_CORES) -no_init -no_splash -gui -exit \
	  $(TOP_SCRIPTS)/picture_routed.tcl > $(TOP_LOGS)/picture_routed.log 2>&1 || { tail -20 $(TOP_LOGS)/picture_routed.log; exit 1; }

.PHONY: $(TOP)-picture-routed
$(TOP)-picture-routed: $(TOP_REPORTS)/6_final.png

.PHONY: $(TOP)-synth $(TOP)-floorplan $(TOP)-pdn $(TOP)-place $(TOP)-congestion $(TOP)-picture
.PHONY: $(TOP)-cts $(TOP)-repair $(TOP)-global-route $(TOP)-route $(TOP)-eco $(TOP)-final $(TOP)-all
$(TOP)-synth: $(TOP_RESULTS)/1_synth.v
$(TOP)-floorplan: $(TOP_RESULTS)/2_1_floorplan.odb
$(TOP)-pdn: $(TOP_RESULTS)/2_2_pdn.odb
$(TOP)-place: $(TOP_RESULTS)/3_3_place.odb
$(TOP)-congestion: $(TOP_RESULTS)/3_4_congestion.odb
$(TOP)-picture: $(TOP_REPORTS)/3_3_place.png
$(TOP)-cts: $(TOP_RESULTS)/4_1_cts.odb
$(TOP)-repair: $(TOP_RESULTS)/4_2_repair.odb
$(TOP)-global-route: $(TOP_RESULTS)/5_1_global_route.odb
$(TOP)-route: $(TOP_RESULTS)/5_2_route.odb
$(TOP)-eco: $(TOP_RESULTS)/5_6_setup_eco.odb
$(TOP)-final: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds
$(TOP)-all: $(TOP)-final

# Floorplan and scan targets of the placed top
$(TOP_REPORTS)/floorplan_check.txt: $(TOP_RESULTS)/3_3_place.odb scripts/top_floorplan.tcl $(TOP_SETTINGS)
	@echo "$(TOP): floorplan check"
	@DEF=$(TOP_RESULTS)/3_3_place.def MACRO_LEFS="$(TOP_MACRO_LEFS)" LEVEL_SETTINGS=$(TOP_SETTINGS) \
	  $(CHECK_TOOL) scripts/top_floorplan.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }
	@grep -E '^(PASS|FAIL) ' $@.log > $@

.PHONY: $(TOP)-checks
$(TOP)-checks: $(TOP_REPORTS)/floorplan_check.txt

# Spare cells of the routed top
$(TOP_REPORTS)/spares_check.txt: $(TOP_RESULTS)/6_final.def scripts/spares_check.tcl $(TOP_SETTINGS)
	@echo "$(TOP): spares check"
	@DEF=$< MACRO_LEFS="$(TOP_MACRO_LEFS)" LEVEL_SETTINGS=$(TOP_SETTINGS) SPARE_SHARE=$(SPARE_SHARE) \
	  $(CHECK_TOOL) scripts/spares_check.tcl > $@.log 2>&1 || { grep -v '^\[' $@.log; exit 1; }
	@grep -v '^\[' $@.log | tail -1 | tee $@

.PHONY: $(TOP)-spares
$(TOP)-spares: $(TOP_REPORTS)/spares_check.txt

# Equivalence of the routed top with its RTL
# The tiles and SRAMs are compared at their pins; the tile is proved at its own
# level. The register clock is derived from clk, which is the only input that
# the proof takes as a clock.
TOP_EQUIV := $(TOP_DIR)/equiv
$(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef: $(TOP_RESULTS)/6_final.odb
	@test -f $@
$(eval $(call equiv_level,$(TOP),$(TOP_EQUIV),$(TOP_RTL),$(TOP_SDC),$(TOP_RESULTS)/1_synth.v,$(TOP_RESULTS)/6_final.v,clk,$(TOP_MACRO_LIBS),tools/equiv_top.yaml.in))

.PHONY: $(TOP)-equiv
$(TOP)-equiv: $(TOP_EQUIV)/equiv.pass

# Scan shift through the top's own chains and those of its tiles
# Tile t holds chains 6t to 6t+5 as the tile's trace gives them, and the top
# adds no inversion between them and its pins. The top's chains are as listed
# in its reports, each flop inverting once. Between them they must hold every
# scan flop of the top but the spares, and those spares that a change has
# linked in.
TOP_SCAN := $(TOP_DIR)/scan
$(TOP_REPORTS)/scan_chains.txt: $(TOP_RESULTS)/3_2_scan_stitch.odb
	@test -f $@

$(TOP_SCAN)/chains.f: $(TOP_RESULTS)/6_final.v $(TOP_REPORTS)/scan_chains.txt $(TILE_SCAN)/chains.f
	@mkdir -p $(@D)
	@rm -f $@
	@tiles=$$(grep -c '^ $(TILE) ' $<); per_tile=$$(grep -c '^+length' $(TILE_SCAN)/chains.f); \
	  for tile in $$(seq 0 $$((tiles - 1))); do \
	    awk -F '[^0-9]+' -v first=$$((tile * per_tile)) \
	      '{ print "+length" first + $$2 "=" $$3 " +invert" first + $$2 "=" $$5 }' $(TILE_SCAN)/chains.f; \
	  done > $@.new
	@awk -F '[^0-9]+' '/^chain [0-9]+: .* [0-9]+ flops$$/ { print "+length" $$2 "=" $$5 " +invert" $$2 "=" $$5 % 2 }' \
	  $(TOP_REPORTS)/scan_chains.txt >> $@.new
	@flops=$$(grep '^ SDF' $< | grep -vc ' spare_'); \
	  spares=$$(awk '/^ [A-Za-z]/ { spare = $$1 ~ /^SDF/ && $$2 ~ /^spare_/ } spare && /\.SI\(/ && !/\.SI\(spare_[a-z0-9_]+_low\)/ { n++ } \
	    END { print n + 0 }' $<); \
	  listed=$$(grep -c '^  spare_' $(TOP_REPORTS)/scan_chains.txt); \
	  chained=$$(awk -F '[^0-9]+' '/^chain [0-9]+: .* [0-9]+ flops$$/ { sum += $$5 } END { print sum + 0 }' $(TOP_REPORTS)/scan_chains.txt); \
	  test $$((flops + spares)) -eq $$chained -a $$listed -eq $$spares \
	    || { echo "$(TOP): the reported chains hold $$chained flops and $$listed spares, not $$flops scan flops and the $$spares spares linked in the netlist"; exit 1; }
	@mv $@.new $@
$(eval $(call scan_shift_sim,$(TOP_SCAN),$(TOP_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.v tb/fakeregfile_128x64.sv,$(TOP_SCAN)/chains.f,1))

.PHONY: $(TOP)-scan-shift
$(TOP)-scan-shift: $(TOP_SCAN)/shift.pass

# Top's own chains traced through the routed netlist
# On the base layout the trace must give the stitcher's list line for line.
# A metal-only change can relink the chains, and then the trace of its
# netlist stands in for that list (flow/eco.mk).
SCAN_TRACE := python3 scripts/scan_chains_trace.py
SCAN_TRACE_DIR := $(TOP_SCAN)/trace

$(SCAN_TRACE_DIR)/scan_chains.txt: $(TOP_RESULTS)/6_final.v scripts/scan_chains_trace.py
	@mkdir -p $(@D)
	@$(SCAN_TRACE) --netlist $< --out $@

.PHONY: $(TOP)-scan-trace-check $(TOP)-scan-trace-negative
$(TOP)-scan-trace-check: $(SCAN_TRACE_DIR)/scan_chains.txt $(TOP_REPORTS)/scan_chains.txt
	@cmp $^ || { echo "FAIL $(TOP) scan trace: $< differs from the stitcher's list"; exit 1; }
	@echo "PASS $(TOP) scan trace: $$(grep -c '^chain' $<) chains, $$(grep -c '^  ' $<) flops, as the stitcher listed them"

# Negative tests of the trace
# Each case edits a copy of the routed netlist, and the trace must fail on it
# with the reason given.
SCAN_TRACE_CASES := broken_link:is+open+after loop:loop+of inverter:inverter wrong_end:ends+at+scan_out[98]

$(TOP)-scan-trace-negative: $(TOP_RESULTS)/6_final.v scripts/scan_chains_trace.py $(wildcard tests/cases/scan_trace/*.sed)
	@mkdir -p $(SCAN_TRACE_DIR)/negative
	@for entry in $(SCAN_TRACE_CASES); do \
	  case=$${entry%%:*}; expected=$$(echo "$${entry#*:}" | tr + ' '); \
	  folder=$(SCAN_TRACE_DIR)/negative/$$case; mkdir -p $$folder; \
	  sed -f tests/cases/scan_trace/$$case.sed $< > $$folder/6_final.v; \
	  if cmp -s $< $$folder/6_final.v; then echo "FAIL negative $$case: the edit changed nothing"; exit 1; fi; \
	  if $(SCAN_TRACE) --netlist $$folder/6_final.v --out $$folder/scan_chains.txt > $$folder/trace.log 2>&1; then \
	    echo "FAIL negative $$case: the trace passed"; exit 1; fi; \
	  grep -q -F "$$expected" $$folder/trace.log || { echo "FAIL negative $$case: no \"$$expected\" in $$folder/trace.log"; exit 1; }; \
	  echo "PASS negative $$case: $$(grep -m1 -F "$$expected" $$folder/trace.log | sed 's/^ *//')"; \
	done

# Clock insertion and skew of the routed top at SS and FF
# Each tile is read as its netlist and parasitics, so the tree is measured to
# the tiles' own flops. Both corners run before the verdict. The divider that
# makes the register clock is clocked early on purpose, so it counts for
# insertion but not for the core registers' skew.
TOP_INSERTION_MAX := clk 640 clk_reg 760
TOP_TILE_INSERTION_MAX := 380
TOP_SKEW_MAX := 120

top_clock_env = DESIGN=$(TOP) NETLIST=$(TOP_RESULTS)/6_final.v SPEF=$(TOP_RESULTS)/6_final.spef \
  PARTITION=$(TILE) PARTITION_NETLIST=$(TILE_RESULTS)/6_final.v PARTITION_SPEF=$(TILE_RESULTS)/6_final.spef \
  SDC_FILE=$(TOP_SDC) INSERTION_LIMITS="$(TOP_INSERTION_MAX)" SKEW_LIMIT=$(TOP_SKEW_MAX) CLOCK_SOURCES=u_clock_divider.divided_clk* \
  PARTITION_LIMIT=$(TOP_TILE_INSERTION_MAX)

$(TOP_REPORTS)/clock_tree.txt: $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final.v \
  $(TILE_RESULTS)/6_final.spef $(TOP_SDC) scripts/clock_tree.tcl
	@echo "$(TOP): clock tree"
	@rm -f $@ $@.new
	@failed=0; \
	for corner in SS FF; do \
	  if [ $$corner = SS ]; then libs="$(SLOW_LIB_FILES) $(SRAM_LIB)"; else libs="$(FAST_LIB_FILES) $(SRAM_LIB)"; fi; \
	  $(top_clock_env) CORNER=$$corner LIB_FILES="$$libs" $(PNR) scripts/clock_tree.tcl > $@.$$corner.log 2>&1 || failed=1; \
	  grep -E "^($$corner |  )" $@.$$corner.log | tee -a $@.new; \
	done; \
	test $$failed -eq 0 || { grep -h -i 'error' $@.SS.log $@.FF.log | tail -4; exit 1; }
	@mv $@.new $@

.PHONY: $(TOP)-clock-tree
$(TOP)-clock-tree: $(TOP_REPORTS)/clock_tree.txt
