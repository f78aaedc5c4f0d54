# -----------------------------------------------------------------------------
# session.tcl : views, corners and constraints for OpenROAD stages
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $::env(LEVEL_CFG)
set stage_dir $::env(STAGE_DIR)
if {[info exists ::env(FLOW_SDC)]} { set flow_sdc $::env(FLOW_SDC) }
set_thread_count $thread_count

# =============================================================================
# Views
# =============================================================================

# Block abstracts used by this level (name, LEF, and Liberty per corner).
if {![info exists block_views]} { set block_views {} }

proc read_physical_views {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    foreach name $::macro_names { read_lef [dict get $::macro_lefs $name] }
    foreach {name views} $::block_views { read_lef [dict get $views lef] }
}

# Both corners are loaded for placement and repair. A view that goes to
# another level is written with its own corner alone (abstract.tcl).
proc read_timing_views {{corners {ss ff}}} {
    source $::platform_dir/liberty_suppressions.tcl
    # The kit's RVT FF view of XOR, XNOR and HA has one arc more than its SS
    # view. Logic is mapped to LVT, so the warning is dropped.
    suppress_message STA 1111
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libraries $corner {LVT RVT SLVT}] {
            read_liberty -corner $corner $lib
        }
        foreach name $::macro_names {
            read_liberty -corner $corner [macro_liberty $name $corner]
        }
        foreach {name views} $::block_views {
            read_liberty -corner $corner [dict get $views $corner]
        }
    }
}

proc open_checkpoint {odb {corners {ss ff}}} {
    read_physical_views
    read_timing_views $corners
    read_db $odb
}

# =============================================================================
# Constraints
# =============================================================================

# Clocks stay ideal until the tree is built. The constraints carry the
# derates (5% on cells and nets, 10% on the typical-only SRAM views).
proc read_constraints {} {
    set ::clock_tree_built 0
    read_sdc $::flow_sdc
    source $::platform_dir/setRC.tcl
}

# Settings written as {width 0.12 pitch 5.4} become -width 0.12 -pitch 5.4.
proc dict_args {settings} {
    set args {}
    dict for {key value} $settings { lappend args -$key $value }
    return $args
}

# =============================================================================
# Cell policy
# =============================================================================

# Repair and sizing use LVT, and SLVT is opened only to setup repair, under
# the share cap. Scan flops, clock gates and the tiny sizes are never
# inserted by the tools.
set kit_dont_use {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFF* */DHL* */DLL*}

# Hold repair also takes the LVT hold buffers (HB1xp67 to HB4xp67), which
# give two to three times a BUFx2's delay for 1.4 times its area.
proc apply_cell_policy {purpose} {
    set patterns $::kit_dont_use
    switch $purpose {
        repair { lappend patterns */*_ASAP7_75t_R */*_ASAP7_75t_SL }
        hold   { lappend patterns */*_ASAP7_75t_R */*_ASAP7_75t_SL }
        setup  { lappend patterns */*_ASAP7_75t_R }
    }
    set cells {}
    foreach pattern $patterns {
        foreach cell [get_lib_cells -quiet $pattern] {
            if {$purpose eq "hold" && [string match HB*_ASAP7_75t_L [get_property $cell name]]} continue
            lappend cells $cell
        }
    }
    unset_dont_use [get_lib_cells */*]
    set_dont_use $cells
}

# =============================================================================
# Reports
# =============================================================================

# Arguments that cap a signal net's wire length in repair_design, where the
# level's settings give one (max_wire_length_um).
proc wire_length_args {} {
    if {[info exists ::max_wire_length_um]} { return [list -max_wire_length $::max_wire_length_um] }
    return {}
}

proc write_report {name body} {
    set path $::stage_dir/$name
    set handle [open $path w]
    puts $handle [string trimright $body]
    close $handle
    puts [string trimright $body]
}

# Worst and total slack at each corner, setup and hold.
proc timing_summary {} {
    set lines {}
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        foreach {kind path} {setup max hold min} {
            set worst [sta::worst_slack_scene $scene $path]
            set total [sta::total_negative_slack_scene_cmd $scene $path]
            lappend lines [format "%-4s %-6s worst %9.1f ps   total %11.1f ps" \
                $name $kind [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
        }
    }
    return [join $lines "\n"]
}
