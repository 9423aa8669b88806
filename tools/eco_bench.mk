# Gate-level runs of a change's own bench runs on a routed top netlist
# make eco-gate-bench ECO=NAME ECO_GATE_NETLIST=FILE ECO_GATE_EXPECT=pass|fail
# simulates the runs that eco/NAME/*.patch adds to design.json (the list that
# flow/eco_bench.mk writes) with the bench files that the patched copy's
# design.eco.json names, which are those of the bench copy (flow/bench.mk),
# on the top netlist FILE, beside the RTL package that the bench imports,
# the tile's netlist and the register file's model. The
# cells are the kit's models with run-time LVT and SLVT copies, without
# timing, as in tools/sim.mk; flops start unknown. Each run must end with
# the bench's own verdict, BENCH PASS or its BENCH FAIL summary: a run with
# neither (a missing file, a build error, a crash, the bench's watchdog, or
# ECO_GATE_SECONDS of wall time) fails the target whatever is expected. With
# ECO_GATE_EXPECT=pass (the changed netlist, the default) every run must
# pass; with fail (a netlist of the base layers) every run must fail. A PASS
# or FAIL line is printed for each run, with the failures by check.
# Include after flow/bench.mk, tools/sim.mk, flow/top.mk, flow/eco.mk and
# flow/eco_bench.mk.

ECO_GATE_NETLIST ?= $(TOP_DIR)/eco/$(ECO)/results/6_final.v
ECO_GATE_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
ECO_GATE_EXPECT ?= pass
ECO_GATE_SECONDS ?= 600
ECO_GATE_DIR := $(BUILD_DIR)/eco/$(ECO)/gates/$(subst /,_,$(patsubst $(CURDIR)/%,%,$(abspath $(dir $(ECO_GATE_NETLIST)))))

.PHONY: eco-gate-bench
eco-gate-bench: $(ECO_ADDED_RUNS) $(ECO_SOURCE)/applied $(BENCH_SOURCE)
	@test -n "$(ECO)" || { echo "ECO=NAME is needed"; exit 1; }
	@case "$(ECO_GATE_EXPECT)" in pass|fail) ;; *) echo "ECO_GATE_EXPECT is pass or fail"; exit 1 ;; esac
	@for file in $(ECO_GATE_NETLIST) $(ECO_GATE_TILE_NETLIST); do \
	  test -s $$file || { echo "FAIL gate bench: no netlist $$file"; exit 1; }; \
	done
	@rm -rf $(ECO_GATE_DIR)
	@mkdir -p $(ECO_GATE_DIR)/cells
	@for vt in R L SL; do \
	  for model in $(KIT_CELL_MODELS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$${vt}/g" $$model > $(ECO_GATE_DIR)/cells/$${vt}_$$(basename $$model); \
	  done; \
	done
	@{ echo $(ECO_SOURCE)/rtl/psc_pkg.sv; \
	  echo $(ECO_GATE_NETLIST); echo $(ECO_GATE_TILE_NETLIST); echo $(BENCH_DIR)/tb/fakeregfile_128x64.sv; \
	  ls $(ECO_GATE_DIR)/cells/*.v; \
	  python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; \
	    print("\n".join(["+incdir+" + path for path in bench["inc"]] + bench["files"]))' $(ECO_SOURCE)/design.eco.json; \
	} > $(ECO_GATE_DIR)/files.f
	@period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	echo "$(ECO): gate-level runs on $(ECO_GATE_NETLIST), expected to $(ECO_GATE_EXPECT)"; \
	failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(ECO_GATE_DIR)/run.$$name.log; \
	  /usr/bin/time -q -f '%e s' -o $$log.time timeout $(ECO_GATE_SECONDS) \
	    $(SIM) sim -f $(ECO_GATE_DIR)/files.f --top psc_tb -nospecify --timescale 1ns/1ps \
	    --threads $(NUM_CORES) --build-threads $(NUM_CORES) $$plusargs +period_ns=$$period > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    verdict=pass; text="BENCH PASS"; \
	  elif grep -q '^BENCH FAIL \[[^]]*\] [0-9]* failures' $$log; then \
	    verdict=fail; \
	    text="failures by check: $$(sed -n 's/^BENCH FAIL \[[^]]*\] \([^:]*\) edge -*[0-9]*:.*/\1/p' $$log | sort | uniq -c \
	      | awk '{ count = $$1; $$1 = ""; printf "%s%d%s", (NR > 1 ? ", " : ""), count, $$0 }'); first: $$(grep -m1 '^BENCH FAIL' $$log)"; \
	  else \
	    verdict=none; text="no verdict of the bench (exit $$status): $$(tail -1 $$log)"; \
	  fi; \
	  if [ $$verdict = $(ECO_GATE_EXPECT) ]; then \
	    echo "PASS gate run/$$name: $$verdict as expected, $$(cat $$log.time): $$text"; \
	  else \
	    echo "FAIL gate run/$$name: $$verdict, expected $(ECO_GATE_EXPECT), $$(cat $$log.time 2>/dev/null): $$text; see $$log"; \
	    failed=1; \
	  fi; \
	done < $(ECO_ADDED_RUNS); \
	test $$failed -eq 0
