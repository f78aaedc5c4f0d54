# -----------------------------------------------------------------------------
# place.tcl : port buffers, repair, legal placement and reports
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
open_checkpoint $::env(INPUT_ODB)
read_constraints
apply_cell_policy repair

# =============================================================================
# Spare cells
# =============================================================================

# Added before the first parasitics estimate, which new cells and nets would
# leave inconsistent (EST-0104).
if {[info exists spare_groups]} {
    source $flow_dir/spares.tcl
    write_report 3_2_spares.txt [join $spare_report "\n"]
}
estimate_parasitics -placement

# =============================================================================
# Port buffers and electrical repair
# =============================================================================

buffer_ports -inputs -outputs -buffer_cell $buffer_cell

source $flow_dir/fanout_tree.tcl
set tree_master [[ord::get_db] findMaster $fanout_buffer]
if {![info exists fanout_buffer_macro]} { set fanout_buffer_macro $fanout_buffer }
set macro_tree_master [[ord::get_db] findMaster $fanout_buffer_macro]
set tree_report {}
foreach net [high_fanout_nets $fanout_limit] {
    set name [$net getName]
    set loads [llength [fanout_loads $net]]
    set master [expr {[has_macro_loads $net] ? $macro_tree_master : $tree_master}]
    lassign [build_fanout_tree $net $master $fanout_group] levels count
    lappend tree_report [format "%-48s %6d loads %2d levels %4d buffers  %s" $name $loads $levels $count [$master getName]]
}
write_report 3_2_fanout_trees.txt [join $tree_report "\n"]

repair_design {*}[wire_length_args]
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Setup repair
# =============================================================================

# SLVT is opened to setup repair only. The share is checked below against
# the cap, and the stage fails rather than pass a netlist over it.
if {$repair_setup} {
    apply_cell_policy setup
    repair_timing -setup -setup_margin $setup_margin_ps -skip_pin_swap
    apply_cell_policy repair
    detailed_placement
    estimate_parasitics -placement
}

# =============================================================================
# Timestamp distribution
# =============================================================================

# Each timestamp bit reaches one pin on the inner edge of every slice, about
# 230 um of wire, whose own RC gave 350 ps of slew at SS on one driver. Every
# bit gets a root buffer on the spine's centre row, in line with its driver
# so that the roots stay off the clock trunk, and a leaf buffer beside each
# slice pin, so that a slice pin has a net of its own and no wire runs more
# than about 100 um from its driver. Beside u_slice1 the trace buffers leave
# no room, and the legalizer puts those leaves at the macros' west edge. The
# buffers are not dont_touch: later repair only resizes or adds to them, and
# these paths keep over 700 ps of setup slack.
if {[info exists ts_tree_pins]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root_master [[ord::get_db] findMaster $ts_root_buffer]
    set leaf_master [[ord::get_db] findMaster $ts_leaf_buffer]

    # Spine centre, the middle of the slices' common outline
    set slices {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ni $macro_names} { lappend slices $inst }
    }
    set x_edges {}
    set y_edges {}
    foreach inst $slices {
        set box [$inst getBBox]
        lappend x_edges [$box xMin] [$box xMax]
        lappend y_edges [$box yMin] [$box yMax]
    }
    set centre_x [expr {([tcl::mathfunc::min {*}$x_edges] + [tcl::mathfunc::max {*}$x_edges]) / 2}]
    set centre_y [expr {([tcl::mathfunc::min {*}$y_edges] + [tcl::mathfunc::max {*}$y_edges]) / 2}]

    # Slice pins by the net that reaches them
    set pins_of_net {}
    foreach inst $slices {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match $ts_tree_pins [[$iterm getMTerm] getName]]} continue
            dict lappend pins_of_net [$net getName] $iterm
        }
    }

    set gap [expr {round($slice_halo * $dbu) + [$leaf_master getHeight]}]
    set ts_report {}
    dict for {net_name iterms} $pins_of_net {
        set base [regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} $net_name] _]
        set net [$block findNet $net_name]
        set root_x $centre_x
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set root_x [lindex [$iterm getAvgXY] 1] }
        }
        set root [odb::dbInst_create $block $root_master ts_root_$base]
        set trunk [odb::dbNet_create $block ts_root_${base}_net]
        [$root findITerm A] connect $net
        [$root findITerm Y] connect $trunk
        $root setLocation $root_x $centre_y
        $root setPlacementStatus PLACED

        foreach iterm $iterms {
            set inst [$iterm getInst]
            set name ts_leaf_[$inst getName]_$base
            set leaf [odb::dbInst_create $block $leaf_master $name]
            set stub [odb::dbNet_create $block ${name}_net]
            $iterm disconnect
            $iterm connect $stub
            [$leaf findITerm A] connect $trunk
            [$leaf findITerm Y] connect $stub

            # Level with the pin, just outside the slice's keep-out
            lassign [$iterm getAvgXY] found x y
            set box [$inst getBBox]
            if {$x - [$box xMin] < [$box xMax] - $x} {
                set x [expr {[$box xMin] - $gap - [$leaf_master getWidth]}]
            } else {
                set x [expr {[$box xMax] + $gap}]
            }
            $leaf setLocation $x [expr {$y - [$leaf_master getHeight] / 2}]
            $leaf setPlacementStatus PLACED
        }
        lappend ts_report [format "%-20s %-26s %d leaves" [string map {\\ {}} $net_name] ts_root_$base [llength $iterms]]
    }
    write_report 3_2_ts_tree.txt [join $ts_report "\n"]
    detailed_placement
    estimate_parasitics -placement
}

optimize_mirroring
check_placement -verbose

# Supply pins of the port, tree and repair buffers added in this stage.
global_connect

# =============================================================================
# Vt share and utilization
# =============================================================================

# At the top the slices are left out of both sides: the figure is the level's
# own cells and SRAMs over the core outside the slices.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

set std_cells 0
set slvt_cells 0
set cell_area 0.0
set macro_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        if {[$master getName] in $macro_names} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set block_area [expr {$block_area + $area}]
        }
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr std_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_cells }
}
set slvt_pct [expr {100.0 * $slvt_cells / $std_cells}]
set own_core [expr {$core_area - $block_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $own_core}]

write_report 3_2_area.txt [join [list \
    [format "core area          %10.1f um2" $core_area] \
    [format "hardened blocks    %10.1f um2" $block_area] \
    [format "cell area          %10.1f um2   (taps included)" $cell_area] \
    [format "SRAM area          %10.1f um2" $macro_area] \
    [format "utilization        %10.1f %%     (cells and SRAMs over the core outside the blocks)" $utilization] \
    [format "standard cells     %10d" $std_cells] \
    [format "SLVT cells         %10d      (%.1f %%, cap %d %%)" $slvt_cells $slvt_pct $slvt_cap_pct]] "\n"]

# =============================================================================
# Timing reports
# =============================================================================

write_report 3_2_timing.txt [timing_summary]
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $stage_dir/3_2_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $stage_dir/3_2_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/3_2_electrical.rpt
report_cell_usage -verbose -file $stage_dir/3_2_cells.rpt

if {$slvt_pct > $slvt_cap_pct} {
    error [format "SLVT share %.1f %% over the %d %% cap" $slvt_pct $slvt_cap_pct]
}

write_db  $stage_dir/3_place.odb
write_def $stage_dir/3_place.def
