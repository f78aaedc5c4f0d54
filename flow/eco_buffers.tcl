# -----------------------------------------------------------------------------
# eco_buffers.tcl : routed slew and hold repair with new cells
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
source $flow_dir/backend.tcl
open_checkpoint $::env(INPUT_ODB)
read_tree_constraints
set block [ord::get_db_block]

# The stage runs twice. The second round repairs what the first one's
# routed wires still miss, because a new net is repaired on a placement
# estimate, and it writes its input unchanged where nothing misses.
set tag $::env(ECO_TAG)

proc unrouted_nets {} {
    set found {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend found [$net getName] }
    }
    return $found
}

proc instances {} {
    set found {}
    foreach inst [$::block getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $found
}

proc net_pins {} {
    set found {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# =============================================================================
# Routed timing
# =============================================================================

set open_nets [unrouted_nets]
if {[llength $open_nets]} { error "ECO: [llength $open_nets] unrouted nets in the input: [lrange $open_nets 0 4]" }

# Nets that the repair changes take a placement estimate, and every other
# net keeps the parasitics extracted from its detailed wires.
estimate_parasitics -placement
foreach corner {ss ff} { read_spef -corner $corner $::env(INPUT_SPEF) }
set summary_before [timing_summary]
set slew_before    [electrical_misses]
report_check_types -max_slew -max_capacitance -violators > $stage_dir/${tag}_electrical_before.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew cap} -digits 1 \
    > $stage_dir/${tag}_hold_before.rpt

# =============================================================================
# Nothing to repair
# =============================================================================

# Hold keeps a margin of 3 ps here, not the flow's 10 ps: it covers the
# difference between this extraction and sign-off's (1.8 ps on the R12
# slice), and every endpoint taken adds a net to route.
set eco_hold_margin_ps 3
if {$slew_before == 0 && [worst_slack -min] >= $eco_hold_margin_ps} {
    write_db $stage_dir/$::env(OUTPUT_ODB)
    file copy -force $::env(INPUT_SPEF) $stage_dir/$tag.spef
    write_report $tag.txt [join [list \
        "before, on the extracted wires:" $summary_before \
        [format "slew and load misses %4d" $slew_before] "" \
        "after, nothing repaired:" $summary_before \
        [format "slew and load misses %4d" $slew_before]] "\n"]
    exit
}

# =============================================================================
# Repair
# =============================================================================

set instances_before [instances]
set pins_before [net_pins]

global_route -start_incremental
apply_cell_policy repair
# Slew buffers go in only where a net misses its slew or load limit. Run
# for a hold miss alone, repair_design's margins and wire-length split
# buffered nine nets of R20 that missed no limit (make signoff at 4d29f3c),
# each a net more to route. The 169 markers that the round then kept were
# not theirs alone: without them the round kept 92 (runs/seventh_pass.rst).
if {$slew_before} {
    repair_design -slew_margin 10 -cap_margin 10 {*}[wire_length_args]
} else {
    puts "ECO: no slew or load miss, so no slew buffers"
}

# A slew buffer's new nets are timed on a placement estimate, which read
# the two nets of a bus register path 13 ps slower at FF than their routed
# wires on the R12 slice (a BUFx12 half way along a 70 um wire, which left
# -0.1 ps). Registers behind those buffers take 25 ps of hold margin, the
# flow's 10 ps and that error with some to spare, asked for by a larger hold
# uncertainty on their clock pins during the repair. An SRAM is left out,
# since its clock pin would raise the margin of all its inputs, and the
# second round repairs what misses there.
set slew_buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $instances_before [$inst getName]]} { lappend slew_buffers [$inst getName] }
}
set guarded {}
foreach name $slew_buffers {
    foreach iterm [[[[$block findInst $name] getFirstOutput] getNet] getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
            if {[get_property $pin is_clock]} { lappend guarded [get_full_name $pin] }
        }
    }
}
set guarded [get_pins -quiet [lsort -unique $guarded]]

# The clocks' own hold uncertainty, as the clock constraints set it
set hold_uncertainty_ps 8
set guarded_margin_ps   25
if {[llength $guarded]} {
    set_clock_uncertainty -hold [expr {$hold_uncertainty_ps + $guarded_margin_ps - $eco_hold_margin_ps}] $guarded
}
apply_cell_policy hold
repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin $setup_margin_route_ps
mend_hold $eco_hold_margin_ps $setup_margin_route_ps
apply_cell_policy repair
if {[llength $guarded]} { set_clock_uncertainty -hold $hold_uncertainty_ps $guarded }
puts "ECO: [llength $slew_buffers] slew buffers, [llength $guarded] clock pins behind them held to $guarded_margin_ps ps"

set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $instances_before $name]} {
        lappend added $inst
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $instances_before $name] 0]} {
        lappend resized $inst
    }
}

# Only new and resized cells move in legalization.
dict for {name place} $instances_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst in $resized} continue
    if {[lindex $place 3] ne "FIRM"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {name place} $instances_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus [lindex $place 3] }
}
check_placement -verbose

# =============================================================================
# Nets to route
# =============================================================================

set moved {}
dict for {name place} $instances_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $place master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
        lappend moved $inst
    }
}
set touched {}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set touched $name 1 }
}
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
# A route that stopped on a pin without access point (DRT-1231) leaves its
# partial wires in the database, and a second detailed_route in the same
# session kept them as markers it never cleared (R20 at 4d29f3c and a6112ba:
# the aborted pass's 88 markers came back doubled). The stage therefore
# lists those pins' nets and stops, and the Makefile runs it again from its
# input, where the listed nets lose their wires with the touched ones.
set access_file $stage_dir/${tag}_access_nets.txt
set access_nets {}
if {[file exists $access_file]} {
    set handle [open $access_file]
    set access_nets [lsort -unique [split [string trim [read $handle]] "\n"]]
    close $handle
    foreach name $access_nets { dict set touched $name 1 }
    puts "ECO: [llength $access_nets] nets of an earlier run's DRT-1231 pins lose their wires too"
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $stage_dir/${tag}_congestion.rpt
global_connect

# =============================================================================
# Detailed route
# =============================================================================

set route_args [list \
    -output_drc           $stage_dir/${tag}_drc.rpt \
    -output_maze          $stage_dir/${tag}_maze.log \
    -drc_report_iter_step 10 \
    -verbose 1]

# A pin without an access point (DRT-1231) can sit on a net that was not
# touched (R15's top stopped so on two scan inputs in the route's third
# pass, R20 on a scan-enable pin). Those nets are listed for the next run of
# the stage (see above). The error carries only its code, so the pins are
# read from the stage's own log, where the Makefile writes it.
proc access_point_pins {} {
    set log [file join $::stage_dir logs $::tag.log]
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

if {[llength $added] + [llength $resized] + $rerouted} {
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
}

set markers 0
if {[file exists $stage_dir/${tag}_drc.rpt]} {
    set handle [open $stage_dir/${tag}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
set open_nets [unrouted_nets]
set antennas [check_antennas -report_file $stage_dir/${tag}_antennas.rpt]
set route_lines [list \
    [format "cells added        %6d" [llength $added]] \
    [format "cells resized      %6d" [llength $resized]] \
    [format "cells moved        %6d" [llength $moved]] \
    [format "nets rerouted      %6d   (%d for DRT-1231 pins)" $rerouted [llength $access_nets]] \
    [format "router markers     %6d" $markers] \
    [format "unrouted nets      %6d  %s" [llength $open_nets] [lrange $open_nets 0 4]] \
    [format "antenna violations %6d" $antennas]]
puts [join $route_lines "\n"]
if {$markers} { error "ECO: $markers router markers left" }
if {[llength $open_nets]} { error "ECO: [llength $open_nets] nets have no wires" }
if {$antennas} { error "ECO: $antennas nets break the antenna rules" }

# Written before extraction, which drops the router's patches.
write_db $stage_dir/$::env(OUTPUT_ODB)

# =============================================================================
# Routed timing after the repair
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $stage_dir/$tag.spef
foreach corner {ss ff} { read_spef -corner $corner $stage_dir/$tag.spef }

write_report $tag.txt [join [list \
    "before, on the extracted wires:" $summary_before \
    [format "slew and load misses %4d" $slew_before] "" \
    "after, on the new wires:" [timing_summary] \
    [format "slew and load misses %4d" [electrical_misses]] "" {*}$route_lines] "\n"]
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew cap} -digits 1 \
    > $stage_dir/${tag}_hold_after.rpt
report_check_types -max_slew -max_capacitance -violators > $stage_dir/${tag}_electrical_after.rpt
