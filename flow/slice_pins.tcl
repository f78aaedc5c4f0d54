# -----------------------------------------------------------------------------
# slice_pins.tcl : slice pin placement by edge and interface
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
open_checkpoint $::env(INPUT_ODB)
source $flow_dir/pin_procs.tcl

# =============================================================================
# Outer edge: taps
# =============================================================================

set middle [expr {$die_height / 2}]
set top    [expr {$die_height - 2.0}]

place_on_edge [concat [ports tap_ar_*] [ports tap_r_*]] west $pin_layer_side [expr {$middle + 1.0}] $top
place_on_edge [concat [ports tap_aw_*] [ports tap_b_*]] west $pin_layer_side 2.0 [expr {$middle - 1.0}]

# =============================================================================
# Inner edge: spine links, timebase, clocks, ring and scan
# =============================================================================

# North to south, in the order of the spine beside the slice: outlier link
# (merge and trace buffer), timebase (ts_gen), clocks at mid-height, summary
# link (merge), resets and ID, ring (root at the spine's south end), scan.
place_on_edge [ports outlier_*]                       east $pin_layer_side [expr {$middle + 24.0}] $top
place_on_edge [ports ts_*]                            east $pin_layer_side [expr {$middle + 3.0}] [expr {$middle + 23.0}]
place_on_edge [ports clk]                             east $pin_layer_side [expr {$middle + 0.5}] [expr {$middle + 1.5}]
place_on_edge [ports ring_clk]                        east $pin_layer_side [expr {$middle - 1.5}] [expr {$middle - 0.5}]
place_on_edge [ports summary_*]                       east $pin_layer_side [expr {$middle - 25.0}] [expr {$middle - 3.0}]
place_on_edge [ports rst_n ring_rst_n slice_id*]      east $pin_layer_side [expr {$middle - 28.0}] [expr {$middle - 26.0}]
place_on_edge [ports ring_in_* ring_out_*]            east $pin_layer_side 14.0 [expr {$middle - 30.0}]
place_on_edge [ports scan_*]                          east $pin_layer_side 2.0 12.0

# =============================================================================
# North and south edges: the DMA bus
# =============================================================================

# bus_in[i] and bus_out[i] share one M5 track, so the bus crosses the slice
# as a straight line and two stacked slices meet pin to pin. A slot is used
# only if its mirror image about the centre line is also free of supply
# straps, which puts the MY copy's pins on the same set of tracks.
set die_centre [expr {$die_width / 2}]

lassign $core_margin margin_x
set slots {}
foreach x [track_positions $pin_layer_bus $margin_x [expr {$die_width - $margin_x}]] {
    set mirror [expr {$die_width - $x}]
    if {[slot_free $x $pin_layer_bus $bus_slot_clearance] && [slot_free $mirror $pin_layer_bus $bus_slot_clearance]} {
        lappend slots $x
    }
}

# Pairs of slots symmetric about the centre, plus the centre track itself.
set left {}
set centre {}
foreach x $slots {
    if {abs($x - $die_centre) < 0.001} { set centre $x } elseif {$x < $die_centre} { lappend left $x }
}
if {$centre eq ""} { error "the centre line is not a free $pin_layer_bus track" }
set pairs [expr {($bus_width - 1) / 2}]
if {[llength $left] < $pairs} { error "[llength $left] slot pairs for $pairs" }
set step [expr {double([llength $left]) / $pairs}]
set bus_x {}
for {set i 0} {$i < $pairs} {incr i} {
    lappend bus_x [lindex $left [expr {int(($i + 0.5) * $step)}]]
}
set bus_x [concat $bus_x [list $centre]]
foreach x [lreverse [lrange $bus_x 0 end-1]] { lappend bus_x [expr {$die_width - $x}] }

set bus_in  [ports bus_in*]
set bus_out [ports bus_out*]
if {[llength $bus_in] != $bus_width || [llength $bus_out] != $bus_width} {
    error "bus ports: [llength $bus_in] in, [llength $bus_out] out, expected $bus_width"
}
set bus_report {}
for {set i 0} {$i < $bus_width} {incr i} {
    set x [lindex $bus_x $i]
    place_side_pin bus_in\[$i\]  north $pin_layer_bus $x
    place_side_pin bus_out\[$i\] south $pin_layer_bus $x
    lappend bus_report [format "%3d %9.3f" $i $x]
}

# =============================================================================
# Check and checkpoint
# =============================================================================

check_pins_placed

write_report 2_4_bus_slots.txt [join $bus_report "\n"]
write_db $stage_dir/2_4_pins.odb
