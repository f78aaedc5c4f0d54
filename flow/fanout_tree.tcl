# -----------------------------------------------------------------------------
# fanout_tree.tcl : balanced buffer trees for high-fanout signal nets
# -----------------------------------------------------------------------------

# The resizer fixes the slew of a net such as scan_en (7,000 loads) with a
# chain of buffers, one behind the other, about 30 deep. These nets get a
# tree instead: the placed loads are cut into groups of equal size, first in
# vertical strips by x and then by y within each strip, and each group gets
# a buffer at its centre. The buffers are grouped the same way, level by
# level, until the driver is left with one group.

proc fanout_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend loads [list $iterm $x $y]
    }
    return $loads
}

proc split_groups {loads size} {
    set count [llength $loads]
    set groups_wanted [expr {int(ceil(double($count) / $size))}]
    set strips [expr {max(1, int(round(sqrt($groups_wanted))))}]
    set per_strip [expr {int(ceil(double($count) / $strips))}]
    set groups {}
    set by_x [lsort -integer -index 1 $loads]
    for {set s 0} {$s < $strips} {incr s} {
        set strip [lrange $by_x [expr {$s * $per_strip}] [expr {($s + 1) * $per_strip - 1}]]
        set by_y [lsort -integer -index 2 $strip]
        for {set start 0} {$start < [llength $by_y]} {incr start $size} {
            lappend groups [lrange $by_y $start [expr {$start + $size - 1}]]
        }
    }
    return $groups
}

proc build_fanout_tree {net master size} {
    set block [ord::get_db_block]
    set base [$net getName]
    set loads [fanout_loads $net]
    set level 0
    set inserted 0
    while {[llength $loads] > $size} {
        set next {}
        set index 0
        foreach group [split_groups $loads $size] {
            set sum_x 0
            set sum_y 0
            foreach load $group {
                incr sum_x [lindex $load 1]
                incr sum_y [lindex $load 2]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            set name fanout_${level}_${index}_[regsub -all {[^A-Za-z0-9_]} $base _]
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_net]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm Y] connect $branch
            set input [$buffer findITerm A]
            $input connect $net
            lappend next [list $input $x $y]
            incr index
            incr inserted
        }
        set loads $next
        incr level
    }
    return [list $level $inserted]
}

# Whether a macro's pin is among the net's loads. Such a net (an SRAM's
# write mask, 384 pins on several macros) has groups whose loads lie on two
# macros' pin edges, far apart, and its buffers get the stronger master.
proc has_macro_loads {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}

# Signal nets above the limit that are not part of a clock network.
proc high_fanout_nets {limit} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set count 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
        if {$count <= $limit} continue
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net eq "NULL"} continue
        set clock 0
        foreach pin [get_pins -quiet -of_objects $sta_net] {
            if {[get_property $pin is_clock]} { set clock 1; break }
        }
        if {!$clock} { lappend found $net }
    }
    return $found
}
