# -----------------------------------------------------------------------------
# trout_top.common.toml : top sign-off settings shared by both slices
# -----------------------------------------------------------------------------
include = "signoff/trout_top.limits.toml"
design  = "designs/trout_top.json"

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
# VDD: 30 of 30 pads on the die feed 240 points
# VSS: 24 of 24 pads on the die feed 168 points
sources.VDD = [
    ["M9", 8.48, 17.00], ["M9", 8.48, 21.00], ["M9", 8.48, 25.00], ["M9", 8.48, 29.00], ["M9", 8.48, 33.00],
    ["M9", 8.48, 67.00], ["M9", 8.48, 71.00], ["M9", 8.48, 75.00], ["M9", 8.48, 79.00], ["M9", 8.48, 83.00],
    ["M9", 8.48, 117.00], ["M9", 8.48, 121.00], ["M9", 8.48, 125.00], ["M9", 8.48, 129.00], ["M9", 8.48, 133.00],
    ["M9", 8.48, 167.00], ["M9", 8.48, 171.00], ["M9", 8.48, 175.00], ["M9", 8.48, 179.00], ["M9", 8.48, 183.00],
    ["M9", 8.48, 217.00], ["M9", 8.48, 221.00], ["M9", 8.48, 225.00], ["M9", 8.48, 229.00], ["M9", 8.48, 233.00],
    ["M9", 8.48, 267.00], ["M9", 8.48, 271.00], ["M9", 8.48, 275.00], ["M9", 8.48, 279.00], ["M9", 8.48, 283.00],
    ["M9", 51.68, 17.00], ["M9", 51.68, 21.00], ["M9", 51.68, 25.00], ["M9", 51.68, 29.00], ["M9", 51.68, 33.00],
    ["M9", 62.48, 17.00], ["M9", 62.48, 21.00], ["M9", 62.48, 25.00], ["M9", 62.48, 29.00], ["M9", 62.48, 33.00],
    ["M9", 51.68, 67.00], ["M9", 51.68, 71.00], ["M9", 51.68, 75.00], ["M9", 51.68, 79.00], ["M9", 51.68, 83.00],
    ["M9", 62.48, 67.00], ["M9", 62.48, 71.00], ["M9", 62.48, 75.00], ["M9", 62.48, 79.00], ["M9", 62.48, 83.00],
    ["M9", 51.68, 117.00], ["M9", 51.68, 121.00], ["M9", 51.68, 125.00], ["M9", 51.68, 129.00], ["M9", 51.68, 133.00],
    ["M9", 62.48, 117.00], ["M9", 62.48, 121.00], ["M9", 62.48, 125.00], ["M9", 62.48, 129.00], ["M9", 62.48, 133.00],
    ["M9", 51.68, 167.00], ["M9", 51.68, 171.00], ["M9", 51.68, 175.00], ["M9", 51.68, 179.00], ["M9", 51.68, 183.00],
    ["M9", 62.48, 167.00], ["M9", 62.48, 171.00], ["M9", 62.48, 175.00], ["M9", 62.48, 179.00], ["M9", 62.48, 183.00],
    ["M9", 51.68, 217.00], ["M9", 51.68, 221.00], ["M9", 51.68, 225.00], ["M9", 51.68, 229.00], ["M9", 51.68, 233.00],
    ["M9", 62.48, 217.00], ["M9", 62.48, 221.00], ["M9", 62.48, 225.00], ["M9", 62.48, 229.00], ["M9", 62.48, 233.00],
    ["M9", 51.68, 267.00], ["M9", 51.68, 271.00], ["M9", 51.68, 275.00], ["M9", 51.68, 279.00], ["M9", 51.68, 283.00],
    ["M9", 62.48, 267.00], ["M9", 62.48, 271.00], ["M9", 62.48, 275.00], ["M9", 62.48, 279.00], ["M9", 62.48, 283.00],
    ["M9", 105.68, 17.00], ["M9", 105.68, 21.00], ["M9", 105.68, 25.00], ["M9", 105.68, 29.00], ["M9", 105.68, 33.00],
    ["M9", 116.48, 17.00], ["M9", 116.48, 21.00], ["M9", 116.48, 25.00], ["M9", 116.48, 29.00], ["M9", 116.48, 33.00],
    ["M9", 105.68, 67.00], ["M9", 105.68, 71.00], ["M9", 105.68, 75.00], ["M9", 105.68, 79.00], ["M9", 105.68, 83.00],
    ["M9", 116.48, 67.00], ["M9", 116.48, 71.00], ["M9", 116.48, 75.00], ["M9", 116.48, 79.00], ["M9", 116.48, 83.00],
    ["M9", 105.68, 117.00], ["M9", 105.68, 121.00], ["M9", 105.68, 125.00], ["M9", 105.68, 129.00], ["M9", 105.68, 133.00],
    ["M9", 116.48, 117.00], ["M9", 116.48, 121.00], ["M9", 116.48, 125.00], ["M9", 116.48, 129.00], ["M9", 116.48, 133.00],
    ["M9", 105.68, 167.00], ["M9", 105.68, 171.00], ["M9", 105.68, 175.00], ["M9", 105.68, 179.00], ["M9", 105.68, 183.00],
    ["M9", 116.48, 167.00], ["M9", 116.48, 171.00], ["M9", 116.48, 175.00], ["M9", 116.48, 179.00], ["M9", 116.48, 183.00],
    ["M9", 105.68, 217.00], ["M9", 105.68, 221.00], ["M9", 105.68, 225.00], ["M9", 105.68, 229.00], ["M9", 105.68, 233.00],
    ["M9", 116.48, 217.00], ["M9", 116.48, 221.00], ["M9", 116.48, 225.00], ["M9", 116.48, 229.00], ["M9", 116.48, 233.00],
    ["M9", 105.68, 267.00], ["M9", 105.68, 271.00], ["M9", 105.68, 275.00], ["M9", 105.68, 279.00], ["M9", 105.68, 283.00],
    ["M9", 116.48, 267.00], ["M9", 116.48, 271.00], ["M9", 116.48, 275.00], ["M9", 116.48, 279.00], ["M9", 116.48, 283.00],
    ["M9", 159.68, 17.00], ["M9", 159.68, 21.00], ["M9", 159.68, 25.00], ["M9", 159.68, 29.00], ["M9", 159.68, 33.00],
    ["M9", 159.68, 67.00], ["M9", 159.68, 71.00], ["M9", 159.68, 75.00], ["M9", 159.68, 79.00], ["M9", 159.68, 83.00],
    ["M9", 159.68, 117.00], ["M9", 159.68, 121.00], ["M9", 159.68, 125.00], ["M9", 159.68, 129.00], ["M9", 159.68, 133.00],
    ["M9", 159.68, 167.00], ["M9", 159.68, 171.00], ["M9", 159.68, 175.00], ["M9", 159.68, 179.00], ["M9", 159.68, 183.00],
    ["M9", 159.68, 217.00], ["M9", 159.68, 221.00], ["M9", 159.68, 225.00], ["M9", 159.68, 229.00], ["M9", 159.68, 233.00],
    ["M9", 159.68, 267.00], ["M9", 159.68, 271.00], ["M9", 159.68, 275.00], ["M9", 159.68, 279.00], ["M9", 159.68, 283.00],
    ["M9", 202.88, 17.00], ["M9", 202.88, 21.00], ["M9", 202.88, 25.00], ["M9", 202.88, 29.00], ["M9", 202.88, 33.00],
    ["M9", 213.68, 17.00], ["M9", 213.68, 21.00], ["M9", 213.68, 25.00], ["M9", 213.68, 29.00], ["M9", 213.68, 33.00],
    ["M9", 202.88, 67.00], ["M9", 202.88, 71.00], ["M9", 202.88, 75.00], ["M9", 202.88, 79.00], ["M9", 202.88, 83.00],
    ["M9", 213.68, 67.00], ["M9", 213.68, 71.00], ["M9", 213.68, 75.00], ["M9", 213.68, 79.00], ["M9", 213.68, 83.00],
    ["M9", 202.88, 117.00], ["M9", 202.88, 121.00], ["M9", 202.88, 125.00], ["M9", 202.88, 129.00], ["M9", 202.88, 133.00],
    ["M9", 213.68, 117.00], ["M9", 213.68, 121.00], ["M9", 213.68, 125.00], ["M9", 213.68, 129.00], ["M9", 213.68, 133.00],
    ["M9", 202.88, 167.00], ["M9", 202.88, 171.00], ["M9", 202.88, 175.00], ["M9", 202.88, 179.00], ["M9", 202.88, 183.00],
    ["M9", 213.68, 167.00], ["M9", 213.68, 171.00], ["M9", 213.68, 175.00], ["M9", 213.68, 179.00], ["M9", 213.68, 183.00],
    ["M9", 202.88, 217.00], ["M9", 202.88, 221.00], ["M9", 202.88, 225.00], ["M9", 202.88, 229.00], ["M9", 202.88, 233.00],
    ["M9", 213.68, 217.00], ["M9", 213.68, 221.00], ["M9", 213.68, 225.00], ["M9", 213.68, 229.00], ["M9", 213.68, 233.00],
    ["M9", 202.88, 267.00], ["M9", 202.88, 271.00], ["M9", 202.88, 275.00], ["M9", 202.88, 279.00], ["M9", 202.88, 283.00],
    ["M9", 213.68, 267.00], ["M9", 213.68, 271.00], ["M9", 213.68, 275.00], ["M9", 213.68, 279.00], ["M9", 213.68, 283.00],
]
sources.VSS = [
    ["M9", 28.08, 42.00], ["M9", 28.08, 46.00], ["M9", 28.08, 50.00], ["M9", 28.08, 54.00], ["M9", 28.08, 58.00],
    ["M9", 38.88, 42.00], ["M9", 38.88, 46.00], ["M9", 38.88, 50.00], ["M9", 38.88, 54.00], ["M9", 38.88, 58.00],
    ["M9", 28.08, 92.00], ["M9", 28.08, 96.00], ["M9", 28.08, 100.00], ["M9", 28.08, 104.00], ["M9", 28.08, 108.00],
    ["M9", 38.88, 92.00], ["M9", 38.88, 96.00], ["M9", 38.88, 100.00], ["M9", 38.88, 104.00], ["M9", 38.88, 108.00],
    ["M9", 28.08, 142.00], ["M9", 28.08, 146.00], ["M9", 28.08, 150.00], ["M9", 28.08, 154.00], ["M9", 28.08, 158.00],
    ["M9", 38.88, 142.00], ["M9", 38.88, 146.00], ["M9", 38.88, 150.00], ["M9", 38.88, 154.00], ["M9", 38.88, 158.00],
    ["M9", 28.08, 192.00], ["M9", 28.08, 196.00], ["M9", 28.08, 200.00], ["M9", 28.08, 204.00], ["M9", 28.08, 208.00],
    ["M9", 38.88, 192.00], ["M9", 38.88, 196.00], ["M9", 38.88, 200.00], ["M9", 38.88, 204.00], ["M9", 38.88, 208.00],
    ["M9", 28.08, 242.00], ["M9", 28.08, 246.00], ["M9", 28.08, 250.00], ["M9", 28.08, 254.00], ["M9", 28.08, 258.00],
    ["M9", 38.88, 242.00], ["M9", 38.88, 246.00], ["M9", 38.88, 250.00], ["M9", 38.88, 254.00], ["M9", 38.88, 258.00],
    ["M9", 28.08, 292.00], ["M9", 28.08, 296.00], ["M9", 28.08, 300.00], ["M9", 38.88, 292.00], ["M9", 38.88, 296.00],
    ["M9", 38.88, 300.00], ["M9", 82.08, 42.00], ["M9", 82.08, 46.00], ["M9", 82.08, 50.00], ["M9", 82.08, 54.00],
    ["M9", 82.08, 58.00], ["M9", 82.08, 92.00], ["M9", 82.08, 96.00], ["M9", 82.08, 100.00], ["M9", 82.08, 104.00],
    ["M9", 82.08, 108.00], ["M9", 82.08, 142.00], ["M9", 82.08, 146.00], ["M9", 82.08, 150.00], ["M9", 82.08, 154.00],
    ["M9", 82.08, 158.00], ["M9", 82.08, 192.00], ["M9", 82.08, 196.00], ["M9", 82.08, 200.00], ["M9", 82.08, 204.00],
    ["M9", 82.08, 208.00], ["M9", 82.08, 242.00], ["M9", 82.08, 246.00], ["M9", 82.08, 250.00], ["M9", 82.08, 254.00],
    ["M9", 82.08, 258.00], ["M9", 82.08, 292.00], ["M9", 82.08, 296.00], ["M9", 82.08, 300.00], ["M9", 136.08, 42.00],
    ["M9", 136.08, 46.00], ["M9", 136.08, 50.00], ["M9", 136.08, 54.00], ["M9", 136.08, 58.00], ["M9", 136.08, 92.00],
    ["M9", 136.08, 96.00], ["M9", 136.08, 100.00], ["M9", 136.08, 104.00], ["M9", 136.08, 108.00], ["M9", 136.08, 142.00],
    ["M9", 136.08, 146.00], ["M9", 136.08, 150.00], ["M9", 136.08, 154.00], ["M9", 136.08, 158.00], ["M9", 136.08, 192.00],
    ["M9", 136.08, 196.00], ["M9", 136.08, 200.00], ["M9", 136.08, 204.00], ["M9", 136.08, 208.00], ["M9", 136.08, 242.00],
    ["M9", 136.08, 246.00], ["M9", 136.08, 250.00], ["M9", 136.08, 254.00], ["M9", 136.08, 258.00], ["M9", 136.08, 292.00],
    ["M9", 136.08, 296.00], ["M9", 136.08, 300.00], ["M9", 179.28, 42.00], ["M9", 179.28, 46.00], ["M9", 179.28, 50.00],
    ["M9", 179.28, 54.00], ["M9", 179.28, 58.00], ["M9", 190.08, 42.00], ["M9", 190.08, 46.00], ["M9", 190.08, 50.00],
    ["M9", 190.08, 54.00], ["M9", 190.08, 58.00], ["M9", 179.28, 92.00], ["M9", 179.28, 96.00], ["M9", 179.28, 100.00],
    ["M9", 179.28, 104.00], ["M9", 179.28, 108.00], ["M9", 190.08, 92.00], ["M9", 190.08, 96.00], ["M9", 190.08, 100.00],
    ["M9", 190.08, 104.00], ["M9", 190.08, 108.00], ["M9", 179.28, 142.00], ["M9", 179.28, 146.00], ["M9", 179.28, 150.00],
    ["M9", 179.28, 154.00], ["M9", 179.28, 158.00], ["M9", 190.08, 142.00], ["M9", 190.08, 146.00], ["M9", 190.08, 150.00],
    ["M9", 190.08, 154.00], ["M9", 190.08, 158.00], ["M9", 179.28, 192.00], ["M9", 179.28, 196.00], ["M9", 179.28, 200.00],
    ["M9", 179.28, 204.00], ["M9", 179.28, 208.00], ["M9", 190.08, 192.00], ["M9", 190.08, 196.00], ["M9", 190.08, 200.00],
    ["M9", 190.08, 204.00], ["M9", 190.08, 208.00], ["M9", 179.28, 242.00], ["M9", 179.28, 246.00], ["M9", 179.28, 250.00],
    ["M9", 179.28, 254.00], ["M9", 179.28, 258.00], ["M9", 190.08, 242.00], ["M9", 190.08, 246.00], ["M9", 190.08, 250.00],
    ["M9", 190.08, 254.00], ["M9", 190.08, 258.00], ["M9", 179.28, 292.00], ["M9", 179.28, 296.00], ["M9", 179.28, 300.00],
    ["M9", 190.08, 292.00], ["M9", 190.08, 296.00], ["M9", 190.08, 300.00],
]
# END bump sources
