# -----------------------------------------------------------------------------
# late_bench.mk : patched testbench of the late change
# -----------------------------------------------------------------------------

LATE_BENCH_PATCH := eco/late_change_tb.patch
LATE_BENCH_JSON  := $(LATE)/trout_slice_bench.json
BENCH_TREE       := $(sort $(shell find tb model tests/latency -type f))

late-tb: $(LATE_BENCH_JSON)

.PHONY: late-tb

# =============================================================================
# Patched bench
# =============================================================================

$(LATE)/hash/tb: $(BENCH_TREE) $(LATE_BENCH_PATCH) FORCE
	$(content_hash)

# The bench, the model and the latency bench are copied afresh and patched.
# The design file is that of the patched RTL, with the patched bench and its
# runs. The late runs require VERSION 1, so that they fail on a slice without
# the change.
$(LATE_BENCH_JSON): $(LATE)/hash/tb $(LATE_JSON)
	@echo "[late] bench"
	@rm -rf $(LATE)/tb $(LATE)/model $(LATE)/tests
	@cp -r tb $(LATE)/tb
	@cp -r model $(LATE)/model
	@mkdir -p $(LATE)/tests && cp -r tests/latency $(LATE)/tests/latency
	@patch -s -p1 -d $(LATE) --no-backup-if-mismatch < $(LATE_BENCH_PATCH) \
	    || { echo "$(LATE_BENCH_PATCH) does not apply"; exit 1; }
	@$(PYTHON) -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); \
	    bench = design["bench"]; \
	    bench["files"] = [sys.argv[2] + "/" + path for path in bench["files"]]; \
	    bench["plusargs"] = ["+test=workload", "+test=hazards", "+test=busy", "+test=classes", \
	                         "+test=links", "+test=resets", "+test=reset_phases", "+test=second_access", \
	                         "+test=registers,late_registers +version=1", "+test=late_bins +version=1", \
	                         "+test=late_saturation +version=1", "+test=late_status +version=1"]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' $(LATE_JSON) $(LATE) $@

# =============================================================================
# Bench cases
# =============================================================================

# The late-change bench must catch each bug planted by a late_* patch in
# tests/cases, applied to a copy of the patched RTL.
test-late-bench-cases: $(LATE_JSON) $(LATE_BENCH_JSON)
	bash scripts/late_bench_cases.sh

.PHONY: test-late-bench-cases

# =============================================================================
# Other class counts
# =============================================================================

# The bin map run of the late-change bench on copies of the patched RTL and
# bench at 8, 10 and 12 classes (BINS 32, 25 and 21). The slice is built at 6
# classes, so no other run reaches the odd BINS or the other bin edges.
late-bench-classes: $(LATE_JSON) $(LATE_BENCH_JSON)
	bash scripts/late_bench_classes.sh

.PHONY: late-bench-classes
