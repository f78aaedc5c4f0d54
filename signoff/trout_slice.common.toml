# -----------------------------------------------------------------------------
# trout_slice.common.toml : slice sign-off settings shared by the frozen and
# the late-change slice
# -----------------------------------------------------------------------------
include = "signoff/trout_slice.limits.toml"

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

# =============================================================================
# Inserted logic
# =============================================================================

# The synthesized netlist has scan flops with SE on scan_en already, and the
# flow stitches the eight chains after global placement. Functional mode
# holds scan_en low, which removes every chain from the comparison.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement, and functional mode holds scan_en low"

# =============================================================================
# Unread inputs
# =============================================================================

[[allow]]
what   = "unread_input"
names  = ["tap_ar_burst", "tap_ar_lock", "tap_ar_snoop", "tap_ar_domain",
          "tap_aw_burst", "tap_aw_lock", "tap_aw_snoop", "tap_aw_domain"]
reason = "request fields that the tap carries but the filters never use: classes are set by address, ID and QoS only"

[[allow]]
what   = "unread_input"
names  = ["tap_r_resp", "tap_b_resp"]
reason = "completions are counted whatever their response, so the response fields are observed but not used"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "every reset is synchronous and clock gates take scan_en as test enable, so no logic needs a test-mode bypass"

# =============================================================================
# Crossings
# =============================================================================

# Resets. Each pin enters a two-flop synchronizer in its own domain. Shift
# mode is not searched for crossings, so the entries bind in func only.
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

# Each bridge FIFO brings its writer's reset into the read domain, and the
# reader's reset state back into the write domain, through trout_sync.
[[crossing]]
scheme = "reset"
from   = ["core_reset_reg", "ring_reset_reg",
          "u_ring_node.u_bridge.u_request_fifo.reader_in_reset_reg",
          "u_ring_node.u_bridge.u_response_fifo.reader_in_reset_reg"]
modes  = ["func"]
reason = "FIFO reset order: writer reset to the reader and reader reset back to the writer, each through a two-flop trout_sync"

# Dual-clock FIFOs between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_bridge.u_*_fifo.read_gray[*]_reg",
          "u_ring_node.u_bridge.u_*_fifo.u_write_gray_sync.d[*]_reg"]
reason = "Gray-coded FIFO pointers, one bit changing per push or pop, each bit into a two-flop trout_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_bridge.u_request_fifo.storage[*][*]_reg",
          "u_ring_node.u_bridge.u_response_fifo.storage[*][*]_reg"]
reason = "each word is written at the edge that moves the Gray write pointer, and is read only after that pointer has passed its two-flop synchronizer"

# Static inputs
[[crossing]]
scheme = "static"
from   = ["slice_id"]
reason = "tied at the top and never changed while a clock runs, and read by the ring node on ring_clk and a register on clk"

# =============================================================================
# Power
# =============================================================================

# The workload run gives the activity. The top joins the slice at its M6
# supply pins, which is where the drop is fed from by default.
[power]
workload = "test=workload"
