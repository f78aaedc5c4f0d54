# -----------------------------------------------------------------------------
# checks_d.mk : latency, IR drop sum and routed scan shift checks
# -----------------------------------------------------------------------------

LATENCY_OUT := $(BUILD_ROOT)/checks/latency
IR_SUM_OUT  := $(BUILD_ROOT)/checks/ir_sum

# =============================================================================
# Latency from the slice pins to the counter
# =============================================================================

# Slice RTL and synthesized netlist, and the routed netlist.
check-latency: $(SLICE)/1_synth.v
	tclsh scripts/latency_sim.tcl

check-latency-final: $(SLICE)/6_final.v
	tclsh scripts/latency_sim.tcl -view netlist -netlist $(SLICE)/6_final.v -name final

# One added register stage still meets the limit at 6 edges, two must fail
# at 7 edges, so the count is exact at the limit.
test-latency:
	@tclsh scripts/latency_sim.tcl -patch tests/cases/latency_one_stage.patch > /dev/null \
	    || { echo "latency_sim failed a slice at 6 edges"; exit 1; }
	@grep -q "worst 6 edges" $(LATENCY_OUT)/latency_one_stage.txt
	@if tclsh scripts/latency_sim.tcl -patch tests/cases/latency_two_stages.patch > /dev/null; then \
	    echo "latency_sim passed a slice at 7 edges"; exit 1; fi
	@grep "FAIL worst latency 7 edges" $(LATENCY_OUT)/latency_two_stages.txt

.PHONY: check-latency check-latency-final test-latency

# =============================================================================
# Static IR drop of both levels
# =============================================================================

# Reads the ir check of each level's last sign-off run.
check-ir-sum:
	tclsh scripts/ir_sum.tcl

# A top over its share on VSS must take the sum over, and a report without
# a VSS figure must fail.
test-ir-sum:
	@mkdir -p $(IR_SUM_OUT)
	@if tclsh scripts/ir_sum.tcl -name ir_sum_over tests/cases/ir_sum_slice.json \
	    tests/cases/ir_sum_top_over.json > /dev/null; then \
	    echo "ir_sum passed a sum over the limit"; exit 1; fi
	@grep -E "^VSS .* FAIL$$" $(IR_SUM_OUT)/ir_sum_over.txt
	@if tclsh scripts/ir_sum.tcl -name ir_sum_missing tests/cases/ir_sum_slice.json \
	    tests/cases/ir_sum_top_missing.json > $(IR_SUM_OUT)/ir_sum_missing.log; then \
	    echo "ir_sum passed a report without a VSS figure"; exit 1; fi
	@grep "no drop of VSS" $(IR_SUM_OUT)/ir_sum_missing.log

.PHONY: check-ir-sum test-ir-sum

# =============================================================================
# Scan shift on the routed netlists
# =============================================================================

# The top runs flat, with the routed slice netlist in all four places.
check-scan-shift-final: check-scan-shift-final-slice check-scan-shift-final-top

check-scan-shift-final-slice: $(SLICE)/6_final.v
	tclsh scripts/scan_shift_sim.tcl -level trout_slice -stage final

check-scan-shift-final-top: $(SLICE)/6_final.v $(TOP)/6_final.v
	tclsh scripts/scan_shift_sim.tcl -level trout_top -stage final

.PHONY: check-scan-shift-final check-scan-shift-final-slice check-scan-shift-final-top
