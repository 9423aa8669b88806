# Equivalence of a level's last netlist with its RTL

EQUIV_BUDGET_S := 1800

comma := ,
empty :=
space := $(empty) $(empty)
equiv_list = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(1)))

# $(call equiv_level,TOP,DIR,RTL,SDC,SYNTH_NETLIST,FINAL_NETLIST,CLOCKS[,MACRO_LIBS[,JOB_KEYS]])
# We synthesize again with the inner stages, which must give the flow's netlist
# byte for byte. The scan outputs come off the reference and off a copy of the
# final netlist, and scan_en is held low, so the proof covers the functional
# mode alone. eqcheck refuses inputs in its working folder and paths through a
# link, so it runs in the real folder with its inputs in in/. Macros whose
# views are in MACRO_LIBS are compared at their pins, and JOB_KEYS is a file
# of keys that the level adds to the job. The router may write scan_out as
# the last port of the header, so the copy drops it in either place.
define equiv_level
$(2)/equiv.pass: $(3) $(4) $(5) $(6) $(8) $(9) tools/synth.tcl tools/equiv_synth.tcl tools/equiv.yaml.in tools/equiv.mk
	@echo "$(1): equivalence"
	@rm -rf $(2)
	@mkdir -p $(2)/in

	@$(if $(8),MACRO_LIBS="$(8)" )gatesyn tools/equiv_synth.tcl $(2)/in/stages $(1) $(2)/in/synth $(4) $(NUM_CORES) $(3) \
	  > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@cmp -s $(2)/in/synth/$(1).v $(5) \
	  || { echo "$(1): synthesis with stages differs from $(5)"; exit 1; }

	@gatesyn ref --top $(1) $(addprefix --lib ,$(SLOW_LIB_FILES) $(8)) --remove-port scan_out \
	  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(3) \
	  > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }

	@sed -z -e 's/\n *scan_out,\n/\n/' -e 's/,\n *scan_out);\n/);\n/' \
	  -e 's/\n output \(\[[0-9]*:0\] \)\{0,1\}scan_out;\n/\n wire \1scan_out;\n/' $(6) > $(2)/in/$(1).v
	@! grep -q '^ output.* scan_out;' $(2)/in/$(1).v
	@! sed -n '/^module $(1) (/,/);/p' $(2)/in/$(1).v | grep -q '^ *scan_out[,)]'

	@cat tools/equiv.yaml.in $(9) | sed -e 's|@TOP@|$(1)|g' \
	  -e "s|@LIBRARIES@|$(call equiv_list,$(SLOW_LIB_FILES) $(abspath $(8)))|" \
	  -e "s|@CLOCKS@|$(call equiv_list,$(7))|" -e 's|@THREADS@|$(NUM_CORES)|' \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' > $(2)/job.yaml

	@cd "$$$$(realpath $(2))" && /usr/bin/time -f '%e s, %M KB' -o eqcheck.time \
	  $(EQUIV) --config job.yaml > run.log 2>&1; status=$$$$?; \
	  grep 'Verdict' run.log | sed 's/.*Verdict: //' | cut -c1-160; \
	  test $$$$status -eq 0
	@touch $$@
endef
