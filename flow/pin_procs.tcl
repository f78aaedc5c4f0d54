# -----------------------------------------------------------------------------
# pin_procs.tcl : edge pin placement for both levels
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Ports of one interface in bit order.
proc ports {args} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        foreach pattern $args {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return [lsort -dictionary $names]
}

# Tracks of a layer between two coordinates (um), in the layer's own
# direction of stepping.
proc track_positions {layer low high} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
        set positions [$grid getGridX]
    } else {
        set positions [$grid getGridY]
    }
    set found {}
    foreach position $positions {
        set um [expr {$position / double($::dbu)}]
        if {$um >= $low && $um <= $high} { lappend found $um }
    }
    return $found
}

# The pins spread evenly over a span of an edge, one per track.
proc place_on_edge {names edge layer low high} {
    set count [llength $names]
    if {!$count} { return }
    set tracks [track_positions $layer $low $high]
    if {[llength $tracks] < $count} {
        error "[llength $tracks] $layer tracks between $low and $high for $count pins"
    }
    set step [expr {double([llength $tracks]) / $count}]
    for {set i 0} {$i < $count} {incr i} {
        set position [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
        place_side_pin [lindex $names $i] $edge $layer $position
    }
}

# A pin of 0.24 um on the edge at the given track position.
proc place_side_pin {name edge layer position} {
    set length 0.240
    set width  [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($::dbu)}]
    set inset [expr {$length / 2}]
    switch $edge {
        west  { set location [list $inset $position] }
        east  { set location [list [expr {$::die_width - $inset}] $position] }
        south { set location [list $position $inset] }
        north { set location [list $position [expr {$::die_height - $inset}]] }
    }
    if {$edge in {west east}} { set size [list $length $width] } else { set size [list $width $length] }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
        -force_to_die_boundary -placed_status
}

# x spans (um) of the supply straps on a layer.
proc strap_spans {layer} {
    set spans {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                lappend spans [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}]]
            }
        }
    }
    return $spans
}

# Whether a vertical pin at x clears every strap on the layer.
proc slot_free {x layer clearance} {
    set half [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 2.0 / $::dbu}]
    foreach strap [strap_spans_cached $layer] {
        lassign $strap low high
        if {$x + $half + $clearance > $low && $x - $half - $clearance < $high} { return 0 }
    }
    return 1
}

proc strap_spans_cached {layer} {
    if {![info exists ::strap_cache($layer)]} { set ::strap_cache($layer) [strap_spans $layer] }
    return $::strap_cache($layer)
}

# Every signal pin must have a place before the stage ends.
proc check_pins_placed {} {
    set unplaced {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
    }
    if {[llength $unplaced]} { error "[llength $unplaced] pins without a place: [lrange $unplaced 0 9]" }
}
