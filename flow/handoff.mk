# -----------------------------------------------------------------------------
# handoff.mk : hand-off views, abstract and arc comparison
# -----------------------------------------------------------------------------

HANDOFF   := $(BUILD_ROOT)/handoff
ECO_SLICE := $(BUILD_ROOT)/late/trout_slice

TOP_VIEWS       := $(TOP)/views/trout_top.lef $(TOP)/views/trout_top_ss.lib \
                   $(TOP)/views/trout_top_ff.lib $(TOP)/views/trout_top_tt.lib
ECO_SLICE_VIEWS := $(ECO_SLICE)/views/trout_slice.lef $(ECO_SLICE)/views/trout_slice_ss.lib \
                   $(ECO_SLICE)/views/trout_slice_ff.lib $(ECO_SLICE)/views/trout_slice_tt.lib
HANDOFF_CORNERS := ss ff tt

# =============================================================================
# Stand-alone constraints
# =============================================================================

# One SDC a mode and corner, written by the timer on the routed database with
# every port reference resolved, so that integration needs no sign-off helper.
# $(1) level, $(2) routed level folder, $(3) output folder, $(4) log prefix,
# $(5) more environment
define handoff_sdc
	@mkdir -p $(HANDOFF)/logs
	@for mode in func shift; do for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF)/logs/$(4)_sdc_$${mode}_$$corner.log; \
	    echo "[handoff] $(1) SDC, mode $$mode, $$corner"; \
	    LEVEL_CFG=flow/$(1).cfg.tcl STAGE_DIR=$(3) HANDOFF_MODE=$$mode VIEW_CORNER=$$corner \
	    INPUT_ODB=$(2)/6_final.odb INPUT_SPEF=$(2)/6_final.spef OUTPUT_SDC=$(3)/$(1)_$${mode}_$$corner.sdc \
	    FLOW_THREADS=$(FLOW_THREADS) $(5) timeout $(STAGE_TIMEOUT) \
	    $(OPENROAD) -no_init -exit scripts/handoff_sdc.tcl > $$log 2>&1 \
	    || { tail -n 20 $$log; echo "[handoff] $(1) SDC $$mode $$corner failed"; exit 1; }; \
	done; done
endef

# =============================================================================
# Frozen design
# =============================================================================

# Each folder is filled beside its name and moved into place at the end, so
# that a failed recipe leaves no folder that make would take as current.
$(HANDOFF)/trout_slice: $(SLICE)/6_final.gds $(SLICE)/6_final.odb $(SLICE)/6_final.v $(SLICE)/6_final.spef \
                        $(SLICE_VIEWS) $(SLICE_SDC) constraints/trout_slice_func.sdc \
                        constraints/trout_slice_shift.sdc scripts/handoff_sdc.tcl
	@rm -rf $@ $@.partial && mkdir -p $@.partial
	cp $(SLICE)/6_final.gds $@.partial/trout_slice.gds
	cp $(SLICE)/6_final.v $@.partial/trout_slice.v
	cp $(SLICE)/views/trout_slice.lef $(SLICE)/views/trout_slice_{ss,ff,tt}.lib $@.partial/
	for corner in $(HANDOFF_CORNERS); do cp $(SLICE)/6_final.spef $@.partial/trout_slice_$$corner.spef; done
	$(call handoff_sdc,trout_slice,$(SLICE),$@.partial,trout_slice)
	mv $@.partial $@

$(HANDOFF)/trout_top: $(TOP)/6_final.gds $(TOP)/6_final.odb $(TOP)/6_final.v $(TOP)/6_final.spef \
                      $(TOP_VIEWS) $(SLICE_VIEWS) $(TOP_SDC) constraints/trout_top_func.sdc \
                      constraints/trout_top_shift.sdc scripts/handoff_sdc.tcl
	@rm -rf $@ $@.partial && mkdir -p $@.partial
	cp $(TOP)/6_final.gds $@.partial/trout_top.gds
	cp $(TOP)/6_final.v $@.partial/trout_top.v
	cp $(TOP)/views/trout_top.lef $(TOP)/views/trout_top_{ss,ff,tt}.lib $@.partial/
	for corner in $(HANDOFF_CORNERS); do cp $(TOP)/6_final.spef $@.partial/trout_top_$$corner.spef; done
	$(call handoff_sdc,trout_top,$(TOP),$@.partial,trout_top)
	mv $@.partial $@

# =============================================================================
# ECO slice
# =============================================================================

$(HANDOFF)/eco/trout_slice: $(ECO_SLICE)/6_final.gds $(ECO_SLICE)/6_final.odb $(ECO_SLICE)/6_final.v \
                            $(ECO_SLICE)/6_final.spef $(ECO_SLICE_VIEWS) $(SLICE_SDC) \
                            constraints/trout_slice_func.sdc constraints/trout_slice_shift.sdc scripts/handoff_sdc.tcl
	@rm -rf $@ $@.partial && mkdir -p $@.partial
	cp $(ECO_SLICE)/6_final.gds $@.partial/trout_slice.gds
	cp $(ECO_SLICE)/6_final.v $@.partial/trout_slice.v
	cp $(ECO_SLICE)/views/trout_slice.lef $(ECO_SLICE)/views/trout_slice_{ss,ff,tt}.lib $@.partial/
	for corner in $(HANDOFF_CORNERS); do cp $(ECO_SLICE)/6_final.spef $@.partial/trout_slice_$$corner.spef; done
	$(call handoff_sdc,trout_slice,$(ECO_SLICE),$@.partial,eco_trout_slice)
	mv $@.partial $@

# The top is unchanged, so its netlist and parasitics are the frozen ones.
# Its layout takes the ECO slice's GDS, and its timing views and constraints
# are written again against the ECO slice's views. The top's configuration
# finds the slice views under BUILD_ROOT, which is therefore set to the ECO's
# folder for its views.
ECO_TOP_WORK := $(HANDOFF)/eco/work/trout_top

$(HANDOFF)/eco/trout_top: $(TOP)/6_final.def $(TOP)/6_final.odb $(TOP)/6_final.v $(TOP)/6_final.spef \
                          $(ECO_SLICE)/6_final.gds $(ECO_SLICE_VIEWS) $(KIT_GDS) flow/gds.py flow/views.tcl \
                          $(BACKEND_SCRIPTS) $(TOP_CFG) $(TOP_SDC) constraints/trout_top_func.sdc \
                          constraints/trout_top_shift.sdc scripts/handoff_sdc.tcl
	@rm -rf $@ $@.partial $(ECO_TOP_WORK) && mkdir -p $@.partial $(ECO_TOP_WORK)/logs
	cp $(TOP)/6_final.spef $(TOP)/6_final.v $(ECO_TOP_WORK)/
# layout with the ECO slice
	$(KLAYOUT) -zz -rd design=trout_top -rd def_file=$(TOP)/6_final.def \
	    -rd lef_files="$(CELL_LEFS) $(KIT_LEF)/fakeram_256x64.lef $(ECO_SLICE)/views/trout_slice.lef" \
	    -rd gds_files="$(KIT_GDS)" -rd block_gds=$(ECO_SLICE)/6_final.gds -rd allow_empty="$(GDS_EMPTY)" \
	    -rd out_file=$(ECO_TOP_WORK)/trout_top.gds -r flow/gds.py > $(ECO_TOP_WORK)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(ECO_TOP_WORK)/logs/gds.log; exit 1; }
	cp $(ECO_TOP_WORK)/trout_top.gds $@.partial/trout_top.gds
# timing views on the ECO slice's views
	for corner in $(HANDOFF_CORNERS); do \
	    LEVEL_CFG=$(TOP_CFG) STAGE_DIR=$(ECO_TOP_WORK) BUILD_ROOT=$(BUILD_ROOT)/late INPUT_ODB=$(TOP)/6_final.odb \
	    VIEW_CORNER=$$corner $(BACKEND_ENV) timeout $(STAGE_TIMEOUT) \
	    $(OPENROAD) -no_init -exit flow/views.tcl > $(ECO_TOP_WORK)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(ECO_TOP_WORK)/logs/views_$$corner.log; exit 1; }; \
	done
	cp $(ECO_TOP_WORK)/views/trout_top.lef $(ECO_TOP_WORK)/views/trout_top_{ss,ff,tt}.lib $@.partial/
	cp $(TOP)/6_final.v $@.partial/trout_top.v
	for corner in $(HANDOFF_CORNERS); do cp $(TOP)/6_final.spef $@.partial/trout_top_$$corner.spef; done
	$(call handoff_sdc,trout_top,$(TOP),$@.partial,eco_trout_top,SLICE_VIEWS_DIR=$(ECO_SLICE)/views)
	mv $@.partial $@

# =============================================================================
# Targets
# =============================================================================

# The ECO's views join the hand-off once its routed slice exists.
HANDOFF_FOLDERS := $(HANDOFF)/trout_slice $(HANDOFF)/trout_top \
                   $(if $(wildcard $(ECO_SLICE)),$(HANDOFF)/eco/trout_slice $(HANDOFF)/eco/trout_top)

slice-handoff: $(HANDOFF)/trout_slice
top-handoff:   $(HANDOFF)/trout_top
eco-handoff:   $(HANDOFF)/eco/trout_slice $(HANDOFF)/eco/trout_top

handoff: $(HANDOFF_FOLDERS)
	@cd $(HANDOFF) && for folder in $(HANDOFF_FOLDERS:$(HANDOFF)/%=%); do \
	    echo "$$folder:"; ls $$folder | sed 's/^/  /'; done

.PHONY: slice-handoff top-handoff eco-handoff handoff

# =============================================================================
# Abstract and boundary arcs of the ECO slice
# =============================================================================

FROZEN_ABSTRACT  ?= $(SLICE)/views/trout_slice.lef
ECO_ABSTRACT     ?= $(ECO_SLICE)/views/trout_slice.lef
FROZEN_LIB_DIR   ?= $(SLICE)/views
ECO_LIB_DIR      ?= $(ECO_SLICE)/views
ARC_THRESHOLD_PS ?= 0.5

# Size, pins with their layers and shapes, pin order and obstructions of the
# ECO slice's abstract must equal the frozen one's.
check-abstract: $(FROZEN_ABSTRACT) $(ECO_ABSTRACT)
	$(PYTHON) scripts/lef_compare.py $(FROZEN_ABSTRACT) $(ECO_ABSTRACT)

# The compare must pass the frozen abstract against itself and reject a copy
# with one pin moved.
test-abstract: $(FROZEN_ABSTRACT)
	@mkdir -p $(BUILD_ROOT)/checks/abstract_bad
	$(PYTHON) scripts/lef_compare.py $(FROZEN_ABSTRACT) $(FROZEN_ABSTRACT)
	$(PYTHON) tests/cases/abstract_moved_pin.py $(FROZEN_ABSTRACT) $(BUILD_ROOT)/checks/abstract_bad/trout_slice.lef
	@status=0; $(PYTHON) scripts/lef_compare.py $(FROZEN_ABSTRACT) $(BUILD_ROOT)/checks/abstract_bad/trout_slice.lef \
	    > $(BUILD_ROOT)/checks/abstract_bad/compare.txt || status=$$?; cat $(BUILD_ROOT)/checks/abstract_bad/compare.txt; \
	    if [ $$status -ne 1 ] || ! grep -q "^pin clk: M4" $(BUILD_ROOT)/checks/abstract_bad/compare.txt; then \
	        echo "test-abstract: the moved pin was not reported"; exit 1; fi

# Every delay, setup and hold arc of the slice's boundary at SS and FF, with
# the slice's budget of its port group beside each arc that moved.
check-lib-arcs: $(FROZEN_LIB_DIR)/trout_slice_ss.lib $(FROZEN_LIB_DIR)/trout_slice_ff.lib \
                $(ECO_LIB_DIR)/trout_slice_ss.lib $(ECO_LIB_DIR)/trout_slice_ff.lib
	@mkdir -p $(BUILD_ROOT)/checks/lib_arcs
	@failed=0; for corner in ss ff; do \
	    $(PYTHON) scripts/lib_compare.py --threshold $(ARC_THRESHOLD_PS) $(FROZEN_LIB_DIR)/trout_slice_$$corner.lib \
	        $(ECO_LIB_DIR)/trout_slice_$$corner.lib > $(BUILD_ROOT)/checks/lib_arcs/$$corner.txt || failed=1; \
	    cat $(BUILD_ROOT)/checks/lib_arcs/$$corner.txt; done; exit $$failed

# The arc compare must reject a view with one setup arc moved by 1 ps.
test-lib-arcs: $(FROZEN_LIB_DIR)/trout_slice_ss.lib
	@mkdir -p $(BUILD_ROOT)/checks/lib_arcs_bad
	$(PYTHON) tests/cases/lib_moved_arc.py $(FROZEN_LIB_DIR)/trout_slice_ss.lib \
	    $(BUILD_ROOT)/checks/lib_arcs_bad/trout_slice_ss.lib
	@status=0; $(PYTHON) scripts/lib_compare.py $(FROZEN_LIB_DIR)/trout_slice_ss.lib \
	    $(BUILD_ROOT)/checks/lib_arcs_bad/trout_slice_ss.lib > $(BUILD_ROOT)/checks/lib_arcs_bad/compare.txt || status=$$?; \
	    cat $(BUILD_ROOT)/checks/lib_arcs_bad/compare.txt; \
	    if [ $$status -ne 1 ] || ! grep -q "^tap_ar_valid .* setup rise" $(BUILD_ROOT)/checks/lib_arcs_bad/compare.txt; then \
	        echo "test-lib-arcs: the moved arc was not reported"; exit 1; fi

.PHONY: check-abstract test-abstract check-lib-arcs test-lib-arcs
