# Kit, folders and content stamps shared by every level

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export SCRIPTS_DIR := $(CURDIR)/flow/scripts
BUILD_DIR := build

# Threads of every run, fixed so that a run repeats exactly
export NUM_CORES := 4

# Floorplan and leakage targets that the project's own checks hold layouts to
UTILIZATION_TARGET := 68
SLVT_MAX := 32
RVT_MIN := 35
SPARE_SHARE := 1
CHECK_TOOL := openroad -exit -no_splash -threads 1

# Committed metal-only changes
# Only the tile's change applies to this release's layouts. The other two
# change release 1.1's top layout, which the top's new layout replaced. They
# stay in eco/ and are made at commit b8c281d.
ECO_CHANGES := scan_link_hold
ECO_OTHER_LAYOUT := port_scan_link_hold stall_clear_id

# Kit views
lib_dir := $(PLATFORM_DIR)/lib/NLDM
vts := RVT LVT SLVT
vt_tag = $(patsubst %VT,%,$(1))

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,$(vts),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
export GDS_FILES := $(foreach vt,$(vts),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

corner_libs = $(foreach vt,$(vts),\
  $(lib_dir)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(lib_dir)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

export SLOW_LIB_FILES := $(strip $(call corner_libs,SS))
export FAST_LIB_FILES := $(strip $(call corner_libs,FF))
export TYPICAL_LIB_FILES := $(strip $(call corner_libs,TT))

# Content stamps
# A stage depends on the stamp of its inputs, which is rewritten only when the
# hash of their contents changes. A fresh checkout gives every source a new
# date, and the build folder that comes back with it is then still current.
# Paths are written relative to the checkout, so that a checkout in another
# folder finds the same stamps.
.PHONY: FORCE
FORCE:

# $(call content_stamp,STAMP,FILES,WORDS)
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | sed 's| $(CURDIR)/| |'; echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# GDS of a level from its final DEF, with the cells' own layouts merged in
GDS_MERGE := python3 scripts/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt

# One stamp for the kit's views, which every stage reads
KIT_STAMP := $(BUILD_DIR)/kit.stamp
$(eval $(call content_stamp,$(KIT_STAMP),$(TECH_LEF) $(SC_LEF) $(GDS_FILES) $(SLOW_LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES),))
