# Trout-PMU slice: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000                    # ceiling: twice the 26,000-cell estimate

[limits]
ir_drop_pct = 0.5                # the slice's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[power]
macro_mw.fakeregfile_128x64 = 2.5

[[goal]]
figure = "bench_completions_per_cycle"
min = 2.0

[[goal]]
figure = "die_area_um2"
max = 13234                      # outline at RTL freeze: 90.936 x 145.530 um, 54% utilization, 1.6 tall to wide
