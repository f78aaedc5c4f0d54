# -----------------------------------------------------------------------------
# trout_slice_eco.toml : sign-off configuration of the late-change slice
# -----------------------------------------------------------------------------
include = "signoff/trout_slice.common.toml"

# Patched RTL and bench, made by make late-tb
design  = "build/late/trout_slice_bench.json"

# The ECO database (make late-eco late-gds) and the frozen slice that it
# starts from. A run on other builds names their folders, for example
# -D eco_slice=build/alt/late/trout_slice -D frozen_slice=build/alt/trout_slice.
[vars]
eco_slice    = "build/late/trout_slice"
frozen_slice = "build/trout_slice"

# Equivalence proves the ECO netlist against the resynthesized patched RTL.
[files]
synth = "$eco_slice/1_synth.v"
odb   = "$eco_slice/6_final.odb"
gds   = "$eco_slice/6_final.gds"

# =============================================================================
# Macros
# =============================================================================

# The bench preloads counters near 2^32 through this model, which otherwise
# behaves as rtl/macros/fakeregfile_128x64.sv.
[[macro]]
name  = "fakeregfile_128x64"
model = ["build/late/tb/trout_preload_pkg.sv", "build/late/tb/fakeregfile_128x64_preload.sv"]

# =============================================================================
# Unchanged slice
# =============================================================================

# The ECO keeps the frozen slice's pins, their order and its outline, and
# moves no cell that it keeps: it adds cells (eco_cell_*) and takes spares
# at their places, and removes the cells of the replaced cones.
[frozen]
start  = "$frozen_slice/6_final.odb"
keep   = ["pins", "pin_order", "outline", "placement"]

# =============================================================================
# Goals
# =============================================================================

# The size of the change, recorded without a bound (specification, section
# on the implementation of the late change).
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"
