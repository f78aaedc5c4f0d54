# -----------------------------------------------------------------------------
# flat_report.tcl : summary and verdict of the flat timing sessions
# -----------------------------------------------------------------------------

# Usage: tclsh scripts/flat_report.tcl DIR SESSION...
# A session is a folder of DIR written by flat_timing.tcl (clock_ss, func_ff).
lassign $argv out_dir
set sessions [lrange $argv 1 end]

# The specification's clock margin allows 30 ps between the mean arrivals of
# the two levels. It gives no limit on the skew between slices.
set level_mismatch_limit 30.0

set failures {}

proc read_result {path} {
    set result {}
    set reasons {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^FAIL (.*)$} $line -> reason]} {
            lappend reasons $reason
        } elseif {[regexp {^(\S+)\s+(.*)$} $line -> key value]} {
            dict set result $key $value
        } elseif {[string trim $line] ne ""} {
            error "$path: unparsed line: $line"
        }
    }
    close $handle
    dict set result reasons $reasons
    return $result
}

proc mean_of {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

# =============================================================================
# Sessions
# =============================================================================

set results {}
foreach session $sessions {
    set path $out_dir/$session/result.txt
    if {![file exists $path]} {
        lappend failures "$session: no result, the session did not finish (see $session/sta.log)"
        continue
    }
    if {[catch {read_result $path} result]} {
        lappend failures "$session: $result"
        continue
    }
    if {![dict exists $result status]} {
        lappend failures "$session: result has no status"
        continue
    }
    foreach reason [dict get $result reasons] { lappend failures "$session: $reason" }
    dict set results $session $result
}

set lines {}
lappend lines "Flat timing of trout_top with its four trout_slice instances"
lappend lines ""
set first [lindex [dict values $results] 0]
foreach key {netlist_top netlist_slice spef_top spef_u_slice0 spef_u_slice1 spef_u_slice2 spef_u_slice3} {
    if {$first ne "" && [dict exists $first $key]} {
        lappend lines [format "%-16s %s" $key [dict get $first $key]]
    }
}
lappend lines ""
lappend lines [format "%-6s %-6s %10s %8s %10s %8s %7s %7s  %s" \
    mode corner setup_ps failing hold_ps failing clk_ps ring_ps status]
dict for {session result} $results {
    if {[dict get $result task] ne "timing"} continue
    set row {}
    foreach key {mode corner setup_worst_ps setup_failing_endpoints hold_worst_ps hold_failing_endpoints \
                 period_clk period_ring_clk status} {
        lappend row [expr {[dict exists $result $key] ? [dict get $result $key] : "-"}]
    }
    lappend lines [format "%-6s %-6s %10s %8s %10s %8s %7s %7s  %s" {*}$row]
}

# Worst endpoint of each path group
lappend lines ""
lappend lines [format "%-6s %-6s %-6s %-11s %10s  %s" mode corner check group slack_ps endpoint]
dict for {session result} $results {
    if {[dict get $result task] ne "timing"} continue
    foreach check {setup hold} {
        set path $out_dir/$session/${check}_groups.rpt
        if {![file exists $path]} continue
        set handle [open $path]
        set group ""
        foreach line [split [read $handle] "\n"] {
            regexp {^(?:max|min)_delay/(?:setup|hold) group (.+)$} $line -> group
            if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)} $line -> endpoint slack]} {
                lappend lines [format "%-6s %-6s %-6s %-11s %10s  %s" [dict get $result mode] \
                    [dict get $result corner] $check $group $slack $endpoint]
            }
        }
        close $handle
    }
}

# =============================================================================
# Clock arrivals and skew
# =============================================================================

set clock_lines {}
dict for {session result} $results {
    if {[dict get $result task] ne "clock"} continue
    set corner [dict get $result corner]
    set handle [open $out_dir/$session/arrivals.txt]
    set table [split [string trim [read $handle]] "\n"]
    close $handle
    lappend clock_lines "Corner $corner, register clock pins, arrival in ps midway between early and late"
    lappend clock_lines {*}$table
    lappend clock_lines ""

    set means {}
    foreach row [lrange $table 1 end] {
        lassign $row clock group count mean least most
        dict set means $clock $group $mean
    }
    foreach clock {clk ring_clk} {
        set slice_means {}
        set mismatch 0.0
        set top_mean [dict get $means $clock top]
        foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
            set value [dict get $means $clock $instance]
            lappend slice_means $value
            set mismatch [expr {max($mismatch, abs($value - $top_mean))}]
        }
        set skew [expr {[tcl::mathfunc::max {*}$slice_means] - [tcl::mathfunc::min {*}$slice_means]}]
        set all_offset [expr {[dict get $means $clock all] - $top_mean}]
        set verdict [expr {$mismatch > $level_mismatch_limit ? "FAIL" : "PASS"}]
        lappend skew_rows [format "%-6s %-9s %12.1f %18.1f %8.1f %18.1f  %s" \
            $corner $clock $skew $mismatch $level_mismatch_limit $all_offset $verdict]
        if {$verdict eq "FAIL"} {
            lappend failures [format "%s %s: a slice's mean arrival is %.1f ps from the top's own, over %.0f ps" \
                $corner $clock $mismatch $level_mismatch_limit]
        }
    }
    foreach key {reference_clk reference_ring_clk flat_mean_register_clk flat_mean_register_ring_clk} {
        if {[dict exists $result $key]} {
            lappend clock_lines [format "%-28s %s" $key [dict get $result $key]]
        }
    }
    lappend clock_lines ""
}
if {[info exists skew_rows]} {
    lappend clock_lines "Skew between the four slices' mean arrivals (no limit in the specification), and the"
    lappend clock_lines "largest difference of a slice's mean from the top's own, held to the clock margin's 30 ps"
    lappend clock_lines [format "%-6s %-9s %12s %18s %8s %18s  %s" \
        corner clock slice_skew_ps slice_to_top_ps limit all_minus_top_ps status]
    lappend clock_lines {*}$skew_rows
}

# =============================================================================
# Verdict
# =============================================================================

lappend lines ""
foreach reason $failures { lappend lines "FAIL $reason" }
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
lappend lines "flat timing: $verdict"

set handle [open $out_dir/summary.txt w]
puts $handle [join $lines "\n"]
close $handle
set handle [open $out_dir/clock.txt w]
puts $handle [join $clock_lines "\n"]
close $handle
puts [join $lines "\n"]
puts ""
puts [join $clock_lines "\n"]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
