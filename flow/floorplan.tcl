# -----------------------------------------------------------------------------
# floorplan.tcl : die, core rows and routing tracks
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

read_physical_views
read_timing_views
read_verilog $::env(NETLIST)
link_design $design_top

# =============================================================================
# Die and core
# =============================================================================

lassign $core_margin margin_x margin_y
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
    -site      $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y \
                     [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

# =============================================================================
# Checkpoint
# =============================================================================

write_report 2_1_floorplan.txt [format \
    "die   %.3f x %.3f um (aspect %.4f)\ncore  %.3f x %.3f um, %d sites x %d rows, %.0f um2" \
    $die_width $die_height [expr {$die_height / $die_width}] \
    $core_width $core_height $core_sites $core_rows [expr {$core_width * $core_height}]]
write_db $stage_dir/2_1_floorplan.odb
