# -----------------------------------------------------------------------------
# trout_slice_views.sdc : slice timing view constraints, functional mode
# -----------------------------------------------------------------------------

# write_timing_model would add a port driver's delay to every arc of the view,
# the clock port's included, so the view is written without drivers.
set sdc_mode        func
set clk_period      1250
set ring_clk_period 5000
set port_driver     ""

# -----------------------------------------------------------------------------
# Clock pins
# -----------------------------------------------------------------------------

# The view's arcs are scalar, so they hold for one edge rate at the clock
# pins. The top's trunk reaches them with slow edges, which delay the first
# buffer of the slice's tree by about 6 ps at FF. Each corner takes the
# slowest edge of the four slice pins in the routed top (R11).
set clock_pin_slew [dict create \
    ss {clk 62 ring_clk 38} \
    ff {clk 49 ring_clk 25} \
    tt {clk 53 ring_clk 29}]
dict for {port slew} [dict get $clock_pin_slew $::env(VIEW_CORNER)] {
    set_input_transition $slew [get_ports $port]
}

source [file join [file dirname [info script]] trout_slice_body.tcl]
