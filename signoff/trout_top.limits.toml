# Trout-PMU top: limits from the specification
kind = "block"
kit = "asap7"
cells = 28000                    # ceiling: twice the top's own 14,000-cell estimate

[limits]
ir_drop_pct = 2.5                # the top's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.25              # crossings and asynchronous inputs: one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "tap*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "bus*_in*"
modes = ["func"]
input_ns = [0.0, 0.69]

[[timing.port]]
name = "bus*_out*"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "irq*"
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

[power]
macro_mw.fakeram_256x64 = 3.0

[[goal]]
figure = "bench_completions_per_cycle"
min = 2.0

[[goal]]
figure = "die_area_um2"
max = 68911                      # outline at RTL freeze: 227.880 x 302.400 um around the four slices
