# -----------------------------------------------------------------------------
# trout_clocks.tcl : clocks, variation and crossings of both levels
# -----------------------------------------------------------------------------

if {$sdc_mode ni {flow func shift}} {
    error "sdc_mode is $sdc_mode, expected flow, func or shift"
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# The flow leaves scan_en and scan_mode free, so that the shift paths are
# repaired for hold together with the functional ones.
if {$sdc_mode eq "func"} {
    # Functional mode holds both scan controls low for as long as it runs.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}
if {$sdc_mode eq "shift"} {
    # The tester holds both scan controls high for the whole of a shift.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# -----------------------------------------------------------------------------
# clk and ring_clk crossings
# -----------------------------------------------------------------------------

# Every crossing between the two asynchronous clocks is a two-flop synchronizer
# or a Gray-pointer FIFO whose words are held until the pointer has passed.
# The paths are bounded to one core period without clock latency instead of
# being timed, and hold has no edge relation to check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
