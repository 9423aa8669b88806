# Interface figures of psc_top at its pins (tb/psc_interface_tb.sv)
# Each run is one case of the bench, named CASE or CASE-SEED, and must end
# with INTERFACE PASS, which the bench prints only when every row it read
# back matched its own sums. The simulator exits 1 on the bench's $error, so
# the exit status and the pass line are both required.

INTERFACE_DIR := $(BUILD_DIR)/interface
INTERFACE_SOURCES := $(filter-out +% $(BENCH_DIR)/model/% $(BENCH_DIR)/tb/psc_tb%,$(shell cat tb/bench.f)) tb/psc_interface_tb.sv
INTERFACE_SECONDS := 300

INTERFACE_RUNS := rate_split rate_workload \
  rate_perm_0123_1032 rate_perm_0123_2301 rate_perm_0123_3210 rate_perm_0123_1230 \
  rate_perm_0213_0213 rate_perm_0213_3120 \
  rate_random-1 rate_random-2 rate_random-3 \
  rate_pair_port rate_pair_leaf rate_pair_alternate fair_one_bank \
  burst core_reset_1 core_reset_6 clear_idle register_reset_drain register_reset_clear \
  midreset_merge midreset_distinct midreset_one_bank midreset_reads
INTERFACE_FIGURES := $(foreach run,$(INTERFACE_RUNS),$(INTERFACE_DIR)/$(run).figures)

# Two runs side by side, each on two threads
INTERFACE_SIM := timeout $(INTERFACE_SECONDS) $(SIM) sim --top psc_interface_tb --threads 1 --build-threads 2

$(INTERFACE_DIR)/files.f: $(BENCH_SOURCE) $(filter-out $(BENCH_DIR)/%,$(INTERFACE_SOURCES)) tb/bench.f tools/interface_figures.mk
	@mkdir -p $(@D)
	@{ grep '^+' tb/bench.f; echo $(INTERFACE_SOURCES) | tr ' ' '\n'; } > $@

# Every figure line must have a name and a single value
$(INTERFACE_DIR)/%.figures: $(INTERFACE_DIR)/files.f
	@rm -f $@ $@.new
	@run=$*; plusargs="+case=$${run%%-*}"; \
	case $$run in *-*) plusargs="$$plusargs +seed=$${run##*-}" ;; esac; \
	$(INTERFACE_SIM) -f $< $$plusargs > $(@D)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^INTERFACE PASS' $(@D)/$*.log || ! grep -q '^FIGURE ' $(@D)/$*.log; then \
	  grep 'INTERFACE FAIL' $(@D)/$*.log | head -5 | cut -c1-240; \
	  tail -3 $(@D)/$*.log | cut -c1-240; \
	  echo "FAIL interface figures $*: exit $$status, see $(@D)/$*.log"; \
	  exit 1; \
	fi
	@grep '^FIGURE ' $(@D)/$*.log > $@.new
	@awk 'NF != 3 { print "FAIL interface figures $*: unparsed line: " $$0; bad = 1 } END { exit bad }' $@.new
	@mv $@.new $@
	@echo "PASS interface figures $*: $$(wc -l < $@) figures"

# The row check must fail on a bank lane that adds one to every update
$(INTERFACE_DIR)/negative/run.pass: $(INTERFACE_SOURCES) tb/bench.f tools/interface_figures.mk
	@rm -f $@
	@mkdir -p $(@D)
	@sed 's/lane + addend;/lane + addend + 1;/' rtl/psc_tile_bank.sv > $(@D)/psc_tile_bank.sv
	@if cmp -s rtl/psc_tile_bank.sv $(@D)/psc_tile_bank.sv; then \
	  echo "FAIL interface figures negative: the edit no longer changes rtl/psc_tile_bank.sv"; \
	  exit 1; \
	fi
	@{ grep '^+' tb/bench.f; echo $(INTERFACE_SOURCES) | tr ' ' '\n' \
	  | sed 's|^rtl/psc_tile_bank.sv$$|$(@D)/psc_tile_bank.sv|'; } > $(@D)/files.f
	@$(INTERFACE_SIM) -f $(@D)/files.f +case=rate_workload > $(@D)/run.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'INTERFACE FAIL .* row contents' $(@D)/run.log \
	   && grep -q '^INTERFACE FAIL \[rate_workload\]' $(@D)/run.log; then \
	  echo "PASS interface figures negative: the row check failed, $$(grep -c 'row contents' $(@D)/run.log) lines"; \
	else \
	  tail -5 $(@D)/run.log | cut -c1-240; \
	  echo "FAIL interface figures negative: exit $$status and no row check failure, see $(@D)/run.log"; \
	  exit 1; \
	fi
	@touch $@

# The lowest rate of the rate_ runs, all of them all-distinct, is added at the end
$(INTERFACE_DIR)/figures.txt: $(INTERFACE_FIGURES) $(INTERFACE_DIR)/negative/run.pass
	@cat $(INTERFACE_FIGURES) > $@.new
	@awk '$$2 ~ /^rate_.*_vectors_per_kedge$$/ { \
	    if (count == 0 || $$3 + 0 < lowest + 0) { lowest = $$3; name = $$2 } count++ } \
	  END { if (count == 0) { print "FAIL interface figures: no rate figures"; exit 1 } \
	    sub(/_vectors_per_kedge$$/, "", name); \
	    print "FIGURE rate_lowest_vectors_per_kedge " lowest; print "FIGURE rate_lowest_run " name }' \
	  $@.new > $@.lowest
	@cat $@.lowest >> $@.new
	@rm $@.lowest
	@mv $@.new $@
	@echo "PASS interface figures: $(words $(INTERFACE_RUNS)) runs, $$(wc -l < $@) figures in $@"

# At most two simulator runs at a time, whatever -j the caller gave
.PHONY: interface-figures
interface-figures:
	@$(MAKE) --no-print-directory -j 2 $(INTERFACE_DIR)/figures.txt
