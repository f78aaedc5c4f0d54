# -----------------------------------------------------------------------------
# trout_slice_func.sdc : slice sign-off constraints, functional mode
# -----------------------------------------------------------------------------

set sdc_mode        func
set clk_period      1250
set ring_clk_period 5000
set port_driver     BUFx4_ASAP7_75t_L

source [file join [file dirname [info script]] trout_slice_body.tcl]
