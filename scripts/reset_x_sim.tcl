#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# reset_x_sim.tcl : four-state reset simulation of RTL and netlists
# -----------------------------------------------------------------------------

package require json

set root        [pwd]
set build_root  [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "$root/build"}]
set check_dir   $build_root/checks

set compile_timeout 900
set run_timeout     3600

source $root/tests/gatesim/asap7_cells.tcl

proc fail {message} {
    puts "RESET X FAIL $message"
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

set levels {trout_slice trout_top}
set views  {rtl netlist}
set patch  ""
set name   ""
foreach {option value} $argv {
    switch -- $option {
        -level {
            if {$value eq "all"} { continue }
            if {$value ni {trout_slice trout_top}} { fail "unknown level $value" }
            set levels [list $value]
        }
        -view {
            if {$value eq "all"} { continue }
            if {$value ni {rtl netlist}} { fail "unknown view $value" }
            set views [list $value]
        }
        -patch  { set patch [file normalize $value] }
        -name   { set name $value }
        default { fail "unknown option $option" }
    }
}
if {$patch ne "" && "netlist" in $views} {
    if {[llength $views] > 1} {
        set views rtl
    } else {
        fail "a patch applies to the RTL only"
    }
}
if {$name eq "" && $patch ne ""} { set name [file rootname [file tail $patch]] }
if {$name eq ""} { set name [join [concat $levels $views] _] }

foreach tool {iverilog vvp timeout} {
    if {[auto_execok $tool] eq ""} { fail "$tool not found" }
}

set run_root $check_dir/reset_x/$name
file delete -force $run_root
file mkdir $run_root

# =============================================================================
# Sources
# =============================================================================

proc design_files {level} {
    set path $::root/designs/$level.json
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

proc rtl_sources {level} {
    set files {}
    foreach path [concat [design_files $level] $::macro_models] {
        set relative [string range $path [string length $::root/] end]
        lappend files $::source_root/$relative
    }
    return $files
}

# The top's netlist takes the slice's netlist for its four slices.
proc netlist_sources {level} {
    set files [list $::build_root/$level/1_synth.v]
    if {$level eq "trout_top"} { lappend files $::build_root/trout_slice/1_synth.v }
    foreach path $files { require_file $path }
    if {[catch {cell_models $::check_dir/cells} cells]} { fail $cells }
    return [concat $files $::macro_models $cells]
}

# =============================================================================
# Runs
# =============================================================================

proc judge {log} {
    set handle [open $log]
    set text [read $handle]
    close $handle
    set controls {}
    set data {}
    set verdict ""
    foreach line [split $text "\n"] {
        if {[regexp {^CONTROL (\S+) unknown_in_reset (\d+) unknown_after (\d+)( first_ns \S+)? (PASS|FAIL)$} \
                $line -> signal early after first result]} {
            lappend controls [list $signal $early $after [string trim [lindex $first end]] $result]
        } elseif {[regexp {^DATA (\S+) unknown_bits (\d+) of (\d+)$} $line -> signal unknown width]} {
            lappend data [list $signal $unknown $width]
        } elseif {[regexp {^RESET X (PASS|FAIL)} $line -> word]} {
            set verdict $word
        }
    }
    return [list $controls $data $verdict]
}

set control_outputs {
    trout_slice {outlier_valid summary_valid ring_out_valid}
    trout_top   {ring_out_valid ring_out_ready irq[0] irq[1] irq[2] irq[3]}
}

set report {}
set failures 0
foreach level $levels {
    foreach view $views {
        set run_dir $run_root/${level}_$view
        file mkdir $run_dir
        set bench $root/tests/reset_x/reset_x_[string map {trout_ ""} $level]_tb.sv
        require_file $bench
        set sources [expr {$view eq "rtl" ? [rtl_sources $level] : [netlist_sources $level]}]

        set problem [run_logged $run_dir/compile.log $compile_timeout \
            iverilog -g2012 -s [file rootname [file tail $bench]] -o $run_dir/sim.vvp $bench {*}$sources]
        if {$problem eq ""} {
            set problem [run_logged $run_dir/sim.log $run_timeout vvp -n $run_dir/sim.vvp]
        }
        lappend report "" "$level $view"
        if {$problem ne ""} {
            lappend report "  FAIL $problem, see $run_dir"
            incr failures
            continue
        }

        lassign [judge $run_dir/sim.log] controls data verdict
        set failed 0
        set seen {}
        foreach item $controls {
            lassign $item signal early after first result
            lappend seen $signal
            if {$result ne "PASS"} { incr failed }
            lappend report [format "  %-7s %-16s unknown in reset %3d, after release %4d %s" \
                control $signal $early $after [expr {$first eq "" ? "" : "(first at $first ns)"}]]
        }
        foreach item $data {
            lassign $item signal unknown width
            lappend report [format "  %-7s %-16s %d of %d bits unknown at the end (information)" \
                data $signal $unknown $width]
        }
        if {[lsort $seen] ne [lsort [dict get $control_outputs $level]] || $verdict eq ""} {
            lappend report "  FAIL bench output not understood, see $run_dir/sim.log"
            incr failures
        } elseif {$failed > 0 || $verdict ne "PASS"} {
            lappend report "  FAIL $failed control outputs unknown after reset"
            incr failures
        } else {
            lappend report "  PASS"
        }
    }
}

set title "Four-state reset simulation ($name)"
if {$patch ne ""} { set title "$title, RTL with [file tail $patch]" }
set summary [expr {$failures == 0 ? "RESET X PASS" : "RESET X FAIL $failures runs"}]
set text [join [concat [list $title] $report [list "" $summary]] "\n"]

set handle [open $check_dir/reset_x/$name.txt w]
puts $handle $text
close $handle
puts $text
exit [expr {$failures > 0}]
