# -----------------------------------------------------------------------------
# gplace.tcl : timing-driven global placement and scan chains
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
open_checkpoint $::env(INPUT_ODB)
read_constraints
apply_cell_policy repair

# =============================================================================
# Global placement
# =============================================================================

# The resizer's trial buffering inside timing-driven placement is dropped
# afterwards. High-fanout nets get their trees once the cells have places.
set placement_args [list -density $place_density -pad_left $place_padding \
    -pad_right $place_padding -keep_resize_below_overflow 0]
if {$timing_driven}      { lappend placement_args -timing_driven }
if {$routability_driven} { lappend placement_args -routability_driven }
global_placement {*}$placement_args

# The pin bands beside the macros only steer global placement. The detailed
# placer takes a partial blockage as a hard one, so they go now.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}

# =============================================================================
# Scan chains
# =============================================================================

source $flow_dir/scan_stitch.tcl
write_report 3_1_scan_chains.txt [join $chain_report "\n"]

# High-fanout nets are still unbuffered here, so this timing is a record of
# the placement alone, not of the placed design.
estimate_parasitics -placement
write_report 3_1_gplace_timing.txt [timing_summary]
write_db $stage_dir/3_1_gplace.odb
