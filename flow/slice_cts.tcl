# -----------------------------------------------------------------------------
# slice_cts.tcl : slice clock trees, timing repair and placement
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
source $flow_dir/backend.tcl
open_checkpoint $::env(INPUT_ODB)
read_constraints
apply_cell_policy repair
set_wire_rc -clock -layer M5

# =============================================================================
# Clock trees
# =============================================================================

# The tree builder gives macros a branch of their own, which left them far
# from the registers that feed them and cost hold buffers at every macro
# input. Their clock pins leave the net while the trees are built and hang
# from the register tree afterwards.
set macro_clocks [block_clock_pins]
set clock_of_net [clock_source_nets]
detach_pins $macro_clocks

clock_tree_synthesis \
    -root_buf                     $cts_root_buffer \
    -buf_list                     $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -repair_clock_nets

set macro_report [hang_on_register_tree $macro_clocks $clock_of_net \
    [[ord::get_db] findMaster $cts_root_buffer]]
global_connect
detailed_placement

read_tree_constraints
estimate_parasitics -placement
write_report 4_1_tree.txt [join [list [clock_tree_report] "" {*}$macro_report] "\n"]
write_report 4_1_timing.txt [timing_summary]

# =============================================================================
# Timing repair
# =============================================================================

repair_after_tree $setup_margin_cts_ps $hold_margin_ps
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# =============================================================================
# Reports and checkpoint
# =============================================================================

lassign [clock_slew_report $clock_slew_limit_ps] worst_slew worst_pin over count
write_report 4_2_tree.txt [join [list [clock_tree_report] \
    [format "clock pin slew worst %.1f ps at %s, %d of %d pins over %d ps" \
        $worst_slew $worst_pin $over $count $clock_slew_limit_ps]] "\n"]
write_report 4_2_timing.txt [timing_summary]
write_report 4_2_area.txt [area_report]
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $stage_dir/4_2_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $stage_dir/4_2_hold_ff.rpt

if {$over} {
    error "$over clock pins over the $clock_slew_limit_ps ps slew limit"
}

write_db $stage_dir/4_cts.odb
