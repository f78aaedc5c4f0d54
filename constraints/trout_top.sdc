# -----------------------------------------------------------------------------
# trout_top.sdc : top flow constraints with scan controls free
# -----------------------------------------------------------------------------

set sdc_mode        flow
set clk_period      1250
set ring_clk_period 5000
set port_driver     BUFx4_ASAP7_75t_L

source [file join [file dirname [info script]] trout_top_body.tcl]
