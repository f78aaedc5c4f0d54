# -----------------------------------------------------------------------------
# trout_slice_views.sdc : slice timing view constraints, functional mode
# -----------------------------------------------------------------------------

# write_timing_model would add a port driver's delay to every arc of the view,
# the clock port's included, so the view is written without drivers.
set sdc_mode        func
set clk_period      1250
set ring_clk_period 5000
set port_driver     ""

source [file join [file dirname [info script]] trout_slice_body.tcl]
