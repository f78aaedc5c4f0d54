# -----------------------------------------------------------------------------
# trout_top_shift.sdc : top sign-off constraints, scan shift mode
# -----------------------------------------------------------------------------

set sdc_mode        shift
set clk_period      10000
set ring_clk_period 10000
set port_driver     BUFx4_ASAP7_75t_L

source [file join [file dirname [info script]] trout_top_body.tcl]
