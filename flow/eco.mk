# Metal-only ECOs on the signed-off layout of each level
# make LEVEL-metal-eco ECO=NAME applies eco/NAME/LEVEL.edits to the level's
# final database and writes the new final files to build/LEVEL/eco/NAME/.
# The base is the level's own 6_final.odb, which make rebuilds from the
# release's scripts as they are.

ECO ?=
ECO_SCRIPT := $(SCRIPTS_DIR)/spare_eco.tcl
TILE_ECO_BASE ?= $(TILE_RESULTS)/6_final.odb
TOP_ECO_BASE ?= $(TOP_RESULTS)/6_final.odb

# Source copy with the change's patches
# A change that needs new RTL or tests carries them as eco/NAME/*.patch, for
# patch -p1 on a copy of rtl/, tb/, model/ and design.json. The release's
# sources stay as they are. The copy's design.json is then rewritten to name
# its own files, so that sign-off and the simulator read the patched design.
ECO_SOURCE := $(BUILD_DIR)/eco/$(ECO)/source
$(ECO_SOURCE)/applied: $(wildcard eco/$(ECO)/*.patch) $(wildcard rtl/*.sv tb/* model/*) design.json
	@test -n "$(ECO)" || { echo "ECO=NAME is needed"; exit 1; }
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -a rtl tb model design.json $(@D)/
	@for patch in $(wildcard eco/$(ECO)/*.patch); do \
	  patch -d $(@D) -p1 --forward --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@sed -E 's#"(rtl|tb|model)(/[^"]*)?"([^:]|$$)#"$(ECO_SOURCE)/\1\2"\3#g' $(@D)/design.json > $(@D)/design.eco.json
	@ls $(wildcard eco/$(ECO)/*.patch) /dev/null > $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied

# Patched copy resynthesised, the reference of sign-off's equivalence check
# after a change of function. It is synthesised as the top is, so that the
# layout's registers meet theirs under the same names.
ECO_SYNTH := $(BUILD_DIR)/eco/$(ECO)/synth
$(ECO_SYNTH)/$(TOP).v: $(ECO_SOURCE)/applied $(TOP_SDC) tools/synth.tcl $(TOP_MACRO_LIBS)
	@mkdir -p $(@D)/reports
	@echo "$(TOP): synthesis of $(ECO)"
	@MACRO_LIBS="$(TOP_MACRO_LIBS)" /usr/bin/time -f '%e s, %M KB' -o $(@D)/synth.time \
	  $(SYNTH) $(TOP) $(@D)/reports $(TOP_SDC) $(NUM_CORES) $(addprefix $(ECO_SOURCE)/,$(TOP_RTL)) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@cp $(@D)/reports/$(TOP).v $@

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/$(TOP).v

# Sign-off of every committed change, at each level it has edits for
# The changes' layouts are made one after another, and their sign-off runs
# then go side by side with ECO_SIGNOFF_JOBS of them at a time. A change with
# patches changes the function, so it also gets its patched copy and that
# copy's synthesis, and is judged by the level's _change configuration
# rather than its _eco one.
ECO_SIGNOFF_JOBS ?= 1
eco_levels = $(foreach level,$(TILE) $(TOP),$(if $(wildcard eco/$(1)/$(level).edits),$(level)))
eco_config = signoff/$(2)_$(if $(wildcard eco/$(1)/*.patch),change,eco).toml
ECO_SIGNOFF_RUNS := $(foreach change,$(ECO_CHANGES),$(foreach level,$(call eco_levels,$(change)),$(level)_eco-$(change)))

.PHONY: metal-eco-layouts
metal-eco-layouts:
	@failed=0; \
	for change in $(ECO_CHANGES); do \
	  if ls eco/$$change/*.patch > /dev/null 2>&1; then \
	    $(MAKE) --no-print-directory eco-synth ECO=$$change || failed=1; \
	  fi; \
	  for level in $(TILE) $(TOP); do \
	    test -f eco/$$change/$$level.edits || continue; \
	    $(MAKE) --no-print-directory $$level-metal-eco ECO=$$change || failed=1; \
	  done; \
	done; \
	test $$failed -eq 0

# One sign-off run of a change, whose output goes to its folder's log
.PHONY: $(addprefix signoff-,$(ECO_SIGNOFF_RUNS))
$(foreach change,$(ECO_CHANGES),$(foreach level,$(call eco_levels,$(change)),\
  $(eval signoff-$(level)_eco-$(change): ; \
    @mkdir -p $(SIGNOFF_DIR) && echo "$(level): sign-off of $(change)" && \
    signoff run $(call eco_config,$(change),$(level)) -D eco=$(change) -D layout=$(BUILD_DIR)/$(level)/eco/$(change)/results $(SIGNOFF_FLAGS) \
      --out $(SIGNOFF_DIR)/$(level)_eco-$(change) > $(SIGNOFF_DIR)/$(level)_eco-$(change).log 2>&1; \
    status=$$$$?; tail -1 $(SIGNOFF_DIR)/$(level)_eco-$(change).log; exit $$$$status)))

# The changes' design files name the bench copy as well
$(addprefix signoff-,$(ECO_SIGNOFF_RUNS)): $(BENCH_SOURCE)

.PHONY: metal-eco-signoff-runs
metal-eco-signoff-runs: $(addprefix signoff-,$(ECO_SIGNOFF_RUNS))

.PHONY: metal-eco-scan-shifts
metal-eco-scan-shifts:
	@failed=0; \
	for run in $(ECO_SIGNOFF_RUNS); do \
	  $(MAKE) --no-print-directory $${run%%_eco-*}-metal-eco-scan-shift ECO=$${run#*_eco-} || failed=1; \
	done; \
	test $$failed -eq 0

.PHONY: metal-eco-signoff
metal-eco-signoff:
	@failed=0; \
	$(MAKE) --no-print-directory metal-eco-layouts || failed=1; \
	$(MAKE) --no-print-directory -k -j $(ECO_SIGNOFF_JOBS) metal-eco-signoff-runs || failed=1; \
	$(MAKE) --no-print-directory metal-eco-scan-shifts || failed=1; \
	test $$failed -eq 0

ifneq ($(ECO),)

# $(call metal_eco,LEVEL,BASE,CHECKPOINT,ENV)
# LEVEL is the prefix of the level's make variables (TILE, TOP). The change
# is written as the checkpoint that the level's finish step reads, and a
# second make runs that step and the GDS merge on it, with the level's own
# rules pointed at the change's folder.
define metal_eco
$(eval $(1)_ECO_DIR := $($(1)_DIR)/eco/$(ECO))
$(eval $(1)_ECO_EDITS := eco/$(ECO)/$($(1)).edits)
$(eval $(call content_stamp,$($(1)_ECO_DIR)/stamps/eco,$(2) $($(1)_ECO_EDITS) $(ECO_SCRIPT) $($(1)_COMMON),$(TOOL_VERSIONS)))
$($(1)_ECO_DIR)/results/$(3).odb: $($(1)_ECO_DIR)/stamps/eco
	@mkdir -p $$(@D) $($(1)_ECO_DIR)/reports $($(1)_ECO_DIR)/logs
	@ln -sfn $(abspath $(2)) $$(@D)/6_0_base.odb
	@echo "$($(1)): metal ECO $(ECO)"
	@$(4) RESULTS_DIR=$(CURDIR)/$$(@D) REPORTS_DIR=$(CURDIR)/$($(1)_ECO_DIR)/reports \
	  LOG_DIR=$(CURDIR)/$($(1)_ECO_DIR)/logs ECO_EDITS=$(CURDIR)/$($(1)_ECO_EDITS) ECO_CHECKPOINT=$(3) \
	  ECO_BASE_SPEF=$(abspath $(basename $(2)).spef) \
	  /usr/bin/time -f '%e s, %M KB' -o $($(1)_ECO_DIR)/logs/eco.time \
	  $(PNR) $(ECO_SCRIPT) > $($(1)_ECO_DIR)/logs/eco.log 2>&1 \
	  || { tail -20 $($(1)_ECO_DIR)/logs/eco.log; exit 1; }

.PHONY: $($(1))-metal-eco
$($(1))-metal-eco: $($(1)_ECO_DIR)/results/$(3).odb
	@$(MAKE) --no-print-directory $(1)_DIR=$($(1)_ECO_DIR) -o $($(1)_ECO_DIR)/results/$(3).odb \
	  $($(1)_ECO_DIR)/results/6_final.gds $($(1)_ECO_DIR)/results/6_final.v $($(1)_ECO_DIR)/results/6_final.spef
endef

$(eval $(call metal_eco,TILE,$(TILE_ECO_BASE),5_2_route,$(tile_env)))

# Scan shift through the changed tile's chains
# The chains are the base's, as its stitcher reported them, and the tile's
# own rule traces them through the change.
.PHONY: $(TILE)-metal-eco-scan-shift
$(TILE)-metal-eco-scan-shift: $(TILE)-metal-eco $(TILE_REPORTS)/scan_chains.txt
	@cp -p $(TILE_REPORTS)/scan_chains.txt $(TILE_ECO_DIR)/reports/scan_chains.txt
	@$(MAKE) --no-print-directory TILE_DIR=$(TILE_ECO_DIR) -o $(TILE_ECO_DIR)/results/3_2_scan_stitch.odb \
	  -o $(TILE_ECO_DIR)/results/5_2_route.odb $(TILE)-scan-shift
$(eval $(call metal_eco,TOP,$(TOP_ECO_BASE),5_6_setup_eco,$(top_env)))

# Scan shift through all 100 chains of the changed top
# A change can link a spare flop into one of the top's own chains, so their
# list is traced through the changed netlist rather than copied from the
# base. It is rewritten only when the trace gives another list.
.PHONY: $(TOP)-metal-eco-scan-shift
$(TOP)-metal-eco-scan-shift: $(TOP)-metal-eco scripts/scan_chains_trace.py
	@mkdir -p $(TOP_ECO_DIR)/reports
	@$(SCAN_TRACE) --netlist $(TOP_ECO_DIR)/results/6_final.v --out $(TOP_ECO_DIR)/reports/scan_chains.txt.new
	@if cmp -s $(TOP_ECO_DIR)/reports/scan_chains.txt.new $(TOP_ECO_DIR)/reports/scan_chains.txt; then \
	  rm $(TOP_ECO_DIR)/reports/scan_chains.txt.new; \
	else mv $(TOP_ECO_DIR)/reports/scan_chains.txt.new $(TOP_ECO_DIR)/reports/scan_chains.txt; fi
	@$(MAKE) --no-print-directory TOP_DIR=$(TOP_ECO_DIR) -o $(TOP_ECO_DIR)/results/3_2_scan_stitch.odb \
	  -o $(TOP_ECO_DIR)/results/5_6_setup_eco.odb $(TOP)-scan-shift

# The top's own timing checks on the changed layout: clock insertion and
# skew, flat timing with the base's tiles in both modes at SS and FF, and the
# Vt mix of its own cells
.PHONY: $(TOP)-metal-eco-checks
$(TOP)-metal-eco-checks: $(TOP)-metal-eco
	@$(MAKE) --no-print-directory -k TOP_DIR=$(TOP_ECO_DIR) -o $(TOP_ECO_DIR)/results/3_2_scan_stitch.odb \
	  -o $(TOP_ECO_DIR)/results/5_6_setup_eco.odb $(TOP)-clock-tree flat-timing $(TOP_ECO_DIR)/reports/vt_mix.txt

else

.PHONY: $(TILE)-metal-eco $(TOP)-metal-eco $(TILE)-metal-eco-scan-shift $(TOP)-metal-eco-scan-shift $(TOP)-metal-eco-checks
$(TILE)-metal-eco $(TOP)-metal-eco $(TILE)-metal-eco-scan-shift $(TOP)-metal-eco-scan-shift $(TOP)-metal-eco-checks:
	@echo "$@ needs ECO=NAME, the name of a folder in eco/"
	@exit 1

endif

# Negative test of a change's sign-off
# Each case moves or adds a cell in a copy of the level's changed layout, and
# the frozen check must then fail on the base layers.
ECO_NEGATIVE_CASES := moved_cell added_cell

# $(call metal_eco_negative,LEVEL)
define metal_eco_negative
.PHONY: $($(1))-metal-eco-negative
$($(1))-metal-eco-negative: $($(1))-metal-eco
	@for case in $(ECO_NEGATIVE_CASES); do \
	  folder=$($(1)_DIR)/eco/$(ECO)/negative/$$$$case; \
	  mkdir -p $$$$folder/results; \
	  LAYOUT=$($(1)_DIR)/eco/$(ECO)/results/6_final.odb OUT_DEF=$$$$folder/results/6_final.def \
	    $(PNR) tests/cases/eco/$$$$case.tcl > $$$$folder/edit.log 2>&1 || { tail -5 $$$$folder/edit.log; exit 1; }; \
	  signoff run $(call eco_config,$(ECO),$($(1))) -D eco=$(ECO) -D layout=$$$$folder/results \
	    -D base=$(patsubst %/,%,$(dir $($(1)_ECO_BASE))) --only frozen -v \
	    --out $(SIGNOFF_DIR)/$($(1))_eco-$(ECO)-negative-$$$$case > $$$$folder/signoff.log 2>&1; \
	  if [ $$$$? -eq 0 ]; then echo "FAIL negative $$$$case: frozen passed"; exit 1; fi; \
	  grep -q '^ *fail base_layers:' $$$$folder/signoff.log \
	    || { echo "FAIL negative $$$$case: base_layers did not fail"; tail -5 $$$$folder/signoff.log; exit 1; }; \
	  echo "PASS negative $$$$case: $$$$(grep -m1 '^ *fail base_layers:' $$$$folder/signoff.log | sed 's/^ *//')"; \
	done
endef
$(foreach level,TILE TOP,$(eval $(call metal_eco_negative,$(level))))
