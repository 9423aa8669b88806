# Bench of a change on the release's RTL
# make eco-bench-on-base ECO=NAME runs the bench of the change's patched copy
# (make eco-source: its tb/, model/ and the plusargs of its design.json) on
# the unpatched rtl/, through sign-off's bench check. The runs that the
# change's patches add to design.json are the change's own tests, so each of
# them must fail there, with the bench's own verdict. A PASS or FAIL line is
# printed for each of them, and the target fails when one of them passes,
# crashes, times out or is missing. The other runs are listed as notes: those
# that read ID or STALL_COUNT may fail there as well.
# Needs flow/eco.mk (ECO_SOURCE) and flow/release.mk (SIGNOFF_DIR) before it.

ECO_ON_BASE := $(BUILD_DIR)/eco/$(ECO)-on-base
ECO_ON_BASE_OUT := $(SIGNOFF_DIR)/$(ECO)-bench-on-base
ECO_ADDED_RUNS := $(BUILD_DIR)/eco/$(ECO)/added-runs.txt

# The change's own runs: plusargs that its copy's design.json has and the
# release's has not, one run a line
$(ECO_ADDED_RUNS): $(ECO_SOURCE)/applied design.json
	@python3 -c 'import json, sys; old, new = (json.load(open(f))["bench"]["plusargs"] for f in sys.argv[1:]); \
	  print("\n".join(p for p in new if p not in old))' design.json $(ECO_SOURCE)/design.json > $@.new
	@grep -q . $@.new || { echo "eco/$(ECO) adds no bench run to design.json"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# The copy's design file with the release's rtl/ in place of the patched one;
# sign-off reads it as the design of a change named ECO-on-base
$(ECO_ON_BASE)/source/design.eco.json: $(ECO_SOURCE)/applied
	@mkdir -p $(@D)
	@sed 's#"$(ECO_SOURCE)/rtl/#"rtl/#' $(ECO_SOURCE)/design.eco.json > $@.new
	@grep -q '"rtl/' $@.new && ! grep -q '$(ECO_SOURCE)/rtl' $@.new \
	  || { echo "$@: the RTL is not the release's"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# Judges sign-off's report: argument 1 the report, 2 the added runs
define ECO_ON_BASE_VERDICT
import collections, json, os, re, sys
try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError) as error:
    print("FAIL bench on the release's RTL: no report (%s)" % error)
    sys.exit(1)
added = [line.split() for line in open(sys.argv[2]) if line.strip()]
names = ["run/" + ",".join(word.lstrip("+") for word in words) for words in added]
bench = report.get("checks", {}).get("bench") or {}
items = dict((item["name"], item) for item in bench.get("items", []))
failed = 0
for name in names:
    item = items.get(name)
    if item is None:
        print("FAIL %s: did not run on the release's RTL" % name)
        failed += 1
    elif item["status"] == "fail" and item["text"].startswith("BENCH FAIL ["):
        log = os.path.join(os.path.dirname(sys.argv[1]), "bench", name.replace("/", ".", 1) + ".log")
        text = open(log).read() if os.path.exists(log) else ""
        checks = collections.Counter(re.findall(r"^BENCH FAIL \[[^]]*\] (.+?) edge -?[0-9]+:", text, re.M))
        found = ", ".join("%d %s" % (count, check) for check, count in checks.items())
        print("PASS %s: fails on the release's RTL (failures by check: %s)" % (name, found or item["text"]))
    elif item["status"] == "pass":
        print("FAIL %s: passes on the release's RTL, so it does not test the change" % name)
        failed += 1
    else:
        print("FAIL %s: no verdict of the bench on the release's RTL: %s" % (name, item["text"]))
        failed += 1
for name, item in items.items():
    if name.startswith("run/") and name not in names:
        print("note %s on the release's RTL: %s" % (name, item["text"] if item["status"] == "fail" else item["status"]))
sys.exit(1 if failed else 0)
endef
export ECO_ON_BASE_VERDICT

.PHONY: eco-bench-on-base
eco-bench-on-base: $(ECO_ON_BASE)/source/design.eco.json $(ECO_ADDED_RUNS)
	@test -n "$(ECO)" || { echo "ECO=NAME is needed"; exit 1; }
	@echo "$(ECO): the change's bench on the release's rtl/ ($(ECO_ON_BASE_OUT))"
	@rm -f $(ECO_ON_BASE_OUT)/report.json
	@/usr/bin/time -q -f '%e s' -o $(ECO_ON_BASE)/signoff.time \
	  signoff run signoff/psc_top_change.toml -D eco=$(ECO)-on-base --only bench -j $(NUM_CORES) -v \
	  --out $(ECO_ON_BASE_OUT) > $(ECO_ON_BASE)/signoff.log 2>&1; \
	  tail -1 $(ECO_ON_BASE)/signoff.log
	@python3 -c "$$ECO_ON_BASE_VERDICT" $(ECO_ON_BASE_OUT)/report.json $(ECO_ADDED_RUNS)
	@echo "$(ECO): bench on the release's rtl/ in $$(cat $(ECO_ON_BASE)/signoff.time)"
