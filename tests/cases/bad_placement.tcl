# -----------------------------------------------------------------------------
# bad_placement.tcl : globally placed slice with planted macro and supply faults
# -----------------------------------------------------------------------------

# The matcher write macro is moved onto the read-latency bank and turned to
# R90, and one flop loses its VDD connection. place_checks.tcl must report
# both, and with bad_constraints.sdc also the constraint faults.
source [file join [file dirname [file normalize [info script]]] .. .. flow session.tcl]
open_checkpoint $::env(INPUT_ODB)
set block [ord::get_db_block]

set target ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match *u_hist_wrlat* [$inst getName]]} { set target [$inst getLocation] }
}
foreach inst [$block getInsts] {
    if {[string match *u_matcher_wr* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setLocation {*}$target
        $inst setPlacementStatus FIRM
    }
}

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}

file mkdir $stage_dir/bad_placement
write_db $stage_dir/bad_placement/3_1_gplace.odb
