# -----------------------------------------------------------------------------
# Makefile : Trout-PMU flow of both levels, from RTL to GDS and views
# -----------------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE ci

BUILD_ROOT    ?= $(CURDIR)/build
STAGE_TIMEOUT ?= 14400
YOSYS         ?= yosys
OPENROAD      ?= openroad
KLAYOUT       ?= klayout
PYTHON        ?= python3
SIGNOFF       ?= signoff

# Threads of the clock tree, routing and final stages. Placement keeps the
# thread count of its configuration.
FLOW_THREADS  ?= 8

# Yosys's ABC hangs where TMPDIR is long.
export TMPDIR := /tmp
export BUILD_ROOT

SLICE := $(BUILD_ROOT)/trout_slice
TOP   := $(BUILD_ROOT)/trout_top

# =============================================================================
# Inputs
# =============================================================================

# RTL of a design file, globs expanded, without the SRAM simulation models.
rtl_files = $(shell $(PYTHON) -c 'import glob, json; \
    d = json.load(open("$(1)")); \
    print(" ".join(sorted({p for f in d["files"] for p in glob.glob(f) if not p.startswith("rtl/macros/")})))')

SLICE_RTL       := $(call rtl_files,designs/trout_slice.json)
TOP_RTL         := $(call rtl_files,designs/trout_top.json)

SIGNOFF_SDC     := /opt/signoff/sdc.tcl
SLICE_SDC       := constraints/trout_slice.sdc constraints/trout_slice_body.tcl \
                   constraints/trout_clocks.tcl $(SIGNOFF_SDC)
SLICE_VIEWS_SDC := constraints/trout_slice_views.sdc constraints/trout_slice_body.tcl \
                   constraints/trout_clocks.tcl $(SIGNOFF_SDC)
TOP_SDC         := constraints/trout_top.sdc constraints/trout_top_body.tcl \
                   constraints/trout_clocks.tcl $(SIGNOFF_SDC)

SYNTH_SCRIPTS   := flow/synth.tcl flow/platform.tcl flow/trout_clock_gate.v
STAGE_SCRIPTS   := flow/platform.tcl flow/session.tcl
BACKEND_SCRIPTS := $(STAGE_SCRIPTS) flow/backend.tcl
BACKEND_ENV     := FLOW_THREADS=$(FLOW_THREADS)
SLICE_CFG       := flow/trout_slice.cfg.tcl
TOP_CFG         := flow/trout_top.cfg.tcl

TOOL_VERSIONS   := $(shell $(YOSYS) -V 2>/dev/null; $(OPENROAD) -version 2>/dev/null)

# =============================================================================
# Content hashes
# =============================================================================

# A stage depends on the hash of its inputs, which is rewritten only when the
# content changes, so a touched but unchanged file rebuilds nothing.
define content_hash
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { echo '$(TOOL_VERSIONS)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $$new; \
	    if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

# $(1) level, $(2) stage, $(3) environment, $(4) command
define run_stage
	@mkdir -p $(BUILD_ROOT)/$(1)/logs
	@echo "[$(1)] $(2)"
	@LEVEL_CFG=flow/$(1).cfg.tcl STAGE_DIR=$(BUILD_ROOT)/$(1) $(3) \
	    timeout $(STAGE_TIMEOUT) /usr/bin/time -f '%e s %M kB' -o $(BUILD_ROOT)/$(1)/logs/$(2).time \
	    $(4) > $(BUILD_ROOT)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -n 40 $(BUILD_ROOT)/$(1)/logs/$(2).log; echo "[$(1)] $(2) failed"; exit 1; }
endef

# $(1) level, $(2) stage, $(3) script, $(4) input database, $(5) more environment
openroad_stage = $(call run_stage,$(1),$(2),INPUT_ODB=$(4) $(5),$(OPENROAD) -no_init -exit $(3))

# A routed ECO round (flow/eco_buffers.tcl) whose route stopped on a pin
# without access point (DRT-1231) lists that pin's net and stops; it runs
# again from its input, at most three runs in all, and each run's log is
# kept as logs/TAG_runN.log.
# $(1) level, $(2) round's tag, $(3) input database, $(4) input SPEF, $(5) output database
define eco_round
	@mkdir -p $(BUILD_ROOT)/$(1)/logs
	@rm -f $(BUILD_ROOT)/$(1)/$(2)_access_nets.txt
	@for run in 1 2 3; do \
	    echo "[$(1)] $(2), run $$run"; \
	    if LEVEL_CFG=flow/$(1).cfg.tcl STAGE_DIR=$(BUILD_ROOT)/$(1) INPUT_ODB=$(3) $(BACKEND_ENV) \
	        INPUT_SPEF=$(4) ECO_TAG=$(2) OUTPUT_ODB=$(5) timeout $(STAGE_TIMEOUT) \
	        /usr/bin/time -f '%e s %M kB' -o $(BUILD_ROOT)/$(1)/logs/$(2).time \
	        $(OPENROAD) -no_init -exit flow/eco_buffers.tcl > $(BUILD_ROOT)/$(1)/logs/$(2).log 2>&1; then \
	        cp $(BUILD_ROOT)/$(1)/logs/$(2).log $(BUILD_ROOT)/$(1)/logs/$(2)_run$$run.log; exit 0; fi; \
	    cp $(BUILD_ROOT)/$(1)/logs/$(2).log $(BUILD_ROOT)/$(1)/logs/$(2)_run$$run.log; \
	    grep -q 'the stage runs again' $(BUILD_ROOT)/$(1)/logs/$(2).log || break; \
	done; \
	tail -n 40 $(BUILD_ROOT)/$(1)/logs/$(2).log; echo "[$(1)] $(2) failed"; exit 1
endef

# =============================================================================
# Targets
# =============================================================================

# The hand-off views of the routed slice, which the top is built on.
SLICE_VIEWS := $(SLICE)/views/trout_slice.lef $(SLICE)/views/trout_slice_ss.lib \
               $(SLICE)/views/trout_slice_ff.lib $(SLICE)/views/trout_slice_tt.lib

all: gds views

place:    slice-place top-place
synth:    slice-synth top-synth
gds:      slice-gds top-gds
views:    slice-views top-views
abstract: $(SLICE)/trout_slice.lef $(SLICE)/trout_slice_ss.lib $(SLICE)/trout_slice_ff.lib

slice-synth:     $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_1_floorplan.odb
slice-macros:    $(SLICE)/2_2_macros.odb
slice-pdn:       $(SLICE)/2_3_pdn.odb
slice-pins:      $(SLICE)/2_4_pins.odb
slice-gplace:    $(SLICE)/3_1_gplace.odb
slice-place:     $(SLICE)/3_place.odb
slice-cts:       $(SLICE)/4_cts.odb
slice-groute:    $(SLICE)/5_1_grt.odb
slice-route:     $(SLICE)/5_2_route.odb
slice-eco:       $(SLICE)/5_2_eco.odb
slice-fill:      $(SLICE)/5_3_fill.odb
slice-final:     $(SLICE)/6_final.odb
slice-gds:       $(SLICE)/6_final.gds
slice-views:     $(SLICE_VIEWS)

top-synth:       $(TOP)/1_synth.v
top-floorplan:   $(TOP)/2_1_floorplan.odb
top-macros:      $(TOP)/2_2_macros.odb
top-pdn:         $(TOP)/2_3_pdn.odb
top-pins:        $(TOP)/2_4_pins.odb
top-gplace:      $(TOP)/3_1_gplace.odb
top-place:       $(TOP)/3_place.odb
top-cts:         $(TOP)/4_cts.odb
top-groute:      $(TOP)/5_1_grt.odb
top-route:       $(TOP)/5_2_route.odb
top-eco:         $(TOP)/5_2_eco.odb
top-fill:        $(TOP)/5_3_fill.odb
top-final:       $(TOP)/6_final.odb
top-gds:         $(TOP)/6_final.gds
top-views:       $(TOP)/views/trout_top.lef $(TOP)/views/trout_top_ss.lib $(TOP)/views/trout_top_ff.lib \
                 $(TOP)/views/trout_top_tt.lib

.PHONY: all place synth gds views abstract slice-synth slice-floorplan slice-macros slice-pdn \
        slice-pins slice-gplace slice-place slice-cts slice-groute slice-route slice-eco slice-fill \
        slice-final slice-gds slice-views top-synth top-floorplan top-macros top-pdn \
        top-pins top-gplace top-place top-cts top-groute top-route top-eco top-fill top-final \
        top-gds top-views

# Physical views for streaming, and the kit's cell layouts.
KIT_DIR  := $(FLOW_HOME)/platforms/asap7
KIT_LEF  := $(KIT_DIR)/lef
KIT_GDS  := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
            $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
CELL_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

# The kit ships no layout of the SRAM macros, so they stay as empty cells,
# which the signoff decks take as black boxes with their LEF pins.
GDS_EMPTY := fake(regfile|ram)_.*

# $(1) level, $(2) LEF files, $(3) GDS files of hardened blocks
define stream_gds
	$(call run_stage,$(1),6_gds,,$(KLAYOUT) -zz -rd design=$(1) \
	    -rd def_file=$(BUILD_ROOT)/$(1)/6_final.def -rd lef_files="$(2)" -rd gds_files="$(KIT_GDS)" \
	    -rd block_gds="$(3)" -rd allow_empty="$(GDS_EMPTY)" -rd out_file=$(BUILD_ROOT)/$(1)/6_final.gds \
	    -r flow/gds.py)
endef

# =============================================================================
# Slice
# =============================================================================

$(SLICE)/hash/1_synth: $(SYNTH_SCRIPTS) $(SLICE_CFG) designs/trout_slice.json $(SLICE_RTL) FORCE
	$(content_hash)
$(SLICE)/1_synth.v: $(SLICE)/hash/1_synth
	$(call run_stage,trout_slice,1_synth,DESIGN_JSON=designs/trout_slice.json,$(YOSYS) -c flow/synth.tcl)

$(SLICE)/hash/2_1_floorplan: flow/floorplan.tcl $(STAGE_SCRIPTS) $(SLICE_CFG) $(SLICE)/1_synth.v FORCE
	$(content_hash)
$(SLICE)/2_1_floorplan.odb: $(SLICE)/hash/2_1_floorplan
	$(call run_stage,trout_slice,2_1_floorplan,NETLIST=$(SLICE)/1_synth.v,$(OPENROAD) -no_init -exit flow/floorplan.tcl)

$(SLICE)/hash/2_2_macros: flow/slice_macros.tcl $(STAGE_SCRIPTS) $(SLICE_CFG) $(SLICE)/2_1_floorplan.odb FORCE
	$(content_hash)
$(SLICE)/2_2_macros.odb: $(SLICE)/hash/2_2_macros
	$(call openroad_stage,trout_slice,2_2_macros,flow/slice_macros.tcl,$(SLICE)/2_1_floorplan.odb)

$(SLICE)/hash/2_3_pdn: flow/slice_pdn.tcl $(STAGE_SCRIPTS) $(SLICE_CFG) $(SLICE)/2_2_macros.odb FORCE
	$(content_hash)
$(SLICE)/2_3_pdn.odb: $(SLICE)/hash/2_3_pdn
	$(call openroad_stage,trout_slice,2_3_pdn,flow/slice_pdn.tcl,$(SLICE)/2_2_macros.odb)

$(SLICE)/hash/2_4_pins: flow/slice_pins.tcl flow/pin_procs.tcl $(STAGE_SCRIPTS) $(SLICE_CFG) $(SLICE)/2_3_pdn.odb FORCE
	$(content_hash)
$(SLICE)/2_4_pins.odb: $(SLICE)/hash/2_4_pins
	$(call openroad_stage,trout_slice,2_4_pins,flow/slice_pins.tcl,$(SLICE)/2_3_pdn.odb)

$(SLICE)/hash/3_1_gplace: flow/gplace.tcl flow/scan_stitch.tcl $(STAGE_SCRIPTS) $(SLICE_CFG) \
                          $(SLICE_SDC) $(SLICE)/2_4_pins.odb FORCE
	$(content_hash)
$(SLICE)/3_1_gplace.odb: $(SLICE)/hash/3_1_gplace
	$(call openroad_stage,trout_slice,3_1_gplace,flow/gplace.tcl,$(SLICE)/2_4_pins.odb)

$(SLICE)/hash/3_place: flow/place.tcl flow/fanout_tree.tcl $(STAGE_SCRIPTS) $(SLICE_CFG) $(SLICE_SDC) $(SLICE)/3_1_gplace.odb FORCE
	$(content_hash)
$(SLICE)/3_place.odb: $(SLICE)/hash/3_place
	$(call openroad_stage,trout_slice,3_place,flow/place.tcl,$(SLICE)/3_1_gplace.odb)

$(SLICE)/hash/4_abstract: flow/abstract.tcl $(STAGE_SCRIPTS) $(SLICE_CFG) $(SLICE_VIEWS_SDC) \
                          $(SLICE)/3_place.odb FORCE
	$(content_hash)
$(SLICE)/trout_slice_ss.lib $(SLICE)/trout_slice.lef &: $(SLICE)/hash/4_abstract
	$(call openroad_stage,trout_slice,4_abstract_ss,flow/abstract.tcl,$(SLICE)/3_place.odb,VIEW_CORNER=ss)
$(SLICE)/trout_slice_ff.lib: $(SLICE)/hash/4_abstract
	$(call openroad_stage,trout_slice,4_abstract_ff,flow/abstract.tcl,$(SLICE)/3_place.odb,VIEW_CORNER=ff)

$(SLICE)/hash/4_cts: flow/slice_cts.tcl $(BACKEND_SCRIPTS) $(SLICE_CFG) $(SLICE_SDC) $(SLICE)/3_place.odb FORCE
	$(content_hash)
$(SLICE)/4_cts.odb: $(SLICE)/hash/4_cts
	$(call openroad_stage,trout_slice,4_cts,flow/slice_cts.tcl,$(SLICE)/3_place.odb,$(BACKEND_ENV))

$(SLICE)/hash/5_1_grt: flow/groute.tcl $(BACKEND_SCRIPTS) $(SLICE_CFG) $(SLICE_SDC) $(SLICE)/4_cts.odb FORCE
	$(content_hash)
$(SLICE)/5_1_grt.odb: $(SLICE)/hash/5_1_grt
	$(call openroad_stage,trout_slice,5_1_grt,flow/groute.tcl,$(SLICE)/4_cts.odb,$(BACKEND_ENV))

$(SLICE)/hash/5_2_route: flow/droute.tcl $(BACKEND_SCRIPTS) $(SLICE_CFG) $(SLICE)/5_1_grt.odb FORCE
	$(content_hash)
$(SLICE)/5_2_route.odb: $(SLICE)/hash/5_2_route
	$(call openroad_stage,trout_slice,5_2_route,flow/droute.tcl,$(SLICE)/5_1_grt.odb,$(BACKEND_ENV))

$(SLICE)/hash/5_2_eco: flow/eco.tcl flow/eco_apply.tcl flow/eco_buffers.tcl $(BACKEND_SCRIPTS) $(SLICE_CFG) $(SLICE_SDC) \
                       $(SLICE)/5_2_route.odb FORCE
	$(content_hash)
$(SLICE)/5_2_eco.odb: $(SLICE)/hash/5_2_eco
	$(call openroad_stage,trout_slice,5_2_eco,flow/eco.tcl,$(SLICE)/5_2_route.odb,$(BACKEND_ENV))
	$(call openroad_stage,trout_slice,5_2_eco_apply,flow/eco_apply.tcl,$(SLICE)/5_2_route.odb,$(BACKEND_ENV))
	$(call eco_round,trout_slice,5_2_eco_buffers_1,$(SLICE)/5_2_eco_swap.odb,$(SLICE)/5_2_eco_after.spef,5_2_eco_round1.odb)
	$(call eco_round,trout_slice,5_2_eco_buffers_2,$(SLICE)/5_2_eco_round1.odb,$(SLICE)/5_2_eco_buffers_1.spef,5_2_eco.odb)

$(SLICE)/hash/5_3_fill: flow/fill.tcl $(BACKEND_SCRIPTS) $(SLICE_CFG) $(SLICE)/5_2_eco.odb FORCE
	$(content_hash)
$(SLICE)/5_3_fill.odb: $(SLICE)/hash/5_3_fill
	$(call openroad_stage,trout_slice,5_3_fill,flow/fill.tcl,$(SLICE)/5_2_eco.odb,$(BACKEND_ENV))

$(SLICE)/hash/6_final: flow/final.tcl $(BACKEND_SCRIPTS) $(SLICE_CFG) $(SLICE_SDC) $(SLICE)/5_3_fill.odb FORCE
	$(content_hash)
$(SLICE)/6_final.odb $(SLICE)/6_final.def $(SLICE)/6_final.v $(SLICE)/6_final.spef &: $(SLICE)/hash/6_final
	$(call openroad_stage,trout_slice,6_final,flow/final.tcl,$(SLICE)/5_3_fill.odb,$(BACKEND_ENV))

$(SLICE)/hash/6_gds: flow/gds.py $(SLICE)/6_final.def $(KIT_GDS) FORCE
	$(content_hash)
$(SLICE)/6_final.gds: $(SLICE)/hash/6_gds
	$(call stream_gds,trout_slice,$(CELL_LEFS) $(KIT_LEF)/fakeregfile_128x64.lef,)

# Each corner's view is written in a session of its own.
$(SLICE)/hash/7_views: flow/views.tcl $(BACKEND_SCRIPTS) $(SLICE_CFG) $(SLICE_VIEWS_SDC) \
                       $(SLICE)/6_final.odb $(SLICE)/6_final.spef $(SLICE)/6_final.v FORCE
	$(content_hash)
$(SLICE)/views/trout_slice.lef $(SLICE)/views/trout_slice_ss.lib &: $(SLICE)/hash/7_views
	$(call openroad_stage,trout_slice,7_views_ss,flow/views.tcl,$(SLICE)/6_final.odb,$(BACKEND_ENV) VIEW_CORNER=ss)
$(SLICE)/views/trout_slice_ff.lib: $(SLICE)/hash/7_views
	$(call openroad_stage,trout_slice,7_views_ff,flow/views.tcl,$(SLICE)/6_final.odb,$(BACKEND_ENV) VIEW_CORNER=ff)
$(SLICE)/views/trout_slice_tt.lib: $(SLICE)/hash/7_views
	$(call openroad_stage,trout_slice,7_views_tt,flow/views.tcl,$(SLICE)/6_final.odb,$(BACKEND_ENV) VIEW_CORNER=tt)

# =============================================================================
# Top
# =============================================================================

$(TOP)/hash/1_synth: $(SYNTH_SCRIPTS) $(TOP_CFG) designs/trout_top.json $(TOP_RTL) FORCE
	$(content_hash)
$(TOP)/1_synth.v: $(TOP)/hash/1_synth
	$(call run_stage,trout_top,1_synth,DESIGN_JSON=designs/trout_top.json,$(YOSYS) -c flow/synth.tcl)

$(TOP)/hash/2_1_floorplan: flow/floorplan.tcl $(STAGE_SCRIPTS) $(TOP_CFG) $(TOP)/1_synth.v $(SLICE_VIEWS) FORCE
	$(content_hash)
$(TOP)/2_1_floorplan.odb: $(TOP)/hash/2_1_floorplan
	$(call run_stage,trout_top,2_1_floorplan,NETLIST=$(TOP)/1_synth.v,$(OPENROAD) -no_init -exit flow/floorplan.tcl)

$(TOP)/hash/2_2_macros: flow/top_macros.tcl $(STAGE_SCRIPTS) $(TOP_CFG) $(TOP)/2_1_floorplan.odb FORCE
	$(content_hash)
$(TOP)/2_2_macros.odb: $(TOP)/hash/2_2_macros
	$(call openroad_stage,trout_top,2_2_macros,flow/top_macros.tcl,$(TOP)/2_1_floorplan.odb)

$(TOP)/hash/2_3_pdn: flow/top_pdn.tcl $(STAGE_SCRIPTS) $(TOP_CFG) $(TOP)/2_2_macros.odb FORCE
	$(content_hash)
$(TOP)/2_3_pdn.odb: $(TOP)/hash/2_3_pdn
	$(call openroad_stage,trout_top,2_3_pdn,flow/top_pdn.tcl,$(TOP)/2_2_macros.odb)

$(TOP)/hash/2_4_pins: flow/top_pins.tcl flow/pin_procs.tcl $(STAGE_SCRIPTS) $(TOP_CFG) $(TOP)/2_3_pdn.odb FORCE
	$(content_hash)
$(TOP)/2_4_pins.odb: $(TOP)/hash/2_4_pins
	$(call openroad_stage,trout_top,2_4_pins,flow/top_pins.tcl,$(TOP)/2_3_pdn.odb)

$(TOP)/hash/3_1_gplace: flow/gplace.tcl flow/scan_stitch.tcl $(STAGE_SCRIPTS) $(TOP_CFG) \
                        $(TOP_SDC) $(TOP)/2_4_pins.odb FORCE
	$(content_hash)
$(TOP)/3_1_gplace.odb: $(TOP)/hash/3_1_gplace
	$(call openroad_stage,trout_top,3_1_gplace,flow/gplace.tcl,$(TOP)/2_4_pins.odb)

$(TOP)/hash/3_place: flow/place.tcl flow/fanout_tree.tcl $(STAGE_SCRIPTS) $(TOP_CFG) $(TOP_SDC) $(TOP)/3_1_gplace.odb FORCE
	$(content_hash)
$(TOP)/3_place.odb: $(TOP)/hash/3_place
	$(call openroad_stage,trout_top,3_place,flow/place.tcl,$(TOP)/3_1_gplace.odb)

$(TOP)/hash/4_cts: flow/top_cts.tcl $(BACKEND_SCRIPTS) $(TOP_CFG) $(TOP_SDC) $(TOP)/3_place.odb FORCE
	$(content_hash)
$(TOP)/4_cts.odb: $(TOP)/hash/4_cts
	$(call openroad_stage,trout_top,4_cts,flow/top_cts.tcl,$(TOP)/3_place.odb,$(BACKEND_ENV))

$(TOP)/hash/5_1_grt: flow/groute.tcl $(BACKEND_SCRIPTS) $(TOP_CFG) $(TOP_SDC) $(TOP)/4_cts.odb FORCE
	$(content_hash)
$(TOP)/5_1_grt.odb: $(TOP)/hash/5_1_grt
	$(call openroad_stage,trout_top,5_1_grt,flow/groute.tcl,$(TOP)/4_cts.odb,$(BACKEND_ENV))

$(TOP)/hash/5_2_route: flow/droute.tcl $(BACKEND_SCRIPTS) $(TOP_CFG) $(TOP)/5_1_grt.odb FORCE
	$(content_hash)
$(TOP)/5_2_route.odb: $(TOP)/hash/5_2_route
	$(call openroad_stage,trout_top,5_2_route,flow/droute.tcl,$(TOP)/5_1_grt.odb,$(BACKEND_ENV))

$(TOP)/hash/5_2_eco: flow/eco.tcl flow/eco_apply.tcl flow/eco_buffers.tcl $(BACKEND_SCRIPTS) $(TOP_CFG) $(TOP_SDC) \
                       $(TOP)/5_2_route.odb FORCE
	$(content_hash)
$(TOP)/5_2_eco.odb: $(TOP)/hash/5_2_eco
	$(call openroad_stage,trout_top,5_2_eco,flow/eco.tcl,$(TOP)/5_2_route.odb,$(BACKEND_ENV))
	$(call openroad_stage,trout_top,5_2_eco_apply,flow/eco_apply.tcl,$(TOP)/5_2_route.odb,$(BACKEND_ENV))
	$(call eco_round,trout_top,5_2_eco_buffers_1,$(TOP)/5_2_eco_swap.odb,$(TOP)/5_2_eco_after.spef,5_2_eco_round1.odb)
	$(call eco_round,trout_top,5_2_eco_buffers_2,$(TOP)/5_2_eco_round1.odb,$(TOP)/5_2_eco_buffers_1.spef,5_2_eco.odb)

$(TOP)/hash/5_3_fill: flow/fill.tcl $(BACKEND_SCRIPTS) $(TOP_CFG) $(TOP)/5_2_eco.odb FORCE
	$(content_hash)
$(TOP)/5_3_fill.odb: $(TOP)/hash/5_3_fill
	$(call openroad_stage,trout_top,5_3_fill,flow/fill.tcl,$(TOP)/5_2_eco.odb,$(BACKEND_ENV))

$(TOP)/hash/6_final: flow/final.tcl $(BACKEND_SCRIPTS) $(TOP_CFG) $(TOP_SDC) $(TOP)/5_3_fill.odb FORCE
	$(content_hash)
$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef &: $(TOP)/hash/6_final
	$(call openroad_stage,trout_top,6_final,flow/final.tcl,$(TOP)/5_3_fill.odb,$(BACKEND_ENV))

# The slice's own GDS is merged as the layout of its four instances.
$(TOP)/hash/6_gds: flow/gds.py $(TOP)/6_final.def $(KIT_GDS) $(SLICE)/6_final.gds FORCE
	$(content_hash)
$(TOP)/6_final.gds: $(TOP)/hash/6_gds
	$(call stream_gds,trout_top,$(CELL_LEFS) $(KIT_LEF)/fakeram_256x64.lef $(SLICE)/views/trout_slice.lef,$(SLICE)/6_final.gds)

$(TOP)/hash/7_views: flow/views.tcl $(BACKEND_SCRIPTS) $(TOP_CFG) $(TOP_SDC) \
                     $(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP)/6_final.v FORCE
	$(content_hash)
$(TOP)/views/trout_top.lef $(TOP)/views/trout_top_ss.lib &: $(TOP)/hash/7_views
	$(call openroad_stage,trout_top,7_views_ss,flow/views.tcl,$(TOP)/6_final.odb,$(BACKEND_ENV) VIEW_CORNER=ss)
$(TOP)/views/trout_top_ff.lib: $(TOP)/hash/7_views
	$(call openroad_stage,trout_top,7_views_ff,flow/views.tcl,$(TOP)/6_final.odb,$(BACKEND_ENV) VIEW_CORNER=ff)
$(TOP)/views/trout_top_tt.lib: $(TOP)/hash/7_views
	$(call openroad_stage,trout_top,7_views_tt,flow/views.tcl,$(TOP)/6_final.odb,$(BACKEND_ENV) VIEW_CORNER=tt)

# =============================================================================
# Hand-off views
# =============================================================================

# GDS, abstract, Liberty by corner, netlist, parasitics and stand-alone
# constraints of each routed level, for the frozen design and the ECO, are
# gathered for integration by the rules of flow/handoff.mk.

# =============================================================================
# Checks
# =============================================================================

# The landing checks named in the README.
ci:
	bash scripts/ci.sh

# CI: the slice through global placement, held to its constraints, macros
# and supplies, and then to the floorplan and scan targets.
ci-place: $(SLICE)/3_1_gplace.odb
	$(call openroad_stage,trout_slice,place_checks_gplace,flow/place_checks.tcl,$(SLICE)/3_1_gplace.odb)
	@cat $(SLICE)/place_checks_3_1_gplace.txt

ci-check-floorplan: $(SLICE)/3_1_gplace.odb
	$(call openroad_stage,trout_slice,check_floorplan_gplace,scripts/check_floorplan.tcl,$(SLICE)/3_1_gplace.odb)
	@cat $(SLICE)/check_floorplan_3_1_gplace.txt

# The same constraint, macro and supply checks on both placed levels.
check-place: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	$(call openroad_stage,trout_slice,place_checks,flow/place_checks.tcl,$(SLICE)/3_place.odb)
	@cat $(SLICE)/place_checks_3_place.txt
	$(call openroad_stage,trout_top,place_checks,flow/place_checks.tcl,$(TOP)/3_place.odb)
	@cat $(TOP)/place_checks_3_place.txt

check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice: $(SLICE)/3_place.odb
	$(call openroad_stage,trout_slice,check_floorplan,scripts/check_floorplan.tcl,$(SLICE)/3_place.odb)
	@cat $(SLICE)/check_floorplan_3_place.txt

check-floorplan-top: $(TOP)/3_place.odb
	$(call openroad_stage,trout_top,check_floorplan,scripts/check_floorplan.tcl,$(TOP)/3_place.odb)
	@cat $(TOP)/check_floorplan_3_place.txt

# The check must reject a placed slice with a rotated macro, a tap pin on
# the wrong edge and an untied spare. The target passes only when the check fails for them.
test-check-floorplan: $(SLICE)/3_place.odb
	@mkdir -p $(SLICE)/bad_floorplan
	$(call openroad_stage,trout_slice,bad_floorplan,tests/cases/bad_floorplan.tcl,$(SLICE)/3_place.odb)
	@if LEVEL_CFG=flow/trout_slice.cfg.tcl STAGE_DIR=$(SLICE)/bad_floorplan \
	    INPUT_ODB=$(SLICE)/bad_floorplan/3_place.odb \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(SLICE)/bad_floorplan/check.log 2>&1; then \
	    echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep -q "^FAIL macro orientation" $(SLICE)/bad_floorplan/check_floorplan_3_place.txt
	@grep -q "^FAIL pin side" $(SLICE)/bad_floorplan/check_floorplan_3_place.txt
	@grep -q "^FAIL spare cells" $(SLICE)/bad_floorplan/check_floorplan_3_place.txt
	@echo "check_floorplan rejects the bad floorplan:"
	@grep FAIL $(SLICE)/bad_floorplan/check_floorplan_3_place.txt

# The CI checks must reject a placed slice with an overlapping, rotated macro,
# a cell off its supply, an exception on a missing port and an endpoint with
# no check. The target passes only when all four are reported.
test-place-checks: $(SLICE)/3_1_gplace.odb
	$(call openroad_stage,trout_slice,bad_placement,tests/cases/bad_placement.tcl,$(SLICE)/3_1_gplace.odb)
	@if LEVEL_CFG=flow/trout_slice.cfg.tcl STAGE_DIR=$(SLICE)/bad_placement \
	    FLOW_SDC=tests/cases/bad_constraints.sdc INPUT_ODB=$(SLICE)/bad_placement/3_1_gplace.odb \
	    $(OPENROAD) -no_init -exit flow/place_checks.tcl > $(SLICE)/bad_placement/check.log 2>&1; then \
	    echo "place_checks passed a bad placement"; exit 1; fi
	@for label in "constraint objects" "unconstrained endpoints" "macros" "supply pins"; do \
	    grep -q "^FAIL $$label" $(SLICE)/bad_placement/place_checks_3_1_gplace.txt \
	        || { echo "place_checks missed: $$label"; exit 1; }; done
	@echo "place_checks rejects the bad placement:"
	@grep FAIL $(SLICE)/bad_placement/place_checks_3_1_gplace.txt

# Pictures of the placed and the routed levels.
IMAGE_LEFS := $(CELL_LEFS) $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeram_256x64.lef

images: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	$(OPENROAD) -python flow/layout_image.py $(SLICE)/3_place.png 360 $(IMAGE_LEFS) $(SLICE)/3_place.odb
	$(OPENROAD) -python flow/layout_image.py $(TOP)/3_place.png 560 $(IMAGE_LEFS) \
	    $(SLICE_VIEWS) $(TOP)/3_place.odb

images-final: $(SLICE)/6_final.odb $(TOP)/6_final.odb
	$(OPENROAD) -python flow/layout_image.py $(SLICE)/6_final.png 360 $(IMAGE_LEFS) $(SLICE)/6_final.odb
	$(OPENROAD) -python flow/layout_image.py $(TOP)/6_final.png 560 $(IMAGE_LEFS) \
	    $(SLICE)/views/trout_slice.lef $(TOP)/6_final.odb

# Time and peak memory of every stage that has run.
stage-times:
	@for file in $(SLICE)/logs/*.time $(TOP)/logs/*.time; do \
	    if [ -f $$file ]; then printf '%-12s %-22s %s\n' $$(basename $$(dirname $$(dirname $$file))) \
	        $$(basename $$file .time) "$$(tail -n 1 $$file)"; fi; done

clean-slice:
	rm -rf $(SLICE)
clean-top:
	rm -rf $(TOP)
clean: clean-slice clean-top

.PHONY: ci-place ci-check-floorplan check-place check-floorplan check-floorplan-slice check-floorplan-top \
        test-check-floorplan test-place-checks images images-final stage-times \
        clean clean-slice clean-top

# =============================================================================
# Own simulations
# =============================================================================

# Four-state reset simulation of both levels, RTL and synthesized netlist.
check-reset-x: $(SLICE)/1_synth.v $(TOP)/1_synth.v
	tclsh scripts/reset_x_sim.tcl

# Scan shift through every chain of the placed levels.
check-scan-shift: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	tclsh scripts/scan_shift_sim.tcl -level trout_slice
	tclsh scripts/scan_shift_sim.tcl -level trout_top

# Each check must reject its bad input from tests/cases.
test-reset-x:
	@if tclsh scripts/reset_x_sim.tcl -level trout_slice -view rtl \
	    -patch tests/cases/reset_x_lost_reset.patch > /dev/null; then \
	    echo "reset_x_sim passed an output without reset"; exit 1; fi
	@grep -E "control outlier_valid .*after release +[1-9]" $(BUILD_ROOT)/checks/reset_x/reset_x_lost_reset.txt

test-scan-shift: $(SLICE)/3_place.odb
	@if tclsh scripts/scan_shift_sim.tcl -edit tests/cases/scan_skip_flop.tcl > /dev/null; then \
	    echo "scan_shift_sim passed a broken chain"; exit 1; fi
	@grep -E "^3 .* FAIL$$" $(BUILD_ROOT)/checks/scan_shift/scan_skip_flop.txt

.PHONY: check-reset-x check-scan-shift test-reset-x test-scan-shift

# =============================================================================
# Sign-off
# =============================================================================

# The floorplan and scan targets on the routed levels, where the utilization
# is the routed one that the outline is sized from.
check-floorplan-final: $(SLICE)/6_final.odb $(TOP)/6_final.odb
	$(call openroad_stage,trout_slice,check_floorplan_final,scripts/check_floorplan.tcl,$(SLICE)/6_final.odb)
	@cat $(SLICE)/check_floorplan_6_final.txt
	$(call openroad_stage,trout_top,check_floorplan_final,scripts/check_floorplan.tcl,$(TOP)/6_final.odb)
	@cat $(TOP)/check_floorplan_6_final.txt

# Setup slack at SS on the E3 to E4 stage and on the increment loop of the
# routed slice, which the late change needs (at least 100 ps each).
check-late-change: $(SLICE)/6_final.odb $(SLICE)/6_final.spef
	@mkdir -p $(BUILD_ROOT)/checks/late_change
	$(call run_stage,trout_slice,late_change_slack,STAGE_DIR=$(BUILD_ROOT)/checks/late_change \
	    INPUT_ODB=$(SLICE)/6_final.odb INPUT_SPEF=$(SLICE)/6_final.spef,$(OPENROAD) -no_init -exit scripts/late_change_slack.tcl)
	@cat $(BUILD_ROOT)/checks/late_change/late_change_slack.txt

# The check must fail a slice that keeps less than it is asked for, here
# 1,000 ps.
test-late-change: $(SLICE)/6_final.odb $(SLICE)/6_final.spef
	@mkdir -p $(BUILD_ROOT)/checks/late_change_bad
	@if STAGE_DIR=$(BUILD_ROOT)/checks/late_change_bad LEVEL_CFG=flow/trout_slice.cfg.tcl SLACK_LIMIT_PS=1000 \
	    INPUT_ODB=$(SLICE)/6_final.odb INPUT_SPEF=$(SLICE)/6_final.spef \
	    $(OPENROAD) -no_init -exit scripts/late_change_slack.tcl > $(BUILD_ROOT)/checks/late_change_bad/run.log 2>&1; then \
	    echo "check-late-change passed a limit of 1,000 ps"; exit 1; fi
	@grep "^FAIL" $(BUILD_ROOT)/checks/late_change_bad/late_change_slack.txt

# The ECO stage makes the threshold-voltage swaps that setup needs on each
# routed level, then adds the buffers and delay cells that routed slew and
# hold need. The check fails where the routed setup slack after the swaps is
# negative at a corner, where setup or hold after the buffers is negative or
# a slew or load miss is left, or where a report line is missing.
check-eco: $(SLICE)/5_2_eco.odb $(TOP)/5_2_eco.odb
	@for level in $(SLICE) $(TOP); do cat $$level/5_2_eco.txt $$level/5_2_eco_applied.txt $$level/5_2_eco_buffers_2.txt; \
	    awk '$$2 == "setup" && $$3 == "worst" { n++; if ($$4 < 0) bad++ } \
	        END { if (n < 1 || bad) { print "check-eco: setup after the swaps misses or is not reported"; exit 1 } }' \
	        $$level/5_2_eco_applied.txt; \
	    awk '/^after/ { after = 1 } !after { next } \
	        $$2 ~ /^(setup|hold)$$/ && $$3 == "worst" { n++; if ($$4 < 0) bad++ } \
	        /^slew and load misses/ { m++; if ($$5 != 0) bad++ } \
	        END { if (n != 4 || m != 1 || bad) { print "check-eco: timing after the buffers misses or is not reported"; exit 1 } }' \
	        $$level/5_2_eco_buffers_2.txt; done

# The top's IR feed points under the bump pads, written into its sign-off
# configuration from its power grid (bump-sources), and checked against the
# grid before the top's sign-off run (check-bump-sources), which fails where
# the committed points no longer match.
bump-sources: $(TOP)/2_3_pdn.odb
	TOML_FILE=signoff/trout_top.common.toml INPUT_ODB=$< $(OPENROAD) -no_init -exit scripts/bump_sources.tcl

BUMP_TOML ?= signoff/trout_top.common.toml

check-bump-sources: $(TOP)/2_3_pdn.odb
	@mkdir -p $(BUILD_ROOT)/checks/bump_sources
	@cp $(BUMP_TOML) $(BUILD_ROOT)/checks/bump_sources/trout_top.toml
	@TOML_FILE=$(BUILD_ROOT)/checks/bump_sources/trout_top.toml INPUT_ODB=$< \
	    $(OPENROAD) -no_init -exit scripts/bump_sources.tcl > $(BUILD_ROOT)/checks/bump_sources/run.log 2>&1 \
	    || { cat $(BUILD_ROOT)/checks/bump_sources/run.log; exit 1; }
	@grep -E "^(VDD|VSS):" $(BUILD_ROOT)/checks/bump_sources/run.log
	@diff $(BUMP_TOML) $(BUILD_ROOT)/checks/bump_sources/trout_top.toml \
	    || { echo "check-bump-sources: the committed feed points do not match the grid (make bump-sources)"; exit 1; }

# The check must reject a configuration with one feed point moved by 1 um.
test-bump-sources: $(TOP)/2_3_pdn.odb
	@mkdir -p $(BUILD_ROOT)/checks/bump_sources_bad
	@sed -E '0,/\["M9", [0-9.]+, [0-9.]+\]/s//["M9", 1.00, 1.00]/' signoff/trout_top.common.toml \
	    > $(BUILD_ROOT)/checks/bump_sources_bad/trout_top.toml
	@if $(MAKE) --no-print-directory check-bump-sources \
	    BUMP_TOML=$(BUILD_ROOT)/checks/bump_sources_bad/trout_top.toml > $(BUILD_ROOT)/checks/bump_sources_bad/check.log 2>&1; then \
	    echo "check-bump-sources passed a moved feed point"; exit 1; fi
	@grep "do not match" $(BUILD_ROOT)/checks/bump_sources_bad/check.log

# Both levels and the late change's ECO to GDS and views, the four sign-off
# runs with --record, every own check and the hand-off views. The slice's
# sign-off and checks and the ECO run beside the top's build, and the checks
# across both levels beside the top's sign-off; the IR sum reads both levels'
# reports, so it follows the top's. Wall times go to
# build/signoff_all/times.txt.
signoff:
	bash scripts/signoff_all.sh

# The release bars, each configuration in a run of its own once the record
# that make signoff wrote (runs/signoff.csv) is committed: signoff compares
# the figures with that record and refuses --release in a run that writes it.
RELEASE_CONFIGS ?= signoff/trout_slice.toml signoff/trout_top.toml \
                   $(BUILD_ROOT)/late/trout_slice_eco.toml signoff/trout_top_eco.toml
# RELEASE_JOBS, where set, is the number of cores that each run may use.
RELEASE_JOBS ?=
release:
	@mkdir -p $(BUILD_ROOT)/signoff
	@for config in $(RELEASE_CONFIGS); do name=$$(basename $$config .toml); \
	    signoff run $$config --release $(if $(RELEASE_JOBS),-j $(RELEASE_JOBS)) --out $(BUILD_ROOT)/signoff/$${name}_release \
	        > $(BUILD_ROOT)/signoff/$${name}_release.log 2>&1; tail -n 1 $(BUILD_ROOT)/signoff/$${name}_release.log; \
	    grep -q '^SIGNOFF PASS' $(BUILD_ROOT)/signoff/$${name}_release.log || exit 1; done

.PHONY: check-eco check-late-change test-late-change check-floorplan-final bump-sources check-bump-sources test-bump-sources signoff release

# Ring and dual-clock FIFO unit benches, with the real synchronizer and with
# one that resolves late, so that levels leave a reset in different cycles.
check-units:
	bash scripts/unit_benches.sh

# The unit benches must reject a root that sends its start-up marker once.
test-units:
	@rm -rf $(BUILD_ROOT)/checks/units_bad && mkdir -p $(BUILD_ROOT)/checks/units_bad/rtl
	@cp -r rtl/common $(BUILD_ROOT)/checks/units_bad/rtl/
	@patch -s -d $(BUILD_ROOT)/checks/units_bad -p1 < tests/cases/ring_single_marker.patch
	@if RTL_COMMON=$(BUILD_ROOT)/checks/units_bad/rtl/common UNITS_OUT=$(BUILD_ROOT)/checks/units_bad/out \
	    bash scripts/unit_benches.sh > $(BUILD_ROOT)/checks/units_bad/units.log 2>&1; then \
	    echo "unit benches passed a root with a single marker"; exit 1; fi
	@grep "FAILED" $(BUILD_ROOT)/checks/units_bad/units.log

.PHONY: check-units test-units

# The benches must catch each bug planted by a patch in tests/cases.
test-bench-cases:
	bash scripts/bench_cases.sh

.PHONY: test-bench-cases

# Latency, IR sum and routed scan shift checks
include flow/checks_d.mk

# Flat timing of the cluster across both levels
include flow/checks.mk

# Late change, its bench and ECO, and the hand-off checks
include flow/late_change.mk
include flow/late_bench.mk
include flow/late_eco.mk
include flow/handoff.mk
