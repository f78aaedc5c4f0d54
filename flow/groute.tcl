# -----------------------------------------------------------------------------
# groute.tcl : global route, repair on routed parasitics, antennas
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
source $flow_dir/backend.tcl
open_checkpoint $::env(INPUT_ODB)
read_tree_constraints
apply_cell_policy repair

# =============================================================================
# Global route
# =============================================================================

set_routing_layers -signal [join $route_layers_signal -] -clock [join $route_layers_clock -]
set_global_routing_layer_adjustment [join $route_layers_signal -] $route_adjustment
global_route -congestion_report_file $stage_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
write_report 5_1_timing_routed.txt [timing_summary]

# =============================================================================
# Repair on routed parasitics
# =============================================================================

# Each repair moves cells, so the nets that legalization touches are routed
# again before the next estimate. Slew and load keep a margin of 10%,
# because routed wires came out up to 4% slower than the global route's.
repair_design -slew_margin 10 -cap_margin 10 {*}[wire_length_args]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/5_1_congestion_design.rpt
estimate_parasitics -global_routing

repair_after_tree $setup_margin_route_ps $hold_margin_ps 0
global_route -start_incremental
mend_and_size $setup_margin_route_ps $hold_margin_ps
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/5_1_congestion_timing.rpt
global_connect
estimate_parasitics -global_routing

# =============================================================================
# Antennas
# =============================================================================

# The kit's technology LEF carries no antenna rules and the library no
# diode, so the check is run for the record and a violation stops the stage.
set antenna_count [check_antennas -report_file $stage_dir/5_1_antennas.rpt]
if {$antenna_count} { error "$antenna_count nets break the antenna rules" }

# =============================================================================
# Reports and checkpoint
# =============================================================================

lassign [clock_slew_report $clock_slew_limit_ps] worst_slew worst_pin over count
write_report 5_1_tree.txt [join [list [clock_tree_report] \
    [format "clock pin slew worst %.1f ps at %s, %d of %d pins over %d ps" \
        $worst_slew $worst_pin $over $count $clock_slew_limit_ps]] "\n"]
write_report 5_1_timing.txt [timing_summary]
write_report 5_1_area.txt [area_report]
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $stage_dir/5_1_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $stage_dir/5_1_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/5_1_electrical.rpt

write_guides $stage_dir/5_1_route.guide
write_db $stage_dir/5_1_grt.odb
