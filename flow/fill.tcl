# -----------------------------------------------------------------------------
# fill.tcl : filler cells in every row, taps kept
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
source $flow_dir/backend.tcl
open_checkpoint $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc count_taps {} {
    set taps 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { incr taps }
    }
    return $taps
}

set taps_before [count_taps]

# Fillers only. Decap cells placed after routing can break the spacing to
# the wires over them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# =============================================================================
# Every row full
# =============================================================================

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set gap [expr {($row_area - $cell_area) / $dbu / $dbu}]
set taps_after [count_taps]

write_report 5_3_fill.txt [join [list \
    [format "row area           %10.1f um2" [expr {$row_area / $dbu / $dbu}]] \
    [format "empty row area     %10.3f um2" $gap] \
    [format "taps               %10d before, %d after" $taps_before $taps_after]] "\n"]
if {abs($gap) > 0.001} { error [format "%.3f um2 of the rows are left empty" $gap] }
if {$taps_after != $taps_before} { error "fill changed the taps from $taps_before to $taps_after" }

write_db $stage_dir/5_3_fill.odb
