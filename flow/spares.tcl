# -----------------------------------------------------------------------------
# spares.tcl : spare cells beside the binning and bank logic
# -----------------------------------------------------------------------------

# Sourced by place.tcl after global placement, where spare_groups is set.
# Each group goes to the centre of its unit's placed cells. Every input is
# tied low and every output is left open, so a metal-only change can take
# them up later.
set block   [ord::get_db_block]
set db      [ord::get_db]
set spares  {}
set spare_report {}

proc spare_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "spares: net $name exists" }
    return $net
}

proc spare_cell {master_name name x y} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} { error "spares: instance $name exists" }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

foreach {unit pattern} $spare_groups {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} { error "spares: no cell matches $pattern" }
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]

    # One tie cell for every four spares keeps each tie net small.
    set index 0
    set tie_net NULL
    foreach {master_name number} $spare_cells {
        for {set k 0} {$k < $number} {incr k} {
            if {$index % 4 == 0} {
                set tie_name spare_${unit}_tie[expr {$index / 4}]
                set tie [spare_cell $spare_tie $tie_name $x $y]
                set tie_net [spare_net ${tie_name}_lo]
                foreach iterm [$tie getITerms] {
                    if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
                }
                lappend spares $tie
            }
            set inst [spare_cell $master_name spare_${unit}_$index $x $y]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
            lappend spares $inst
            incr index
        }
    }
    lappend spare_report [format "%-8s %3d spares at (%.1f, %.1f) um beside %d cells of %s" \
        $unit $index [expr {$x / double([$block getDbUnitsPerMicron])}] \
        [expr {$y / double([$block getDbUnitsPerMicron])}] $count $pattern]
}

# Repair must neither remove nor resize the gates and ties. Flops stay free,
# because the tree builder stops on a dont_touch register. global_connect
# skips a dont_touch cell, so the supplies are joined first.
global_connect
foreach inst $spares {
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
