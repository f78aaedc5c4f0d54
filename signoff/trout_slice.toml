# -----------------------------------------------------------------------------
# trout_slice.toml : sign-off configuration of the hardened slice
# -----------------------------------------------------------------------------
include = "signoff/trout_slice.limits.toml"
design  = "designs/trout_slice.json"

[files]
synth = "build/trout_slice/1_synth.v"
odb   = "build/trout_slice/6_final.odb"
gds   = "build/trout_slice/6_final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/trout_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trout_slice_shift.sdc"]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# =============================================================================
# Port budgets
# =============================================================================

# Derived in the specification, section 9. Every port but the bus is
# registered at the slice pins, so the top takes most of each cycle.
[[timing.port]]
name = ["tap_*", "ts_*", "outlier_ready", "summary_ready"]
input_ns = [0.0, 0.965]

[[timing.port]]
name = ["outlier_valid", "outlier_data*", "summary_valid", "summary_data*"]
output_ns = [0.0, 0.965]

[[timing.port]]
name = ["bus_in*"]
input_ns = [0.0, 0.825]

[[timing.port]]
name = ["bus_out*"]
output_ns = [0.0, 0.760]

[[timing.port]]
name = ["ring_in_*"]
input_ns = [0.0, 4.215]

[[timing.port]]
name = ["ring_out_*"]
output_ns = [0.0, 4.715]

[[timing.port]]
name = ["scan_in*", "scan_en", "scan_mode"]
input_pct = [0.0, 67.2]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 67.2]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
