# Full sign-off of both levels

SIGNOFF_DIR := $(BUILD_DIR)/signoff

# Flat timing of the top with every tile netlist, per mode and corner
FLAT_DIR := $(TOP_DIR)/flat
# The tiles' scan_en budget is read from their shift constraints
TILE_SCAN_EN_BUDGET := $(shell sed -n 's/^set_input_delay {\*}$$outside -\(max\|min\) \([0-9.]*\) \[get_ports scan_en\]$$/\2/p' constraints/$(TILE).shift.sdc)
flat_env = TOP_NETLIST=$(TOP_RESULTS)/6_final.v TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
  TILE_NETLIST=$(TILE_RESULTS)/6_final.v TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
  SCAN_EN_BUDGET="$(TILE_SCAN_EN_BUDGET)"

# $(call flat_check,MODE,CORNER,SDC,LIBS)
define flat_check
$(FLAT_DIR)/$(1)_$(2).txt: $(TOP_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.odb $(3) scripts/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)
	@$(flat_env) LIB_FILES="$(4) $(SRAM_LIB)" SDC_FILE=$(3) MODE=$(1) CORNER=$(2) REPORT=$$@.rpt \
	  $(PNR) scripts/flat_timing.tcl > $$@.log 2>&1; status=$$$$?; \
	  grep -E '^(PASS|FAIL) flat' $$@.log | tee $$@; test $$$$status -eq 0
endef
$(eval $(call flat_check,func,SS,$(TOP_SDC),$(SLOW_LIB_FILES)))
$(eval $(call flat_check,func,FF,$(TOP_SDC),$(FAST_LIB_FILES)))
$(eval $(call flat_check,shift,SS,$(TOP_SHIFT_SDC),$(SLOW_LIB_FILES)))
$(eval $(call flat_check,shift,FF,$(TOP_SHIFT_SDC),$(FAST_LIB_FILES)))

.PHONY: flat-timing
flat-timing: $(foreach check,func_SS func_FF shift_SS shift_FF,$(FLAT_DIR)/$(check).txt)

# Negative test of the tiles' scan_en budget in the flat shift runs
# Both shift runs get a late budget a whole shift period before the tiles'
# mean clock arrival and an early one a period after it, which no layout can
# meet, and each must fail on its scan_en line.
FLAT_NEGATIVE_DIR := $(FLAT_DIR)/negative
FLAT_NEGATIVE_BUDGET := -4000 4000

.PHONY: flat-timing-negative
flat-timing-negative: $(TOP_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.odb $(TOP_SHIFT_SDC) scripts/flat_timing.tcl
	@mkdir -p $(FLAT_NEGATIVE_DIR)
	@for corner in SS FF; do \
	  if [ $$corner = SS ]; then libs="$(SLOW_LIB_FILES)"; else libs="$(FAST_LIB_FILES)"; fi; \
	  log=$(FLAT_NEGATIVE_DIR)/shift_$$corner.log; \
	  if $(flat_env) LIB_FILES="$$libs $(SRAM_LIB)" SDC_FILE=$(TOP_SHIFT_SDC) MODE=shift CORNER=$$corner \
	    REPORT=$(FLAT_NEGATIVE_DIR)/shift_$$corner.rpt SCAN_EN_BUDGET="$(FLAT_NEGATIVE_BUDGET)" \
	    $(PNR) scripts/flat_timing.tcl > $$log 2>&1; then \
	    echo "FAIL negative flat shift $$corner: the run passed"; exit 1; \
	  fi; \
	  line=$$(grep -m1 "^FAIL flat shift $$corner, scan_en at the tile pins" $$log) \
	    || { echo "FAIL negative flat shift $$corner: no failed scan_en line in $$log"; exit 1; }; \
	  echo "PASS negative flat shift $$corner: $$line"; \
	done

# Vt mix of the top's own cells
$(TOP_REPORTS)/vt_mix.txt: $(TOP_RESULTS)/6_final.def scripts/vt_mix.tcl
	@DEF=$< MACRO_LEFS="$(TOP_MACRO_LEFS)" SLVT_MAX=$(SLVT_MAX) RVT_MIN=$(RVT_MIN) $(CHECK_TOOL) scripts/vt_mix.tcl > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }
	@tail -1 $@.log | tee $@

# Full sign-off
# The tile runs first, since the top's level check reads its run. The top and
# each committed change then go side by side, SIGNOFF_JOBS runs at a time,
# each with its output in its folder's log. The project's own checks follow,
# on the base levels and on each changed top. Every part runs, and the target
# fails if any did. A recorded run takes SIGNOFF_FLAGS="-j 4 --record"
# SIGNOFF_JOBS=2. A top-level run's own process grows to about 12 GB, and in
# run 26 four top-level runs and a fifth beside them ran the 47 GB machine
# out of memory, which killed two of them.
SIGNOFF_FLAGS ?= -j 8
SIGNOFF_JOBS ?= 1

.PHONY: signoff-psc_tile signoff-psc_top
signoff-psc_tile signoff-psc_top: signoff-%:
	@mkdir -p $(SIGNOFF_DIR) && echo "$*: sign-off" && \
	  signoff run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$* > $(SIGNOFF_DIR)/$*.log 2>&1; \
	  status=$$?; tail -1 $(SIGNOFF_DIR)/$*.log; exit $$status

.PHONY: signoff
signoff:
	@failed=0; \
	for target in psc_tile-all psc_top-final metal-eco-layouts signoff-psc_tile; do \
	  $(MAKE) --no-print-directory $$target || failed=1; \
	done; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-psc_top metal-eco-signoff-runs || failed=1; \
	$(MAKE) --no-print-directory metal-eco-scan-shifts || failed=1; \
	for target in psc_tile-checks psc_tile-scan-shift psc_tile-clock-tree psc_tile-equiv \
	  psc_top-checks psc_top-reset-check psc_top-scan-shift psc_top-scan-trace-check psc_top-clock-tree psc_top-equiv \
	  psc_top-spares $(TOP_REPORTS)/vt_mix.txt flat-timing; do \
	  $(MAKE) -k --no-print-directory $$target || failed=1; \
	done; \
	for change in $(ECO_CHANGES); do \
	  test -f eco/$$change/$(TOP).edits || continue; \
	  $(MAKE) -k --no-print-directory $(TOP)-metal-eco-checks ECO=$$change || failed=1; \
	  if ls eco/$$change/*.patch > /dev/null 2>&1; then \
	    $(MAKE) --no-print-directory eco-reset-check ECO=$$change || failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# Power by part, from sign-off's power tables of both levels. Sign-off adds
# the specification's SRAM figure to the SRAM view's own power; the last line
# counts each SRAM at that figure alone, as the specification does.
SRAM_SPEC_MW := 1.5
.PHONY: power-breakdown
power-breakdown:
	@python3 scripts/power_breakdown.py $(SIGNOFF_DIR)/$(TILE)
	@python3 scripts/power_breakdown.py $(SIGNOFF_DIR)/$(TOP) --block $(TILE)=$(SIGNOFF_DIR)/$(TILE) \
	  --limits signoff/$(TOP).limits.toml --spec-mw fakeregfile_128x64=$(SRAM_SPEC_MW)
