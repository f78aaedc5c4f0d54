# -----------------------------------------------------------------------------
# eco.tcl : routed timing and the threshold-voltage swaps that repair it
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
# Setup by threshold voltage
# =============================================================================

# A swap to the SLVT layout of the same cell keeps every pin in place. Made
# by the resizer in a session with global routing, it drops the detailed
# wires of the cell's nets (70 nets for 36 such swaps on the first routed
# slice). The swaps are therefore found here, with the hold buffers' own
# SLVT layouts opened, and written to 5_2_eco_swaps.txt; eco_apply.tcl then
# makes them on the routed database by swapping the masters alone, which
# keeps every wire. The margin covers sign-off's own extraction, which read
# a tap input path of the first routed slice 6 ps slower than this stage.
proc masters {} {
    set found {}
    foreach inst [$::block getInsts] { dict set found [$inst getName] [[$inst getMaster] getName] }
    return $found
}

proc cell_base {master} { return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}] }

set setup_margin_eco_ps 15
set masters_before [masters]

# Paths that the level keeps slack on for a planned change (the slice's
# late change: 100 ps into the histogram SRAMs, in flow/LEVEL_eco.cfg.tcl)
# are repaired to that slack too. The extra slack is asked for by a setup uncertainty on the capturing
# clock pins, which in OpenSTA takes the place of the clock's own 35 ps.
set eco_cfg [file join $flow_dir ${design_top}_eco.cfg.tcl]
if {[file exists $eco_cfg]} { source $eco_cfg }
if {[info exists eco_kept_slack]} {
    foreach {pattern slack_ps} $eco_kept_slack {
        set pins [get_pins -quiet $pattern]
        if {![llength $pins]} { error "ECO: no pin matches $pattern" }
        set_clock_uncertainty -setup [expr {35 + $slack_ps}] $pins
    }
}
set_routing_layers -signal [join $route_layers_signal -] -clock [join $route_layers_clock -]
global_route
apply_cell_policy setup
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_SL]
repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $setup_margin_eco_ps \
    -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -skip_buffering -skip_last_gasp
apply_cell_policy repair

set swaps {}
set moved {}
dict for {name master} [masters] {
    set before [dict get $masters_before $name]
    if {$master eq $before} continue
    lappend swaps [list $name $before $master]
    if {[cell_base $master] ne [cell_base $before]} { lappend moved $name }
}
set handle [open $stage_dir/5_2_eco_swaps.txt w]
foreach swap $swaps { puts $handle [join $swap "  "] }
close $handle

# Buffers for routed slew, load or hold misses need new wires, so they are
# counted here and left to the next placement and routing.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set hold_worst [worst_slack -min]

# =============================================================================
# Reports and checkpoint
# =============================================================================

write_report 5_2_eco.txt [join [list \
    "timing with the swaps, before they are applied by eco_apply.tcl:" \
    [timing_summary] \
    [format "swaps              %6d   (%d to another cell)" [llength $swaps] [llength $moved]] \
    [format "slew and load misses %4d" $electrical] \
    [format "hold worst         %8.1f ps" $hold_worst]] "\n"]
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 > $stage_dir/5_2_eco_setup_ss.rpt
