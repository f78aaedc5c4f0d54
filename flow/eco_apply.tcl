# -----------------------------------------------------------------------------
# eco_apply.tcl : make the threshold-voltage swaps of eco.tcl on the routed
# database
# -----------------------------------------------------------------------------
#
# Each line of 5_2_eco_swaps.txt names an instance, its master and the master
# of the same footprint in another Vt. The swap replaces the master alone,
# through the database, so that the detailed wires of the cell's nets stay.
# The stage fails where an instance or master is missing, where the two
# masters differ in size or pins, or where a net of a swapped cell has lost
# its wires; it then times the result with freshly extracted parasitics.

source [file join [file dirname [info script]] session.tcl]
source $flow_dir/backend.tcl
open_checkpoint $::env(INPUT_ODB)
read_tree_constraints
set block [ord::get_db_block]
set db    [ord::get_db]

proc pin_names {master} {
    set names {}
    foreach mterm [$master getMTerms] { lappend names [$mterm getName] }
    return [lsort $names]
}

set handle [open $stage_dir/5_2_eco_swaps.txt r]
set lines [split [string trim [read $handle]] "\n"]
close $handle

set applied 0
set swapped {}
foreach line $lines {
    if {[string trim $line] eq ""} continue
    lassign [regexp -all -inline {\S+} $line] name before after
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ECO: no instance $name" }
    set old [$inst getMaster]
    if {[$old getName] ne $before} { error "ECO: $name is [$old getName], not $before" }
    set new [$db findMaster $after]
    if {$new eq "NULL"} { error "ECO: no master $after" }
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]
        || [pin_names $old] ne [pin_names $new]} {
        error "ECO: $before and $after differ in footprint"
    }
    if {![$inst swapMaster $new]} { error "ECO: swap of $name to $after refused" }
    lappend swapped $inst
    incr applied
}

# Every signal net of a swapped cell still has its detailed wires.
set unwired {}
foreach inst $swapped {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$net getWire] eq "NULL"} { lappend unwired [$net getName] }
    }
}
if {[llength $unwired] > 0} {
    error "ECO: [llength [lsort -unique $unwired]] nets lost their wires: [lrange [lsort -unique $unwired] 0 9]"
}

# The database is written before extraction, which drops the router's
# patches (min-area and end-of-line pieces): written after it, the first
# ECO database lost them, and sign-off's routing check found 14,164 M2
# min-area markers on R10 where the router had left none.
write_db $stage_dir/5_2_eco_swap.odb

# =============================================================================
# Routed timing after the swaps
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $stage_dir/5_2_eco_after.spef
foreach corner {ss ff} { read_spef -corner $corner $stage_dir/5_2_eco_after.spef }

write_report 5_2_eco_applied.txt [join [list \
    "timing after the swaps, on the routed wires:" \
    [timing_summary] \
    [format "swaps applied      %6d" $applied]] "\n"]
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 > $stage_dir/5_2_eco_applied_setup_ss.rpt
