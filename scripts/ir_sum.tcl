#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# ir_sum.tcl : static IR drop of both levels added per rail
# -----------------------------------------------------------------------------

package require json

set root       [pwd]
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "$root/build"}]

# The specification's limit on each rail, shared by the two levels.
set limit_pct 3.0
set rails     {VDD VSS}

proc fail {message} {
    puts "IR SUM FAIL $message"
    exit 1
}

# =============================================================================
# Arguments
# =============================================================================

set name    ir_sum
set reports [list $build_root/signoff/trout_slice/report.json $build_root/signoff/trout_top/report.json]
set paths   {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set argument [lindex $argv $i]
    if {$argument eq "-name"} {
        incr i
        set name [lindex $argv $i]
    } else {
        lappend paths [file normalize $argument]
    }
}
if {[llength $paths] == 2} {
    set reports $paths
} elseif {[llength $paths] != 0 || $name eq ""} {
    fail "usage: ir_sum.tcl ?-name NAME? ?SLICE_REPORT TOP_REPORT?"
}
set levels {trout_slice trout_top}

# =============================================================================
# Worst drop of each rail at each level
# =============================================================================

# The ir check of a sign-off report holds one item drop/NET per supply net,
# whose text starts with the worst drop in percent of the supply.
proc level_drops {level path} {
    if {![file isfile $path]} { fail "$level: missing report $path" }
    set handle [open $path]
    if {[catch {json::json2dict [read $handle]} report]} {
        close $handle
        fail "$level: $path is not JSON: $report"
    }
    close $handle

    if {![dict exists $report top] || [dict get $report top] ne $level} {
        fail "$level: $path is a report of [expr {[dict exists $report top] ? [dict get $report top] : "no design"}]"
    }
    if {![dict exists $report checks ir items]} { fail "$level: $path has no ir check" }
    set status [dict get $report checks ir status]
    # A level's miss that stands in its pending list ends open, with its
    # figure measured all the same.
    if {$status ni {pass fail open}} { fail "$level: the ir check ended with status $status in $path" }

    set drops [dict create]
    foreach item [dict get $report checks ir items] {
        if {![regexp {^drop/(\S+)$} [dict get $item name] -> net]} { continue }
        if {![regexp {^([0-9]+(?:\.[0-9]+)?) %} [dict get $item text] -> percent]} {
            fail "$level: unparsed drop of $net in $path: [dict get $item text]"
        }
        dict set drops $net [list $percent [dict get $item status] [dict get $item text]]
    }
    foreach rail $::rails {
        if {![dict exists $drops $rail]} { fail "$level: no drop of $rail in $path" }
    }
    return [list [dict get $report verdict] $drops [stale_inputs $report]]
}

# Layout files of the run that have changed in the build since, if any.
proc stale_inputs {report} {
    set changed {}
    if {![dict exists $report inputs]} { return $changed }
    dict for {path digest} [dict get $report inputs] {
        if {![string match *6_final.odb $path]} { continue }
        set current $::root/$path
        if {![file isfile $current]} {
            lappend changed "$path is gone"
        } elseif {[lindex [exec sha256sum $current] 0] ne $digest} {
            lappend changed "$path has changed since the run"
        }
    }
    return $changed
}

set results [dict create]
foreach level $levels path $reports {
    dict set results $level [level_drops $level $path]
}

# =============================================================================
# Sum and verdict
# =============================================================================

set lines [list "Static IR drop of both levels" ""]
foreach level $levels path $reports {
    lappend lines [format "%-12s %s (run verdict %s)" $level $path [lindex [dict get $results $level] 0]]
    foreach note [lindex [dict get $results $level] 2] { lappend lines "             note: $note" }
}
lappend lines "" [format "%-5s %12s %12s %10s %10s  %s" rail trout_slice trout_top sum limit result]

set failed 0
foreach rail $rails {
    set sum 0.0
    set figures {}
    foreach level $levels {
        set percent [lindex [dict get [lindex [dict get $results $level] 1] $rail] 0]
        set sum [expr {$sum + $percent}]
        lappend figures [format "%.4f %%" $percent]
    }
    set result [expr {$sum <= $limit_pct ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} { incr failed }
    lappend lines [format "%-5s %12s %12s %8.4f %% %8.2f %%  %s" $rail {*}$figures $sum $limit_pct $result]
}

lappend lines "" [expr {$failed ? "IR SUM FAIL $failed of [llength $rails] rails over $limit_pct %" : "IR SUM PASS"}]
set text [join $lines "\n"]

file mkdir $build_root/checks/ir_sum
set handle [open $build_root/checks/ir_sum/$name.txt w]
puts $handle $text
close $handle
puts $text
exit [expr {$failed > 0}]
