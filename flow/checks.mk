# -----------------------------------------------------------------------------
# checks.mk : flat timing of the cluster across both levels
# -----------------------------------------------------------------------------

BUILD_ROOT    ?= $(CURDIR)/build
TOP           ?= $(BUILD_ROOT)/trout_top
SLICE         ?= $(BUILD_ROOT)/trout_slice
STA           ?= sta
OPENROAD      ?= openroad

# The makefile that was read first, so that the sessions run under the same
# rules whether this file is included or read alone.
FLAT_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# =============================================================================
# Inputs
# =============================================================================

FLAT_TOP_NETLIST   ?= $(TOP)/6_final.v
FLAT_TOP_SPEF      ?= $(TOP)/6_final.spef
FLAT_SLICE_NETLIST ?= $(SLICE)/6_final.v
FLAT_SLICE_SPEF    ?= $(SLICE)/6_final.spef
FLAT_DIR           ?= $(BUILD_ROOT)/checks/flat_timing

FLAT_FINALS  := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF)
FLAT_SCRIPTS := scripts/flat_timing.tcl flow/platform.tcl constraints/trout_top_func.sdc \
                constraints/trout_top_shift.sdc constraints/trout_top_body.tcl \
                constraints/trout_clocks.tcl /opt/signoff/sdc.tcl

# Sessions are single-threaded, two at a time. A session takes 3 to 5
# minutes, most of it in reading the five SPEF files.
FLAT_JOBS     ?= 2
FLAT_THREADS  ?= 1
FLAT_TIMEOUT  ?= 3600

FLAT_SESSIONS := clock_ss clock_ff func_ss func_ff shift_ss shift_ff
FLAT_RESULTS  := $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/result.txt)

# =============================================================================
# Sessions
# =============================================================================

# $(1) folder, $(2) task, $(3) mode, $(4) corner, $(5) reference file,
# $(6) more environment. A failed session leaves its verdict in result.txt,
# and the report judges all of them together.
define flat_session
	@rm -f $(1)/result.txt
	@mkdir -p $(1)
	@echo "[flat] $(2) $(3) $(4) -> $(1)"
	-@BUILD_ROOT=$(BUILD_ROOT) FLAT_TASK=$(2) FLAT_MODE=$(3) FLAT_CORNER=$(4) FLAT_OUT=$(1) \
	    FLAT_REFERENCE=$(5) FLAT_THREADS=$(FLAT_THREADS) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) $(6) \
	    timeout $(FLAT_TIMEOUT) /usr/bin/time -f '%e s %M kB' -o $(1)/time.txt \
	    $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(1)/sta.log 2>&1
endef

$(FLAT_DIR)/clock_%/result.txt: $(FLAT_FINALS) $(FLAT_SCRIPTS)
	$(call flat_session,$(@D),clock,func,$*,$(@D)/reference.tcl)

$(FLAT_DIR)/func_%/result.txt: $(FLAT_DIR)/clock_%/result.txt $(FLAT_FINALS) $(FLAT_SCRIPTS)
	$(call flat_session,$(@D),timing,func,$*,$(FLAT_DIR)/clock_$*/reference.tcl)

$(FLAT_DIR)/shift_%/result.txt: $(FLAT_DIR)/clock_%/result.txt $(FLAT_FINALS) $(FLAT_SCRIPTS)
	$(call flat_session,$(@D),timing,shift,$*,$(FLAT_DIR)/clock_$*/reference.tcl)

flat-timing-sessions: $(FLAT_RESULTS)

# =============================================================================
# Flat timing
# =============================================================================

# Setup and hold at SS and FF in both modes, and the clock arrivals of each
# slice copy and of the top's own registers.
flat-timing: $(FLAT_FINALS)
	@$(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) -j$(FLAT_JOBS) flat-timing-sessions
	tclsh scripts/flat_report.tcl $(FLAT_DIR) $(FLAT_SESSIONS)

# The check must reject a clock period of 1,000 ps and a slice copy without
# its SPEF. The target passes only when it fails on both.
FLAT_TEST_DIR := $(FLAT_DIR)/tests

$(FLAT_TEST_DIR)/short_period/result.txt: $(FLAT_DIR)/clock_ss/result.txt tests/cases/flat_short_period.sdc \
                                          $(FLAT_FINALS) $(FLAT_SCRIPTS)
	$(call flat_session,$(@D),timing,func,ss,$(FLAT_DIR)/clock_ss/reference.tcl,FLAT_SDC=tests/cases/flat_short_period.sdc)

$(FLAT_TEST_DIR)/missing_spef/result.txt: $(FLAT_DIR)/clock_ss/result.txt tests/cases/flat_missing_spef.tcl \
                                          $(FLAT_FINALS) $(FLAT_SCRIPTS)
	$(call flat_session,$(@D),timing,func,ss,$(FLAT_DIR)/clock_ss/reference.tcl,FLAT_CASE=tests/cases/flat_missing_spef.tcl)

flat-timing-test-sessions: $(FLAT_TEST_DIR)/short_period/result.txt $(FLAT_TEST_DIR)/missing_spef/result.txt

test-flat-timing: $(FLAT_FINALS)
	@$(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) -j$(FLAT_JOBS) flat-timing-test-sessions
	@for case in short_period missing_spef; do \
	    if tclsh scripts/flat_report.tcl $(FLAT_TEST_DIR) $$case > $(FLAT_TEST_DIR)/$$case.txt; then \
	        echo "flat timing passed the bad input $$case"; exit 1; fi; \
	done
	@grep -q "^FAIL short_period: setup worst slack -" $(FLAT_TEST_DIR)/short_period.txt
	@grep -q "^FAIL missing_spef: unannotated [0-9]* drivers" $(FLAT_TEST_DIR)/missing_spef.txt
	@echo "flat timing rejects both bad inputs:"
	@grep -h "^FAIL" $(FLAT_TEST_DIR)/short_period.txt $(FLAT_TEST_DIR)/missing_spef.txt

# =============================================================================
# Before the top is routed
# =============================================================================

# The top's global route with the flow's estimated parasitics stands in for
# its final netlist and SPEF. FLAT_SLICE_VIEWS must be the slice views the
# top was placed on.
FLAT_DEV_DIR     ?= $(BUILD_ROOT)/checks/flat_dev
FLAT_SLICE_VIEWS ?= $(SLICE)/views

$(FLAT_DEV_DIR)/trout_top.v $(FLAT_DEV_DIR)/trout_top.spef &: $(TOP)/5_1_grt.odb scripts/flat_estimate.tcl
	@mkdir -p $(FLAT_DEV_DIR)
	LEVEL_CFG=flow/trout_top.cfg.tcl STAGE_DIR=$(FLAT_DEV_DIR) BUILD_ROOT=$(BUILD_ROOT) \
	    FLAT_THREADS=$(FLAT_JOBS) SLICE_VIEWS_DIR=$(FLAT_SLICE_VIEWS) INPUT_ODB=$(TOP)/5_1_grt.odb \
	    OUT_NETLIST=$(FLAT_DEV_DIR)/trout_top.v OUT_SPEF=$(FLAT_DEV_DIR)/trout_top.spef \
	    $(OPENROAD) -no_init -exit scripts/flat_estimate.tcl > $(FLAT_DEV_DIR)/estimate.log 2>&1

flat-timing-estimate: $(FLAT_DEV_DIR)/trout_top.v $(FLAT_DEV_DIR)/trout_top.spef
	@$(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) flat-timing FLAT_DIR=$(FLAT_DEV_DIR)/timing \
	    FLAT_TOP_NETLIST=$(FLAT_DEV_DIR)/trout_top.v FLAT_TOP_SPEF=$(FLAT_DEV_DIR)/trout_top.spef

.PHONY: flat-timing flat-timing-sessions test-flat-timing flat-timing-test-sessions flat-timing-estimate
