# -----------------------------------------------------------------------------
# trout_slice.toml : sign-off configuration of the hardened slice
# -----------------------------------------------------------------------------
include = "signoff/trout_slice.common.toml"
design  = "designs/trout_slice.json"

# A run on another build names its folder, for example
# -D slice_build=build/alt/trout_slice.
[vars]
slice_build = "build/trout_slice"

[files]
synth = "build/trout_slice/1_synth.v"
odb   = "$slice_build/6_final.odb"
gds   = "$slice_build/6_final.gds"

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
