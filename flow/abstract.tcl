# -----------------------------------------------------------------------------
# abstract.tcl : block LEF and one-corner Liberty view
# -----------------------------------------------------------------------------

# One session per corner: with two corners loaded, write_timing_model gives
# the fast view the slow clock-to-output, which hides hold misses above.
# The view constraints have no set_driving_cell, whose delay the model would
# otherwise add to every arc.
source [file join [file dirname [info script]] session.tcl]
set corner $::env(VIEW_CORNER)
set flow_sdc $views_sdc

open_checkpoint $::env(INPUT_ODB) [list $corner]
read_constraints
estimate_parasitics -placement

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
    $stage_dir/${design_top}_$corner.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$design_top.lef
}
