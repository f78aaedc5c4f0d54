# -----------------------------------------------------------------------------
# bad_floorplan.tcl : placed slice with three planted floorplan faults
# -----------------------------------------------------------------------------

# The histogram bank macro is turned to R180, so its pins face away from the
# bank logic, one tap pin is moved from the west edge to the north edge, and
# one spare inverter loses its tie. check_floorplan.tcl must report all three.
source [file join [file dirname [file normalize [info script]]] .. .. flow session.tcl]
open_checkpoint $::env(INPUT_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match *u_hist_bw* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
    }
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name tap_ar_valid -layer M5 -pin_size {0.024 0.240} \
    -location [list [expr {[$die xMax] / 2.0 / $dbu}] [expr {[$die yMax] / double($dbu) - 0.12}]]

set spare [$block findInst spare_bank_bw_0]
if {$spare eq "NULL"} { error "no spare_bank_bw_0 in $::env(INPUT_ODB)" }
$spare setDoNotTouch 0
foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} { $iterm disconnect }
}

file mkdir $stage_dir/bad_floorplan
write_db $stage_dir/bad_floorplan/3_place.odb
