# Continuous integration: every step runs, one line each, then the count

CI_DIR := $(BUILD_DIR)/ci
CI_SIGNOFF := $(BUILD_DIR)/signoff
PENDING_FILE := signoff/pending
SIGNOFF_RUN := signoff run -j $(NUM_CORES)

# Steps in two lanes that run side by side, each in order, as NAME or
# NAME:NEEDS. A step whose needed step failed is failed at once, so that a
# broken flow is not run a second time by the steps behind it. The lanes
# share no build files, and each takes NUM_CORES.
CI_BENCH_STEPS := tools lock tile-bench reset-check axi-check top-bench reset-ports
CI_FLOW_STEPS := tile-flow tile-checks:tile-flow tile-early:tile-flow tile-gate:tile-flow gate-negative:tile-flow tile-equiv:tile-flow \
  top-flow:tile-flow top-checks:tile-flow top-early:tile-flow top-gate:top-flow top-equiv:top-flow

.PHONY: ci
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.log $(CI_DIR)/*.probe $(CI_DIR)/*.lane $(CI_DIR)/$(TOP).stage
	@$(MAKE) --no-print-directory ci-lane CI_LANE=bench CI_STEPS="$(CI_BENCH_STEPS)" & \
	  $(MAKE) --no-print-directory ci-lane CI_LANE=flow CI_STEPS="$(CI_FLOW_STEPS)" & \
	  wait
	@cat $(CI_DIR)/bench.lane $(CI_DIR)/flow.lane | grep -E '^(PASS|FAIL|SKIP) '
	@failures=$$(awk '$$1 == "FAIL" { print $$2 }' $(CI_DIR)/bench.lane $(CI_DIR)/flow.lane); \
	for step in $$failures; do \
	  echo; echo "$$step: end of $(CI_DIR)/$$step.log"; tail -15 $(CI_DIR)/$$step.log | cut -c1-240 | sed 's/^/  /'; \
	done; \
	passed=$$(grep -c '^PASS ' $(CI_DIR)/bench.lane $(CI_DIR)/flow.lane | awk -F: '{ n += $$2 } END { print n }'); \
	failed=$$(grep -c '^FAIL ' $(CI_DIR)/bench.lane $(CI_DIR)/flow.lane | awk -F: '{ n += $$2 } END { print n }'); \
	skipped=$$(grep -c '^SKIP ' $(CI_DIR)/bench.lane $(CI_DIR)/flow.lane | awk -F: '{ n += $$2 } END { print n }'); \
	steps=$$(echo $(CI_BENCH_STEPS) $(CI_FLOW_STEPS) | wc -w); \
	echo; echo "$$passed passed, $$failed failed, $$skipped skipped"; \
	test $$failed -eq 0 && test $$((passed + skipped)) -eq $$steps

# One lane: its steps in order, one result line each into CI_DIR/CI_LANE.lane
.PHONY: ci-lane
ci-lane:
	@failures=""; : > $(CI_DIR)/$(CI_LANE).lane; \
	for entry in $(CI_STEPS); do \
	  step=$${entry%%:*}; need=$${entry#$$step}; need=$${need#:}; \
	  log=$(CI_DIR)/$$step.log; start=$$(date +%s); \
	  if [ -n "$$need" ] && echo " $$failures " | grep -q " $$need "; then \
	    echo "not run: $$need failed" > $$log; status=1; \
	  else \
	    $(MAKE) --no-print-directory ci-$$step > $$log 2>&1; status=$$?; \
	  fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -ne 0 ]; then \
	    result=FAIL; failed=$$((failed + 1)); failures="$$failures $$step"; \
	  elif tail -1 $$log | grep -q '^skipped: '; then \
	    result=SKIP; skipped=$$((skipped + 1)); \
	  else \
	    result=PASS; passed=$$((passed + 1)); \
	  fi; \
	  printf '%-4s %-12s %5d s  %s\n' $$result $$step $$seconds "$$(tail -1 $$log | cut -c1-100)" >> $(CI_DIR)/$(CI_LANE).lane; \
	done

# Tools
.PHONY: ci-tools
ci-tools: tools-check
	@for tool in signoff openroad sta; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "all tools found"

# Sign-off's lock, design, bench, coverage and mutant checks, on the bench
# copy that both design files name
.PHONY: ci-lock ci-tile-bench ci-top-bench
ci-lock:
	signoff lock

ci-tile-bench: bench-source
	$(SIGNOFF_RUN) signoff/$(TILE).toml --only lock,design,bench --out $(CI_SIGNOFF)/ci-$(TILE)

ci-top-bench: bench-source
	$(SIGNOFF_RUN) signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF)/ci-$(TOP)

.PHONY: ci-reset-check ci-axi-check ci-reset-ports
ci-reset-check: bench-source $(TOP)-reset-check

ci-axi-check: bench-source axi-check

ci-reset-ports: bench-source reset-ports-check

# Tile: flow through routing and views, the project's checks, sign-off's
# early check of the placed tile, the gate and equivalence. The gate times
# both modes.
TILE_SHIFT_SDC := constraints/$(TILE).shift.sdc

.PHONY: ci-tile-flow ci-tile-checks ci-tile-early ci-tile-gate ci-tile-equiv
ci-tile-flow: $(TILE)-final $(TILE)-views

ci-tile-checks: $(TILE)-checks

ci-tile-early:
	@test -f $(TILE_RESULTS)/3_3_place.def
	$(SIGNOFF_RUN) signoff/$(TILE).toml --early $(TILE_RESULTS)/3_3_place.def --out $(CI_SIGNOFF)/ci-early-$(TILE)

tile_gate_env = LEVEL=$(TILE) DEF=$(TILE_RESULTS)/6_final.def SPEF=$(TILE_RESULTS)/6_final.spef \
  SDC_FILE=$(TILE_SDC) LEF_FILES="$(TECH_LEF) $(SC_LEF)" DRC_REPORT=$(TILE_REPORTS)/5_2_route_drc.rpt

ci-tile-gate:
	@mkdir -p $(CI_DIR)
	@$(tile_gate_env) SHIFT_SDC_FILE=$(TILE_SHIFT_SDC) PENDING=$(PENDING_FILE) LOG_PREFIX=$(CI_DIR)/$(TILE).gate \
	  $(CHECK_TOOL) scripts/flow_gate.tcl > $(CI_DIR)/$(TILE).gate.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|OPEN) |items failed' $(CI_DIR)/$(TILE).gate.log || tail -5 $(CI_DIR)/$(TILE).gate.log; \
	  exit $$status

# Negative test of the gate's shift items
# The tile's gate runs on a copy of its shift constraints with a scan port
# hold budget that can't be met, unconstrained scan outputs and a name that
# matches nothing, and with no pending rows. The shift items for these must
# fail and the functional ones pass, so that neither mode's figures can stand
# in for the other's.
GATE_NEGATIVE_DIR := $(CI_DIR)/negative
GATE_NEGATIVE_FAILS := shift_hold_ss shift_hold_ff shift_sdc shift_unconstrained
GATE_NEGATIVE_PASSES := sdc unconstrained setup_ss hold_ss setup_ff hold_ff

.PHONY: ci-gate-negative
ci-gate-negative: tests/cases/gate/shift_constraints.sed
	@mkdir -p $(GATE_NEGATIVE_DIR)
	@sed -f $< $(TILE_SHIFT_SDC) > $(GATE_NEGATIVE_DIR)/$(TILE).shift.sdc
	@! cmp -s $(TILE_SHIFT_SDC) $(GATE_NEGATIVE_DIR)/$(TILE).shift.sdc || { echo "FAIL negative gate: the edit changed nothing"; exit 1; }
	@log=$(GATE_NEGATIVE_DIR)/$(TILE).gate.log; \
	  $(tile_gate_env) SHIFT_SDC_FILE=$(GATE_NEGATIVE_DIR)/$(TILE).shift.sdc PENDING=/dev/null \
	    LOG_PREFIX=$(GATE_NEGATIVE_DIR)/$(TILE).gate $(CHECK_TOOL) scripts/flow_gate.tcl > $$log 2>&1 \
	    && { echo "FAIL negative gate: the gate passed on $(GATE_NEGATIVE_DIR)/$(TILE).shift.sdc"; exit 1; }; \
	  for item in $(GATE_NEGATIVE_FAILS); do \
	    grep "^FAIL $(TILE).flow.$$item " $$log || { echo "FAIL negative gate: $$item did not fail in $$log"; exit 1; }; \
	  done; \
	  for item in $(GATE_NEGATIVE_PASSES); do \
	    grep -q "^PASS $(TILE).flow.$$item " $$log || { echo "FAIL negative gate: $$item did not pass in $$log"; exit 1; }; \
	  done; \
	  echo "PASS negative gate: the four shift items fail and the functional ones pass"

ci-tile-equiv: $(TILE)-equiv

# Top
# The top is built through the routed repair and fill, and the gate reads the
# final layout.
.PHONY: ci-top-flow ci-top-checks ci-top-early ci-top-gate ci-top-equiv
ci-top-flow: $(TOP)-final
	@mkdir -p $(CI_DIR)
	@echo 6_final > $(CI_DIR)/$(TOP).stage
	@echo "$(TOP): reached 6_final"

ci-top-checks: $(TOP)-checks

ci-top-early:
	@test -f $(TOP_RESULTS)/3_3_place.def
	$(SIGNOFF_RUN) signoff/$(TOP).toml --early $(TOP_RESULTS)/3_3_place.def --out $(CI_SIGNOFF)/ci-early-$(TOP)

# The router's DRC report is judged only on a routed stage, so that an old
# report can't stand in for a route that was not run.
ci-top-gate:
	@mkdir -p $(CI_DIR)
	@stage=$$(cat $(CI_DIR)/$(TOP).stage) || exit 1; \
	  case $$stage in 5_2_route) drc=$(TOP_REPORTS)/5_2_route_drc.rpt ;; 6_final) drc=$(TOP_REPORTS)/5_6_setup_eco_drc.rpt ;; *) drc=none ;; esac; \
	  LEVEL=$(TOP) DEF=$(TOP_RESULTS)/$$stage.def SPEF=$(TOP_RESULTS)/$$stage.spef \
	  SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) LOG_PREFIX=$(CI_DIR)/$(TOP).gate \
	  LEF_FILES="$(TECH_LEF) $(SC_LEF) $(TOP_MACRO_LEFS)" DRC_REPORT=$$drc PENDING=$(PENDING_FILE) \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(TILE_VIEW_SLOW_LIB) $(SRAM_LIB)" \
	  FAST_LIB_FILES="$(FAST_LIB_FILES) $(TILE_VIEW_FAST_LIB) $(SRAM_LIB)" \
	  $(CHECK_TOOL) scripts/flow_gate.tcl > $(CI_DIR)/$(TOP).gate.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|OPEN) |items failed' $(CI_DIR)/$(TOP).gate.log || tail -5 $(CI_DIR)/$(TOP).gate.log; \
	  exit $$status

# The routed top against its RTL
ci-top-equiv: $(TOP)-equiv

