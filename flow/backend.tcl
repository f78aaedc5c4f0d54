# -----------------------------------------------------------------------------
# backend.tcl : clock tree, repair and report procedures
# -----------------------------------------------------------------------------

# Back-end stages may run on more threads than placement.
if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }

set kit_rcx_rules $platform_dir/rcx_patterns.rules

# =============================================================================
# Constraints once the tree is built
# =============================================================================

# The SDC is read with clock_tree_built set, so that the clocks propagate and
# every port delay counts from the register nearest the mean clock arrival.
# Clock wires are estimated on M5, whose resistance is about a third of the
# platform's clock wire figure.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::flow_sdc
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    upper_layer_rc
}

# The platform gives M8 and M9 no resistance, which stops any analysis of
# the top's mesh. They take the resistance of the kit's extraction rules
# and M7's capacitance.
proc upper_layer_rc {} {
    set tech [ord::get_db_tech]
    foreach {layer resistance capacitance} {M8 8.4e-3 1.47e-1 M9 8.9e-3 1.47e-1} {
        if {[$tech findLayer $layer] ne "NULL"} {
            set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
        }
    }
}

# =============================================================================
# Macro clock pins
# =============================================================================

# Clock pins of hard macros and blocks, as {iterm net} pairs.
proc block_clock_pins {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {![get_property $pin is_clock]} continue
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            lappend found [list $iterm [[$iterm getNet] getName]]
        }
    }
    return $found
}

# Each clock by the name of the net at its source port.
proc clock_source_nets {} {
    set found {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set net [[[ord::get_db_block] findBTerm [get_name $source]] getNet]
            dict set found [$net getName] [get_name $clock]
        }
    }
    return $found
}

proc detach_pins {pairs} {
    foreach pair $pairs { [lindex $pair 0] disconnect }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Whether a clock buffer reaches its clock port through buffers alone.
proc ungated {buffer} {
    while {$buffer ne ""} {
        set master [[$buffer getMaster] getName]
        if {![string match BUF* $master]} { return 0 }
        set buffer [net_driver [[$buffer findITerm A] getNet]]
    }
    return 1
}

# The buffers that drive register clock pins of one clock directly, left
# out those behind a clock gate.
proc register_leaves {clock} {
    set leaves {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} continue
        set driver [net_driver [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
        if {$driver eq "" || [dict exists $leaves [$driver getName]]} continue
        if {[string match BUF* [[$driver getMaster] getName]]} { dict set leaves [$driver getName] $driver }
    }
    set found {}
    dict for {name driver} $leaves {
        if {[ungated $driver]} { lappend found $driver }
    }
    return $found
}

# Each macro takes a buffer of its own beside its clock pins, on the input
# net of the nearest register leaf buffer. The macro then sees about the
# arrival of the registers around it instead of a branch of its own. Its two
# clock pins load the buffer with 50 fF, so it is the strongest of the tree.
proc hang_on_register_tree {pairs clock_of_net master} {
    set block [ord::get_db_block]
    set by_inst {}
    foreach pair $pairs {
        lassign $pair iterm net
        dict lappend by_inst [[$iterm getInst] getName] $pair
    }
    set report {}
    set index 0
    dict for {name inst_pairs} $by_inst {
        set net_name [lindex $inst_pairs 0 1]
        set clock [dict get $clock_of_net $net_name]
        set leaves [register_leaves $clock]
        lassign [[lindex $inst_pairs 0 0] getAvgXY] found pin_x pin_y
        set nearest ""
        set best 0
        foreach leaf $leaves {
            lassign [$leaf getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $distance < $best} { set nearest $leaf; set best $distance }
        }
        if {$nearest eq ""} { error "no register leaf of $clock for $name" }
        set input_net [[$nearest findITerm A] getNet]

        set buffer_name macro_clock_buffer_$index
        set buffer [odb::dbInst_create $block $master $buffer_name]
        set output_net [odb::dbNet_create $block ${buffer_name}_net]
        $output_net setSigType CLOCK
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $output_net
        foreach pair $inst_pairs { [lindex $pair 0] connect $output_net }

        # Just outside the macro's keep-out, level with its clock pins.
        set macro [$block findInst $name]
        set box [$macro getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set step [expr {round(1.5 * $dbu)}]
        if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
            set x [expr {[$box xMin] - $step}]
        } else {
            set x [expr {[$box xMax] + $step}]
        }
        $buffer setLocation $x $pin_y
        $buffer setPlacementStatus PLACED
        lappend report [format "%-40s %-9s %-24s from %s" $name $clock $buffer_name [$nearest getName]]
        incr index
    }
    return $report
}

# =============================================================================
# Repair after the tree
# =============================================================================

# Setup first with SLVT open, then hold with LVT buffers and hold buffers,
# then setup again, each at every loaded corner. Hold repair keeps the setup
# margin: a hold buffer sized at FF is 2.7 times slower at SS, and two of
# them had taken a tap input path 15 ps past its budget. The second setup
# pass keeps every buffer, since removing one undoes a hold repair, and its
# Vt swaps leave a few hold misses for a last hold pass. Hold keeps a margin for the difference between a level's
# own timing and flat timing, and for the typical-only macro views.
# The global router must know of the mending cells' nets: after a global
# route, pass mend 0 and call mend_and_size inside an incremental route.
proc repair_after_tree {setup_margin hold_margin {mend 1}} {
    apply_cell_policy setup
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -repair_tns 100
    apply_cell_policy hold
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    apply_cell_policy setup
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
    apply_cell_policy hold
    repair_timing -hold -hold_margin $hold_margin
    apply_cell_policy repair
    if {$mend} { mend_and_size $setup_margin $hold_margin }
}

proc mend_and_size {setup_margin hold_margin} {
    apply_cell_policy hold
    mend_hold $hold_margin $setup_margin
    apply_cell_policy setup
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal -skip_buffering
    apply_cell_policy repair
}

# repair_timing -hold gives up on some endpoints that have setup slack to
# spare (RSZ-0064; R12's slice kept 160 tap inputs at -18 ps at FF with 80 ps
# of setup slack at SS). Each such endpoint gets a delay cell in front of its
# data pin, which is then made smaller until its setup slack keeps the
# margin on the new wires, or taken out.
proc mend_hold {hold_margin setup_margin} {
    set cells {}
    foreach name {HB4xp67 HB3xp67 HB2xp67 HB1xp67} { lappend cells [lindex [get_lib_cells */${name}_ASAP7_75t_L] 0] }
    set prefix mend_[file rootname [file tail $::env(INPUT_ODB)]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    set refused 0
    foreach round {1 2 3} {
        # Path objects die with the next timing update, so names come first.
        set names {}
        foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                          -slack_max [expr {$hold_margin - 1}]] {
            lappend names [get_full_name [get_property $path endpoint]]
        }
        set mended {}
        foreach name [lsort -unique $names] {
            set pin [get_pins -quiet $name]
            if {![llength $pin] || [get_property $pin direction] ne "input"} continue
            if {[get_property $pin slack_max] < $setup_margin + 10} continue
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
            insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin \
                -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr count
            # The tool appends a number to the names, so the cell is found
            # as the new driver of the pin.
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
            set buffer [get_full_name [get_cells -of_objects $driver]]
            # A parasitics estimate right after insert_buffer stops with
            # EST-0104 unless timing has been updated in between.
            get_property $pin slack_max
            lappend mended $name $buffer
        }
        if {![llength $mended]} break
        estimate_parasitics -placement

        set removed {}
        foreach {name buffer} $mended {
            set pin [get_pins $name]
            set kept 0
            foreach cell $cells {
                replace_cell [get_cells $buffer] $cell
                if {[get_property $pin slack_max] >= $setup_margin} { set kept 1; break }
            }
            if {!$kept} { lappend removed $buffer }
        }
        # remove_buffers stops with EST-0104 here, so the cell is taken out
        # through the database.
        foreach buffer $removed {
            set inst [sta::sta_to_db_inst [get_cells $buffer]]
            set input_net NULL
            set output_net NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
                if {[$iterm isOutputSignal]} { set output_net [$iterm getNet] }
            }
            set loads {}
            foreach iterm [$output_net getITerms] {
                if {[$iterm getInst] ne $inst} { lappend loads $iterm }
            }
            odb::dbInst_destroy $inst
            foreach iterm $loads { $iterm connect $input_net }
            odb::dbNet_destroy $output_net
        }
        incr count -[llength $removed]
        incr refused [llength $removed]
        estimate_parasitics -placement
    }
    puts "mend_hold: $count delay cells, $refused taken out for want of setup slack"
}

# =============================================================================
# Reports
# =============================================================================

# Insertion delay and skew of each clock at each corner. The mean is taken
# over the register clock pins as the port budgets count it, and the least
# and most arrivals come from the timer's latency report.
proc clock_tree_report {} {
    set lines {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach scene [sta::scenes] {
            set mean [mean_clock_arrival $name $scene]
            sta::with_output_to_variable text \
                [list report_clock_latency -clocks $name -scenes $scene -digits 1]
            if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\n} $text -> least most]} {
                error "no latency of $name at $scene"
            }
            lappend lines [format "%-9s %-3s  mean %6.1f   least %6.1f   most %6.1f   skew %6.1f ps" \
                $name $scene $mean $least $most [expr {$most - $least}]]
        }
    }
    return [join $lines "\n"]
}

# Worst slew over every pin of the clock networks (buffers, gates, macro and
# register clock pins), with the number of pins over the limit.
proc clock_slew_report {limit_ps} {
    set worst 0.0
    set worst_pin ""
    set over 0
    set pins [get_pins -hierarchical -filter "is_clock==1"]
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
        if {$slew > $limit_ps} { incr over }
    }
    return [list $worst $worst_pin $over [llength $pins]]
}

# Standard cell, tap and macro area over the core.
proc area_report {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    set cell_area 0.0
    set fill_area 0.0
    set macro_area 0.0
    set block_area 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            if {[$master getName] in $::macro_names} {
                set macro_area [expr {$macro_area + $area}]
            } else {
                set block_area [expr {$block_area + $area}]
            }
        } elseif {[$master isFiller]} {
            set fill_area [expr {$fill_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            if {[$master getType] ne "CORE_WELLTAP"} {
                incr cells
                if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
            }
        }
    }
    set own_core [expr {$core_area - $block_area}]
    return [join [list \
        [format "core area          %10.1f um2" $core_area] \
        [format "hardened blocks    %10.1f um2" $block_area] \
        [format "cell area          %10.1f um2   (taps included, fill left out)" $cell_area] \
        [format "SRAM area          %10.1f um2" $macro_area] \
        [format "fill area          %10.1f um2" $fill_area] \
        [format "utilization        %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $own_core}]] \
        [format "standard cells     %10d" $cells] \
        [format "SLVT cells         %10d      (%.1f %%)" $slvt [expr {100.0 * $slvt / max(1, $cells)}]]] "\n"]
}
