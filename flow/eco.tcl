# -----------------------------------------------------------------------------
# eco.tcl : last timing repair on the routed database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
source $flow_dir/backend.tcl
open_checkpoint $::env(INPUT_ODB)
read_tree_constraints
set block [ord::get_db_block]

# =============================================================================
# Routed parasitics
# =============================================================================

proc extract_routed {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::kit_rcx_rules
    write_spef $::stage_dir/$name.spef
    foreach corner {ss ff} { read_spef -corner $corner $::stage_dir/$name.spef }
}

extract_routed 5_2_eco_before
write_report 5_2_eco_before.txt [timing_summary]

# =============================================================================
# Slew, load and hold by buffers
# =============================================================================

# Buffers need new wires. Each net whose pins changed loses its wires and is
# routed again from the incremental global route. With the routed
# parasitics read, repair_design finds the drivers of the routed slew misses
# (it warns that it has no estimate of its own).
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] { lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# Hold keeps a margin for the level's difference from flat timing. The
# incremental global route is opened first, because every resized or added
# cell marks its nets for it.
set hold_margin_eco_ps 5
set_routing_layers -signal [join $route_layers_signal -] -clock [join $route_layers_clock -]
global_route -start_incremental
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set hold_worst [worst_slack -min]
set changed_nets {}
if {$electrical > 0 || $hold_worst < 0} {
    set pins_before [net_pins]
    apply_cell_policy repair
    repair_design
    apply_cell_policy hold
    repair_timing -hold -hold_margin $hold_margin_eco_ps -setup_margin 0
    apply_cell_policy repair
    detailed_placement
    dict for {name terms} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
            lappend changed_nets $name
        }
    }
    foreach name $changed_nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

# =============================================================================
# Setup by threshold voltage
# =============================================================================

# The LVT and SLVT layouts of a cell differ only in their implant, so a swap
# keeps every pin and wire in place and needs no routing. It runs after the
# buffers, since the resizer could not build the parasitics of swapped nets
# from the incremental global route (RSZ-0074). The margin covers sign-off's
# own extraction, which read a tap input path of the first routed slice 6 ps
# slower than this stage.
set setup_margin_eco_ps 15
apply_cell_policy setup
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin_eco_ps -skip_pin_swap \
    -skip_buffer_removal -skip_gate_cloning -skip_buffering -skip_last_gasp
apply_cell_policy repair

# =============================================================================
# Routing of the changed nets
# =============================================================================

global_route -end_incremental
if {[llength $changed_nets]} {
    detailed_route -output_drc $stage_dir/5_2_eco_drc.rpt -verbose 1
    global_connect
    extract_routed 5_2_eco_after
}

# =============================================================================
# Checks and checkpoint
# =============================================================================

set markers 0
if {[file exists $stage_dir/5_2_eco_drc.rpt]} {
    set handle [open $stage_dir/5_2_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
write_report 5_2_eco.txt [join [list \
    [timing_summary] \
    [format "slew and load misses %4d before, %d after" $electrical \
        [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]] \
    [format "rerouted nets      %6d" [llength $changed_nets]] \
    [format "router violations  %6d" $markers]] "\n"]
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 > $stage_dir/5_2_eco_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $stage_dir/5_2_eco_hold_ff.rpt
if {$markers} { error "$markers router violations after the ECO" }

write_db $stage_dir/5_2_eco.odb
