# -----------------------------------------------------------------------------
# trout_top_eco.toml : top sign-off with the late-change slice
# -----------------------------------------------------------------------------
include = "signoff/trout_top.common.toml"

# The top's own netlist and database are the frozen ones. Its layout takes
# the ECO slice's GDS (make late-top-gds), and its timing the ECO slice's
# views.
[vars]
top_build    = "build/trout_top"
eco_slice    = "build/late/trout_slice"
eco_top      = "build/late/trout_top"
slice_report = "build/signoff/trout_slice_eco/report.json"

[files]
synth = "$top_build/1_synth.v"
odb   = "$top_build/6_final.odb"
gds   = "$eco_top/6_final.gds"

# =============================================================================
# Slice
# =============================================================================

[[macro]]
name = "trout_slice"
lef  = "$eco_slice/views/trout_slice.lef"
gds  = "$eco_slice/6_final.gds"
report = "$slice_report"
lib.slow    = "$eco_slice/views/trout_slice_ss.lib"
lib.typical = "$eco_slice/views/trout_slice_tt.lib"
lib.fast    = "$eco_slice/views/trout_slice_ff.lib"

# =============================================================================
# Unchanged top
# =============================================================================

# The start is the frozen top's DEF, written with its final database:
# sign-off takes no start that is the final layout itself, a byte copy of
# the database included.
[frozen]
start  = "$top_build/6_final.def"
keep   = ["netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
