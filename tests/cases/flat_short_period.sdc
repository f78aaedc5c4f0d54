# -----------------------------------------------------------------------------
# flat_short_period.sdc : functional top constraints with a 1000 ps clock
# -----------------------------------------------------------------------------

# The core clock is 250 ps shorter than the specification's, which no routed
# cluster meets, so the flat check must report negative setup slack.
set sdc_mode        func
set clk_period      1000
set ring_clk_period 5000
set port_driver     BUFx4_ASAP7_75t_L

source [file join [file dirname [info script]] .. .. constraints trout_top_body.tcl]
