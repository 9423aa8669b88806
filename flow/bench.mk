# Bench copy of the release

BENCH_DIR := $(BUILD_DIR)/bench
BENCH_PATCHES := $(shell printf '%s\n' $(wildcard tb/patches/*.patch) | sort -V)
BENCH_INPUTS := $(sort $(shell find tb model -type f))
BENCH_SOURCE := $(BENCH_DIR)/applied

$(eval $(call content_stamp,$(BENCH_DIR)/stamps/source,$(BENCH_INPUTS) flow/bench.mk,))

# tb/ and model/ stay as they are locked. The copy in build/bench takes the
# patches of tb/patches in the order of their numbers, and design.json,
# designs/psc_tile.json and tb/bench.f name its files.
$(BENCH_SOURCE): $(BENCH_DIR)/stamps/source
	@rm -rf $(BENCH_DIR)/tb $(BENCH_DIR)/model $@
	@cp -a tb model $(BENCH_DIR)/
	@rm -rf $(BENCH_DIR)/tb/patches
	@for patch in $(BENCH_PATCHES); do \
	  patch -d $(BENCH_DIR) -p1 --forward --fuzz=0 --quiet --no-backup-if-mismatch < $$patch \
	    || { echo "FAIL bench source: $$patch does not apply"; exit 1; }; \
	done
	@printf '%s\n' $(BENCH_PATCHES) > $@
	@echo "bench source: $(words $(BENCH_PATCHES)) patches applied in $(BENCH_DIR)"

.PHONY: bench-source
bench-source: $(BENCH_SOURCE)

# Sign-off of both levels reads the copy as well
signoff-psc_tile signoff-psc_top: $(BENCH_SOURCE)
