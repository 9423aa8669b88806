# Reset port runs on the RTL and on copies with one reset mend undone

RESET_PORTS_DIR := $(BUILD_DIR)/reset_ports
RESET_PORTS_RUN := +test=reset_ports
RESET_PORTS_SECONDS ?= 600
RESET_PORTS_CASES := $(basename $(notdir $(wildcard tests/cases/reset_ports/*.sed)))

# $(call reset_ports_sim,DIR,RTL_DIR)
define reset_ports_sim
{ grep '^+' tb/bench.f; grep -v '^+' tb/bench.f | sed "s#^rtl/#$(2)/#"; echo $(BENCH_DIR)/tb/psc_axil_check.sv; } > $(1)/files.f; \
/usr/bin/time -q -f '%e s' -o $(1)/run.time timeout $(RESET_PORTS_SECONDS) \
  $(SIM) sim -f $(1)/files.f --top psc_tb --threads 1 --build-threads $(NUM_CORES) $(RESET_PORTS_RUN) > $(1)/run.log 2>&1; \
status=$$?
endef

# The run +test=reset_ports goes on rtl/ and then on one copy of rtl/ for
# each case, with the AXI4-Lite checker bound in. The RTL must pass the bench
# and the checker. A case must change its copy and fail on every bench check
# of its "# bench:" lines and every checker rule of its "# checker:" lines.
# poppy exits 0 on the bench's BENCH FAIL lines and 1 on the checker's
# $error, so the verdict is read from the log, and a run with none (a build
# error, a crash, the watchdog or the time-out) fails.
$(RESET_PORTS_DIR)/check.pass: $(BENCH_SOURCE) $(wildcard rtl/*.sv) $(wildcard tests/cases/reset_ports/*.sed) \
    tb/bench.f tools/reset_ports.mk
	@rm -rf $(RESET_PORTS_DIR)
	@mkdir -p $(RESET_PORTS_DIR)/rtl
	@test -n "$(RESET_PORTS_CASES)" || { echo "FAIL reset ports: no cases in tests/cases/reset_ports"; exit 1; }

	@dir=$(RESET_PORTS_DIR)/rtl; \
	$(call reset_ports_sim,$$dir,rtl); \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$dir/run.log && ! grep -q '^BENCH FAIL' $$dir/run.log \
	   && grep -q '^AXI CHECK \[' $$dir/run.log && ! grep -q 'AXI CHECK FAIL' $$dir/run.log; then \
	  echo "PASS reset ports rtl: BENCH PASS in $$(cat $$dir/run.time), $$(grep -c 'core reset seen low' $$dir/run.log) core resets," \
	    "checker: $$(grep '^AXI CHECK \[' $$dir/run.log | sed 's/.*judged, //')"; \
	else \
	  tail -15 $$dir/run.log; \
	  echo "FAIL reset ports rtl: exit $$status, see $$dir/run.log"; \
	  exit 1; \
	fi

	@failed=0; \
	for name in $(RESET_PORTS_CASES); do \
	  script=tests/cases/reset_ports/$$name.sed; \
	  dir=$(RESET_PORTS_DIR)/$$name; \
	  mkdir -p $$dir; \
	  cp -a rtl $$dir/rtl; \
	  for file in $$dir/rtl/*.sv; do sed -i -f $$script $$file; done; \
	  if diff -rq rtl $$dir/rtl > /dev/null; then \
	    echo "FAIL reset ports $$name: the case no longer changes rtl/"; failed=1; continue; \
	  fi; \
	  if ! grep -q '^# bench: ' $$script; then \
	    echo "FAIL reset ports $$name: $$script names no bench check"; failed=1; continue; \
	  fi; \
	  $(call reset_ports_sim,$$dir,$$dir/rtl); \
	  if ! grep -q '^BENCH FAIL \[reset_ports\] [0-9]* failures' $$dir/run.log; then \
	    tail -15 $$dir/run.log; \
	    echo "FAIL reset ports $$name: no BENCH FAIL verdict (exit $$status), see $$dir/run.log"; failed=1; continue; \
	  fi; \
	  found=$$(sed -n 's/^# \(bench\|checker\): \(.*\)/\1 \2/p' $$script | while read -r kind check; do \
	    if [ $$kind = bench ]; then line="BENCH FAIL [reset_ports] $$check edge"; \
	    else line="AXI CHECK FAIL [reset_ports] $$check at edge"; fi; \
	    echo "$$kind $$check $$(grep -cF "$$line" $$dir/run.log)"; \
	  done); \
	  missing=$$(echo "$$found" | awk '$$NF == 0 { $$NF = ""; print }' | paste -sd, - | sed 's/ ,/,/g; s/ $$//'); \
	  if [ -n "$$missing" ]; then \
	    echo "FAIL reset ports $$name: did not fail on $$missing; see $$dir/run.log"; failed=1; \
	  else \
	    echo "PASS reset ports $$name: failed as expected in $$(cat $$dir/run.time) ($$(echo "$$found" | paste -sd, - | sed 's/,/, /g'));" \
	      "failures by check: $$(sed -n 's/^BENCH FAIL \[reset_ports\] \(.*\) edge -*[0-9]*:.*/\1/p' $$dir/run.log | sort | uniq -c \
	        | awk '{ count = $$1; $$1 = ""; printf "%s%d%s", (NR > 1 ? ", " : ""), count, $$0 }')"; \
	  fi; \
	done; \
	test $$failed -eq 0
	@touch $@

.PHONY: reset-ports-check
reset-ports-check: $(RESET_PORTS_DIR)/check.pass
	@echo "PASS reset ports: the RTL and $(words $(RESET_PORTS_CASES)) cases with a mend undone"
