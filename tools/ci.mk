# Tool command lines of the CI's own checks

.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "$$tool: $$($$tool --version 2>&1 | head -1)"; \
	done

# Four-state reset check of psc_top on the RTL
# It takes the testbench's file list without the bench and its model, and
# the check from the bench copy (flow/bench.mk). poppy exits 1 on the check's
# $error, and the pass line must be there as well.
RESET_CHECK_DIR := $(BUILD_DIR)/reset_check
RESET_CHECK_SOURCES := $(filter-out +% $(BENCH_DIR)/model/% $(BENCH_DIR)/tb/psc_tb%,$(shell cat tb/bench.f)) \
  $(BENCH_DIR)/tb/psc_reset_check.sv

$(RESET_CHECK_DIR)/reset.pass: $(BENCH_SOURCE) $(filter-out $(BENCH_DIR)/%,$(RESET_CHECK_SOURCES)) tb/bench.f tools/ci.mk
	@echo "psc_top: reset check"
	@rm -f $@
	@mkdir -p $(@D)
	@{ grep '^+' tb/bench.f; echo $(RESET_CHECK_SOURCES) | tr ' ' '\n'; } > $(@D)/files.f
	@$(SIM) sim -f $(@D)/files.f --top psc_reset_check > $(@D)/reset.log 2>&1 \
	  || { tail -15 $(@D)/reset.log; exit 1; }
	@grep -q '^RESET CHECK PASS' $(@D)/reset.log || { tail -15 $(@D)/reset.log; exit 1; }
	@grep -i '^reset check' $(@D)/reset.log
	@touch $@

.PHONY: psc_top-reset-check
psc_top-reset-check: $(RESET_CHECK_DIR)/reset.pass

# The same check on a change's patched copy (make eco-source ECO=NAME), whose
# rtl/ and tb/ stand in for the RTL and the bench copy
ECO_RESET_CHECK_DIR := $(BUILD_DIR)/eco/$(ECO)/reset_check
ECO_RESET_CHECK_ROOT := $(BUILD_DIR)/eco/$(ECO)/source

$(ECO_RESET_CHECK_DIR)/reset.pass: $(ECO_RESET_CHECK_ROOT)/applied tools/ci.mk
	@echo "psc_top: reset check of $(ECO)"
	@rm -f $@
	@mkdir -p $(@D)
	@{ grep '^+' tb/bench.f; printf '%s\n' $(RESET_CHECK_SOURCES); } \
	  | sed 's#$(BENCH_DIR)/#$(ECO_RESET_CHECK_ROOT)/#; s#^rtl/#$(ECO_RESET_CHECK_ROOT)/rtl/#' > $(@D)/files.f
	@$(SIM) sim -f $(@D)/files.f --top psc_reset_check > $(@D)/reset.log 2>&1 \
	  || { tail -15 $(@D)/reset.log; exit 1; }
	@grep -q '^RESET CHECK PASS' $(@D)/reset.log || { tail -15 $(@D)/reset.log; exit 1; }
	@grep -i '^reset check' $(@D)/reset.log
	@touch $@

.PHONY: eco-reset-check
eco-reset-check: $(ECO_RESET_CHECK_DIR)/reset.pass
