# -----------------------------------------------------------------------------
# trout_slice_eco.toml : sign-off configuration of the late-change slice
# -----------------------------------------------------------------------------
include = "signoff/trout_slice.limits.toml"

# Patched RTL and bench, made by make late-tb
design  = "build/late/trout_slice_bench.json"

# Function level only: the layout files and the [frozen] table are added with the ECO database.

# =============================================================================
# Macros
# =============================================================================

# The bench preloads counters near 2^32 through this model, which otherwise
# behaves as rtl/macros/fakeregfile_128x64.sv.
[[macro]]
name  = "fakeregfile_128x64"
model = ["build/late/tb/trout_preload_pkg.sv", "build/late/tb/fakeregfile_128x64_preload.sv"]

