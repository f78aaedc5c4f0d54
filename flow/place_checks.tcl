# -----------------------------------------------------------------------------
# place_checks.tcl : constraints, macros and supplies of a placed level
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
open_checkpoint $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set prefix place_checks_[file rootname [file tail $::env(INPUT_ODB)]]
set failures {}
set lines {}

proc result {ok label detail} {
    lappend ::lines [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $label $detail]
    if {!$ok} { lappend ::failures $label }
}

# =============================================================================
# Constraints that match nothing
# =============================================================================

# Every object query of the constraint files is counted while they are read.
# A query that returns nothing names a port, pin, cell, net or clock that the
# netlist does not have.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::flow_query_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::flow_query_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched [list COMMAND {*}$args] }
        return $found
    }]
}
read_constraints
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::flow_query_$command ::$command
}
result [expr {![llength $unmatched]}] "constraint objects" \
    "[llength $unmatched] queries match nothing [lrange $unmatched 0 4]"

# =============================================================================
# Unconstrained endpoints
# =============================================================================

# An endpoint is unconstrained when its setup slack is infinite. Every data
# pin of a register or SRAM and every output port is looked at, except pins
# held by a tie cell, directly or through buffers (the SRAM write masks and
# unused data bits).
proc tied {pin} {
    set net [get_nets -quiet -of_objects $pin]
    while {[llength $net]} {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {![llength $driver]} { return 0 }
        set cell [get_property [get_cells -of_objects $driver] ref_name]
        if {[string match TIE* $cell]} { return 1 }
        if {![string match BUF* $cell]} { return 0 }
        set net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]]
    }
    return 0
}

estimate_parasitics -placement
set unconstrained {}
set tied_count 0
foreach pin [all_registers -data_pins] {
    if {[get_property $pin slack_max] < 1e20} continue
    if {[tied $pin]} { incr tied_count; continue }
    lappend unconstrained [get_full_name $pin]
}
foreach port [all_outputs] {
    if {[get_property $port slack_max] >= 1e20} { lappend unconstrained [get_full_name $port] }
}
set handle [open $stage_dir/${prefix}_unconstrained.txt w]
puts $handle [join $unconstrained "\n"]
close $handle
result [expr {![llength $unconstrained]}] "unconstrained endpoints" \
    "[llength $unconstrained] endpoints without a setup check, $tied_count tied [lrange $unconstrained 0 3]"

# check_setup also lists ports without a port delay and endpoints that lost
# their hold check. The constraints bound asynchronous inputs that way
# (set_max_delay with set_false_path -hold), so such an object passes when it
# keeps a finite setup slack. A tied pin passes too (the spare flops' clock
# pins). Clock faults and loops fail, and so does a warning that lists
# nothing.
set setup_file $stage_dir/${prefix}_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -multiple_clock -no_clock -loops -generated_clocks > $setup_file
set handle [open $setup_file]
set setup_lines [split [read $handle] "\n"]
close $handle

set warning ""
set listed 0
set bounded 0
set faults {}
foreach line [concat $setup_lines [list "Warning: end"]] {
    if {[regexp {^Warning:} $line]} {
        if {$warning ne "" && !$listed} { lappend faults $warning }
        set warning [string trim $line]
        set listed 0
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $warning eq ""} continue
    incr listed
    set object [get_pins -quiet $name]
    if {[llength $object] && [tied $object]} {
        incr tied_count
        continue
    }
    if {![llength $object]} { set object [get_ports -quiet $name] }
    if {[llength $object] && [get_property $object slack_max] < 1e20} {
        incr bounded
    } else {
        lappend faults "$name ($warning)"
    }
}
result [expr {![llength $faults]}] "check_setup" \
    "[llength $faults] faults, $bounded objects bounded by max delay only, $tied_count tied [lrange $faults 0 2]"

# =============================================================================
# Macros
# =============================================================================

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "$name not fixed" }
    if {[$inst getOrient] ni {R0 MY}} { lappend bad "$name [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { lappend bad "$name outside the core" }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend bad "$name overlaps [$other getName]"
        }
    }
}
result [expr {![llength $bad]}] "macros" "[llength $macros] macros, [llength $bad] faults [lrange $bad 0 4]"

# =============================================================================
# Supplies
# =============================================================================

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { incr open_pins }
    }
}
result [expr {$open_pins == 0}] "supply pins" "$open_pins cell supply pins off their net"

# The grid is checked on a legal copy of the placement, made in this session
# only, because cells left where global placement put them miss their rails.
set status [catch {detailed_placement} message]
result [expr {$status == 0}] "legal placement" [expr {$status ? $message : "legalized in this session"}]
foreach net {VDD VSS} {
    set status [catch {check_power_grid -net $net} message]
    result [expr {$status == 0}] "grid $net" [expr {$status ? $message : "connected"}]
}

write_report $prefix.txt [join $lines "\n"]
if {[llength $failures]} { error "placement checks failed: $failures" }
