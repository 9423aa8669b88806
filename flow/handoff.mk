# Hand-off views of both levels for the chip, and their read-back

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff_work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_LEVELS := $(TILE) $(TOP)
CHAIN_LENGTH_MAX := 1200

corner_lib_files = $(if $(filter slow,$(1)),$(SLOW_LIB_FILES),$(if $(filter fast,$(1)),$(FAST_LIB_FILES),$(TYPICAL_LIB_FILES)))

# Level by level
handoff_results.$(TILE) := $(TILE_RESULTS)
handoff_results.$(TOP) := $(TOP_RESULTS)
handoff_vt_mix.$(TILE) := $(TILE_REPORTS)/vt_mix.txt
handoff_vt_mix.$(TOP) := $(TOP_REPORTS)/vt_mix.txt
handoff_partitions.$(TOP) := $(TILE)

# Hand-off of a metal-only change of the top (make handoff ECO=NAME)
# The top's views come from the change's layout, which make LEVEL-metal-eco
# builds, and the tile's stay those of the release. A change with tile edits
# would need the tile's views made again, which this flow does not do.
# The refusal stops the hand-off targets alone, since make signoff and the
# metal-only stage run with ECO set to a tile change as well.
ifneq ($(ECO),)
ifneq ($(wildcard eco/$(ECO)/$(TILE).edits),)
HANDOFF_REFUSED := the hand-off of $(ECO) would need the changed tile's views, which the flow does not make
endif
ifneq ($(filter $(ECO),$(ECO_OTHER_LAYOUT)),)
HANDOFF_REFUSED := $(ECO) changes release 1.1's top layout; its hand-off is made at commit b8c281d
endif
HANDOFF_DIR := $(BUILD_DIR)/handoff/eco-$(ECO)
HANDOFF_WORK := $(BUILD_DIR)/handoff_work/eco-$(ECO)
HANDOFF_CHANGE_DIR := $(TOP_DIR)/eco/$(ECO)
handoff_results.$(TOP) := $(HANDOFF_CHANGE_DIR)/results
handoff_vt_mix.$(TOP) := $(HANDOFF_CHANGE_DIR)/reports/vt_mix.txt

$(addprefix $(HANDOFF_CHANGE_DIR)/results/6_final.,odb def v spef gds):
	@echo "$@ is missing: make $(TOP)-metal-eco ECO=$(ECO) builds it"
	@exit 1

$(HANDOFF_CHANGE_DIR)/reports/vt_mix.txt: $(HANDOFF_CHANGE_DIR)/results/6_final.def scripts/vt_mix.tcl
	@$(MAKE) --no-print-directory TOP_DIR=$(HANDOFF_CHANGE_DIR) -o $(HANDOFF_CHANGE_DIR)/results/5_6_setup_eco.odb $@
endif

# Macros that the kit supplies, and the partitions' views from their flow
handoff_kit_lefs.$(TOP) := $(SRAM_LEF)
handoff_kit_libs.$(TOP) := $(SRAM_LIB)
handoff_flow_lefs = $(handoff_kit_lefs.$(1)) $(foreach partition,$(handoff_partitions.$(1)),$(handoff_results.$(partition))/$(partition).lef)
handoff_flow_libs = $(handoff_kit_libs.$(1)) $(foreach partition,$(handoff_partitions.$(1)),$(handoff_results.$(partition))/$(partition).$(2).lib)

# Abstracts: supply pins and the routing layers that the level obstructs
# The tile's rails end in pins on M1 and M2 at its east and west edges.
handoff_supply_layers.$(TILE) := M1 M2 M6
handoff_supply_layers.$(TOP) := M8 M9
handoff_blocked_layers.$(TILE) := M1 M2 M3 M4 M5 M6
handoff_blocked_layers.$(TOP) := M1 M2 M3 M4 M5 M6 M7

# Inputs that meet registers, so that their timing views must check them
handoff_checked_inputs.$(TILE) := drain_lane* sram_rdata* leaf_merge* mid_* root_* bank_*
handoff_checked_inputs.$(TOP) := drain*_valid drain*_data* res_req res_addr* clk_reg_phase rst_n cfg_rst_n

handoff_files = $(foreach level,$(HANDOFF_LEVELS),\
  $(level).gds $(level).lef $(level).v $(level).spef $(level).scan_chains.txt $(level).vt_mix.txt $(level).spares.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(level).$(corner).lib \
    $(foreach mode,$(HANDOFF_MODES),$(level).$(mode).$(corner).sdc)))
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(handoff_files))

.PHONY: handoff handoff-allowed
handoff-allowed:
	@test -z "$(HANDOFF_REFUSED)" || { echo "$(HANDOFF_REFUSED)"; exit 1; }

handoff: handoff-allowed $(HANDOFF_DIR)/SHA256SUMS
	@echo "$(words $(HANDOFF_FILES)) hand-off files in $(HANDOFF_DIR), listed with their checksums in SHA256SUMS"

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_FILES)
	@cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS

# Copies of the flow's results
# The tile's abstract and timing views are the ones that the top was laid out
# and signed off with.
define handoff_copy
$(HANDOFF_DIR)/$(1): $(2)
	@mkdir -p $$(@D)
	@cp $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_copy,$(level).gds,$(handoff_results.$(level))/6_final.gds))\
  $(eval $(call handoff_copy,$(level).v,$(handoff_results.$(level))/6_final.v))\
  $(eval $(call handoff_copy,$(level).spef,$(handoff_results.$(level))/6_final.spef)))
$(eval $(call handoff_copy,$(TILE).lef,$(TILE_RESULTS)/$(TILE).lef))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(TILE).$(corner).lib,$(TILE_RESULTS)/$(TILE).$(corner).lib)))

# Vt mix of each partition
$(HANDOFF_DIR)/$(TILE).vt_mix.txt: $(handoff_vt_mix.$(TILE))
	@mkdir -p $(@D)
	@{ echo "# Vt mix of $(TILE), placed and routed, from scripts/vt_mix.tcl"; cat $<; } > $@

$(HANDOFF_DIR)/$(TOP).vt_mix.txt: $(handoff_vt_mix.$(TOP))
	@mkdir -p $(@D)
	@{ echo "# Vt mix of the top's own cells, routed, from scripts/vt_mix.tcl. The tiles count at their own level."; cat $<; } > $@

# Spare cells of each level: cell, place and the net on each pin
define handoff_spares
$(HANDOFF_DIR)/$(1).spares.txt: $(handoff_results.$(1))/6_final.def scripts/handoff_spares.py
	@mkdir -p $$(@D)
	@python3 scripts/handoff_spares.py write --design $(1) --def $$< --out $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_spares,$(level))))

# Constraints by mode and corner
# The constraints count port budgets from the registers' mean clock arrival,
# which only a layout gives. Each copy has that arrival measured on the routed
# layout at its corner and added in, and the port slacks that the constraints
# give are kept for the read-back.
define handoff_sdc
$(HANDOFF_DIR)/$(1).$(2).$(3).sdc: constraints/$(1).$(2).sdc $(handoff_results.$(1))/6_final.def \
  $(handoff_results.$(1))/6_final.spef $(call handoff_flow_lefs,$(1)) $(call handoff_flow_libs,$(1),$(3)) flow/handoff/sdc.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@echo "$(1): $(2) constraints at $(3)"
	@DESIGN=$(1) MODE=$(2) CORNER=$(3) SDC_FILE=constraints/$(1).$(2).sdc \
	  DEF=$(handoff_results.$(1))/6_final.def SPEF=$(handoff_results.$(1))/6_final.spef \
	  MACRO_LEFS="$(call handoff_flow_lefs,$(1))" \
	  LIB_FILES="$(call corner_lib_files,$(3)) $(call handoff_flow_libs,$(1),$(3))" \
	  OUT_SDC=$$@ OUT_FIGURES=$(HANDOFF_WORK)/$(1).$(2).$(3).slacks \
	  $(CHECK_TOOL) flow/handoff/sdc.tcl > $(HANDOFF_WORK)/$(1).$(2).$(3).sdc.log 2>&1 \
	  || { rm -f $$@; grep -v 'STA-1212' $(HANDOFF_WORK)/$(1).$(2).$(3).sdc.log | tail -20; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# Timing views of the top, one corner a session
# The register clock's source slews come from the sign-off timer's session
# on the netlist (flow/handoff/clock_slews.tcl), and the view's from the
# routed database.
define handoff_view
$(HANDOFF_WORK)/$(TOP).$(1).clock_slews: $(HANDOFF_DIR)/$(TOP).func.$(1).sdc $(handoff_results.$(TOP))/6_final.v \
  $(handoff_results.$(TOP))/6_final.spef $(call handoff_flow_lefs,$(TOP)) $(call handoff_flow_libs,$(TOP),$(1)) \
  flow/handoff/clock_slews.tcl
	@mkdir -p $(HANDOFF_WORK)
	@DESIGN=$(TOP) NETLIST=$(handoff_results.$(TOP))/6_final.v SPEF=$(handoff_results.$(TOP))/6_final.spef \
	  SDC_FILE=$(HANDOFF_DIR)/$(TOP).func.$(1).sdc MACRO_LEFS="$(call handoff_flow_lefs,$(TOP))" OUT=$$@.new \
	  LIB_FILES="$(call corner_lib_files,$(1)) $(call handoff_flow_libs,$(TOP),$(1))" \
	  $(CHECK_TOOL) flow/handoff/clock_slews.tcl > $$@.log 2>&1 \
	  || { grep -v 'STA-1212' $$@.log | tail -20; exit 1; }
	@mv $$@.new $$@

$(HANDOFF_DIR)/$(TOP).$(1).lib: $(HANDOFF_DIR)/$(TOP).func.$(1).sdc $(handoff_results.$(TOP))/6_final.odb \
  $(handoff_results.$(TOP))/6_final.spef $(call handoff_flow_libs,$(TOP),$(1)) $(HANDOFF_WORK)/$(TOP).$(1).clock_slews \
  flow/handoff/views.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "$(TOP): timing view at $(1)"
	@DESIGN=$(TOP) CORNER=$(1) ODB=$(handoff_results.$(TOP))/6_final.odb SPEF=$(handoff_results.$(TOP))/6_final.spef \
	  SDC_FILE=$(HANDOFF_DIR)/$(TOP).func.$(1).sdc WORK_DIR=$(HANDOFF_WORK) OUT=$$@ \
	  CLOCK_SLEWS=$(HANDOFF_WORK)/$(TOP).$(1).clock_slews \
	  LIB_FILES="$(call corner_lib_files,$(1)) $(call handoff_flow_libs,$(TOP),$(1))" \
	  $(PNR) flow/handoff/views.tcl > $(HANDOFF_WORK)/$(TOP).$(1).lib.log 2>&1 \
	  || { rm -f $$@; tail -20 $(HANDOFF_WORK)/$(TOP).$(1).lib.log; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(corner))))

# Abstract of the top
$(HANDOFF_DIR)/$(TOP).lef: $(handoff_results.$(TOP))/6_final.odb flow/handoff/abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "$(TOP): abstract"
	@DESIGN=$(TOP) ODB=$< GRID_LAYERS="$(handoff_supply_layers.$(TOP))" OUT=$@ \
	  $(PNR) flow/handoff/abstract.tcl > $(HANDOFF_WORK)/$(TOP).lef.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_WORK)/$(TOP).lef.log; exit 1; }

# Scan chain lists, the top's through the tile's
$(HANDOFF_DIR)/$(TILE).scan_chains.txt: $(HANDOFF_DIR)/$(TILE).v flow/handoff/scan_chains.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "$(TILE): scan chains"
	@DESIGN=$(TILE) NETLIST=$< MACRO_LEFS= LIB_FILES="$(SLOW_LIB_FILES)" PARTITION_CHAINS= \
	  CHAIN_LENGTH_MAX=$(CHAIN_LENGTH_MAX) OUT=$@ \
	  $(CHECK_TOOL) flow/handoff/scan_chains.tcl > $(HANDOFF_WORK)/$(TILE).scan_chains.log 2>&1 \
	  || { rm -f $@; grep -v 'STA-1212' $(HANDOFF_WORK)/$(TILE).scan_chains.log | tail -10; exit 1; }

$(HANDOFF_DIR)/$(TOP).scan_chains.txt: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TILE).scan_chains.txt \
  $(HANDOFF_DIR)/$(TILE).lef $(HANDOFF_DIR)/$(TILE).slow.lib flow/handoff/scan_chains.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "$(TOP): scan chains"
	@DESIGN=$(TOP) NETLIST=$< MACRO_LEFS="$(SRAM_LEF) $(HANDOFF_DIR)/$(TILE).lef" \
	  LIB_FILES="$(SLOW_LIB_FILES) $(HANDOFF_DIR)/$(TILE).slow.lib $(SRAM_LIB)" \
	  PARTITION_CHAINS=$(HANDOFF_DIR)/$(TILE).scan_chains.txt CHAIN_LENGTH_MAX=$(CHAIN_LENGTH_MAX) OUT=$@ \
	  $(CHECK_TOOL) flow/handoff/scan_chains.tcl > $(HANDOFF_WORK)/$(TOP).scan_chains.log 2>&1 \
	  || { rm -f $@; grep -v 'STA-1212' $(HANDOFF_WORK)/$(TOP).scan_chains.log | tail -10; exit 1; }

# Read-back
# Each view is read in a fresh session from the hand-off folder alone, beside
# the kit's views. A missing file, an error, any warning or a missing verdict
# line fails.
# $(call handoff_check,LEVEL,CORNER,MODE,FOLDER,LOG)
handoff_check = DESIGN=$(1) CORNER=$(2) MODE=$(3) HANDOFF=$(4) \
  MACRO_LEFS="$(handoff_kit_lefs.$(1))" MACRO_LIBS="$(handoff_kit_libs.$(1))" PARTITIONS="$(handoff_partitions.$(1))" \
  LIB_FILES="$(call corner_lib_files,$(2))" SUPPLY_LAYERS="$(handoff_supply_layers.$(1))" \
  OBSTRUCTED_LAYERS="$(handoff_blocked_layers.$(1))" CLOCK_PIN=clk CHECKED_INPUTS="$(handoff_checked_inputs.$(1))" \
  CHAIN_LENGTH_MAX=$(CHAIN_LENGTH_MAX) UNTIMED_CELLS='^(FILLER|DECAP|TAPCELL)' \
  FIGURES=$(HANDOFF_WORK)/$(1).$(3).$(2).slacks \
  $(CHECK_TOOL) flow/handoff/check.tcl > $(5) 2>&1; status=$$?; \
  grep -E '^(LEF|Liberty|Netlist|Scan|SDC|PASS|FAIL) ' $(5); \
  if grep -E '\[(WARNING|ERROR) |^Error' $(5); then status=1; fi; \
  grep -q '^PASS $(1) $(2) $(3)$$' $(5) || status=1

HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  handoff-check-$(level)-$(corner)-$(mode)))) $(foreach level,$(HANDOFF_LEVELS),handoff-check-$(level)-gds handoff-check-$(level)-spares) \
  handoff-check-$(TOP)-chains handoff-check-lists

.PHONY: handoff-check $(HANDOFF_CHECKS)
handoff-check: handoff-allowed $(HANDOFF_CHECKS)

define handoff_check_session
handoff-check-$(1)-$(2)-$(3):
	@mkdir -p $(HANDOFF_WORK)/check
	@$$(call handoff_check,$(1),$(2),$(3),$(HANDOFF_DIR),$(HANDOFF_WORK)/check/$(1).$(2).$(3).log); \
	  test $$$$status -eq 0 || { echo "FAIL $(1) $(2) $(3): see $(HANDOFF_WORK)/check/$(1).$(2).$(3).log"; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_check_session,$(level),$(corner),$(mode))))))

# Layouts, read by KLayout; the SRAM has no layout in the kit
handoff_gds_check = python3 scripts/handoff_gds.py --gds $(HANDOFF_DIR)/$(1).gds --top $(1) \
  --netlist $(HANDOFF_DIR)/$(1).v --lef $(HANDOFF_DIR)/$(1).lef \
  $(foreach partition,$(handoff_partitions.$(1)),--partition $(partition)=$(HANDOFF_DIR)/$(partition).gds) \
  $(if $(filter $(TOP),$(1)),--allow-empty '^fakeregfile_128x64$$')

$(foreach level,$(HANDOFF_LEVELS),$(eval handoff-check-$(level)-gds: ; @$$(call handoff_gds_check,$(level))))

# Spare lists against the hand-off netlists
$(foreach level,$(HANDOFF_LEVELS),$(eval handoff-check-$(level)-spares: ; \
  @python3 scripts/handoff_spares.py check --design $(level) --list $(HANDOFF_DIR)/$(level).spares.txt --netlist $(HANDOFF_DIR)/$(level).v))

# The top's own chains in its list against a second trace of the hand-off
# netlist, which follows them from scan_in to scan_out
handoff_own_chains = awk '/^chain [0-9]+:/ { split($$0, field, /[^0-9]+/); print field[2], field[5], (field[5] % 2 ? "yes" : "no") }' $(1) > $(2)
handoff_listed_chains = awk '!/^\#/ && $$6 == "$(TOP)" { print $$1, $$4, $$5 }' $(1) > $(2)

handoff-check-$(TOP)-chains:
	@mkdir -p $(HANDOFF_WORK)/check
	@$(SCAN_TRACE) --netlist $(HANDOFF_DIR)/$(TOP).v --out $(HANDOFF_WORK)/check/$(TOP).traced_chains.txt \
	  > $(HANDOFF_WORK)/check/$(TOP).traced_chains.log 2>&1 || { cat $(HANDOFF_WORK)/check/$(TOP).traced_chains.log; exit 1; }
	@$(call handoff_own_chains,$(HANDOFF_WORK)/check/$(TOP).traced_chains.txt,$(HANDOFF_WORK)/check/$(TOP).traced_chains.rows)
	@$(call handoff_listed_chains,$(HANDOFF_DIR)/$(TOP).scan_chains.txt,$(HANDOFF_WORK)/check/$(TOP).listed_chains.rows)
	@test -s $(HANDOFF_WORK)/check/$(TOP).traced_chains.rows \
	  || { echo "FAIL $(TOP) chains: the trace found none of the top's own"; exit 1; }
	@diff $(HANDOFF_WORK)/check/$(TOP).traced_chains.rows $(HANDOFF_WORK)/check/$(TOP).listed_chains.rows \
	  || { echo "FAIL $(TOP) chains: $(TOP).scan_chains.txt differs from the trace (chain, flops, inverts)"; exit 1; }
	@echo "PASS $(TOP) chains: $$(tr '\n' ' ' < $(HANDOFF_WORK)/check/$(TOP).traced_chains.rows)(chain, flops, inverts) as traced"

# Checksums, and the Vt verdicts
handoff-check-lists:
	@cd $(HANDOFF_DIR) && test "$$(awk '{ print $$2 }' SHA256SUMS)" = "$$(printf '%s\n' $(notdir $(HANDOFF_FILES)))" \
	  || { echo "FAIL SHA256SUMS does not list the hand-off files"; exit 1; }
	@cd $(HANDOFF_DIR) && sha256sum --quiet -c SHA256SUMS
	@for level in $(HANDOFF_LEVELS); do \
	  grep -v '^#' $(HANDOFF_DIR)/$$level.vt_mix.txt | grep -q . || { echo "FAIL $$level.vt_mix.txt holds no verdict"; exit 1; }; \
	  ! grep -v '^#' $(HANDOFF_DIR)/$$level.vt_mix.txt | grep -v ': PASS$$' || { echo "FAIL $$level.vt_mix.txt"; exit 1; }; \
	done
	@echo "PASS checksums of $(words $(HANDOFF_FILES)) files, Vt mix of $(HANDOFF_LEVELS)"

# Negative test of the read-back on the tile's slow functional views
# Each case breaks one view of a copy of the hand-off folder, and the check
# must fail on it with the reason given.
NEGATIVE_DIR := $(HANDOFF_WORK)/negative
NEGATIVE_PIN := scan_en
negative_views := $(TILE).lef $(TILE).slow.lib $(TILE).v $(TILE).spef $(TILE).scan_chains.txt $(TILE).func.slow.sdc

# $(call negative_case,CASE,EXPECTED,BREAK)
define negative_case
	@rm -rf $(NEGATIVE_DIR)/$(1) && mkdir -p $(NEGATIVE_DIR)/$(1)
	@for view in $(negative_views); do ln -s $(CURDIR)/$(HANDOFF_DIR)/$$view $(NEGATIVE_DIR)/$(1)/$$view; done
	@cd $(NEGATIVE_DIR)/$(1) && $(3)
	@{ $(call handoff_check,$(TILE),slow,func,$(NEGATIVE_DIR)/$(1),$(NEGATIVE_DIR)/$(1).log); } > /dev/null; \
	  if [ $$status -eq 0 ]; then echo "FAIL negative $(1): the check passed"; exit 1; fi; \
	  grep -q -F "$(2)" $(NEGATIVE_DIR)/$(1).log || { echo "FAIL negative $(1): no \"$(2)\" in $(NEGATIVE_DIR)/$(1).log"; exit 1; }; \
	  echo "PASS negative $(1): $$(grep -m1 -F "$(2)" $(NEGATIVE_DIR)/$(1).log)"
endef

.PHONY: handoff-check-negative
handoff-check-negative: handoff-allowed $(addprefix $(HANDOFF_DIR)/,$(negative_views) $(TILE).spares.txt $(TOP).v $(TOP).scan_chains.txt) \
  tests/cases/handoff/missing_port.sdc
	$(call negative_case,liberty_pin,pin $(NEGATIVE_PIN) of $(TILE).lef is missing in $(TILE).slow.lib,\
	  rm $(TILE).slow.lib && awk -v pin='("$(NEGATIVE_PIN)")' -f $(CURDIR)/tests/cases/handoff/drop_pin.awk \
	  $(CURDIR)/$(HANDOFF_DIR)/$(TILE).slow.lib > $(TILE).slow.lib)
	$(call negative_case,sdc_port,port 'drain_lane_spare' not found,\
	  rm $(TILE).func.slow.sdc && cat $(CURDIR)/$(HANDOFF_DIR)/$(TILE).func.slow.sdc \
	  $(CURDIR)/tests/cases/handoff/missing_port.sdc > $(TILE).func.slow.sdc)
	$(call negative_case,spef_missing,$(TILE).spef is missing,rm $(TILE).spef)
	@rm -rf $(NEGATIVE_DIR)/spares && mkdir -p $(NEGATIVE_DIR)/spares
	@sed '0,/=spare_leaf_low/s//=spare_leaf_high/' $(HANDOFF_DIR)/$(TILE).spares.txt > $(NEGATIVE_DIR)/spares/$(TILE).spares.txt
	@python3 scripts/handoff_spares.py check --design $(TILE) --list $(NEGATIVE_DIR)/spares/$(TILE).spares.txt \
	  --netlist $(HANDOFF_DIR)/$(TILE).v > $(NEGATIVE_DIR)/spares.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "FAIL negative spares: the check passed"; exit 1; fi; \
	  grep -q '^FAIL $(TILE) spares: 1 differences' $(NEGATIVE_DIR)/spares.log \
	    || { echo "FAIL negative spares: no single difference in $(NEGATIVE_DIR)/spares.log"; exit 1; }; \
	  echo "PASS negative spares: $$(head -1 $(NEGATIVE_DIR)/spares.log | sed 's/^ *//')"
	@rm -rf $(NEGATIVE_DIR)/chains $(NEGATIVE_DIR)/chains.work && mkdir -p $(NEGATIVE_DIR)/chains
	@ln -s $(CURDIR)/$(HANDOFF_DIR)/$(TOP).v $(NEGATIVE_DIR)/chains/$(TOP).v
	@awk '$$6 == "$(TOP)" && !done { $$4 += 1; done = 1 } { print }' $(HANDOFF_DIR)/$(TOP).scan_chains.txt \
	  > $(NEGATIVE_DIR)/chains/$(TOP).scan_chains.txt
	@$(MAKE) --no-print-directory handoff-check-$(TOP)-chains HANDOFF_DIR=$(NEGATIVE_DIR)/chains \
	  HANDOFF_WORK=$(NEGATIVE_DIR)/chains.work > $(NEGATIVE_DIR)/chains.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "FAIL negative chains: the check passed"; exit 1; fi; \
	  grep -q '^FAIL $(TOP) chains: ' $(NEGATIVE_DIR)/chains.log \
	    || { echo "FAIL negative chains: no verdict in $(NEGATIVE_DIR)/chains.log"; exit 1; }; \
	  echo "PASS negative chains: $$(grep -m1 '^FAIL $(TOP) chains: ' $(NEGATIVE_DIR)/chains.log)"

# Timing views against the netlists
# Each level's view at SS and FF is timed as one cell in a wrapper, under its
# hand-off functional constraints, and no port's worst setup or hold slack
# may read more than COMPARE_TOLERANCE ps above the netlist's with its
# parasitics. The top's register port budgets are on clk_reg, which the view
# does not have, so the wrapper times them on clk (flow/handoff/compare.tcl).
COMPARE_DIR := $(HANDOFF_WORK)/compare
COMPARE_CORNERS := slow fast
COMPARE_TOLERANCE := 2.0
compare_internal.$(TILE) :=
compare_internal.$(TOP) := \yclk_reg\y reg_clock_root \ysram\y
compare_not_compared.$(TILE) :=
compare_not_compared.$(TOP) :=

# $(call handoff_compare,LEVEL,CORNER,SIDE,FOLDER,OUT,LOG)
handoff_compare = DESIGN=$(1) CORNER=$(2) SIDE=$(3) HANDOFF=$(4) WORK_DIR=$(COMPARE_DIR) \
  MACRO_LEFS="$(handoff_kit_lefs.$(1))" MACRO_LIBS="$(handoff_kit_libs.$(1))" PARTITIONS="$(handoff_partitions.$(1))" \
  LIB_FILES="$(call corner_lib_files,$(2))" INTERNAL_NAMES='$(compare_internal.$(1))' \
  NOT_COMPARED='$(compare_not_compared.$(1))' TOLERANCE=$(COMPARE_TOLERANCE) \
  OUT=$(5) REFERENCE=$(COMPARE_DIR)/$(1).netlist.$(2).slacks \
  $(CHECK_TOOL) flow/handoff/compare.tcl > $(6) 2>&1; status=$$?; \
  if grep -E '\[(WARNING|ERROR) |^Error' $(6); then status=1; fi; \
  grep -E '^(PASS|FAIL) ' $(6); grep -q '^PASS $(1) $(2) $(3)' $(6) || status=1

define handoff_compare_netlist
$(COMPARE_DIR)/$(1).netlist.$(2).slacks: $(HANDOFF_DIR)/SHA256SUMS flow/handoff/compare.tcl
	@mkdir -p $(COMPARE_DIR)
	@$$(call handoff_compare,$(1),$(2),netlist,$(HANDOFF_DIR),$$@.new,$$@.log); \
	  test $$$$status -eq 0 && mv $$@.new $$@
endef

COMPARE_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(COMPARE_CORNERS),handoff-compare-$(level)-$(corner)))
.PHONY: handoff-compare $(COMPARE_CHECKS)
handoff-compare: handoff-allowed $(COMPARE_CHECKS)

define handoff_compare_view
handoff-compare-$(1)-$(2): $(COMPARE_DIR)/$(1).netlist.$(2).slacks
	@$$(call handoff_compare,$(1),$(2),view,$(HANDOFF_DIR),$(COMPARE_DIR)/$(1).$(2).differences,$(COMPARE_DIR)/$(1).view.$(2).log); \
	  test $$$$status -eq 0
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(COMPARE_CORNERS),\
  $(eval $(call handoff_compare_netlist,$(level),$(corner)))\
  $(eval $(call handoff_compare_view,$(level),$(corner)))))

# Negative tests of the comparison: a view whose hold checks on one input
# are zero reads that input's hold slack too high, and must fail. One case
# takes a tile input on clk, the other a top AXI input on clk_reg.
compare_negative_views.$(TILE) := $(TILE).lef $(TILE).v $(TILE).spef $(TILE).func.fast.sdc
compare_negative_views.$(TOP) := $(TOP).lef $(TOP).v $(TOP).spef $(TOP).func.fast.sdc $(TILE).lef $(TILE).fast.lib

# $(call compare_negative,LEVEL,PIN)
define compare_negative
	@rm -rf $(COMPARE_DIR)/negative.$(1) && mkdir -p $(COMPARE_DIR)/negative.$(1)
	@for view in $(compare_negative_views.$(1)); do ln -s $(abspath $(HANDOFF_DIR))/$$view $(COMPARE_DIR)/negative.$(1)/$$view; done
	@awk -v pin='("$(2)")' -f tests/cases/handoff/zero_hold.awk \
	  $(HANDOFF_DIR)/$(1).fast.lib > $(COMPARE_DIR)/negative.$(1)/$(1).fast.lib
	@{ $(call handoff_compare,$(1),fast,view,$(COMPARE_DIR)/negative.$(1),$(COMPARE_DIR)/negative.$(1).differences,$(COMPARE_DIR)/negative.$(1).log); } > /dev/null; \
	  if [ $$status -eq 0 ]; then echo "FAIL negative zero_hold $(1): the comparison passed"; exit 1; fi; \
	  grep -q -F 'read more than $(COMPARE_TOLERANCE) ps over the netlist;' $(COMPARE_DIR)/negative.$(1).log \
	    || { echo "FAIL negative zero_hold $(1): no verdict on the view in $(COMPARE_DIR)/negative.$(1).log"; exit 1; }; \
	  grep -q -F '$(2) hold' $(COMPARE_DIR)/negative.$(1).differences \
	    || { echo "FAIL negative zero_hold $(1): $(2) was not compared"; exit 1; }; \
	  echo "PASS negative zero_hold $(1): $$(grep -F '$(2) hold' $(COMPARE_DIR)/negative.$(1).differences)"
endef

.PHONY: handoff-compare-negative handoff-compare-negative-$(TILE) handoff-compare-negative-$(TOP)
handoff-compare-negative: handoff-allowed handoff-compare-negative-$(TILE) handoff-compare-negative-$(TOP)
handoff-compare-negative-$(TILE): $(COMPARE_DIR)/$(TILE).netlist.fast.slacks tests/cases/handoff/zero_hold.awk
	$(call compare_negative,$(TILE),drain_lane[0])
handoff-compare-negative-$(TOP): $(COMPARE_DIR)/$(TOP).netlist.fast.slacks tests/cases/handoff/zero_hold.awk
	$(call compare_negative,$(TOP),s_axi_awvalid)
