# -----------------------------------------------------------------------------
# top_pins.tcl : top pins in line with the slice pins
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
open_checkpoint $::env(INPUT_ODB)
source $flow_dir/pin_procs.tcl

# Centre of a slice pin in die coordinates, after the slice's orientation.
proc slice_pin_xy {slice pin} {
    set iterm [[$::block findInst $slice] findITerm $pin]
    if {$iterm eq "NULL"} { error "$slice has no pin $pin" }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "$slice/$pin has no shape" }
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# =============================================================================
# Taps beside their slices
# =============================================================================

# Each top tap pin sits at the height of the slice pin that it feeds, so the
# connection is one straight M4 run across the margin.
set tap_edges {u_slice0 west u_slice2 west u_slice1 east u_slice3 east}
foreach {slice edge} $tap_edges {
    set number [string index $slice end]
    foreach port [ports tap${number}_*] {
        set pin [regsub "^tap${number}_" $port tap_]
        lassign [slice_pin_xy $slice $pin] x y
        place_side_pin $port $edge $pin_layer_side $y
    }
}

# =============================================================================
# DMA buses in line with the columns
# =============================================================================

# busN_in enters the north slice of column N and busN_out leaves the south
# one. Bit i of the MY copy sits at the mirror of its R0 position.
set bus_edges {
    bus0_in  u_slice0 bus_in  north
    bus0_out u_slice2 bus_out south
    bus1_in  u_slice1 bus_in  north
    bus1_out u_slice3 bus_out south
}
set bus_report {}
foreach {port slice pin edge} $bus_edges {
    for {set i 0} {$i < $bus_width} {incr i} {
        lassign [slice_pin_xy $slice $pin\[$i\]] x y
        place_side_pin $port\[$i\] $edge $pin_layer_bus $x
        if {$i % 64 == 0} { lappend bus_report [format "%-12s %9.3f" $port\[$i\] $x] }
    }
}

# =============================================================================
# Spine south end
# =============================================================================

# Clocks in the middle of the spine's south edge, ring and interrupts to the
# west of them, resets and scan to the east, on M5 tracks clear of straps.
set spine_west [expr {[[[$block findInst u_slice2] getBBox] xMax] / double($dbu)}]
set spine_east [expr {[[[$block findInst u_slice3] getBBox] xMin] / double($dbu)}]
set spine_ports [concat \
    [ports ring_in_*] [ports ring_out_*] [ports irq*] \
    [ports clk ring_clk] \
    [ports rst_n ring_rst_n] [ports scan_*]]

set slots {}
foreach x [track_positions $pin_layer_spine [expr {$spine_west + 1.0}] [expr {$spine_east - 1.0}]] {
    if {[slot_free $x $pin_layer_spine $bus_slot_clearance]} { lappend slots $x }
}
if {[llength $slots] < [llength $spine_ports]} {
    error "[llength $slots] free $pin_layer_spine tracks in the spine for [llength $spine_ports] pins"
}
set step [expr {double([llength $slots]) / [llength $spine_ports]}]
for {set i 0} {$i < [llength $spine_ports]} {incr i} {
    place_side_pin [lindex $spine_ports $i] south $pin_layer_spine \
        [lindex $slots [expr {int(($i + 0.5) * $step)}]]
}

check_pins_placed
write_report 2_4_pins.txt [join $bus_report "\n"]
write_db $stage_dir/2_4_pins.odb
