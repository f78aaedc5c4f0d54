# -----------------------------------------------------------------------------
# late_change.mk : patched RTL of the late change and its synthesis
# -----------------------------------------------------------------------------

LATE             := $(BUILD_ROOT)/late
LATE_SLICE       := $(LATE)/trout_slice
LATE_JSON        := $(LATE)/trout_slice.json
LATE_RTL_PATCHES := $(sort $(wildcard eco/*_rtl.patch))
RTL_TREE         := $(sort $(shell find rtl -type f))

late-rtl:   $(LATE_JSON)
late-synth: $(LATE_SLICE)/1_synth.v

.PHONY: late-rtl late-synth

# =============================================================================
# Patched RTL
# =============================================================================

$(LATE)/hash/rtl: $(RTL_TREE) $(LATE_RTL_PATCHES) designs/trout_slice.json FORCE
	$(content_hash)

# The copy is made afresh each time, so that no patch meets its own result.
# Only the RTL paths of the design file move to the copy.
$(LATE_JSON): $(LATE)/hash/rtl
	@echo "[late] rtl"
	@test -n "$(LATE_RTL_PATCHES)" || { echo "no RTL patch in eco/"; exit 1; }
	@rm -rf $(LATE)/rtl
	@cp -r rtl $(LATE)/rtl
	@for patch_file in $(LATE_RTL_PATCHES); do \
	    patch -s -p1 -d $(LATE) --no-backup-if-mismatch < $$patch_file || { echo "$$patch_file does not apply"; exit 1; }; \
	done
	@$(PYTHON) -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); \
	    moved = lambda path: sys.argv[2] + "/" + path if path.startswith("rtl/") else path; \
	    design["files"] = [moved(path) for path in design["files"]]; \
	    design["inc"] = [moved(path) for path in design["inc"]]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' designs/trout_slice.json $(LATE) $@

# =============================================================================
# Synthesis
# =============================================================================

# The slice's own settings, with the design file of the copy.
$(LATE_SLICE)/hash/1_synth: $(SYNTH_SCRIPTS) $(SLICE_CFG) $(LATE_JSON) $(LATE)/hash/rtl FORCE
	$(content_hash)
$(LATE_SLICE)/1_synth.v: $(LATE_SLICE)/hash/1_synth
	$(call run_stage,late/trout_slice,1_synth,LEVEL_CFG=$(SLICE_CFG) DESIGN_JSON=$(LATE_JSON),$(YOSYS) -c flow/synth.tcl)
