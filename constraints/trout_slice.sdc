# -----------------------------------------------------------------------------
# trout_slice.sdc : slice flow constraints with scan controls free
# -----------------------------------------------------------------------------

set sdc_mode        flow
set clk_period      1250
set ring_clk_period 5000
set port_driver     BUFx4_ASAP7_75t_L

source [file join [file dirname [info script]] trout_slice_body.tcl]

# -----------------------------------------------------------------------------
# Late-change reserve
# -----------------------------------------------------------------------------

# The late change adds logic after the incrementer and in the E3 to E4 stage,
# so the flow repairs the paths into the histogram macros and the forwarding
# registers to 100 ps more than the clock's own 35 ps. A pin's uncertainty
# takes the place of the clock's, and only in this flow file. It replaces
# the hold uncertainty too, which is therefore set again: without it, the
# routed R14 slice met hold in the flow by 4.6 ps on macro data inputs that
# sign-off, with the clock's 8 ps, read at -3.4 ps.
set late_change_captures [concat \
    [get_pins {u_hist_*.u_regfile.u_macro/wclk u_hist_*.u_regfile.u_macro/rclk}] \
    [get_pins -of_objects [get_cells {u_hist_*.last_data*}] -filter "name==CLK"]]
set_clock_uncertainty -setup 135 $late_change_captures
set_clock_uncertainty -hold  8   $late_change_captures
