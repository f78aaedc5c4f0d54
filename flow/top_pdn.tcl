# -----------------------------------------------------------------------------
# top_pdn.tcl : top power mesh down to the slices and cells
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
open_checkpoint $::env(INPUT_ODB)

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# M1 and M2 rails and M5/M6 straps serve the top's own cells. The slices block M1 to M6,
# so those straps stop at them, while M7 runs across the whole die and meets
# the slices' M6 pins. M8 and M9 carry the mesh, and M9 holds the supply
# pins under the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# M7 pairs centred on the slice columns
# The IR analysis draws a hardened block's whole current from the midpoint of
# each of its supply pins, so a VDD and a VSS strap straddle the centre line
# of each slice column. Otherwise the M6 pin between the nearest strap and
# that midpoint adds up to 8 mV. The pitch is stretched from its nominal value
# to a whole number of pitches between the two columns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "trout_slice"} { continue }
    set box [$inst getBBox]
    lappend column_centres [expr {([$box xMin] + [$box xMax]) / 2}]
}
set column_centres [lsort -integer -unique $column_centres]
if {[llength $column_centres] != 2} {
    error "expected two slice columns, found [llength $column_centres]"
}
lassign $column_centres west_centre east_centre

set column_span [expr {$east_centre - $west_centre}]
set nominal_pitch [expr {round([dict get $strap_m7 pitch] * $dbu)}]
set m7_pitch [expr {$column_span / round(double($column_span) / $nominal_pitch)}]
set half_pair [expr {round(([dict get $strap_m7 width] + [dict get $strap_m7 spacing]) * $dbu / 2)}]
set core_left [[$block getCoreArea] xMin]
set m7_offset [expr {($west_centre - $half_pair - $core_left) % $m7_pitch}]
dict set strap_m7 pitch [expr {$m7_pitch / double($dbu)}]
dict set strap_m7 offset [expr {$m7_offset / double($dbu)}]
puts "M7 pairs: pitch [dict get $strap_m7 pitch] um, offset [dict get $strap_m7 offset] um"

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_args $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[dict_args $strap_m6]
add_pdn_stripe -grid core -layer M7 {*}[dict_args $strap_m7]
add_pdn_stripe -grid core -layer M8 {*}[dict_args $strap_m8]
add_pdn_stripe -grid core -layer M9 {*}[dict_args $strap_m9]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# =============================================================================
# Slices and trace buffers
# =============================================================================

define_pdn_grid -name slices -voltage_domains CORE -macro -cells trout_slice \
    -halo [lrepeat 4 $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

define_pdn_grid -name rams -voltage_domains CORE -macro -cells $macro_names \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid rams -layers {M4 M5}

pdngen
global_connect

write_db $stage_dir/2_3_pdn.odb
