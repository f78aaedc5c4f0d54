# -----------------------------------------------------------------------------
# slice_macros.tcl : slice SRAM placement, keep-outs and taps
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
open_checkpoint $::env(INPUT_ODB)
set block [ord::get_db_block]

# =============================================================================
# Macro columns
# =============================================================================

# West to east: tap capture and filters, the matcher column (pins west, to the
# filters), binning, the latency histograms (MY, pins east), the bank logic
# channel, the sample histograms (pins west, to the same channel), and the
# ring node and links along the inner edge. Reads in the north half, writes in
# the south half, and the band between them is free of macros.
proc find_macro {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

set placed {}
foreach {pattern column row} $macro_slots {
    set inst [find_macro $pattern]
    lassign [dict get $macro_columns $column] x orient
    set y [dict get $macro_rows $row]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    lappend placed $inst
}

set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count != [llength $placed]} {
    error "[expr {$macro_count - [llength $placed]}] macros have no slot"
}
foreach inst $placed { $inst setPlacementStatus FIRM }

# =============================================================================
# Keep-outs
# =============================================================================

# The pin band is a partial blockage: global placement fills it to 40% at
# most, and the hold buffers that the clock tree stage adds find room there.
set dbu [$block getDbUnitsPerMicron]
set band_report {}
foreach inst $placed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set band [list $x1 $y0 [expr {$x1 + $macro_halo + $pin_band_width}] $y1]
    } else {
        set band [list [expr {$x0 - $macro_halo - $pin_band_width}] $y0 $x0 $y1]
    }
    create_blockage -region $band -max_density $pin_band_density
    lappend band_report [format "%-40s %-3s %8.3f %8.3f %8.3f %8.3f" \
        [$inst getName] [$inst getOrient] $x0 $y0 $x1 $y1]
}

# =============================================================================
# Taps
# =============================================================================

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo \
    -row_min_width  $tap_row_min_width

write_report 2_2_macros.txt [join $band_report "\n"]
write_db $stage_dir/2_2_macros.odb
