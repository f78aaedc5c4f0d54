# -----------------------------------------------------------------------------
# late_change_slack.tcl : slack kept for the late change
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow session.tcl]
source $flow_dir/backend.tcl
open_checkpoint $::env(INPUT_ODB)

# Timed in mode func: the flow's own constraints ask for the reserve by a
# larger uncertainty at the same pins, which would hide it here.
set flow_sdc [file join $flow_dir .. constraints ${design_top}_func.sdc]
read_tree_constraints
foreach corner {ss ff} { read_spef -corner $corner $::env(INPUT_SPEF) }

# The specification keeps this much setup slack at SS on both path groups.
set limit_ps 100
if {[info exists ::env(SLACK_LIMIT_PS)]} { set limit_ps $::env(SLACK_LIMIT_PS) }

proc worst {label from to} {
    if {![llength $from] || ![llength $to]} { error "$label: no start or end pins found" }
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 \
        -sort_by_slack -scenes ss]
    if {![llength $paths]} { error "$label: no timed path" }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    report_checks -from $from -to $to -path_delay max -scenes ss -digits 1 \
        > $::stage_dir/late_change_[string map {" " _} $label].rpt
    return [list $slack $start $end]
}

# =============================================================================
# E3 to E4: scaled latency and class to the histogram read address
# =============================================================================

set e3 [get_pins -quiet -of_objects [get_cells -quiet {u_lat_bin_*.scaled*_reg}] -filter "name==CLK"]
set e4 [get_pins -quiet {u_hist_rdlat.u_regfile.u_macro/raddr_in* u_hist_wrlat.u_regfile.u_macro/raddr_in*}]
lassign [worst "E3 to E4" $e3 $e4] e3_slack e3_start e3_end

# =============================================================================
# Increment loop: macro read data back to its write data
# =============================================================================

# The loop closes at the macro's write port and at the forwarding register
# of the last write, and starts at the macro's read clock and at the two
# forwarding registers.
set forward_cells [get_cells -quiet {u_hist_*.last_data*_reg u_hist_*.prior_data*_reg}]
set forward_clocks [get_pins -quiet -of_objects $forward_cells -filter "name==CLK"]
set last_inputs [get_pins -quiet -of_objects [get_cells -quiet {u_hist_*.last_data*_reg}] -filter "name==D"]
if {[llength $forward_clocks] != 4 * 2 * 64 || [llength $last_inputs] != 4 * 64} {
    error "increment loop: [llength $forward_clocks] forwarding clock pins and [llength $last_inputs] data pins, expected 512 and 256"
}
set loop_starts [concat [get_pins -quiet {u_hist_*.u_regfile.u_macro/rclk}] $forward_clocks]
set loop_ends [concat [get_pins -quiet {u_hist_*.u_regfile.u_macro/wdata_in* u_hist_*.u_regfile.u_macro/wmask_in*}] $last_inputs]
lassign [worst "increment loop" $loop_starts $loop_ends] loop_slack loop_start loop_end

# =============================================================================
# Report
# =============================================================================

set lines {}
set failures 0
foreach {label slack start end} [list "E3 to E4" $e3_slack $e3_start $e3_end \
                                      "increment loop" $loop_slack $loop_start $loop_end] {
    set verdict [expr {$slack >= $limit_ps ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    lappend lines [format "%-4s %-15s %7.1f ps (at least %d)  %s to %s" $verdict $label $slack $limit_ps $start $end]
}
write_report late_change_slack.txt [join $lines "\n"]
if {$failures} { error "$failures path groups keep less than $limit_ps ps for the late change" }
