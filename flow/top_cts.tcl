# -----------------------------------------------------------------------------
# top_cts.tcl : top clock trunk, register trees and timing repair
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
source $flow_dir/backend.tcl
open_checkpoint $::env(INPUT_ODB)
read_constraints
apply_cell_policy repair
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# A buffer at a place, its input on one net and its output on a new one.
proc place_buffer {name master x y input_net} {
    set buffer [odb::dbInst_create $::block $master $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    return $output
}

# Loads of a net other than its driver.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc move_loads {loads net} {
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

# =============================================================================
# Register trees
# =============================================================================

# The slices' and trace buffers' clock pins leave the nets while the tree
# builder works on the spine's own registers. The trace buffers then hang
# from the register tree, and the slices from the trunk below.
set clock_of_net [clock_source_nets]
set slice_clocks {}
set ram_clocks {}
foreach pair [block_clock_pins] {
    if {[[[[lindex $pair 0] getInst] getMaster] getName] eq "trout_slice"} {
        lappend slice_clocks $pair
    } else {
        lappend ram_clocks $pair
    }
}
detach_pins [concat $slice_clocks $ram_clocks]

clock_tree_synthesis \
    -root_buf                     $cts_root_buffer \
    -buf_list                     $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -repair_clock_nets

set ram_report [hang_on_register_tree $ram_clocks $clock_of_net \
    [[ord::get_db] findMaster $cts_root_buffer]]

# =============================================================================
# Trunk
# =============================================================================

# The spine's centre is the middle of the gap between the columns and of the
# channel between the rows. Each clock runs from its port up the centre line
# to a buffer at the centre, which drives the spine's register tree and the
# branches of the north and the south pair of slices. The slices are mirror
# images about the centre line, so the four branches are equal by
# construction.
set west_edge  [[[$block findInst u_slice2] getBBox] xMax]
set east_edge  [[[$block findInst u_slice3] getBBox] xMin]
set south_top  [[[$block findInst u_slice2] getBBox] yMax]
set north_base [[[$block findInst u_slice0] getBBox] yMin]
set centre_x [um [expr {($west_edge + $east_edge) / 2}]]
set centre_y [um [expr {($south_top + $north_base) / 2}]]

set trunk_master  [[ord::get_db] findMaster $trunk_buffer]
set balance_master [[ord::get_db] findMaster $balance_buffer]
set centre_nets {}
set heads {}
set trunk_report {}
set offset 0.0
dict for {net_name clock} $clock_of_net {
    set port_net [$block findNet $net_name]
    set tree_loads [net_loads $port_net]
    lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] found port_x port_y

    # Up the centre line in steps, the last buffer at the centre.
    set x [expr {$centre_x + $offset}]
    set heights {}
    for {set y $centre_y} {$y > [um $port_y] + $trunk_step_um / 2.0} {set y [expr {$y - $trunk_step_um}]} {
        set heights [linsert $heights 0 $y]
    }
    set net $port_net
    set index 0
    foreach y $heights {
        set net [place_buffer ${clock}_trunk_$index $trunk_master $x $y $net]
        incr index
    }
    move_loads $tree_loads $net
    dict set centre_nets $clock $net
    dict set heads $clock spine $tree_loads

    # Each pair of slices has a driver at the centre, and each slice a branch
    # buffer on the centre line level with its pin and a buffer beside the
    # pin. The global router takes a net that ends on a slice clock pin for a
    # leaf and gives it the signal layers, and it took the shared branch to
    # u_slice3 down to M2 (6 ps late), so the long wires now end on buffers
    # and keep to the clock layers. Beside u_slice1 the trace buffers leave
    # no room, so its pin buffer is legalized onto the centre line and its
    # stub crosses the macro, where only M5 and up are free.
    set pairs {north {u_slice0 u_slice1} south {u_slice2 u_slice3}}
    set inputs {}
    set width [um [$trunk_master getWidth]]
    set height [um [$trunk_master getHeight]]
    dict for {side slices} $pairs {
        set pins {}
        foreach pair $slice_clocks {
            lassign $pair iterm original
            if {$original eq $net_name && [[$iterm getInst] getName] in $slices} { lappend pins $iterm }
        }
        set drive [place_buffer ${clock}_drive_$side $trunk_master $x $centre_y $net]

        # Up or down the centre line in steps, as the trunk
        lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
        set direction [expr {[um $pin_y] > $centre_y ? 1 : -1}]
        set index 0
        for {set y [expr {$centre_y + $direction * $trunk_step_um}]} \
                {$direction * ([um $pin_y] - $y) > $trunk_step_um / 2.0} \
                {set y [expr {$y + $direction * $trunk_step_um}]} {
            set drive [place_buffer ${clock}_drive_${side}_$index $trunk_master $x $y $drive]
            incr index
        }

        foreach iterm $pins {
            set slice [$iterm getInst]
            set name [$slice getName]
            lassign [$iterm getAvgXY] found pin_x pin_y
            set box [$slice getBBox]
            set gap [expr {$slice_halo + $height}]
            if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
                set branch_x $x
                set buffer_x [expr {[um [$box xMin]] - $gap - $width}]
            } else {
                set branch_x [expr {$x - $width}]
                set buffer_x [expr {[um [$box xMax]] + $gap}]
            }
            set buffer_y [expr {[um $pin_y] - $height / 2}]
            set branch [place_buffer ${clock}_branch_$name $trunk_master $branch_x $buffer_y $drive]
            $iterm connect [place_buffer ${clock}_pin_$name $trunk_master $buffer_x $buffer_y $branch]
        }
        lappend inputs [[$block findInst ${clock}_drive_$side] findITerm A]
    }
    dict set heads $clock slices $inputs
    lappend trunk_report [format "%-9s %d trunk buffers up x %.3f to the centre at y %.3f, branches north and south" \
        $clock [llength $heights] $x $centre_y]
    set offset [expr {$offset + 1.0}]
}
global_connect
detailed_placement
read_tree_constraints
estimate_parasitics -placement

# =============================================================================
# Balance against the slices' insertion delay
# =============================================================================

# Insertion delay of a slice clock pin in the slice's own slow view, as the
# view's timing model gives it (the midpoint of its least and most clock
# tree paths).
proc view_insertion {pin} {
    set path [dict get [lindex $::block_views 1] ss]
    set handle [open $path]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { error "no pin $pin in $path" }
    set body [string range $text $start [expr {$start + 2000}]]
    foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;.*?cell_rise\\(scalar\\)\[^v\]*values\\(\"(\[-0-9.\]+)\"" \
                $body -> value($kind)]} {
            error "no $kind clock tree path of $pin in $path"
        }
    }
    return [expr {($value(min) + $value(max)) / 2.0}]
}

# Arrivals are taken at SS, where the trunk is balanced, midway between
# early and late as the port budgets count them: the slices' registers at a
# branch's arrival at the clock pin plus the view's insertion delay, and the
# spine's at the mean over its own registers. The spine's registers are
# delayed to the slices', or, where they are already later, the slices'
# branches are.
proc pin_arrival {pin clock {corner ss}} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

# The spine's mean comes first, because it brings the timing up to date,
# which reading a pin's arrival does not.
proc balance_gap {clock slice_pins} {
    set spine [mean_clock_arrival $clock ss]
    set sum 0.0
    foreach iterm $slice_pins {
        set name [[$iterm getMTerm] getName]
        set pin [sta::find_pin [[$iterm getInst] getName]/$name]
        set sum [expr {$sum + [pin_arrival $pin $clock] + [view_insertion $name]}]
    }
    set slices [expr {$sum / [llength $slice_pins]}]
    return [list [expr {$slices - $spine}] $slices $spine]
}

foreach clock [dict keys $heads] {
    set slice_pins {}
    foreach pair $slice_clocks {
        lassign $pair iterm original
        if {[dict get $clock_of_net $original] eq $clock} { lappend slice_pins $iterm }
    }
    set centre [dict get $centre_nets $clock]
    set inserted 0
    for {set round 0} {$round < 40} {incr round} {
        lassign [balance_gap $clock $slice_pins] gap slices spine
        if {abs($gap) < 12.0} break

        # One BUFx4 more at the head of the early side's chain.
        set side [expr {$gap > 0 ? "spine" : "slices"}]
        set name ${clock}_balance_$round
        set new [place_buffer $name $balance_master $centre_x $centre_y $centre]
        move_loads [dict get $heads $clock $side] $new
        dict set heads $clock $side [list [[$block findInst $name] findITerm A]]
        incr inserted
        estimate_parasitics -placement
    }
    if {abs($gap) >= 12.0} { error [format "%s is left %.1f ps apart after %d balance buffers" $clock $gap $inserted] }
    lappend trunk_report [format "%-9s %2d balance buffers, slices %.1f ps, spine %.1f ps at SS (gap %.1f ps)" \
        $clock $inserted $slices $spine $gap]
}
global_connect
detailed_placement

# =============================================================================
# Trim of the slice pins on the global route
# =============================================================================

# The four branches of a clock are equal by construction, but the router's
# jogs and the stub over the trace buffers to u_slice1 leave a few ps
# between the slice pins, which the placement estimate does not see. With
# the design routed globally, every pin buffer is tried at each size of the
# trim list. A pin buffer drives its slice pin alone, so the slices do not
# interact, and each slice then keeps the size that brings the four pins
# closest at SS and FF together.
set_routing_layers -signal [join $route_layers_signal -] -clock [join $route_layers_clock -]
set_global_routing_layer_adjustment [join $route_layers_signal -] $route_adjustment
global_route

set trim_pins {}
foreach pair $slice_clocks {
    lassign $pair iterm original
    set clock [dict get $clock_of_net $original]
    set slice [[$iterm getInst] getName]
    dict set trim_pins $clock $slice [list $slice/[[$iterm getMTerm] getName] [$block findInst ${clock}_pin_$slice]]
}

# Arrival of every slice pin with every pin buffer at each size
set trial {}
foreach size $pin_trim_buffers {
    dict for {clock slices} $trim_pins {
        dict for {slice entry} $slices { [lindex $entry 1] swapMaster [[ord::get_db] findMaster $size] }
    }
    estimate_parasitics -global_routing
    sta::worst_slack_cmd max
    dict for {clock slices} $trim_pins {
        dict for {slice entry} $slices {
            foreach corner {ss ff} {
                dict set trial $clock $slice $size $corner [pin_arrival [sta::find_pin [lindex $entry 0]] $clock $corner]
            }
        }
    }
}

# The widest of the SS and FF spreads of one choice of sizes
proc trim_spread {times slices choice} {
    set spread 0.0
    foreach corner {ss ff} {
        set values [lmap slice $slices size $choice {dict get $times $slice $size $corner}]
        set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
    }
    return $spread
}

dict for {clock slices} $trim_pins {
    set names [lsort [dict keys $slices]]
    set times [dict get $trial $clock]
    set choices [list {}]
    foreach slice $names {
        set longer {}
        foreach choice $choices {
            foreach size $pin_trim_buffers { lappend longer [concat $choice [list $size]] }
        }
        set choices $longer
    }
    set first [lrepeat [llength $names] [lindex $pin_trim_buffers 0]]
    set best $first
    foreach choice $choices {
        if {[trim_spread $times $names $choice] < [trim_spread $times $names $best] - 0.05} { set best $choice }
    }
    foreach slice $names size $best {
        [lindex [dict get $slices $slice] 1] swapMaster [[ord::get_db] findMaster $size]
        lappend trunk_report [format "%-9s %-9s %-22s ss %6.1f  ff %6.1f ps" $clock $slice $size \
            [dict get $times $slice $size ss] [dict get $times $slice $size ff]]
    }
    lappend trunk_report [format "%-9s slice pins within %.1f ps at SS and FF on the global route, %.1f ps untrimmed" \
        $clock [trim_spread $times $names $best] [trim_spread $times $names $first]]
}
detailed_placement
estimate_parasitics -placement
write_report 4_1_tree.txt [join [concat [list [clock_tree_report] ""] $trunk_report [list ""] $ram_report] "\n"]
write_report 4_1_timing.txt [timing_summary]

# =============================================================================
# Timing repair
# =============================================================================

repair_after_tree $setup_margin_cts_ps $hold_margin_ps
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# Leaf nets over the clock slew limit
# A few leaf clusters come out too long for their buffer (R13: 6 register
# clock pins at up to 87.5 ps beside the south pins, 77.5 ps with BUFx12f;
# R17: one leaf strung 117 um along the spine, 10 pins in two groups at up
# to 73 ps). The pins of such a net that miss the limit are grouped by
# place, and each group gets a buffer of its own at its centre. A buffer at
# the centre of both groups would sit beside the leaf's own driver and
# drive the same wire. Where a split net still misses, its buffer is made
# larger rather than split again, which would chain buffers in the clock.
proc pin_groups {pin_names gap} {
    set places {}
    foreach name $pin_names {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getLocation] x y
        lappend places [list $name $x $y]
    }
    set groups {}
    foreach place $places {
        lassign $place name x y
        set joined {}
        set rest {}
        foreach group $groups {
            set near 0
            foreach member $group {
                lassign $member other ox oy
                if {abs($ox - $x) + abs($oy - $y) <= $gap} { set near 1; break }
            }
            if {$near} { set joined [concat $joined $group] } else { lappend rest $group }
        }
        lappend joined $place
        set groups [concat $rest [list $joined]]
    }
    return $groups
}

set split_count 0
set split_sizes [list {*}[lrange $cts_buffers 1 end]]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach round {1 2 3} {
    set groups {}
    foreach pin [get_pins -hierarchical -filter "is_clock==1"] {
        if {[get_property $pin slew_max] <= $clock_slew_limit_ps} continue
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
    if {![dict size $groups]} break
    dict for {net_name pin_names} $groups {
        if {[string match clk_split_net_* $net_name]} {
            set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]]
            set inst [sta::sta_to_db_inst $driver]
            set size [lsearch -exact $split_sizes [[$inst getMaster] getName]]
            if {$size + 1 < [llength $split_sizes]} {
                replace_cell $driver [lindex [get_lib_cells */[lindex $split_sizes [expr {$size + 1}]]] 0]
                puts "clock slew: [get_full_name $driver] made [lindex $split_sizes [expr {$size + 1}]]"
            }
            continue
        }
        foreach group [pin_groups $pin_names [expr {20 * $dbu}]] {
            set sum_x 0.0
            set sum_y 0.0
            set names {}
            foreach member $group {
                lassign $member name x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                lappend names $name
            }
            set count [llength $names]
            insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $split_sizes 0]] 0] \
                -load_pins [get_pins $names] -buffer_name clk_split_$split_count \
                -net_name clk_split_net_$split_count \
                -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
            puts "clock slew: $count pins of $net_name on a buffer of their own"
            # A timing update between insert_buffer and the next parasitics
            # estimate avoids EST-0104.
            get_property [get_pins [lindex $names 0]] slew_max
            incr split_count
        }
    }
    detailed_placement
    estimate_parasitics -placement
}

# =============================================================================
# Reports and checkpoint
# =============================================================================

lassign [clock_slew_report $clock_slew_limit_ps] worst_slew worst_pin over count
write_report 4_2_tree.txt [join [list [clock_tree_report] \
    [format "clock pin slew worst %.1f ps at %s, %d of %d pins over %d ps" \
        $worst_slew $worst_pin $over $count $clock_slew_limit_ps]] "\n"]
write_report 4_2_timing.txt [timing_summary]
write_report 4_2_area.txt [area_report]
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $stage_dir/4_2_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $stage_dir/4_2_hold_ff.rpt

if {$over} {
    error "$over clock pins over the $clock_slew_limit_ps ps slew limit"
}

write_db $stage_dir/4_cts.odb
