# -----------------------------------------------------------------------------
# late_eco.tcl : late change as an ECO on the routed slice
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
source $flow_dir/backend.tcl
if {[info exists ::env(ECO_THREADS)]} { set_thread_count $::env(ECO_THREADS) }
set start_time [clock seconds]
file mkdir $stage_dir

open_checkpoint $::env(FROZEN_ODB)
read_tree_constraints
foreach corner {ss ff} { read_spef -corner $corner $::env(FROZEN_SPEF) }
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set timing_before [timing_summary]

# The frozen slice's cells and nets by name, for the repair on the global
# route below.
set present_insts {}
foreach inst [$block getInsts] { dict set present_insts [$inst getName] 1 }
set present_nets {}
foreach net [$block getNets] { dict set present_nets [$net getName] 1 }

proc elapsed {} { return [format "%.1f min" [expr {([clock seconds] - $::start_time) / 60.0}]] }

# =============================================================================
# SATURATED flip-flops
# =============================================================================

# The change takes the four reserved STATUS flip-flops as they are, in their
# scan chain and on the core clock tree. Without them it would need new
# flip-flops, which this ECO does not provide for.
foreach bit {12 13 14 15} {
    set name "u_csr.status_bits\\\[$bit\\\]_reg"
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ECO: flip-flop u_csr.status_bits\[$bit\]_reg is missing" }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        error "ECO: u_csr.status_bits\[$bit\]_reg is [[$inst getMaster] getName], not a scan flip-flop"
    }
    set clocks [get_property [get_pins -of_objects [get_cells $name] -filter "name==CLK"] clocks]
    if {[lsearch -exact [get_name $clocks] $core_clock] < 0} {
        error "ECO: u_csr.status_bits\[$bit\]_reg is not clocked by $core_clock"
    }
}

# =============================================================================
# Changed cones
# =============================================================================

# The scan outputs are driven by the chains stitched after placement, which
# the resynthesized netlist does not have.
set stitched_ports {scan_out*}

# Connectivity of the database for the cone compare. Fill and taps carry no
# signal and are left out.
set dump_path $stage_dir/eco_frozen_netlist.txt
set handle [open $dump_path w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    lassign [$inst getLocation] x y
    puts $handle "I\t[$inst getName]\t[$master getName]\t$x\t$y"
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
        puts $handle "T\t[$inst getName]\t[[$iterm getMTerm] getName]\t$direction\t$net_name"
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
    puts $handle "B\t[$bterm getName]\t$direction\t[$net getName]"
}
close $handle

# The patched netlist is read by Yosys with the kit's cells as black boxes,
# which gives every pin its direction.
set yosys_script $stage_dir/eco_patched.ys
set handle [open $yosys_script w]
foreach lib [corner_libraries ss {LVT RVT SLVT}] { puts $handle "read_liberty -lib $lib" }
foreach name $macro_names { puts $handle "read_liberty -lib [dict get $macro_libs $name]" }
puts $handle "read_verilog $::env(LATE_NETLIST)"
puts $handle "hierarchy -top $design_top"
puts $handle "write_json $stage_dir/eco_patched.json"
close $handle
exec yosys -q -s $yosys_script > $stage_dir/eco_patched_yosys.log 2>@1

set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set cones_script [file join $flow_dir .. scripts late_eco_cones.py]
if {[catch {exec $python $cones_script $dump_path $stage_dir/eco_patched.json \
                $stage_dir/eco_patch.txt $stage_dir/eco_cones.txt $stitched_ports 2>@1} message]} {
    error "ECO: cone compare failed: $message"
}
puts "cone compare done at [elapsed]"

# =============================================================================
# Netlist edits
# =============================================================================

set_routing_layers -signal [join $route_layers_signal -] -clock [join $route_layers_clock -]
set_global_routing_layer_adjustment [join $route_layers_signal -] $route_adjustment
global_route -start_incremental

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "ECO: no net $name" }
    return $net
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no pin $pin" }
    return $iterm
}

set handle [open $stage_dir/eco_patch.txt]
set patch [split [string trim [read $handle]] "\n"]
close $handle

# =============================================================================
# New inputs on fanout trees' leaves
# =============================================================================

# The cone compare connects a new input to the root net of the signal that
# it reads. Where that root drives present fanout buffers (fanout_*), the
# root's driver is a small cell or a flip-flop that may not be resized, and
# routed again for one more pin, such a net read up to 367.7 ps of slew in
# L11 (u_hist_rdlat.slot_half_reg/QN: 116.8 ps in the frozen slice, 349.4 ps
# routed in L11, 329.4 ps on the global route of trial P9). Such a new input
# therefore reads the output of the root's fanout buffer nearest to the
# present cells that its cell reads on its other inputs (or nearest to the
# root's driver), which carries the same value; the root net keeps its
# frozen pins, and equivalence proves the change.
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc fanout_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match fanout_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
        lappend leaves [list $inst [[$out getNet] getName]]
    }
    return $leaves
}
set leaf_moved 0
set patched {}
foreach line $patch {
    set fields [split $line "\t"]
    if {[lindex $fields 0] ni {C S}} { lappend patched $line; continue }
    set pins [lrange $fields 3 end]
    set master [$db findMaster [lindex $fields 2]]
    if {$master eq "NULL"} { error "ECO: no master [lindex $fields 2]" }
    set inputs {}
    foreach {pin net_name} $pins {
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL"} { error "ECO: [lindex $fields 2] has no pin $pin" }
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { dict set inputs $pin 1 }
    }
    # Where the other inputs' present drivers lie.
    set sum_x 0.0; set sum_y 0.0; set count 0
    foreach {pin net_name} $pins {
        if {![dict exists $inputs $pin]} continue
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver eq "" || [$driver getPlacementStatus] in {NONE UNPLACED}} continue
        lassign [inst_centre $driver] x y
        set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}]; incr count
    }
    set out_fields [lrange $fields 0 2]
    foreach {pin net_name} $pins {
        set net [$block findNet $net_name]
        set leaves [expr {$net eq "NULL" || ![dict exists $inputs $pin] ? {} : [fanout_leaves $net]}]
        if {[llength $leaves]} {
            if {$count} {
                set target [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            } elseif {[net_driver $net] ne ""} {
                set target [inst_centre [net_driver $net]]
            } else {
                set target [inst_centre [lindex $leaves 0 0]]
            }
            lassign $target tx ty
            set best ""; set best_distance 0
            foreach leaf $leaves {
                lassign [inst_centre [lindex $leaf 0]] x y
                set distance [expr {abs($x - $tx) + abs($y - $ty)}]
                if {$best eq "" || $distance < $best_distance} { set best [lindex $leaf 1]; set best_distance $distance }
            }
            set net_name $best
            incr leaf_moved
        }
        lappend out_fields $pin $net_name
    }
    lappend patched [join $out_fields "\t"]
}
set patch $patched
puts "new inputs moved from fanout roots to their leaves: $leaf_moved"

# The inputs of new cells and taken spares on present nets, by net.
set new_loads {}
proc note_new_load {iterm net_name} {
    if {[string match eco_net_* $net_name] || ![$iterm isInputSignal]} return
    dict lappend ::new_loads $net_name [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

set touched   {}
set new_cells {}
set spares    {}
set freed     {}
foreach line $patch {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        N {
            set name [lindex $fields 1]
            if {[$block findNet $name] ne "NULL"} { error "ECO: net $name exists" }
            odb::dbNet_create $block $name
        }
        C {
            lassign $fields tag name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "ECO: no master $master_name" }
            if {[$block findInst $name] ne "NULL"} { error "ECO: instance $name exists" }
            set inst [odb::dbInst_create $block $master $name]
            foreach {pin net_name} [lrange $fields 3 end] {
                set net [find_net $net_name]
                set iterm [find_iterm $inst $pin]
                $iterm connect $net
                dict set touched $net_name 1
                note_new_load $iterm $net_name
            }
            lappend new_cells $inst
        }
        S {
            # A taken spare leaves its tie net, keeps its place and master,
            # and becomes ordinary logic that repair may size again.
            lassign $fields tag name master_name
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "ECO: no spare $name" }
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
                lappend freed [[$iterm getNet] getName]
                $iterm disconnect
            }
            foreach {pin net_name} [lrange $fields 3 end] {
                set iterm [find_iterm $inst $pin]
                $iterm connect [find_net $net_name]
                dict set touched $net_name 1
                note_new_load $iterm $net_name
            }
            lappend spares $inst
        }
        R {
            lassign $fields tag inst_name pin old_name net_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { error "ECO: no instance $inst_name" }
            set iterm [find_iterm $inst $pin]
            if {[[$iterm getNet] getName] ne $old_name} { error "ECO: $inst_name/$pin is not on $old_name" }
            $iterm disconnect
            $iterm connect [find_net $net_name]
            lappend freed $old_name
            dict set touched $old_name 1
            dict set touched $net_name 1
        }
        default { error "ECO: unknown patch line: $line" }
    }
}

# =============================================================================
# Cells left without loads
# =============================================================================

# Cells whose outputs lost every load are taken out, back through their
# cones, and so is each tie whose spares were all taken. Flip-flops, clock
# gates, macros and the untaken spares stay.
proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} { return 0 }
    if {[regexp {^spare_\w+_\d+$} [$inst getName]]} { return 0 }
    if {[string match ICG* [$master getName]]} { return 0 }
    return 1
}

proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# Nets left without pins are destroyed once the global router has taken
# the edits, which it tracks by net.
set removed {}
set removed_names {}
set empty_nets {}
set worklist [lsort -unique $freed]
while {[llength $worklist]} {
    set worklist [lassign $worklist net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [net_loads $net]} continue
    set driver [net_driver $net]
    if {$driver ne "" && [removable $driver]} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend worklist [[$iterm getNet] getName]
                dict set touched [[$iterm getNet] getName] 1
            }
        }
        lappend removed "[$driver getName] [[$driver getMaster] getName]"
        lappend removed_names [$driver getName]
        $driver setDoNotTouch 0
        odb::dbInst_destroy $driver
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $net_name
        lappend empty_nets $net_name
    }
}
puts "netlist edits done at [elapsed]: [llength $new_cells] new cells, [llength $spares] spares, [llength $removed] removed"

# =============================================================================
# Placement of the new cells
# =============================================================================

# Each new cell starts at the mean of the cells that it connects to, new
# cells counted at their own start, so a chain of new cells settles between
# its ends.
proc connected_places {inst places} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            set name [$neighbour getName]
            if {[dict exists $places $name]} {
                lassign [dict get $places $name] x y
            } elseif {[$neighbour getPlacementStatus] in {NONE UNPLACED}} {
                continue
            } else {
                set box [$neighbour getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {!$count} { return {} }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set places {}
foreach round {1 2 3 4 5 6} {
    foreach inst $new_cells {
        set place [connected_places $inst $places]
        if {[llength $place]} { dict set places [$inst getName] $place }
    }
}

# =============================================================================
# New loads behind new buffers
# =============================================================================

# The cone compare connects each new input to the present net of the signal
# that it reads, which in the frozen slice is the root of that signal's
# buffer tree. In L9 a register output that drove four fanout buffers took
# 39 new inputs, and its QN reached 593 ps of slew and missed setup by
# 250 ps at SS: the present driver may not be resized or buffered, and the
# new inputs had no buffer of their own. A present net that takes three new
# inputs or more, or a new input that starts more than
# $split_distance_um um from the net's driver, therefore drives one new
# buffer, and its new inputs move to the buffer's output, a new net that
# repair then buffers and sizes like the other new nets. The buffer starts
# at the driver's output pin: placed at the mean of its loads (L11), it
# drew the present net out across the bank's word, and trial P8 left 26
# pins over the slew limit on present nets, among them the split buffers'
# own inputs (up to 383.7 ps on the global route). The present driver sees
# one input more than in the frozen slice, a few sites away, and the
# present loads keep their net.
set split_min_loads   3
set split_distance_um 10
set split_buffer    BUFx4_ASAP7_75t_L
set split_master [$db findMaster $split_buffer]
if {$split_master eq "NULL"} { error "ECO: no master $split_buffer" }
set split_count 0
set split_loads 0
set split_far   0

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} { return [list $x $y] }
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    return {}
}

proc cell_place {inst places} {
    if {[dict exists $places [$inst getName]]} { return [dict get $places [$inst getName]] }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

dict for {net_name loads} $new_loads {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "ECO: no net $net_name" }
    set iterms {}
    foreach load [lsort -unique $loads] {
        lassign $load inst_name pin
        set inst [$block findInst $inst_name]
        # A taken spare that the edits removed again has no load here.
        if {$inst eq "NULL"} continue
        set iterm [find_iterm $inst $pin]
        if {[$iterm getNet] ne $net} continue
        lappend iterms $iterm
    }
    if {![llength $iterms]} continue
    set origin [driver_place $net]
    set far 0
    if {[llength $origin]} {
        lassign $origin x0 y0
        foreach iterm $iterms {
            lassign [cell_place [$iterm getInst] $places] x y
            if {abs($x - $x0) + abs($y - $y0) > $split_distance_um * $dbu} { set far 1; break }
        }
    }
    if {[llength $iterms] < $split_min_loads && !$far} continue
    if {![llength $origin]} { error "ECO: present net $net_name has no driver to place a split buffer at" }
    set buffer_name "eco_cell_split_$split_count"
    set out_name    "eco_net_split_$split_count"
    if {[$block findInst $buffer_name] ne "NULL"} { error "ECO: instance $buffer_name exists" }
    set out_net [odb::dbNet_create $block $out_name]
    set buffer [odb::dbInst_create $block $split_master $buffer_name]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $out_net
    }
    [find_iterm $buffer A] connect $net
    [find_iterm $buffer Y] connect $out_net
    dict set touched $out_name 1
    dict set places $buffer_name $origin
    lappend new_cells $buffer
    incr split_count
    incr split_loads [llength $iterms]
    if {[llength $iterms] < $split_min_loads} { incr split_far }
}
puts "new loads behind new buffers at [elapsed]: $split_loads inputs of $split_count present nets, $split_far of them for distance alone"

# The new cells settle again between their ends, with each split buffer held
# at its driver: the first starts above counted every present load of a
# split net.
foreach round {1 2 3 4 5 6} {
    foreach inst $new_cells {
        if {[string match eco_cell_split_* [$inst getName]]} continue
        set place [connected_places $inst $places]
        if {[llength $place]} { dict set places [$inst getName] $place }
    }
}

# Fill is taken out in a window around each start, which is widened where
# the legalizer finds no room. Windows are sorted by row, so that each fill
# cell is compared with the windows of its own row alone.
proc clear_fill {places margin} {
    set row_height [[lindex [$::block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set windows {}
    dict for {name place} $places {
        lassign $place x y
        set x0 [expr {$x - $margin}]
        set x1 [expr {$x + $margin}]
        set y0 [expr {$y - $margin / 4}]
        set y1 [expr {$y + $margin / 4}]
        for {set row [expr {int($y0 / $row_height)}]} {$row <= int($y1 / $row_height)} {incr row} {
            dict lappend windows $row [list $x0 $y0 $x1 $y1]
        }
    }
    set removed 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set box [$inst getBBox]
        set row [expr {int(([$box yMin] + [$box yMax]) / 2 / $row_height)}]
        if {![dict exists $windows $row]} continue
        foreach window [dict get $windows $row] {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    return $removed
}

set is_new {}
foreach inst $new_cells { dict set is_new $inst 1 }
# The locked cells are kept by name: the fill cells among them that
# clear_fill destroys below must not be touched again. Setting the status
# of a destroyed instance through its old handle wrote into a freed slot of
# the instance table, and the fill's new instances then took that slot
# twice, so that filler_placement looped in the table's name lookup (L7,
# where the stage stalled for 43 minutes after its route).
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    dict set locked [$inst getName] 1
}

# Each new cell starts beside the cells that it connects to, so the new
# cells of the banks gather at the SRAMs' data pins under the north macros.
# There L5's route stalled at about 1,000 markers after nine passes, 292 of
# them in one 5 um square at (60, 105) um. Each new cell keeps two sites
# free on either side while it is legalized and sized, which spreads them
# and leaves their pins room; the padding is taken off before the fill.
set new_cell_objects [get_cells eco_cell_*]
set_placement_padding -instances $new_cell_objects -left 2 -right 2

set fill_removed 0
set placed 0
foreach margin_um {1 2 4 8} {
    set margin [expr {round($margin_um * $dbu)}]
    incr fill_removed [clear_fill $places $margin]
    foreach inst $new_cells {
        lassign [dict get $places [$inst getName]] x y
        set master [$inst getMaster]
        $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
        $inst setPlacementStatus PLACED
    }
    if {![catch {detailed_placement -max_displacement [list [expr {4 * $margin_um}] [expr {$margin_um}]]} message]} {
        set placed 1
        break
    }
    puts "legalization with $margin_um um of cleared fill failed: $message"
}

if {!$placed} { error "ECO: the new cells found no legal place" }

# =============================================================================
# Sizing of the new cells
# =============================================================================

# The new cells come from synthesis at the smallest sizes, and those of the
# banks sit in the one-cycle increment loop. Repair may size the new cells
# and buffer the new nets and nothing else: every present cell and net is
# dont_touch for it, so no present cell changes, and the resized and added
# cells are legalized again with the present cells still locked. The new
# nets are first repaired for slew, load and fanout, then for setup with
# the flow's constraints, whose 135 ps uncertainty on the banks' clocks
# leaves the late-change check's reserve; the margin below covers the gap
# between the placement estimate and the routed wires, which L9 read as
# 170 ps on the paths that its unbuffered new loads slowed.
set marked_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend marked_cells $inst
}
set marked_nets {}
foreach net [$block getNets] {
    if {[string match eco_net_* [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend marked_nets $net
}
set eco_setup_margin_ps 30
set instances_before [llength [$block getInsts]]
estimate_parasitics -placement
apply_cell_policy setup
repair_design -slew_margin 20 -cap_margin 20 {*}[wire_length_args]
repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_last_gasp
apply_cell_policy repair
set repair_added [expr {[llength [$block getInsts]] - $instances_before}]
puts "ECO repair: $repair_added cells added, [timing_summary]" 
foreach inst $marked_cells { $inst setDoNotTouch 0 }
foreach net $marked_nets { $net setDoNotTouch 0 }
detailed_placement -max_displacement {8 2}

# Every present cell is released again, so that later repair may move it.
foreach name [dict keys $locked] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

set displacement {}
foreach inst $new_cells {
    lassign [dict get $places [$inst getName]] x y
    set box [$inst getBBox]
    lappend displacement [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
}
puts "placement done at [elapsed]: $fill_removed fill cells removed"

# =============================================================================
# Routing
# =============================================================================

# The nets whose pins changed lose their wires and are routed again from
# new guides.
set rerouted {}
# Nets on the pins of an earlier run's DRT-1231 stop lose their wires too
# (see the route below).
set access_file $stage_dir/eco_access_nets.txt
set access_nets {}
if {[file exists $access_file]} {
    set handle [open $access_file]
    set access_nets [split [string trim [read $handle]] "\n"]
    close $handle
}
# So do the nets on the pins listed in flow/late_eco_access_pins.txt, where
# this ECO's route stopped so on the same frozen database before (L7): the
# stage then needs no first run to find them. A pin that the database does
# not have is reported and skipped.
set handle [open [file join $flow_dir late_eco_access_pins.txt]]
foreach line [split [read $handle] "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string index $pin 0] eq "#"} continue
    if {![regexp {^(.*)/([^/]+)$} $pin match inst_name pin_name]} { error "ECO: bad access pin line: $line" }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
        puts "ECO: listed access pin $pin is not in the database"
        continue
    }
    lappend access_nets [[[$inst findITerm $pin_name] getNet] getName]
}
close $handle
set access_nets [lsort -unique $access_nets]
if {[llength $access_nets]} {
    foreach name $access_nets { dict set touched $name 1 }
    puts "ECO: [llength $access_nets] nets of an earlier run's DRT-1231 pins lose their wires too"
}
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $net_name
}
global_route -end_incremental -congestion_report_file $stage_dir/eco_congestion.rpt
foreach net_name [lsort -unique $empty_nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
# =============================================================================
# Repair on the global route
# =============================================================================

# The placement estimate read L11's new cells 305 ps faster than their routed
# wires (+9.7 ps against -295.2 ps under the flow's constraints), while the
# global route of the same database read -247.0 ps: the loop's new nets are
# many-pin nets across a 64-bit word, whose routes run three to five times
# their half-perimeter, and the placement estimate does not see that. Trial
# P6 sized L11's new cells on its global route and read -9.9 ps there. So
# the new cells are sized again here on the global route's parasitics, with
# every present cell locked and dont_touch as before, and the new nets are
# repaired for slew and load; the sized and added cells are legalized and
# their nets routed again, twice.
set eco_route_margin_ps 30
set gr_masters {}
foreach inst [$block getInsts] { dict set gr_masters [$inst getName] [[$inst getMaster] getName] }
set gr_instances_before [llength [$block getInsts]]
estimate_parasitics -global_routing
set timing_global [timing_summary]
puts "ECO on the global route, before repair: $timing_global"
set gr_locked {}
foreach name [dict keys $locked] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend gr_locked $name
}
# Cells and nets that the first repair added are new ones too. Fill is not
# marked, since it is taken out below where a new cell goes.
set marked_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $present_insts [$inst getName]] || [$inst isDoNotTouch]} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    $inst setDoNotTouch 1
    lappend marked_cells $inst
}
set marked_nets {}
foreach net [$block getNets] {
    if {![dict exists $present_nets [$net getName]] || [$net isDoNotTouch]} continue
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch 1
    lappend marked_nets $net
}
foreach pass {1 2} {
    global_route -start_incremental
    apply_cell_policy setup
    repair_timing -setup -setup_margin $eco_route_margin_ps -skip_buffering -skip_pin_swap \
        -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
    # repair_design buffers a new net in front of its loads, and refuses a
    # dont_touch load (RSZ-3006, trial P6): the present cells are released
    # for it, while every present net stays dont_touch, so that it repairs
    # the new nets alone. The masters of the present cells are compared
    # below.
    # The flow's wire length cap is left out here: on P8 it put 22 buffers
    # on 17 new nets that met their slew, out in rows that the fill still
    # filled. Fill is taken out around each cell that this round adds.
    foreach inst $marked_cells { $inst setDoNotTouch 0 }
    repair_design -slew_margin 20 -cap_margin 20
    foreach inst $marked_cells { $inst setDoNotTouch 1 }
    apply_cell_policy repair
    set added_places {}
    foreach inst [$block getInsts] {
        if {[dict exists $gr_masters [$inst getName]]} continue
        set box [$inst getBBox]
        dict set added_places [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                                                    [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    # Fill is cleared in wider windows where the legalizer finds no room,
    # as for the first placement (a trial's repair put 6 buffers where 2 um
    # of cleared fill left 3 of them no place).
    set legal 0
    foreach margin_um {2 4 8} {
        if {[dict size $added_places]} { incr fill_removed [clear_fill $added_places [expr {round($margin_um * $dbu)}]] }
        if {![catch {detailed_placement -max_displacement [list [expr {4 * $margin_um}] $margin_um]} message]} {
            set legal 1
            break
        }
        puts "legalization on the global route with $margin_um um of cleared fill failed: $message"
    }
    if {!$legal} { error "ECO: the cells that repair added on the global route found no legal place" }
    global_route -end_incremental -congestion_report_file $stage_dir/eco_congestion_repair_$pass.rpt
    estimate_parasitics -global_routing
    puts "ECO on the global route, repair pass $pass at [elapsed]: [timing_summary]"
}
set timing_global_repaired [timing_summary]
foreach inst $marked_cells { $inst setDoNotTouch 0 }
foreach net $marked_nets { $net setDoNotTouch 0 }
foreach name $gr_locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}

set gr_resized 0
set gr_added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $gr_masters $name]} { incr gr_added; continue }
    if {[dict get $gr_masters $name] eq [[$inst getMaster] getName]} continue
    if {[dict exists $present_insts $name]} {
        error "ECO: repair on the global route changed the present cell $name ([dict get $gr_masters $name] to [[$inst getMaster] getName])"
    }
    incr gr_resized
}
check_placement -verbose
puts "repair on the global route done at [elapsed]: $gr_resized new cells resized, $gr_added cells added"

# =============================================================================
# Present drivers sized up in place
# =============================================================================

# A present net that the edits gave or took a pin is routed again, and in
# this region the global route takes some such nets around the new cells'
# wires (trial P9: _12829_, 24.6 um tall, was routed from its AO21x1 driver
# at 396 ps of slew, against 99.8 ps in the frozen slice). Repair may not
# touch the present nets, so the driver of each such net whose pins read
# more than $present_slew_ps ps on the global route takes the next larger
# drive of its function and threshold voltage, at its own origin, where the
# sites on its right hold only fill; the [frozen] placement check counts it
# as resized, not moved. Flip-flops, clock gates and macros stay, and a net
# that no size mends is reported.
set present_slew_ps 290
proc next_sizes {master_name} {
    if {![regexp {^(.+)x(\d+)(p\d+)?_ASAP7_75t_(\w+)$} $master_name match base drive fraction flavour]} { return {} }
    set own [expr {$drive + ($fraction eq "" ? 0 : [string range $fraction 1 end] / 10.0)}]
    set sizes {}
    foreach lib [$::db getLibs] {
        foreach master [$lib getMasters] {
            if {![regexp {^(.+)x(\d+)(p\d+)?_ASAP7_75t_(\w+)$} [$master getName] match b d f v]} continue
            if {$b ne $base || $v ne $flavour} continue
            set size [expr {$d + ($f eq "" ? 0 : [string range $f 1 end] / 10.0)}]
            if {$size > $own} { lappend sizes [list $size $master] }
        }
    }
    return [lmap entry [lsort -real -index 0 $sizes] { lindex $entry 1 }]
}
proc fits_in_place {inst master} {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [expr {$x0 + [$master getWidth]}]
    set fill {}
    foreach other [$::block getInsts] {
        if {$other eq $inst} continue
        set b [$other getBBox]
        if {[$b xMax] <= $x0 || [$b xMin] >= $x1 || [$b yMax] <= [$box yMin] || [$b yMin] >= [$box yMax]} continue
        if {[[$other getMaster] getType] ne "CORE_SPACER"} { return {} }
        lappend fill $other
    }
    if {$x1 > [[$::block getCoreArea] xMax]} { return {} }
    return [list ok $fill]
}
set sized_present {}
set slow_present {}
foreach net_name [lsort [dict keys $touched]] {
    if {![dict exists $present_nets $net_name]} continue
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {![llength $pin]} continue
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    if {$worst <= $present_slew_ps} continue
    set driver [net_driver $net]
    set done 0
    if {$driver ne "" && ![[$driver getMaster] isBlock] && ![[$driver getMaster] isSequential] \
            && ![string match ICG* [[$driver getMaster] getName]]} {
        set from [[$driver getMaster] getName]
        foreach master [next_sizes $from] {
            set fit [fits_in_place $driver $master]
            if {![llength $fit]} continue
            foreach fill_cell [lindex $fit 1] { odb::dbInst_destroy $fill_cell; incr fill_removed }
            set status [$driver getPlacementStatus]
            $driver setPlacementStatus PLACED
            if {![$driver swapMaster $master]} { error "ECO: [$driver getName] does not take [$master getName]" }
            $driver setPlacementStatus $status
            lappend sized_present [format "%s %s to %s (%s, %.1f ps)" [$driver getName] $from [$master getName] $net_name $worst]
            set done 1
            break
        }
    }
    if {!$done} { lappend slow_present [format "%s (%s, %.1f ps)" $net_name [expr {$driver eq "" ? "no driver" : [[$driver getMaster] getName]}] $worst] }
}
# The legalizer keeps the cells that it read at its last call, and the fill
# placed after the route went into the sites that a sized driver now covers
# (L12: _29679_ and _29929_ overlapped two ECO_FILLER cells, and the stage
# stopped on DPL-0033 after a clean route of 165 minutes). A legalization
# that may move nothing, with the present cells locked, makes it read the
# sized cells again; the check below stops the stage here, before the route.
if {[llength $sized_present]} {
    set size_locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $present_insts [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend size_locked $inst
    }
    detailed_placement -max_displacement {0 0}
    foreach inst $size_locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    estimate_parasitics -global_routing
}
set timing_global_sized [timing_summary]
puts "present drivers sized up in place at [elapsed]: [llength $sized_present], [llength $slow_present] slow present nets left"
foreach entry $sized_present { puts "  sized: $entry" }
foreach entry $slow_present { puts "  left: $entry" }
puts "ECO on the global route, after sizing present drivers: $timing_global_sized"

write_db $stage_dir/eco_placed.odb
puts "global route done at [elapsed]"

set route_args [list \
    -output_drc           $stage_dir/eco_route_drc.rpt \
    -output_maze          $stage_dir/eco_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1]

# Every net is routed by the plain router over the whole slice, as in the
# frozen flow. A route of the new nets alone, with the others held as
# special wires (flow/held_route.tcl), left spacing violations against the
# held wires that the router does not judge (R16), and a plain route after
# it took as long as one without it (trial C1). A pin without an access
# point (DRT-1231) can sit on a net that was not touched: those nets lose
# their wires in the stage's next run. The error carries only its code, so
# the pins are read from the stage's log, where the Makefile writes it.
proc access_point_pins {} {
    set log [file join $::stage_dir logs 6_final.log]
    if {![file readable $log]} { return {} }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

# A route that stopped so leaves its partial wires in the database, and a
# second detailed_route in the same session kept them as markers that it
# never cleared (the slice R20's ECO round at 4d29f3c and a6112ba). The
# stage lists the pins' nets and stops, and late_eco.mk runs it again from
# its input.
if {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    set listed {}
    foreach pin [access_point_pins] {
        if {![regexp {^(.*)/([^/]+)$} $pin match inst_name pin_name]} continue
        # The log escapes the brackets of flattened names, as the database
        # keeps them; a name without them is tried too.
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL" || [$net getName] in $access_nets} continue
        lappend listed [$net getName]
    }
    if {![llength $listed]} { error "$message: no new net to free on the log's pins" }
    set handle [open $access_file a]
    foreach name [lsort -unique $listed] { puts $handle $name }
    close $handle
    error "DRT-1231: [llength [lsort -unique $listed]] nets listed in $access_file; the stage runs again"
}
puts "detailed route done at [elapsed]"
# The routed database is kept, so that a stop in the steps after the route
# can be looked into, and its route used again by hand, without a new route.
write_db $stage_dir/eco_routed.odb

set markers 0
if {[file exists $stage_dir/eco_route_drc.rpt]} {
    set handle [open $stage_dir/eco_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
}
if {[llength $open_nets]} { error "ECO: [llength $open_nets] nets have no wires: [lrange $open_nets 0 4]" }

# The kit carries no antenna rules, so the check is for the record and a
# violation stops the run.
set antenna_count [check_antennas -report_file $stage_dir/eco_antennas.rpt]
if {$antenna_count} { error "ECO: $antenna_count nets break the antenna rules" }

# =============================================================================
# Fill and final database
# =============================================================================

set_placement_padding -instances $new_cell_objects -left 0 -right 0
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches from the database.
write_db  $stage_dir/6_final.odb
write_def $stage_dir/6_final.def
set physical_only {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $stage_dir/6_final.v

# =============================================================================
# Extraction and timing
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $stage_dir/6_final.spef
foreach corner {ss ff} { read_spef -corner $corner $stage_dir/6_final.spef }
set timing_after [timing_summary]

report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $stage_dir/6_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $stage_dir/6_hold_ff.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 -digits 1 > $stage_dir/6_hold_ss.rpt
report_checks -path_delay max -scenes ff -group_path_count 5 -digits 1 > $stage_dir/6_setup_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/6_electrical.rpt
write_report 6_area.txt [area_report]

# New cells' worst slack, setup at SS and hold at FF.
set worst_new_setup ""
set worst_new_hold ""
foreach inst [concat $new_cells $spares] {
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$worst_new_setup eq "" || $setup < $worst_new_setup} { set worst_new_setup $setup }
        if {$worst_new_hold eq "" || $hold < $worst_new_hold} { set worst_new_hold $hold }
    }
}

set handle [open $stage_dir/eco_cones.txt]
set cones [string trimright [read $handle]]
close $handle
set lines [list \
    "timing of the frozen slice, its own SPEF:" $timing_before "" \
    "timing of the ECO slice on its global route, before repair there:" $timing_global "" \
    "timing of the ECO slice on its global route, after repair there:" $timing_global_repaired "" \
    "timing of the ECO slice, extracted:" $timing_after "" \
    [format "%-24s%6d" "new cells" [llength $new_cells]] \
    [format "%-24s%6d" "  split buffers" $split_count] \
    [format "%-24s%6d" "  inputs behind them" $split_loads] \
    [format "%-24s%6d" "cells added by repair" $repair_added] \
    [format "%-24s%6d" "  on the global route" $gr_added] \
    [format "%-24s%6d" "cells resized there" $gr_resized] \
    [format "%-24s%6d" "present drivers sized" [llength $sized_present]] \
    [format "%-24s%6d" "new inputs on leaves" $leaf_moved] \
    [format "%-24s%6d" "spares taken" [llength $spares]] \
    [format "%-24s%6d" "cells removed" [llength $removed]] \
    [format "%-24s%6d" "fill cells removed" $fill_removed] \
    [format "%-24s%6d" "nets rerouted" [llength $rerouted]] \
    [format "%-24s%6d" "  for pin access" [llength $access_nets]] \
    [format "%-24s%6d" "router markers" $markers] \
    [format "%-24s%6d" "antenna violations" $antenna_count] \
    [format "%-24s%9.2f um" "largest legalizer move" [tcl::mathfunc::max 0 {*}$displacement]] \
    [format "%-24s%9.1f ps" "new cells, worst setup" $worst_new_setup] \
    [format "%-24s%9.1f ps" "new cells, worst hold" $worst_new_hold] \
    [format "%-24s%9s" "run time" [elapsed]] "" \
    $cones "" "cells removed:"]
set lines [linsert $lines 2 "route: the plain router over the whole slice" ""]
foreach entry $removed { lappend lines "  $entry" }
lappend lines "" "present drivers sized up in place:"
foreach entry $sized_present { lappend lines "  $entry" }
lappend lines "" "present nets over $present_slew_ps ps on the global route that no size mended:"
foreach entry $slow_present { lappend lines "  $entry" }
write_report eco_report.txt [join $lines "\n"]

# The removed cells, one name a line, for the exceptions of the ECO's
# sign-off configuration (scripts/eco_signoff_config.py).
set handle [open $stage_dir/eco_removed.txt w]
foreach name $removed_names { puts $handle $name }
close $handle
