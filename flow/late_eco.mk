# -----------------------------------------------------------------------------
# late_eco.mk : late change as an ECO on the routed slice
# -----------------------------------------------------------------------------

LATE_ECO_DIR   := $(BUILD_ROOT)/late/trout_slice
ECO_THREADS    ?= 4
LATE_ECO_VIEWS := $(LATE_ECO_DIR)/views/trout_slice.lef $(LATE_ECO_DIR)/views/trout_slice_ss.lib \
                  $(LATE_ECO_DIR)/views/trout_slice_ff.lib $(LATE_ECO_DIR)/views/trout_slice_tt.lib

# The ECO stages run with the slice's own settings, so LEVEL_CFG is given
# again after the folder name.
LATE_ECO_ENV   := LEVEL_CFG=$(SLICE_CFG) FLOW_THREADS=$(ECO_THREADS) ECO_THREADS=$(ECO_THREADS)

LATE_TOP_DIR   := $(BUILD_ROOT)/late/trout_top

# The ECO slice's sign-off configuration: signoff/trout_slice_eco.toml with
# the cells that this ECO run removed listed as [frozen] exceptions.
LATE_SIGNOFF_CONFIG := $(BUILD_ROOT)/late/trout_slice_eco.toml

late-eco:     $(LATE_ECO_DIR)/6_final.odb
late-gds:     $(LATE_ECO_DIR)/6_final.gds
late-views:   $(LATE_ECO_VIEWS)
late-top-gds: $(LATE_TOP_DIR)/6_final.gds
late-signoff-config: $(LATE_SIGNOFF_CONFIG)

.PHONY: late-eco late-gds late-views late-top-gds late-signoff-config

# =============================================================================
# ECO database
# =============================================================================

# The signed-off slice's routed database and parasitics, and the netlist of
# the patched RTL.
$(LATE_ECO_DIR)/hash/6_final: flow/late_eco.tcl flow/late_eco_access_pins.txt scripts/late_eco_cones.py $(BACKEND_SCRIPTS) $(SLICE_CFG) \
                              $(SLICE_SDC) $(SLICE)/6_final.odb $(SLICE)/6_final.spef $(LATE_ECO_DIR)/1_synth.v FORCE
	$(content_hash)
$(LATE_ECO_DIR)/6_final.odb $(LATE_ECO_DIR)/6_final.def $(LATE_ECO_DIR)/6_final.v \
$(LATE_ECO_DIR)/6_final.spef &: $(LATE_ECO_DIR)/hash/6_final
	@mkdir -p $(LATE_ECO_DIR)/logs
	@rm -f $(LATE_ECO_DIR)/eco_access_nets.txt
	@for run in 1 2 3; do \
	    echo "[late/trout_slice] 6_final, run $$run"; \
	    if STAGE_DIR=$(LATE_ECO_DIR) $(LATE_ECO_ENV) \
	        FROZEN_ODB=$(SLICE)/6_final.odb FROZEN_SPEF=$(SLICE)/6_final.spef \
	        LATE_NETLIST=$(LATE_ECO_DIR)/1_synth.v PYTHON=$(PYTHON) timeout $(STAGE_TIMEOUT) \
	        /usr/bin/time -f '%e s %M kB' -o $(LATE_ECO_DIR)/logs/6_final.time \
	        $(OPENROAD) -no_init -exit flow/late_eco.tcl > $(LATE_ECO_DIR)/logs/6_final.log 2>&1; then \
	        cp $(LATE_ECO_DIR)/logs/6_final.log $(LATE_ECO_DIR)/logs/6_final_run$$run.log; exit 0; fi; \
	    cp $(LATE_ECO_DIR)/logs/6_final.log $(LATE_ECO_DIR)/logs/6_final_run$$run.log; \
	    grep -q 'the stage runs again' $(LATE_ECO_DIR)/logs/6_final.log || break; \
	done; \
	tail -n 40 $(LATE_ECO_DIR)/logs/6_final.log; echo "[late/trout_slice] 6_final failed"; exit 1
	@cat $(LATE_ECO_DIR)/eco_report.txt

$(LATE_SIGNOFF_CONFIG): $(LATE_ECO_DIR)/6_final.odb scripts/eco_signoff_config.py signoff/trout_slice_eco.toml
	$(PYTHON) scripts/eco_signoff_config.py $(LATE_ECO_DIR)/eco_removed.txt $@

# =============================================================================
# GDS and views
# =============================================================================

$(LATE_ECO_DIR)/hash/6_gds: flow/gds.py $(LATE_ECO_DIR)/6_final.def $(KIT_GDS) FORCE
	$(content_hash)
$(LATE_ECO_DIR)/6_final.gds: $(LATE_ECO_DIR)/hash/6_gds
	$(call run_stage,late/trout_slice,6_gds,,$(KLAYOUT) -zz -rd design=trout_slice \
	    -rd def_file=$(LATE_ECO_DIR)/6_final.def \
	    -rd lef_files="$(CELL_LEFS) $(KIT_LEF)/fakeregfile_128x64.lef" -rd gds_files="$(KIT_GDS)" \
	    -rd block_gds="" -rd allow_empty="$(GDS_EMPTY)" -rd out_file=$(LATE_ECO_DIR)/6_final.gds \
	    -r flow/gds.py)

# Each corner's view is written in a session of its own.
$(LATE_ECO_DIR)/hash/7_views: flow/views.tcl $(BACKEND_SCRIPTS) $(SLICE_CFG) $(SLICE_VIEWS_SDC) \
                              $(LATE_ECO_DIR)/6_final.odb $(LATE_ECO_DIR)/6_final.spef $(LATE_ECO_DIR)/6_final.v FORCE
	$(content_hash)
$(LATE_ECO_DIR)/views/trout_slice.lef $(LATE_ECO_DIR)/views/trout_slice_ss.lib &: $(LATE_ECO_DIR)/hash/7_views
	$(call openroad_stage,late/trout_slice,7_views_ss,flow/views.tcl,$(LATE_ECO_DIR)/6_final.odb,$(LATE_ECO_ENV) VIEW_CORNER=ss)
$(LATE_ECO_DIR)/views/trout_slice_ff.lib: $(LATE_ECO_DIR)/hash/7_views
	$(call openroad_stage,late/trout_slice,7_views_ff,flow/views.tcl,$(LATE_ECO_DIR)/6_final.odb,$(LATE_ECO_ENV) VIEW_CORNER=ff)
$(LATE_ECO_DIR)/views/trout_slice_tt.lib: $(LATE_ECO_DIR)/hash/7_views
	$(call openroad_stage,late/trout_slice,7_views_tt,flow/views.tcl,$(LATE_ECO_DIR)/6_final.odb,$(LATE_ECO_ENV) VIEW_CORNER=tt)

# =============================================================================
# Top layout with the ECO slice
# =============================================================================

# The top's own database is unchanged, and its DEF is streamed again with the
# ECO slice's GDS in the four places.
$(LATE_TOP_DIR)/hash/6_gds: flow/gds.py $(TOP)/6_final.def $(LATE_ECO_DIR)/6_final.gds \
                            $(LATE_ECO_DIR)/views/trout_slice.lef $(KIT_GDS) FORCE
	$(content_hash)
$(LATE_TOP_DIR)/6_final.gds: $(LATE_TOP_DIR)/hash/6_gds
	$(call run_stage,late/trout_top,6_gds,,$(KLAYOUT) -zz -rd design=trout_top \
	    -rd def_file=$(TOP)/6_final.def \
	    -rd lef_files="$(CELL_LEFS) $(KIT_LEF)/fakeram_256x64.lef $(LATE_ECO_DIR)/views/trout_slice.lef" \
	    -rd gds_files="$(KIT_GDS)" -rd block_gds=$(LATE_ECO_DIR)/6_final.gds -rd allow_empty="$(GDS_EMPTY)" \
	    -rd out_file=$(LATE_TOP_DIR)/6_final.gds -r flow/gds.py)

# =============================================================================
# Checks on the ECO slice
# =============================================================================

LATE_FLAT_DIR := $(BUILD_ROOT)/checks/flat_timing_eco

# Flat timing with the ECO slice's netlist and parasitics in the four places
late-flat-timing: $(LATE_ECO_DIR)/6_final.v $(LATE_ECO_DIR)/6_final.spef
	$(MAKE) --no-print-directory flat-timing FLAT_SLICE_NETLIST=$(LATE_ECO_DIR)/6_final.v \
	    FLAT_SLICE_SPEF=$(LATE_ECO_DIR)/6_final.spef FLAT_DIR=$(LATE_FLAT_DIR)

# The 100 ps that the frozen slice keeps on these paths is the reserve that
# the change spends; the ECO slice is held to the sign-off limits, as the
# frozen one is, so its run of the check requires no negative slack and
# reports what the change left.
late-change-slack: $(LATE_ECO_DIR)/6_final.odb $(LATE_ECO_DIR)/6_final.spef
	@mkdir -p $(BUILD_ROOT)/checks/late_change_eco
	$(call run_stage,trout_slice,late_change_slack_eco,STAGE_DIR=$(BUILD_ROOT)/checks/late_change_eco SLACK_LIMIT_PS=0 \
	    INPUT_ODB=$(LATE_ECO_DIR)/6_final.odb INPUT_SPEF=$(LATE_ECO_DIR)/6_final.spef,$(OPENROAD) -no_init -exit scripts/late_change_slack.tcl)
	@cat $(BUILD_ROOT)/checks/late_change_eco/late_change_slack.txt

late-latency: $(LATE_ECO_DIR)/6_final.v $(LATE_BENCH_JSON)
	tclsh scripts/latency_sim.tcl -view netlist -netlist $< -bench $(LATE)/tests/latency/latency_tb.sv -name eco

late-scan-shift: $(LATE_ECO_DIR)/6_final.v
	tclsh scripts/scan_shift_sim.tcl -level trout_slice -stage final -netlist $< -name eco

# The four-state reset simulation of the patched slice's synthesized netlist
late-reset-x: $(LATE_ECO_DIR)/1_synth.v
	BUILD_ROOT=$(BUILD_ROOT)/late tclsh scripts/reset_x_sim.tcl -level trout_slice -view netlist -name eco

# The floorplan targets on the ECO database, with the spares that the ECO
# took or removed counted apart
late-floorplan: $(LATE_ECO_DIR)/6_final.odb
	$(call openroad_stage,late/trout_slice,check_floorplan_final,scripts/check_floorplan.tcl,$(LATE_ECO_DIR)/6_final.odb,$(LATE_ECO_ENV) FLOORPLAN_NAME=trout_slice_eco ECO_REMOVED=$(LATE_ECO_DIR)/eco_removed.txt)
	@cat $(LATE_ECO_DIR)/check_floorplan_6_final.txt

# The ECO stage must stop on a frozen slice that lacks one of the four
# SATURATED flip-flops, before it changes anything.
LATE_FLOPS_DIR := $(BUILD_ROOT)/checks/late_eco_flops
test-late-eco-flops: $(SLICE)/6_final.odb $(SLICE)/6_final.spef
	@rm -rf $(LATE_FLOPS_DIR) && mkdir -p $(LATE_FLOPS_DIR)
	@INPUT_ODB=$(SLICE)/6_final.odb OUTPUT_ODB=$(LATE_FLOPS_DIR)/frozen.odb \
	    $(OPENROAD) -no_init -exit tests/cases/late_status_flop_removed.tcl > $(LATE_FLOPS_DIR)/copy.log 2>&1 \
	    || { tail -n 20 $(LATE_FLOPS_DIR)/copy.log; exit 1; }
	@if STAGE_DIR=$(LATE_FLOPS_DIR)/stage $(LATE_ECO_ENV) FLOW_THREADS=1 ECO_THREADS=1 \
	    FROZEN_ODB=$(LATE_FLOPS_DIR)/frozen.odb FROZEN_SPEF=$(SLICE)/6_final.spef \
	    LATE_NETLIST=/nonexistent PYTHON=$(PYTHON) timeout 900 \
	    $(OPENROAD) -no_init -exit flow/late_eco.tcl > $(LATE_FLOPS_DIR)/stage.log 2>&1; then \
	    echo "the ECO stage ran on a slice without u_csr.status_bits[14]_reg"; exit 1; fi
	@grep -F 'ECO: flip-flop u_csr.status_bits[14]_reg is missing' $(LATE_FLOPS_DIR)/stage.log \
	    || { tail -n 20 $(LATE_FLOPS_DIR)/stage.log; echo "the ECO stage failed for another reason"; exit 1; }

.PHONY: late-flat-timing late-change-slack late-latency late-scan-shift late-reset-x late-floorplan test-late-eco-flops
