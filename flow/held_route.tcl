# -----------------------------------------------------------------------------
# held_route.tcl : ECO detailed route with unchanged nets held
# -----------------------------------------------------------------------------

# On a routed block a plain detailed_route sweeps the whole die in every pass
# (about 50 min a round on the slice, for 49 nets). Here every net that the
# ECO did not touch is held: its wire is set aside and its shapes stand in as
# special wires, which the router keeps as they are. A held net that a marker
# names is freed and routed in the next pass, so that the router can move it.
# The router does not judge corner spacing, end-of-line keep-out and some
# spacing rules against held wires: R16's slice, routed so, reached 0 markers
# and sign-off's routing check then found 140 such violations. A plain route
# of the whole block must therefore follow this one.

namespace eval held_route {
    variable guides {}
}

# Set a net's wire aside and put its shapes in as special wires
proc held_route::hold {net} {
    set wire [$net getWire]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set shapes {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lappend shapes [list $via [$shape getViaXY]]
            } else {
                set box [$shape getBox]
                lappend shapes [list [$shape getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        lassign $shape object place
        odb::dbSBox_create $swire $object {*}$place NONE
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    return $wire
}

proc held_route::release {net wire} {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    $wire attach $net
}

# Lowest-layer shapes of a wire, for the test against changed cells
proc held_route::low_boxes {wire layers} {
    set boxes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni $layers} continue
            set box [$shape getBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Guides of the named nets only, from the file written before holding
proc held_route::restore_guides {names file} {
    variable guides
    set handle [open $file w]
    foreach name $names {
        if {[dict exists $guides $name]} { puts -nonewline $handle [dict get $guides $name] }
    }
    close $handle
    read_guides $file
}

proc held_route::read_guide_file {file} {
    variable guides
    set guides {}
    set handle [open $file]
    set name ""
    set body ""
    while {[gets $handle line] >= 0} {
        if {$line eq ""} continue
        if {$name eq ""} {
            set name $line
            set body "$line\n"
        } else {
            append body "$line\n"
            if {$line eq ")"} {
                dict set guides $name $body
                set name ""
            }
        }
    }
    close $handle
}

# Nets named by the markers of a router report
proc held_route::marker_nets {report} {
    set names {}
    if {![file exists $report]} { return $names }
    set handle [open $report]
    foreach {match list} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $handle]] {
        foreach {item name} [regexp -all -inline {net:(\S+)} $list] { lappend names $name }
    }
    close $handle
    return [lsort -unique $names]
}

proc held_route::marker_count {report} {
    if {![file exists $report]} { return 0 }
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# Route the nets without wires, every other signal net held. Nets with
# shapes on the lowest layers over a changed cell are freed from the start,
# since a held shape there could block a new pin. Returns the markers left
# and the number of held nets that were freed.
proc held_route::route {block changed_cells route_args report work_dir {passes 4} {iterations 12}} {
    set guide_file $work_dir/held_route_all.guide
    write_guides $guide_file
    read_guide_file $guide_file

    # Boxes of the changed cells, by row
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set cell_boxes {}
    foreach inst $changed_cells {
        set box [$inst getBBox]
        set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        for {set row [expr {[$box yMin] / $row_height}]} {$row <= [$box yMax] / $row_height} {incr row} {
            dict lappend cell_boxes $row $coords
        }
    }

    set held {}
    set freed {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set over 0
        foreach rect [low_boxes $wire {M1 M2}] {
            lassign $rect x0 y0 x1 y1
            for {set row [expr {$y0 / $row_height}]} {$row <= $y1 / $row_height && !$over} {incr row} {
                if {![dict exists $cell_boxes $row]} continue
                foreach box [dict get $cell_boxes $row] {
                    lassign $box bx0 by0 bx1 by1
                    if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} { set over 1; break }
                }
            }
            if {$over} break
        }
        if {$over} {
            odb::dbWire_destroy $wire
            lappend freed [$net getName]
        } else {
            dict set held [$net getName] [list $net [hold $net]]
        }
    }
    puts "held route: [dict size $held] nets held, [llength $freed] beside changed cells freed"


    # Passes: each frees the held nets that the last one's markers name. A
    # pass stops after a few router iterations, since markers against a held
    # wire do not go away until that net is freed. The router writes its
    # access points back at the end, and with held nets it crashed there on
    # those of an earlier route (signal 11 in dbITerm::setAccessPoint), so
    # they are taken out before each pass.
    set markers 0
    set freed_by_markers 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        file delete -force $report
        foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }
        if {[catch {detailed_route {*}$route_args -droute_end_iter $iterations} message]} {
            dict for {name entry} $held { release {*}$entry }
            error "held route: $message"
        }
        set markers [marker_count $report]
        puts "held route: pass $pass, $markers markers"
        if {!$markers} break
        set named {}
        foreach name [marker_nets $report] {
            if {![dict exists $held $name]} continue
            lassign [dict get $held $name] net wire
            release $net $wire
            odb::dbWire_destroy [$net getWire]
            dict unset held $name
            lappend named $name
        }
        if {![llength $named]} break
        incr freed_by_markers [llength $named]
        restore_guides $named $work_dir/held_route_freed.guide
        puts "held route: $freed_by_markers held nets freed by markers"
    }
    dict for {name entry} $held { release {*}$entry }
    return [list $markers [expr {[llength $freed] + $freed_by_markers}]]
}
