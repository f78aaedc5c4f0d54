# -----------------------------------------------------------------------------
# views.tcl : hand-off views of a routed level, one corner
# -----------------------------------------------------------------------------

# One session per corner: with two corners loaded, write_timing_model gives
# the fast view the slow clock-to-output, which hides hold misses above.
# The view constraints have no set_driving_cell, whose delay the model would
# otherwise add to every arc.
source [file join [file dirname [info script]] session.tcl]
source $flow_dir/backend.tcl
set corner    $::env(VIEW_CORNER)

# The typical corner serves power analysis above, so only the views load it.
dict set corner_tag tt TT
set views_dir $stage_dir/views
set flow_sdc  $views_sdc
file mkdir $views_dir

open_checkpoint $::env(INPUT_ODB) [list $corner]
read_tree_constraints

# The kit has one set of extraction rules, so the corner's SPEF is the one
# extracted in the final stage.
file copy -force $stage_dir/6_final.spef $views_dir/${design_top}_$corner.spef
read_spef $views_dir/${design_top}_$corner.spef

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
    $views_dir/${design_top}_$corner.lib
write_report views/${design_top}_${corner}_tree.txt [clock_tree_report]

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
    file copy -force $stage_dir/6_final.v $views_dir/$design_top.v
    write_sdc -no_timestamp $views_dir/$design_top.sdc
}
