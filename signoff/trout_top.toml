# -----------------------------------------------------------------------------
# trout_top.toml : sign-off configuration of the top level
# -----------------------------------------------------------------------------
include = "signoff/trout_top.common.toml"

# A run on another build names its folders, for example
# -D top_build=build/alt/trout_top -D slice_build=build/alt/trout_slice
# -D slice_views=build/alt/trout_slice/views
# -D slice_report=build/signoff/alt_slice/report.json.
[vars]
top_build    = "build/trout_top"
slice_build  = "build/trout_slice"
slice_views  = "build/trout_slice/views"
slice_report = "build/signoff/trout_slice/report.json"

[files]
synth = "$top_build/1_synth.v"
odb   = "$top_build/6_final.odb"
gds   = "$top_build/6_final.gds"

# =============================================================================
# Slice
# =============================================================================

# The routed slice's views by default; an early run points slice_views at
# the placed slice's (-D slice_views=build/trout_slice).
[[macro]]
name = "trout_slice"
lef  = "$slice_views/trout_slice.lef"
gds  = "$slice_build/6_final.gds"
report = "$slice_report"
lib.slow    = "$slice_views/trout_slice_ss.lib"
lib.typical = "$slice_views/trout_slice_tt.lib"
lib.fast    = "$slice_views/trout_slice_ff.lib"
