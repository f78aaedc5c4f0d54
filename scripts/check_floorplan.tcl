# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed level against floorplan and scan targets
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow session.tcl]
open_checkpoint $::env(INPUT_ODB)
read_constraints
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lines {}
set failures 0

# Open items: a miss whose key stands in signoff/pending is reported as OPEN
# with its reason and does not fail the check.
set pending {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach row [split [read $handle] "\n"] {
        if {[regexp {^(check_floorplan/\S+)\s+(.*)$} $row -> key reason]} { dict set pending $key $reason }
    }
    close $handle
}

# The ECO slice is checked under a name of its own, so that its open items
# stand apart from the frozen slice's.
set check_name $design_top
if {[info exists ::env(FLOORPLAN_NAME)]} { set check_name $::env(FLOORPLAN_NAME) }

proc result {ok label detail} {
    set key check_floorplan/$::check_name/[string map {" " _} $label]
    if {$ok} {
        set verdict PASS
    } elseif {[dict exists $::pending $key]} {
        set verdict OPEN
        append detail " (pending: [dict get $::pending $key])"
    } else {
        set verdict FAIL
        incr ::failures
    }
    lappend ::lines [format "%-4s %-22s %s" $verdict $label $detail]
}

proc um {value} { return [expr {$value / double($::dbu)}] }

proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
                [[$box getTechLayer] getName]]
        }
    }
    return {}
}

set die [$block getDieArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]

proc pin_edge {bterm} {
    lassign [pin_box $bterm] x0 y0 x1 y1
    if {$x0 <= 0.001} { return west }
    if {$x1 >= $::die_width - 0.001} { return east }
    if {$y0 <= 0.001} { return south }
    if {$y1 >= $::die_height - 0.001} { return north }
    return inside
}

proc pin_centre {bterm} {
    lassign [pin_box $bterm] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set level_is_top [expr {[llength $block_views] > 0}]

# =============================================================================
# Utilization and outline
# =============================================================================

# At the top the slices are left out of both sides: the figure is the top's
# own cells and trace buffers over the core outside the slices.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {$level_is_top && [$master getName] eq "trout_slice"} {
        set core_area [expr {$core_area - $area}]
        continue
    }
    if {[$master isFiller]} continue
    set used [expr {$used + $area}]
}
set utilization [expr {100.0 * $used / $core_area}]
result [expr {$utilization <= $utilization_limit_pct}] "utilization" \
    [format "%.1f %% of %.0f um2 (limit %.1f %%)" $utilization $core_area $utilization_limit_pct]

# The outline that holds the same cells and macros at the target
# utilization and aspect, with the level's core margins, on the site grid.
if {!$level_is_top} {
    lassign $core_margin margin_x margin_y
    set target_core [expr {$used / (0.01 * $utilization_limit_pct)}]
    set aspect_target [lindex $outline_aspect 0]
    set die_w [expr {sqrt(($target_core + 0.0) / $aspect_target)}]
    for {set step 0} {$step < 200} {incr step} {
        set core_w [expr {$site_width * ceil(($die_w - 2 * $margin_x) / $site_width)}]
        set core_h [expr {$row_height * ceil($target_core / $core_w / $row_height)}]
        set die_h [expr {$core_h + 2 * $margin_y}]
        if {$die_h / ($core_w + 2 * $margin_x) <= $aspect_target} break
        set die_w [expr {$die_w + $site_width}]
    }
    lappend lines [format "INFO %-22s core %.3f x %.3f um, die %.3f x %.3f um, %.1f %% for %.0f um2" \
        "outline at target" $core_w $core_h [expr {$core_w + 2 * $margin_x}] $die_h \
        [expr {100.0 * $used / ($core_w * $core_h)}] $used]
}

lassign $outline_aspect target tolerance
set aspect [expr {$die_height / $die_width}]
result [expr {abs($aspect - $target) <= 0.01 * $tolerance * $target}] "outline" \
    [format "%.3f x %.3f um, aspect %.4f (target %.2f, %.0f %%)" $die_width $die_height $aspect $target $tolerance]

# =============================================================================
# Macros: orientation and keep-outs
# =============================================================================

set bad {}
foreach {pattern orient} $macro_orientations {
    foreach inst $macros {
        if {![string match $pattern [$inst getName]]} continue
        if {[$inst getOrient] ne $orient} { lappend bad "[$inst getName] [$inst getOrient], expected $orient" }
    }
}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} { lappend bad "[$inst getName] [$inst getOrient]" }
}
result [expr {![llength $bad]}] "macro orientation" "[llength $macros] macros [lrange $bad 0 3]"

# A globally placed database is legalized in this session only, so that the
# keep-outs are judged on rows, where the detailed placer puts the cells.
catch {detailed_placement}

set intruders 0
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_dbu}]
    set y0 [expr {[$box yMin] - $halo_dbu}]
    set x1 [expr {[$box xMax] + $halo_dbu}]
    set y1 [expr {[$box yMax] + $halo_dbu}]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set cbox [$cell getBBox]
        if {[$cbox xMin] < $x1 && [$cbox xMax] > $x0 && [$cbox yMin] < $y1 && [$cbox yMax] > $y0} {
            incr intruders
        }
    }
}
result [expr {$intruders == 0}] "keep-outs" "$intruders cells within $macro_halo um of a macro"

if {$level_is_top} {
    set widths {}
    foreach {north south} {u_slice0 u_slice2 u_slice1 u_slice3} {
        lappend widths [um [expr {[[[$block findInst $north] getBBox] yMin] - [[[$block findInst $south] getBBox] yMax]}]]
    }
    set widest [tcl::mathfunc::max {*}$widths]
    result [expr {$widest <= $channel_limit}] "channels" [format "widest %.3f um (limit %.1f um)" $widest $channel_limit]
}

# =============================================================================
# Pins: sides, bus alignment and layers
# =============================================================================

set wrong {}
foreach {pattern edge low high} $pin_sides {
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set actual [pin_edge $bterm]
        lassign [pin_centre $bterm] x y
        set along [expr {$actual in {west east} ? $y / $die_height : $x / $die_width}]
        if {$actual ne $edge || $along < $low || $along > $high} {
            lappend wrong "[$bterm getName] $actual [format %.3f $along]"
        }
    }
}
result [expr {![llength $wrong]}] "pin side" "[llength $wrong] pins off their edge or span [lrange $wrong 0 3]"

set misaligned 0
set offtrack {}
foreach {in_pattern out_pattern} $bus_pairs {
    for {set i 0} {$i < $bus_width} {incr i} {
        set in  [$block findBTerm [string map [list * $i] $in_pattern]]
        set out [$block findBTerm [string map [list * $i] $out_pattern]]
        if {$in eq "NULL" || $out eq "NULL"} { incr misaligned; continue }
        lassign [pin_centre $in] xi
        lassign [pin_centre $out] xo
        if {abs($xi - $xo) > 0.0005} { incr misaligned }
    }
}
result [expr {$misaligned == 0}] "bus alignment" "$misaligned bits whose north and south pins differ in x"

if {!$level_is_top} {
    set asymmetric 0
    set xs {}
    foreach bterm [$block getBTerms] {
        if {[string match bus_in* [$bterm getName]]} { lappend xs [format %.3f [lindex [pin_centre $bterm] 0]] }
    }
    foreach x $xs {
        if {[format %.3f [expr {$die_width - $x}]] ni $xs} { incr asymmetric }
    }
    result [expr {$asymmetric == 0}] "bus mirror" "$asymmetric bus slots without a mirror slot"
}

set layer_faults {}
foreach bterm [$block getBTerms] {
    set layer [lindex [pin_box $bterm] 4]
    set type [$bterm getSigType]
    if {$type in {POWER GROUND}} {
        if {$layer ne "" && $layer ne $supply_pin_layer} { lappend layer_faults "[$bterm getName] $layer" }
    } elseif {[lsearch -exact $signal_layers $layer] < 0} {
        lappend layer_faults "[$bterm getName] $layer"
    }
}
set top_allowed [lindex $signal_layers end]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ni {STRIPE FOLLOWPIN RING}} continue
            set layer [[$box getTechLayer] getName]
            if {[lsearch -exact $supply_layers $layer] < 0} { lappend layer_faults "[$net getName] strap on $layer" }
        }
    }
}
set layer_faults [lsort -unique $layer_faults]
result [expr {![llength $layer_faults]}] "layers" "[llength $layer_faults] pins or straps off the allowed layers [lrange $layer_faults 0 3]"

# =============================================================================
# Scan
# =============================================================================

set flops 0
set scan_flops {}
set plain_wrong {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} continue
    if {[string match SDFH* $master]} {
        incr flops
        lappend scan_flops $inst
    } elseif {[string match DFF* $master]} {
        incr flops
        set excluded 0
        foreach pattern $scan_exclude { if {[string match $pattern [$inst getName]]} { set excluded 1 } }
        if {!$excluded} { lappend plain_wrong [$inst getName] }
    }
}
result [expr {![llength $plain_wrong]}] "scan flops" \
    "[llength $scan_flops] of $flops flops; [llength $plain_wrong] plain flops outside the synchronizers [lrange $plain_wrong 0 3]"

# =============================================================================
# Spare cells
# =============================================================================

# Every spare input is tied low and every spare output is open. Spares are
# added at placement, so a globally placed database has none yet. In an ECO
# database a spare that the change took drives or reads logic, and one that
# it removed is listed in ECO_REMOVED; both are counted apart.
set stage [file rootname [file tail $::env(INPUT_ODB)]]
set eco_removed {}
if {[info exists ::env(ECO_REMOVED)]} {
    set handle [open $::env(ECO_REMOVED)]
    set eco_removed [split [string trim [read $handle]] "\n"]
    close $handle
}
if {[info exists spare_groups] && $stage eq "3_1_gplace"} {
    lappend lines [format "%-4s %-22s %s" N/A "spare cells" "added at placement, after this database"]
} elseif {[info exists spare_groups]} {
    set expected 0
    foreach {master_name number} $spare_cells { incr expected $number }
    set expected [expr {$expected * [llength $spare_groups] / 2}]
    set spare_count 0
    set spare_taken 0
    set spare_masters [dict create]
    set spare_faults {}
    foreach name $eco_removed {
        if {[string match spare_* $name] && ![string match *_tie\[0-9\]* $name]} { incr expected -1 }
    }
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} continue
        incr spare_count
        dict incr spare_masters [regsub {_ASAP7_75t_.*$} $master {}]
        set faults {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                set tied 0
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} { set tied 1 }
                    }
                }
                if {!$tied} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName] not tied low" }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] drives a load"
            }
        }
        if {[info exists ::env(ECO_REMOVED)] && [llength $faults]} {
            incr spare_taken
        } else {
            lappend spare_faults {*}$faults
        }
    }
    set mix {}
    dict for {master number} $spare_masters { lappend mix "$number $master" }
    set taken ""
    if {[info exists ::env(ECO_REMOVED)]} { set taken ", $spare_taken taken by the ECO" }
    result [expr {$spare_count == $expected && ![llength $spare_faults]}] "spare cells" \
        "$spare_count of $expected ([join $mix {, }])$taken [lrange $spare_faults 0 2]"
}

# The driver of an input pin, through buffers that the flow inserted.
proc source_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] } }
        }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return [list none ""] }
        set inst [$driver getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list pin $driver]
    }
    return [list none ""]
}

set enable_faults 0
foreach inst $scan_flops {
    lassign [source_of [$inst findITerm SE]] kind name
    if {$kind ne "port" || $name ne $scan_enable_port} { incr enable_faults }
}
result [expr {$enable_faults == 0}] "scan enable" "$enable_faults scan flops whose SE is not $scan_enable_port"

# Walk every chain back from scan_out[k] to scan_in[k] or a lower level.
set seen [dict create]
set chain_lines {}
set chain_faults {}
set chain_count [expr {$scan_chains_core + 1}]
set core_flops [dict create]
foreach inst [all_registers -clock $core_clock -cells] { dict set core_flops [sta::sta_to_db_inst $inst] 1 }
for {set k 0} {$k < $chain_count} {incr k} {
    set port [$block findBTerm scan_out\[$k\]]
    set length 0
    set clocks {}
    set net [$port getNet]
    set end "?"
    while {1} {
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} {
            set end open
            foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { set end [$bterm getName] } }
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        # Repair puts plain and hold buffers on the chain's scan inputs.
        if {[string match BUF* $master] || [string match HB* $master]} { set net [[$inst findITerm A] getNet]; continue }
        if {![string match SDFH* $master]} { set end "[$inst getName]/[[$driver getMTerm] getName]"; break }
        if {[dict exists $seen $inst]} { lappend chain_faults "chain $k meets a flop twice"; break }
        dict set seen $inst $k
        incr length
        lappend clocks [expr {[dict exists $core_flops $inst] ? $core_clock : $ring_clock}]
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL"} { set end "open SI"; break }
    }
    set clocks [lsort -unique $clocks]
    set expected [expr {$k == $scan_chain_ring ? $ring_clock : $core_clock}]
    if {[llength $clocks] > 1 || ($length && $clocks ne $expected)} { lappend chain_faults "chain $k mixes or misses its clock: $clocks" }
    if {$end eq "open" || $end eq "open SI"} { lappend chain_faults "chain $k ends open" }
    if {!$level_is_top && $end ne "scan_in\[$k\]"} { lappend chain_faults "chain $k starts at $end" }
    lappend chain_lines [format "chain %d %6d flops on %-9s from %s" $k $length [join $clocks ,] $end]
}
set unchained [expr {[llength $scan_flops] - [dict size $seen]}]
result [expr {$unchained == 0 && ![llength $chain_faults]}] "scan chains" \
    "$chain_count chains hold [dict size $seen] of [llength $scan_flops] scan flops [lrange $chain_faults 0 2]"

set report check_floorplan_[file rootname [file tail $::env(INPUT_ODB)]].txt
write_report $report [join [concat $lines $chain_lines] "\n"]
if {$failures} { error "$failures floorplan checks failed" }
