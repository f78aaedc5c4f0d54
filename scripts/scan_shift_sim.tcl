#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# scan_shift_sim.tcl : scan shift simulation through every chain
# -----------------------------------------------------------------------------

set root        [pwd]
set build_root  [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "$root/build"}]
set check_dir   $build_root/checks
set bench       $root/tests/scan_shift/scan_shift_tb.sv
set chain_count 8

set compile_timeout  900
set run_timeout      7200
set netlist_timeout  900

source $root/tests/gatesim/asap7_cells.tcl

proc fail {message} {
    puts "SCAN SHIFT FAIL $message"
    exit 1
}

proc require_file {path} {
    if {![file isfile $path]} { fail "missing file $path" }
}

proc run_logged {log timeout args} {
    set status [catch {exec timeout $timeout {*}$args >& $log} result options]
    if {$status == 0} { return }
    set code [lindex [dict get $options -errorcode] 2]
    if {$code eq "124"} { fail "time-out after $timeout s: [lindex $args 0], see $log" }
    fail "[lindex $args 0] stopped (exit $code), see $log"
}

# =============================================================================
# Arguments
# =============================================================================

set level         trout_slice
set stage         place
set netlist       ""
set slice_netlist ""
set chains        ""
set slice_chains  ""
set edit          ""
set name          ""
foreach {option value} $argv {
    switch -- $option {
        -level         { set level $value }
        -stage         { set stage $value }
        -netlist       { set netlist [file normalize $value] }
        -slice_netlist { set slice_netlist [file normalize $value] }
        -chains        { set chains [file normalize $value] }
        -slice_chains  { set slice_chains [file normalize $value] }
        -edit          { set edit [file normalize $value] }
        -name          { set name $value }
        default        { fail "unknown option $option" }
    }
}
if {$level ni {trout_slice trout_top}} { fail "unknown level $level" }
if {$stage ni {place final}} { fail "unknown stage $stage" }
if {$edit ne "" && ($netlist ne "" || $stage ne "place")} { fail "-edit needs the placed database, not a netlist" }
if {$name eq ""} {
    if {$edit ne ""} {
        set name [file rootname [file tail $edit]]
    } else {
        set name [expr {$stage eq "place" ? $level : "${level}_$stage"}]
    }
}

set run_dir $check_dir/scan_shift/$name
file delete -force $run_dir
file mkdir $run_dir

foreach tool {iverilog vvp timeout} {
    if {[auto_execok $tool] eq ""} { fail "$tool not found" }
}

# =============================================================================
# Placed netlists
# =============================================================================

# The flow keeps the stitched design as a database only. Its netlist is
# written again whenever the database is newer. A test case may edit the
# database first, and its netlist then stays in the run folder.
proc placed_netlist {level {edit ""}} {
    set odb $::build_root/$level/3_place.odb
    require_file $odb
    if {$edit eq ""} {
        set out $::check_dir/$level/3_place.v
        if {[file exists $out] && [file mtime $out] >= [file mtime $odb]} { return $out }
        unset -nocomplain ::env(EDIT_SCRIPT)
    } else {
        require_file $edit
        set out $::run_dir/3_place_edited.v
        set ::env(EDIT_SCRIPT) $edit
    }
    if {[auto_execok openroad] eq ""} { fail "openroad not found" }
    file mkdir [file dirname $out]
    set ::env(INPUT_ODB) $odb
    set ::env(OUTPUT_NETLIST) $out.partial
    run_logged [file rootname $out].log $::netlist_timeout \
        openroad -no_init -exit -threads 2 $::root/tests/scan_shift/write_netlist.tcl
    require_file $out.partial
    file rename -force $out.partial $out
    return $out
}

# The routed stage writes its netlist itself. At the top, every slice copy
# takes the slice's netlist of the same stage, so the chains run flat
# through both levels.
proc stage_netlist {level {edit ""}} {
    if {$::stage eq "place"} { return [placed_netlist $level $edit] }
    return $::build_root/$level/6_final.v
}

if {$netlist eq ""} { set netlist [stage_netlist $level $edit] }
require_file $netlist
set sources [list $netlist]
if {$level eq "trout_top"} {
    if {$slice_netlist eq ""} { set slice_netlist [stage_netlist trout_slice] }
    require_file $slice_netlist
    lappend sources $slice_netlist
}

# =============================================================================
# Expected chain lengths
# =============================================================================

# Each level lists the flops that it stitched itself in global placement,
# and the later stages keep the chains. At the top, chain k runs through
# chain k of the four slices first.
proc chain_lengths {level path} {
    if {$path eq ""} { set path $::build_root/$level/3_1_scan_chains.txt }
    require_file $path
    set handle [open $path]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set lengths [dict create]
    foreach line $lines {
        if {![regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops$} [string trim $line] -> k clock count]} {
            fail "unparsed line in $path: $line"
        }
        if {[dict exists $lengths $k]} { fail "chain $k listed twice in $path" }
        set domain [expr {$k == $::chain_count - 1 ? "ring_clk" : "clk"}]
        if {$clock ne $domain} { fail "chain $k on $clock in $path, $domain expected" }
        dict set lengths $k $count
    }
    for {set k 0} {$k < $::chain_count} {incr k} {
        if {![dict exists $lengths $k]} { fail "chain $k missing in $path" }
    }
    if {[dict size $lengths] != $::chain_count} { fail "$path lists [dict size $lengths] chains" }
    return $lengths
}

set slice_lengths [chain_lengths trout_slice [expr {$level eq "trout_slice" ? $chains : $slice_chains}]]
set expected $slice_lengths
if {$level eq "trout_top"} {
    set top_lengths [chain_lengths trout_top $chains]
    for {set k 0} {$k < $chain_count} {incr k} {
        dict set expected $k [expr {4 * [dict get $expected $k] + [dict get $top_lengths $k]}]
    }
}

# Each netlist must hold exactly as many scan flops as its chain list.
proc scan_flop_count {path} {
    set handle [open $path]
    set count 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*SDFH\S+\s} $line]} { incr count }
    }
    close $handle
    return $count
}

proc check_flop_total {level path lengths} {
    set listed [tcl::mathop::+ {*}[dict values $lengths]]
    set found [scan_flop_count $path]
    if {$found != $listed} {
        fail "$level has $found scan flops in [file tail $path] but $listed on its chains"
    }
    return $found
}

set flop_totals [list trout_slice [check_flop_total trout_slice \
    [expr {$level eq "trout_slice" ? $netlist : $slice_netlist}] $slice_lengths]]
if {$level eq "trout_top"} {
    lappend flop_totals trout_top [check_flop_total trout_top $netlist $top_lengths]
}

# =============================================================================
# Simulation
# =============================================================================

if {[catch {cell_models $check_dir/cells} cells]} { fail $cells }
set macros [glob -nocomplain $root/rtl/macros/*.sv]
if {![llength $macros]} { fail "no macro models in rtl/macros" }

run_logged $run_dir/compile.log $compile_timeout \
    iverilog -g2012 -DDUT=$level -o $run_dir/sim.vvp $bench {*}$sources {*}$macros {*}$cells

set plusargs {}
dict for {k length} $expected { lappend plusargs +length$k=$length }
run_logged $run_dir/sim.log $run_timeout vvp -n $run_dir/sim.vvp {*}$plusargs

# =============================================================================
# Verdict
# =============================================================================

set handle [open $run_dir/sim.log]
set log [read $handle]
close $handle

set results {}
set verdict ""
foreach line [split $log "\n"] {
    if {[regexp {^CHAIN (\d+) length (\S+) expected (\d+) inverted (\S+) unknown_bits (\d+) (PASS|FAIL)$} \
            $line -> k length want inverted unknown result]} {
        dict set results $k [list $length $want $inverted $result]
    } elseif {[regexp {^SCAN SHIFT (PASS|FAIL)} $line -> word]} {
        set verdict $word
    } elseif {[string match "SCAN SHIFT ERROR*" $line]} {
        fail "bench: $line"
    }
}
if {[dict size $results] != $chain_count} { fail "bench reported [dict size $results] chains, see $run_dir/sim.log" }
if {$verdict eq ""} { fail "no verdict in $run_dir/sim.log" }

set report [list "Scan shift simulation of $name" "netlist $netlist"]
if {$slice_netlist ne ""} { lappend report "slice netlist $slice_netlist" }
set lists [list $level $chains]
if {$level eq "trout_top"} { lappend lists trout_slice $slice_chains }
foreach {owner path} $lists {
    if {$path eq ""} { set path $build_root/$owner/3_1_scan_chains.txt }
    lappend report "$owner chain list $path"
}
foreach {owner total} $flop_totals { lappend report "$owner scan flops $total, as many as its chain list holds" }
lappend report [format "%-6s %8s %8s %9s %s" chain length expected inverted result]
set failed 0
for {set k 0} {$k < $chain_count} {incr k} {
    lassign [dict get $results $k] length want inverted result
    if {$want != [dict get $expected $k]} { fail "bench took chain $k as $want flops" }
    if {$result ne "PASS"} { incr failed }
    lappend report [format "%-6d %8s %8d %9s %s" $k $length $want $inverted $result]
}
if {$failed == 0 && $verdict ne "PASS"} { fail "bench verdict $verdict with no failing chain" }
if {$failed > 0} {
    lappend report "SCAN SHIFT FAIL $failed of $chain_count chains"
} else {
    lappend report "SCAN SHIFT PASS"
}

set handle [open $check_dir/scan_shift/$name.txt w]
puts $handle [join $report "\n"]
close $handle
puts [join $report "\n"]
exit [expr {$failed > 0}]
