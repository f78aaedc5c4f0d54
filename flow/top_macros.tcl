# -----------------------------------------------------------------------------
# top_macros.tcl : slice and trace buffer placement, channels, taps
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
open_checkpoint $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc find_block_inst {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "pattern $pattern matches [llength $found] blocks"
    }
    return [lindex $found 0]
}

proc box_um {inst} {
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
                 [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

# =============================================================================
# Slices
# =============================================================================

# West column R0 with taps on the die's west edge, east column MY with taps
# on the east edge, north slices above south slices, spine in between.
set placed {}
foreach {name x y orient} $slice_slots {
    set inst [find_block_inst $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    lappend placed $inst
}

# =============================================================================
# Trace buffers
# =============================================================================

set rams {}
foreach {pattern x y orient} $ram_slots {
    set inst [find_block_inst $pattern]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    lappend placed $inst
    lappend rams $inst
}

set block_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr block_count }
}
if {$block_count != [llength $placed]} {
    error "[expr {$block_count - [llength $placed]}] blocks have no slot"
}
foreach inst $placed { $inst setPlacementStatus FIRM }

# =============================================================================
# Channels and keep-outs
# =============================================================================

# The channel between two stacked slices stays plain: a hard blockage, which
# also removes its rows when the rows are cut.
set report {}
foreach {north south} {u_slice0 u_slice2 u_slice1 u_slice3} {
    lassign [box_um [$block findInst $north]] nx0 ny0 nx1 ny1
    lassign [box_um [$block findInst $south]] sx0 sy0 sx1 sy1
    create_blockage -region [list $sx0 $sy1 $sx1 $ny0]
    lappend report [format "channel %-9s %-9s %6.3f um" $north $south [expr {$ny0 - $sy1}]]
}

foreach inst $rams {
    lassign [box_um $inst] x0 y0 x1 y1
    create_blockage -region [list [expr {$x0 - $macro_halo - $pin_band_width}] $y0 $x0 $y1] \
        -max_density $pin_band_density
}

foreach inst $placed {
    lappend report [format "%-36s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] {*}[box_um $inst]]
}

# =============================================================================
# Taps
# =============================================================================

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $slice_halo \
    -halo_width_y   $slice_halo \
    -row_min_width  $tap_row_min_width

write_report 2_2_macros.txt [join $report "\n"]
write_db $stage_dir/2_2_macros.odb
