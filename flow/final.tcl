# -----------------------------------------------------------------------------
# final.tcl : final database, netlist, parasitics and reports
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
source $flow_dir/backend.tcl
open_checkpoint $::env(INPUT_ODB)
read_tree_constraints
global_connect

# The database and DEF are written before extraction, which drops the
# router's patches from the database.
write_db  $stage_dir/6_final.odb
write_def $stage_dir/6_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $stage_dir/6_final.v

# =============================================================================
# Extraction
# =============================================================================

# The kit has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $stage_dir/6_final.spef
foreach corner {ss ff} { read_spef -corner $corner $stage_dir/6_final.spef }

# =============================================================================
# Reports
# =============================================================================

lassign [clock_slew_report $clock_slew_limit_ps] worst_slew worst_pin over count
write_report 6_tree.txt [join [list [clock_tree_report] \
    [format "clock pin slew worst %.1f ps at %s, %d of %d pins over %d ps" \
        $worst_slew $worst_pin $over $count $clock_slew_limit_ps]] "\n"]
write_report 6_timing.txt [timing_summary]
write_report 6_area.txt [area_report]
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $stage_dir/6_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $stage_dir/6_hold_ff.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 -digits 1 > $stage_dir/6_hold_ss.rpt
report_checks -path_delay max -scenes ff -group_path_count 5 -digits 1 > $stage_dir/6_setup_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/6_electrical.rpt
