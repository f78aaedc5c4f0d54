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

# =============================================================================
# Derated checks
# =============================================================================

# write_timing_model times every arc at nominal delay, without the derates.
# The level above derates the view's delay arcs but takes its setup and hold
# arcs as written, so a boundary hold check missed 5% of the clock tree and
# of the input path inside (about 10 ps at FF on the slice). Each check is
# rewritten with this session's derated figure, the late clock against the
# early data for hold and the early clock against the late data for setup.
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports [get_full_name [lindex [get_property $clock sources] 0]]
}
set figures {}
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay min_max \
                         -group_path_count 1 -endpoint_path_count 1] {
            if {![$end is_check]} continue
            set role [$end check_role]
            if {$role ni {setup hold}} continue
            set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
            set clock [expr {[[$end target_clk_path] arrival] - [[$end target_clk_edge] time]}]
            if {$role eq "hold"} {
                set figure [expr {$clock + [$end margin] - $data}]
            } else {
                set figure [expr {$data + [$end margin] - $clock}]
            }
            set related [get_full_name [lindex [get_property [$end target_clk] sources] 0]]
            dict set figures [list $name $related ${role}_rising $edge] [sta::time_sta_ui $figure]
        }
    }
}

# Inputs timed by set_max_delay alone keep the nominal figure.
set handle [open $views_dir/${design_top}_$corner.lib]
set lines [split [read $handle] "\n"]
close $handle
set pin ""
set related ""
set type ""
set edge ""
set new_lines {}
set rewritten 0
set kept 0
set largest 0.0
set largest_arc ""
foreach line $lines {
    if {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
        set edge ""
    }
    regexp {^\s*pin\("(.*)"\)} $line -> pin
    regexp {related_pin : "(.*)"} $line -> related
    regexp {timing_type : (\w+)} $line -> type
    regexp {(rise|fall)_constraint} $line -> edge
    if {$pin ne "" && $type in {setup_rising hold_rising}
        && [regexp {^(\s*values\(")([-\d.]+)("\);)$} $line -> head value tail]} {
        set key [list $pin $related $type $edge]
        if {[dict exists $figures $key]} {
            set figure [dict get $figures $key]
            if {$figure - $value > $largest} {
                set largest [expr {$figure - $value}]
                set largest_arc $key
            }
            set line [format "%s%.5f%s" $head $figure $tail]
            dict unset figures $key
            incr rewritten
        } else {
            incr kept
        }
    }
    lappend new_lines $line
}
if {[dict size $figures]} {
    error "no arc in the view for [dict size $figures] derated checks: [lindex [dict keys $figures] 0]"
}
set handle [open $views_dir/${design_top}_$corner.lib w]
puts -nonewline $handle [join $new_lines "\n"]
close $handle
write_report views/${design_top}_${corner}_checks.txt [join [list \
    [format "checks derated     %6d" $rewritten] \
    [format "checks nominal     %6d" $kept] \
    [format "largest change     %9.2f ps   %s" $largest $largest_arc]] "\n"]

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
    file copy -force $stage_dir/6_final.v $views_dir/$design_top.v
    write_sdc -no_timestamp $views_dir/$design_top.sdc
}
