#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# latency_sim.tcl : completion to counter latency of the slice
# -----------------------------------------------------------------------------

package require json

set root        [pwd]
set build_root  [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "$root/build"}]
set check_dir   $build_root/checks
set bench       $root/tests/latency/latency_tb.sv

# The specification's limit, in clk edges from the pins to the counter write.
set limit_edges 6
set cases       {classes bypass clamp back_to_back same_word two_apart random}

set compile_timeout 900
set run_timeout     3600

source $root/tests/gatesim/asap7_cells.tcl

proc fail {message} {
    puts "LATENCY FAIL $message"
    exit 1
}

proc require_file {path} {
    if {![file isfile $path]} { fail "missing file $path" }
}

# Returns an empty string, or the reason why the command failed.
proc run_logged {log timeout args} {
    set status [catch {exec timeout $timeout {*}$args >& $log} result options]
    if {$status == 0} { return "" }
    set code [lindex [dict get $options -errorcode] 2]
    if {$code eq "124"} { return "time-out after $timeout s in [lindex $args 0]" }
    return "[lindex $args 0] stopped (exit $code)"
}

# =============================================================================
# Arguments
# =============================================================================

set views   {rtl netlist}
set netlist $build_root/trout_slice/1_synth.v
set patch   ""
set name    ""
foreach {option value} $argv {
    switch -- $option {
        -view {
            if {$value eq "all"} { continue }
            if {$value ni {rtl netlist}} { fail "unknown view $value" }
            set views [list $value]
        }
        -netlist { set netlist [file normalize $value] }
        -bench   { set bench [file normalize $value] }
        -patch   { set patch [file normalize $value] }
        -name    { set name $value }
        default  { fail "unknown option $option" }
    }
}
if {$patch ne ""} {
    if {"rtl" ni $views} { fail "a patch applies to the RTL only" }
    set views rtl
}
if {$name eq "" && $patch ne ""} { set name [file rootname [file tail $patch]] }
if {$name eq ""} { set name [join $views _] }

foreach tool {iverilog vvp timeout} {
    if {[auto_execok $tool] eq ""} { fail "$tool not found" }
}
require_file $bench

set run_root $check_dir/latency/$name
file delete -force $run_root
file mkdir $run_root

# =============================================================================
# Sources
# =============================================================================

proc design_files {} {
    set path $::root/designs/trout_slice.json
    require_file $path
    set handle [open $path]
    set design [json::json2dict [read $handle]]
    close $handle
    set files {}
    foreach pattern [dict get $design files] {
        set paths [lsort [glob -nocomplain -directory $::root $pattern]]
        if {![llength $paths]} { fail "no file matches $pattern in $path" }
        lappend files {*}$paths
    }
    return $files
}

set macro_models [lsort [glob -nocomplain $root/rtl/macros/*.sv]]
if {![llength $macro_models]} { fail "no macro models in rtl/macros" }

# A patch is applied to a copy of the RTL, never to the checkout.
set source_root $root
if {$patch ne ""} {
    require_file $patch
    if {[auto_execok patch] eq ""} { fail "patch not found" }
    set source_root $run_root/src
    file mkdir $source_root
    file copy $root/rtl $source_root/rtl
    if {[catch {exec -ignorestderr patch -p1 -d $source_root -i $patch} message]} {
        fail "patch $patch does not apply: $message"
    }
}

proc view_sources {view} {
    if {$view eq "rtl"} {
        set files {}
        foreach path [concat [design_files] $::macro_models] {
            lappend files $::source_root/[string range $path [string length $::root/] end]
        }
        return $files
    }
    require_file $::netlist
    if {[catch {cell_models $::check_dir/cells} cells]} { fail $cells }
    return [concat [list $::netlist] $::macro_models $cells]
}

# =============================================================================
# Judgement of one run
# =============================================================================

# Returns the report lines and the number of failures.
proc judge {log} {
    set handle [open $log]
    set text [read $handle]
    close $handle

    set lines {}
    set problems {}
    set case_rows {}
    set worst ""
    set done ""
    foreach line [split $text "\n"] {
        if {![string match "LATENCY *" $line]} { continue }
        if {[regexp {^LATENCY CLASSES (\d+) BINS (\d+)$} $line -> classes bins]} {
            lappend lines "  $classes classes of $bins bins"
        } elseif {[regexp {^LATENCY SCHEDULED read (\d+) write (\d+)$} $line -> scheduled(read) scheduled(write)]} {
        } elseif {[regexp {^LATENCY WRITTEN read (\d+) write (\d+)$} $line -> written(read) written(write)]} {
        } elseif {[regexp {^LATENCY CASE (\S+) (read|write) completions (\d+) edges (\S+) to (\S+)$} \
                $line -> case direction count low high]} {
            dict set case_rows $case $direction [list $count $low $high]
        } elseif {[regexp {^LATENCY EDGES (read|write) (\d+) count (\d+)$} $line -> direction edges count]} {
            lappend lines [format "  %-5s completions at %2d edges: %d" $direction $edges $count]
        } elseif {[regexp {^LATENCY WORST (-?\d+)$} $line -> worst]} {
        } elseif {[regexp {^LATENCY DONE errors (\d+)$} $line -> done]} {
        } elseif {[regexp {^LATENCY ERROR (.*)$} $line -> message]} {
            lappend problems "bench: $message"
        } else {
            lappend problems "unparsed line: $line"
        }
    }

    if {$done eq ""} { lappend problems "the bench did not finish" }
    if {$done ne "" && $done > 0} { lappend problems "the bench counted $done errors" }
    foreach direction {read write} {
        if {![info exists scheduled($direction)] || ![info exists written($direction)]} {
            lappend problems "no completion count of the $direction direction"
            continue
        }
        if {$scheduled($direction) == 0} { lappend problems "no $direction completion was driven" }
        if {$written($direction) != $scheduled($direction)} {
            lappend problems "$scheduled($direction) $direction completions driven, $written($direction) written"
        }
    }

    lappend lines [format "  %-13s %-6s %12s %6s %6s" case dir completions min max]
    set highest -1
    foreach case $::cases {
        foreach direction {read write} {
            if {![dict exists $case_rows $case $direction]} {
                lappend problems "no result for case $case, $direction"
                continue
            }
            lassign [dict get $case_rows $case $direction] count low high
            if {$count == 0} {
                lappend problems "case $case has no $direction completion"
                continue
            }
            if {$high > $highest} { set highest $high }
            set mark [expr {$high > $::limit_edges ? "  over the limit" : ""}]
            lappend lines [format "  %-13s %-6s %12d %6d %6d%s" $case $direction $count $low $high $mark]
        }
    }
    if {$worst eq ""} {
        lappend problems "no worst latency reported"
    } elseif {$worst != $highest} {
        lappend problems "worst latency $worst differs from the cases' $highest"
    }

    if {$worst ne "" && $worst > $::limit_edges} {
        lappend problems "worst latency $worst edges, over the limit of $::limit_edges"
    }
    lappend lines "  worst $worst edges, limit $::limit_edges"
    foreach problem $problems { lappend lines "  FAIL $problem" }
    return [list $lines [llength $problems]]
}

# =============================================================================
# Runs
# =============================================================================

set report {}
set failures 0
foreach view $views {
    set run_dir $run_root/$view
    file mkdir $run_dir
    set defines [expr {$view eq "netlist" ? "-DNETLIST" : ""}]

    set problem [run_logged $run_dir/compile.log $compile_timeout \
        iverilog -g2012 {*}$defines -s latency_tb -o $run_dir/sim.vvp $bench {*}[view_sources $view]]
    if {$problem eq ""} {
        set problem [run_logged $run_dir/sim.log $run_timeout vvp -n $run_dir/sim.vvp]
    }
    lappend report "" [expr {$view eq "rtl" ? "trout_slice RTL" : "trout_slice netlist $netlist"}]
    if {$problem ne ""} {
        lappend report "  FAIL $problem, see $run_dir"
        incr failures
        continue
    }
    lassign [judge $run_dir/sim.log] lines count
    lappend report {*}$lines
    if {$count > 0} {
        incr failures
    } else {
        lappend report "  PASS"
    }
}

set title "Completion to counter latency ($name)"
if {$patch ne ""} { set title "$title, RTL with [file tail $patch]" }
set summary [expr {$failures == 0 ? "LATENCY PASS" : "LATENCY FAIL $failures runs"}]
set text [join [concat [list $title] $report [list "" $summary]] "\n"]

set handle [open $check_dir/latency/$name.txt w]
puts $handle $text
close $handle
puts $text
exit [expr {$failures > 0}]
