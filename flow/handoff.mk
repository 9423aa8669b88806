# Hand-off views of both levels for the chip

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_LEVELS := $(TILE) $(TOP)

# Level by level
handoff_results.$(TILE) := $(TILE_RESULTS)
handoff_results.$(TOP) := $(TOP_RESULTS)

handoff_files = $(foreach level,$(HANDOFF_LEVELS),$(level).gds $(level).v $(level).spef $(level).vt_mix.txt) \
  $(TILE).lef $(foreach corner,$(HANDOFF_CORNERS),$(TILE).$(corner).lib)
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(handoff_files))

.PHONY: handoff
handoff: $(HANDOFF_DIR)/SHA256SUMS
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
$(HANDOFF_DIR)/$(TILE).vt_mix.txt: $(TILE_REPORTS)/vt_mix.txt
	@mkdir -p $(@D)
	@{ echo "# Vt mix of $(TILE), placed and routed, from scripts/vt_mix.tcl"; cat $<; } > $@

$(HANDOFF_DIR)/$(TOP).vt_mix.txt: $(TOP_REPORTS)/vt_mix.txt
	@mkdir -p $(@D)
	@{ echo "# Vt mix of the top's own cells, routed, from scripts/vt_mix.tcl. The tiles count at their own level."; cat $<; } > $@
