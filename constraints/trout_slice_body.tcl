# -----------------------------------------------------------------------------
# trout_slice_body.tcl : slice constraints common to every mode
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] trout_clocks.tcl]

# fakeregfile_128x64 has a typical view only, so it takes 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Drive and load
# -----------------------------------------------------------------------------

if {$port_driver ne ""} {
    set_driving_cell -lib_cell $port_driver [all_inputs]
}
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# clk ports
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

# In the cluster the slice registers are clocked up to 30 ps after the top's
# own. Every clocked input keeps 20 ps of that as a negative minimum delay,
# and the flow's hold margin of 10 ps the rest; -30 ps left 30 tap inputs
# with no delay cell that setup at SS allowed.
set input_min_delay -20

# taps
set_input_delay  {*}$core_arrival -max 965 [get_ports tap_*]
set_input_delay  {*}$core_arrival -min $input_min_delay [get_ports tap_*]

# DMA bus
set_input_delay  {*}$core_arrival -max 825 [get_ports bus_in*]
set_input_delay  {*}$core_arrival -min $input_min_delay [get_ports bus_in*]
set_output_delay {*}$core_arrival -max 760 [get_ports bus_out*]
set_output_delay {*}$core_arrival -min 0   [get_ports bus_out*]

# timestamp
set_input_delay  {*}$core_arrival -max 965 [get_ports ts_*]
set_input_delay  {*}$core_arrival -min $input_min_delay [get_ports ts_*]

# outlier and summary links
set link_inputs  [get_ports {outlier_ready summary_ready}]
set link_outputs [get_ports {outlier_valid outlier_data* summary_valid summary_data*}]
set_input_delay  {*}$core_arrival -max 965 $link_inputs
set_input_delay  {*}$core_arrival -min $input_min_delay $link_inputs
set_output_delay {*}$core_arrival -max 965 $link_outputs
set_output_delay {*}$core_arrival -min 0   $link_outputs

# -----------------------------------------------------------------------------
# ring_clk ports
# -----------------------------------------------------------------------------

set ring_arrival [at_mean_arrival ring_clk]

# The node decodes headers ahead of its input register, so the slice keeps
# 750 ps of the ring input path.

set_input_delay  {*}$ring_arrival -max 4215 [get_ports ring_in_*]
set_input_delay  {*}$ring_arrival -min $input_min_delay [get_ports ring_in_*]
set_output_delay {*}$ring_arrival -max 4715 [get_ports ring_out_*]
set_output_delay {*}$ring_arrival -min 0    [get_ports ring_out_*]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Chains 0 to 6 run on clk and chain 7 on ring_clk. The slice keeps 30% of the
# period for its end of each scan port, in every mode.
set core_scan_delay [expr {0.7 * $clk_period - 35}]
set ring_scan_delay [expr {0.7 * $ring_clk_period - 35}]

set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_arrival -max $core_scan_delay $core_scan_inputs
set_input_delay  {*}$core_arrival -min $input_min_delay $core_scan_inputs

# scan_en reaches every scan flop and clock gate. It switches only in shift,
# whose 10 ns period leaves its tree 3 ns, so the flow times it against the
# functional clock without the port share to size a buffer tree, not a chain.
set scan_enable_delay [expr {$sdc_mode eq "flow" ? 0 : $core_scan_delay}]
set_input_delay  {*}$core_arrival -max $scan_enable_delay [get_ports scan_en]
set_input_delay  {*}$core_arrival -min $input_min_delay  [get_ports scan_en]
set_output_delay {*}$core_arrival -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_arrival -min 0                $core_scan_outputs

set_input_delay  {*}$ring_arrival -max $ring_scan_delay [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_arrival -min $input_min_delay [get_ports {scan_in[7]}]
set_output_delay {*}$ring_arrival -max $ring_scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$ring_arrival -min 0                [get_ports {scan_out[7]}]

# -----------------------------------------------------------------------------
# Resets and static inputs
# -----------------------------------------------------------------------------

# rst_n and ring_rst_n are asynchronous and enter a two-flop synchronizer in
# each domain. The slice keeps 500 ps of the 1250 ps bound and leaves the rest
# to the distribution at the top. Hold is left to the synchronizer.
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# slice_id is tied at the top and never changes while a clock runs, so it is
# bounded like an asynchronous input and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports slice_id*]
set_false_path -hold -from [get_ports slice_id*]
