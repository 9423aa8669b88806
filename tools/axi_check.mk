# AXI4-Lite edge checker on the RTL and on register blocks with an early ready
# The checker is bound into the testbench here, beside sign-off's bench runs
# rather than in them, because sign-off's design check takes a bind as the
# bench reaching into the design. On the RTL it runs with every bench run of
# design.json, and on each early-ready case with the registers run.

AXI_CHECK_DIR := $(BUILD_DIR)/axi_check
AXI_CHECK_RUN := +test=registers
AXI_CHECK_CASES := $(basename $(notdir $(wildcard tests/cases/axi/*.sed)))
AXI_CHECK_SOURCES := $(filter-out +%,$(shell cat tb/bench.f)) $(BENCH_DIR)/tb/psc_axil_check.sv
AXI_CHECK_INPUTS := $(BENCH_SOURCE) $(filter-out $(BENCH_DIR)/%,$(AXI_CHECK_SOURCES))

# $(call axi_check_files,DIR,REGISTER_BLOCK)
define axi_check_files
{ grep '^+' tb/bench.f; echo $(AXI_CHECK_SOURCES) | tr ' ' '\n' | sed 's|^rtl/psc_regs.sv$$|$(2)|'; } > $(1)/files.f
endef

# The RTL must pass the bench and the checker in every run, with handshakes
# counted. poppy exits 1 on $error, so each line is also looked for. The
# bench and the checker are read from the bench copy (flow/bench.mk).
$(AXI_CHECK_DIR)/rtl/run.pass: $(AXI_CHECK_INPUTS) tb/bench.f design.json tools/axi_check.mk
	@rm -f $@
	@mkdir -p $(@D)
	@$(call axi_check_files,$(@D),rtl/psc_regs.sv)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(@D)/runs.txt
	@test -s $(@D)/runs.txt || { echo "FAIL axi check rtl: design.json lists no bench run"; exit 1; }
	@failed=0; \
	while read -r plusargs; do \
	  log=$(@D)/run$$(echo "$$plusargs" | sed 's/[ =+]/_/g').log; \
	  $(SIM) sim -f $(@D)/files.f --top psc_tb --threads 1 --build-threads $(NUM_CORES) $$plusargs > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^AXI CHECK \[' $$log \
	     && ! grep -q 'AXI CHECK FAIL' $$log; then \
	    echo "PASS axi check rtl $$plusargs: $$(grep '^AXI CHECK \[' $$log)"; \
	  else \
	    tail -15 $$log; \
	    echo "FAIL axi check rtl $$plusargs: exit $$status, see $$log"; \
	    failed=1; \
	  fi; \
	done < $(@D)/runs.txt; \
	test $$failed -eq 0
	@touch $@

# Each case must change the register block and make the checker fail. A run
# that fails in any other way, a compile error say, fails the case.
$(AXI_CHECK_DIR)/%/run.pass: tests/cases/axi/%.sed $(AXI_CHECK_INPUTS) tb/bench.f tools/axi_check.mk
	@rm -f $@
	@mkdir -p $(@D)
	@sed -f $< rtl/psc_regs.sv > $(@D)/psc_regs.sv
	@if cmp -s rtl/psc_regs.sv $(@D)/psc_regs.sv; then \
	  echo "FAIL axi check $*: the case no longer changes rtl/psc_regs.sv"; \
	  exit 1; \
	fi
	@$(call axi_check_files,$(@D),$(@D)/psc_regs.sv)
	@$(SIM) sim -f $(@D)/files.f --top psc_tb --threads 1 --build-threads $(NUM_CORES) $(AXI_CHECK_RUN) > $(@D)/run.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'AXI CHECK FAIL' $(@D)/run.log; then \
	  echo "PASS axi check $*: the checker failed, $$(grep '^AXI CHECK \[' $(@D)/run.log)"; \
	  grep -m 1 'AXI CHECK FAIL' $(@D)/run.log | cut -c1-200; \
	else \
	  tail -15 $(@D)/run.log; \
	  echo "FAIL axi check $*: exit $$status and no checker failure, see $(@D)/run.log"; \
	  exit 1; \
	fi
	@touch $@

.PHONY: axi-check
axi-check: $(AXI_CHECK_DIR)/rtl/run.pass $(foreach case,$(AXI_CHECK_CASES),$(AXI_CHECK_DIR)/$(case)/run.pass)
	@test -n "$(AXI_CHECK_CASES)" || { echo "FAIL axi check: no cases in tests/cases/axi"; exit 1; }
	@echo "PASS axi check: the RTL and $(words $(AXI_CHECK_CASES)) early-ready cases"
