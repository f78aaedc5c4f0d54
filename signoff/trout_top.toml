# -----------------------------------------------------------------------------
# trout_top.toml : sign-off configuration of the top level
# -----------------------------------------------------------------------------
include = "signoff/trout_top.limits.toml"
design  = "designs/trout_top.json"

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
gds  = "$slice_build/6_final.gds"
report = "$slice_report"
lib.slow    = "$slice_views/trout_slice_ss.lib"
lib.typical = "$slice_views/trout_slice_tt.lib"
lib.fast    = "$slice_views/trout_slice_ff.lib"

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

# =============================================================================
# Inserted logic
# =============================================================================

# The synthesized netlist has scan flops with SE on scan_en already. The flow
# stitches each chain through the four slices and the top's own flops after
# placement, and functional mode holds scan_en low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement, and functional mode holds scan_en low"

# =============================================================================
# Crossings
# =============================================================================

# Resets. Each pin enters the top's own two-flop synchronizers and, through
# the slices' pins, each slice's. Shift mode is not searched for crossings,
# so the entries bind in func only.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.u_sync.first_stage_reg"]
modes  = ["func"]
reason = "asynchronous core reset pin into the two-flop synchronizer of trout_reset_sync on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.u_sync.first_stage_reg"]
modes  = ["func"]
reason = "asynchronous ring reset pin into the two-flop synchronizer of trout_reset_sync on ring_clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_slice*"]
modes  = ["func"]
reason = "each slice synchronizes both resets itself, which the slice's own run checks"

# The root's bridge FIFOs bring the writer's reset into the read domain, and
# the reader's reset state back into the write domain, through trout_sync.
[[crossing]]
scheme = "reset"
from   = ["core_reset_reg", "ring_reset_reg",
          "u_ring_root.u_bridge.u_request_fifo.reader_in_reset_reg",
          "u_ring_root.u_bridge.u_response_fifo.reader_in_reset_reg"]
modes  = ["func"]
reason = "FIFO reset order: writer reset to the reader and reader reset back to the writer, each through a two-flop trout_sync"

# Dual-clock FIFOs between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_root.u_bridge.u_*_fifo.read_gray[*]_reg",
          "u_ring_root.u_bridge.u_*_fifo.u_write_gray_sync.d[*]_reg"]
reason = "Gray-coded FIFO pointers, one bit changing per push or pop, each bit into a two-flop trout_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_root.u_bridge.u_request_fifo.storage[*][*]_reg",
          "u_ring_root.u_bridge.u_response_fifo.storage[*][*]_reg"]
reason = "each word is written at the edge that moves the Gray write pointer, and is read only after that pointer has passed its two-flop synchronizer"

# =============================================================================
# Power
# =============================================================================

# The SoC's bump array puts one VDD and one VSS bump every 50 um on each rail,
# in a checkerboard, each a 16 um pad on M9. VDD pads are centred at
# (8.48 + 50 i, 25 + 50 j) um and VSS pads 25 um across and up from them.
# Each pad feeds the M9 straps of its rail that run under it, at points
# 4 um apart along each strap. The points are written by
# scripts/bump_sources.tcl from the top's power grid (make bump-sources).
[power]
workload = "test=workload"
# BEGIN bump sources (generated by scripts/bump_sources.tcl; do not edit)
# END bump sources
