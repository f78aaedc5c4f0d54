# -----------------------------------------------------------------------------
# trout_top_body.tcl : top constraints common to every mode
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] trout_clocks.tcl]

# fakeram_256x64 has a typical view only, so it takes 10% each way. The slice
# views come by corner and keep the 5% of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# A flat run also times the slices' own macros, typical-only as well.
if {[llength [get_lib_cells -quiet */fakeregfile_128x64]]} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]
}

# -----------------------------------------------------------------------------
# Drive and load
# -----------------------------------------------------------------------------

if {$port_driver ne ""} {
    set_driving_cell -lib_cell $port_driver [all_inputs]
}
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# clk ports
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# A flat session of the whole cluster names the top's own register nearest
# the mean, since at_mean_arrival would count the slices' registers as well.
proc port_arrival {clock} {
    if {[info exists ::flat_reference($clock)]} {
        return [list -clock $clock -reference_pin [get_pins $::flat_reference($clock)]]
    }
    return [at_mean_arrival $clock]
}

set core_arrival [port_arrival clk]

# taps
set_input_delay  {*}$core_arrival -max 500 [get_ports tap*]
set_input_delay  {*}$core_arrival -min 0   [get_ports tap*]

# DMA buses
set_input_delay  {*}$core_arrival -max 690 [get_ports bus*_in*]
set_input_delay  {*}$core_arrival -min 0   [get_ports bus*_in*]
set_output_delay {*}$core_arrival -max 625 [get_ports bus*_out*]
set_output_delay {*}$core_arrival -min 0   [get_ports bus*_out*]

# interrupts
set_output_delay {*}$core_arrival -max 560 [get_ports irq*]
set_output_delay {*}$core_arrival -min 0   [get_ports irq*]

# -----------------------------------------------------------------------------
# ring_clk ports
# -----------------------------------------------------------------------------

set ring_arrival [port_arrival ring_clk]

set_input_delay  {*}$ring_arrival -max 2000 [get_ports ring_in_*]
set_input_delay  {*}$ring_arrival -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_arrival -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_arrival -min 0    [get_ports ring_out_*]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Chains 0 to 6 run on clk and chain 7 on ring_clk. The tester takes 30% of the
# period at each scan port, in every mode.
set core_scan_delay [expr {0.3 * $clk_period}]
set ring_scan_delay [expr {0.3 * $ring_clk_period}]

set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en scan_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_arrival -max $core_scan_delay $core_scan_inputs
set_input_delay  {*}$core_arrival -min 0                $core_scan_inputs
set_output_delay {*}$core_arrival -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_arrival -min 0                $core_scan_outputs

set_input_delay  {*}$ring_arrival -max $ring_scan_delay [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_arrival -min 0                [get_ports {scan_in[7]}]
set_output_delay {*}$ring_arrival -max $ring_scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$ring_arrival -min 0                [get_ports {scan_out[7]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# rst_n and ring_rst_n are asynchronous and enter a two-flop synchronizer in
# each domain of each level, so they are bounded to one core period from the
# pin to every first stage and have no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
