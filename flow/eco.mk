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
	@sed -E 's#"(rtl|tb|model)(/|")#"$(ECO_SOURCE)/\1\2#g' $(@D)/design.json > $(@D)/design.eco.json
	@ls $(wildcard eco/$(ECO)/*.patch) /dev/null > $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied

# Sign-off of every committed change, at each level it has edits for
ECO_CHANGES := $(notdir $(wildcard eco/*))

.PHONY: metal-eco-signoff
metal-eco-signoff:
	@failed=0; \
	for change in $(ECO_CHANGES); do \
	  for level in $(TILE) $(TOP); do \
	    test -f eco/$$change/$$level.edits || continue; \
	    $(MAKE) --no-print-directory $$level-metal-eco ECO=$$change || { failed=1; continue; }; \
	    signoff run signoff/$${level}_eco.toml -D eco=$$change $(SIGNOFF_FLAGS) \
	      --out $(SIGNOFF_DIR)/$${level}_eco-$$change || failed=1; \
	    $(MAKE) --no-print-directory $$level-metal-eco-scan-shift ECO=$$change || failed=1; \
	  done; \
	done; \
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

# Scan shift through all 100 chains of the changed top, the same way
.PHONY: $(TOP)-metal-eco-scan-shift
$(TOP)-metal-eco-scan-shift: $(TOP)-metal-eco $(TOP_REPORTS)/scan_chains.txt
	@cp -p $(TOP_REPORTS)/scan_chains.txt $(TOP_ECO_DIR)/reports/scan_chains.txt
	@$(MAKE) --no-print-directory TOP_DIR=$(TOP_ECO_DIR) -o $(TOP_ECO_DIR)/results/3_2_scan_stitch.odb \
	  -o $(TOP_ECO_DIR)/results/5_6_setup_eco.odb $(TOP)-scan-shift

else

.PHONY: $(TILE)-metal-eco $(TOP)-metal-eco $(TILE)-metal-eco-scan-shift $(TOP)-metal-eco-scan-shift
$(TILE)-metal-eco $(TOP)-metal-eco $(TILE)-metal-eco-scan-shift $(TOP)-metal-eco-scan-shift:
	@echo "$@ needs ECO=NAME, the name of a folder in eco/"
	@exit 1

endif

# Negative test of the ECO's sign-off on the tile
# Each case moves or adds a cell in a copy of the tile's ECO layout, and the
# frozen check must then fail on the base layers.
ECO_NEGATIVE_CASES := moved_cell added_cell

.PHONY: $(TILE)-metal-eco-negative
$(TILE)-metal-eco-negative: $(TILE)-metal-eco
	@for case in $(ECO_NEGATIVE_CASES); do \
	  folder=$(TILE_DIR)/eco/$(ECO)/negative/$$case; \
	  mkdir -p $$folder/results; \
	  LAYOUT=$(TILE_DIR)/eco/$(ECO)/results/6_final.odb OUT_DEF=$$folder/results/6_final.def \
	    $(PNR) tests/cases/eco/$$case.tcl > $$folder/edit.log 2>&1 || { tail -5 $$folder/edit.log; exit 1; }; \
	  signoff run signoff/$(TILE)_eco.toml -D eco=$(ECO)/negative/$$case -D base=$(patsubst %/,%,$(dir $(TILE_ECO_BASE))) \
	    --only frozen -v \
	    --out $(BUILD_DIR)/signoff/$(TILE)_eco-negative-$$case > $$folder/signoff.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "FAIL negative $$case: frozen passed"; exit 1; fi; \
	  grep -q '^ *fail base_layers:' $$folder/signoff.log \
	    || { echo "FAIL negative $$case: base_layers did not fail"; tail -5 $$folder/signoff.log; exit 1; }; \
	  echo "PASS negative $$case: $$(grep -m1 '^ *fail base_layers:' $$folder/signoff.log | sed 's/^ *//')"; \
	done
