# -----------------------------------------------------------------------------
# trout_top.toml : sign-off configuration of the top level
# -----------------------------------------------------------------------------
include = "signoff/trout_top.limits.toml"
design  = "designs/trout_top.json"

[vars]
slice_views = "build/trout_slice/views"

[files]
synth = "build/trout_top/1_synth.v"
odb   = "build/trout_top/6_final.odb"
gds   = "build/trout_top/6_final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/trout_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trout_top_shift.sdc"]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# The routed slice's views by default; an early run points slice_views at
# the placed slice's (-D slice_views=build/trout_slice).
[[macro]]
name = "trout_slice"
lef  = "$slice_views/trout_slice.lef"
gds  = "build/trout_slice/6_final.gds"
lib  = { slow = "$slice_views/trout_slice_ss.lib", fast = "$slice_views/trout_slice_ff.lib" }

# =============================================================================
# Port budgets
# =============================================================================

# The locked budgets bind in func. Shift repeats them, since its ports
# carry the same delays at the slower shift clock.
[[timing.port]]
name = ["tap*"]
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["bus*_in*"]
modes = ["shift"]
input_ns = [0.0, 0.69]

[[timing.port]]
name = ["bus*_out*"]
modes = ["shift"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["irq*"]
modes = ["shift"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_en", "scan_mode"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
