# -----------------------------------------------------------------------------
# flat_timing.tcl : flat timing of the top and its four slices
# -----------------------------------------------------------------------------

# Each sta session takes one mode and one corner. The clock task picks the
# top's reference registers, which the timing task then reads.
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
source $repo_dir/flow/platform.tcl
sta::set_thread_count $::env(FLAT_THREADS)

set task    $::env(FLAT_TASK)
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

set top_netlist   $::env(FLAT_TOP_NETLIST)
set top_spef      $::env(FLAT_TOP_SPEF)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set slice_spefs   {}
set slice_instances {u_slice0 u_slice1 u_slice2 u_slice3}
foreach instance $slice_instances { dict set slice_spefs $instance $::env(FLAT_SLICE_SPEF) }
set sdc_file $repo_dir/constraints/trout_top_$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} { set sdc_file $::env(FLAT_SDC) }
set reference_file $::env(FLAT_REFERENCE)

# A case file may change the inputs above, to show the check failing.
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} { source $::env(FLAT_CASE) }

set failures {}
set results  [list task $task mode $mode corner $corner sdc $sdc_file]

proc fail {reason} { lappend ::failures $reason }

proc need_file {path} {
    if {![file exists $path]} { error "missing file $path" }
    return $path
}

proc text_of {command} {
    sta::redirect_string_begin
    if {[catch {uplevel #0 $command} message]} {
        sta::redirect_string_end
        error $message
    }
    return [sta::redirect_string_end]
}

proc ps {seconds} { return [format %.1f [sta::time_sta_ui $seconds]] }

proc write_results {} {
    set handle [open $::out_dir/result.txt w]
    foreach {key value} $::results { puts $handle [format "%-24s %s" $key $value] }
    foreach reason $::failures { puts $handle "FAIL $reason" }
    puts $handle [expr {[llength $::failures] ? "status FAIL" : "status PASS"}]
    close $handle
}

# =============================================================================
# Checks of one session
# =============================================================================

proc load_design {} {
    # Liberty of the corner
    suppress_msg 1212 1111
    foreach library [corner_libraries $::corner {LVT RVT SLVT}] { read_liberty [need_file $library] }
    foreach name [dict keys $::macro_libs] { read_liberty [need_file [macro_liberty $name $::corner]] }

    # Netlists, with no black box allowed
    read_verilog [need_file $::top_netlist]
    read_verilog [need_file $::slice_netlist]
    link_design -no_black_boxes trout_top
    foreach instance $::slice_instances {
        set cell [get_cells -quiet $instance]
        if {![llength $cell]} { error "no instance $instance" }
        if {[get_property $cell ref_name] ne "trout_slice" || [[sta::find_instance $instance] is_leaf]} {
            error "$instance is not linked to the slice netlist"
        }
    }

    # Parasitics, the slices' under their instance paths
    read_spef [need_file $::top_spef]
    dict for {instance spef} $::slice_spefs { read_spef -path $instance [need_file $spef] }
    lappend ::results netlist_top $::top_netlist netlist_slice $::slice_netlist spef_top $::top_spef
    dict for {instance spef} $::slice_spefs { lappend ::results spef_$instance $spef }
}

# A driver without parasitics fails, unless its output is left open (clock
# tree load cells and unused SRAM data outputs).
proc check_annotation {} {
    set open 0
    set missing {}
    set partial 0
    set section full
    foreach line [split [text_of {report_parasitic_annotation -report_unannotated}] "\n"] {
        if {[regexp {partially unannotated} $line]} { set section partial; continue }
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        if {$section eq "partial"} { incr partial; lappend missing $name; continue }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        set net [get_nets -quiet -of_objects $pin]
        set loads 0
        if {[llength $net] && $net ne "NULL"} {
            set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1 \
                                 + [llength [get_ports -quiet -of_objects $net]]}]
        }
        if {$loads > 0} { lappend missing $name } else { incr open }
    }
    lappend ::results open_drivers $open unannotated_drivers [llength $missing]
    if {[llength $missing]} {
        set handle [open $::out_dir/unannotated.txt w]
        puts $handle [join $missing "\n"]
        close $handle
        fail "unannotated [llength $missing] drivers with loads (unannotated.txt), $partial of them partly"
    }
}

proc read_constraints {} {
    set ::clock_tree_built 1
    if {$::task eq "timing"} {
        source [need_file $::reference_file]
        foreach clock {clk ring_clk} {
            lappend ::results reference_$clock $::flat_reference($clock)
        }
    }
    read_sdc [need_file $::sdc_file]

    # Shift mode holds scan_en at 1. Propagated into a clock gate's SE pin,
    # that constant makes the timer cut the gate's rising CLK to GCLK arc,
    # which would leave every gated register untimed. The constant is
    # therefore set on the scan flops' SE pins instead, and the clock gates
    # see scan_en as data: their CLK to GCLK delay is the same whatever SE
    # holds, and the path from scan_en to SE is timed as a gating check.
    if {$::mode eq "shift"} {
        set scan_en [get_ports scan_en]
        unset_case_analysis $scan_en
        set flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
        if {![llength $flops]} { error "no scan flop in the netlists" }
        set se_pins [get_pins -of_objects $flops -filter "direction == input && name == SE"]
        set_case_analysis 1 $se_pins
        lappend ::results scan_flops_se [llength $se_pins]
    }
    set_propagated_clock [all_clocks]
    foreach clock {clk ring_clk} {
        lappend ::results period_$clock [format %.1f [get_property [get_clocks $clock] period]]
    }
}

# Every endpoint must be timed and every input and output delayed. The timer
# also lists the asynchronous reset inputs and their synchronizers' first
# stages, which are timed by set_max_delay alone, so an entry is taken as
# bounded when it has a finite setup slack.
proc bounded {name} {
    set object [get_pins -quiet $name]
    if {![llength $object]} { set object [get_ports -quiet $name] }
    if {![llength $object]} { return 0 }
    set slack [get_property $object slack_max]
    return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

# The spare flip-flops of the slices have their clock tied low, so the timer
# lists their clock pins as unclocked. A pin driven by a tie cell is tied.
proc tied {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { return 0 }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return 0 }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} { return 1 }
    }
    return 0
}

proc check_constraints {} {
    set text [text_of {check_setup -verbose}]
    set handle [open $::out_dir/check_setup.txt w]
    puts $handle $text
    close $handle
    set kind ""
    set bounded 0
    set tied 0
    set open {}
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} continue
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            if {[string trim $line] ne ""} { lappend open "unparsed: $line" }
            continue
        }
        if {[regexp {unconstrained endpoint|missing set_input_delay} $kind] && [bounded $name]} {
            incr bounded
        } elseif {[regexp {unclocked} $kind] && [tied $name]} {
            incr tied
        } else {
            lappend open "$kind: $name"
        }
    }
    lappend ::results check_setup_bounded $bounded check_setup_tied $tied check_setup_open [llength $open]

    # Clock gates whose CLK to GCLK arc the timer cuts under case analysis pass
    # only the falling edge, which leaves their registers untimed.
    set gates_cut 0
    foreach line [split [text_of report_disabled_edges] "\n"] {
        if {[regexp {^\S+ CLK GCLK constant} $line]} { incr gates_cut }
    }
    lappend ::results clock_gates_cut $gates_cut
    if {[llength $open]} {
        set cause [expr {$gates_cut ? ", $gates_cut clock gates pass only the falling edge" : ""}]
        fail "check_setup: [lindex $open 0] and [expr {[llength $open] - 1}] more$cause (check_setup.txt)"
    }
}

# =============================================================================
# Clock arrivals
# =============================================================================

# Arrival of each register clock pin, midway between early and late, grouped
# by slice instance or top. SRAM clock pins and clock gates are left out.
proc clock_arrivals {clock} {
    set groups {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in [dict keys $::macro_libs]} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        set name [get_full_name $pin]
        set group [expr {[regexp {^(u_slice\d)/} $name -> instance] ? $instance : "top"}]
        dict lappend groups $group [list $name [expr {($early + $late) / 2.0}]]
    }
    return $groups
}

# Arrival at the first cells inside a slice's clock pin, where the slice's
# own tree begins
proc slice_pin_arrival {instance clock} {
    set times {}
    foreach pin [get_pins -quiet -of_objects [get_nets $instance/$clock]] {
        if {![$pin is_leaf] || [get_property $pin direction] ne "input"} continue
        lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    if {![llength $times]} { error "no cell on the $clock pin of $instance" }
    return [tcl::mathfunc::min {*}$times]
}

proc measure_clocks {} {
    set lines {}
    foreach clock {clk ring_clk} {
        set groups [clock_arrivals $clock]
        set all {}
        foreach group {top u_slice0 u_slice1 u_slice2 u_slice3} {
            if {![dict exists $groups $group]} { error "$clock reaches no register of $group" }
            set times {}
            foreach entry [dict get $groups $group] { lappend times [lindex $entry 1] }
            lappend all {*}$times
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set pin_time [expr {$group eq "top" ? "-" : [format %.1f [slice_pin_arrival $group $clock]]}]
            lappend lines [format "%-9s %-9s %6d %8.1f %8.1f %8.1f %8s" $clock $group [llength $times] \
                $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $pin_time]
            dict set means $clock $group $mean
        }
        lappend lines [format "%-9s %-9s %6d %8.1f %8.1f %8.1f %8s" $clock all [llength $all] \
            [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [tcl::mathfunc::min {*}$all] \
            [tcl::mathfunc::max {*}$all] -]

        # The top's ports count from its own register nearest its own mean,
        # as in the top's own sign-off, where the slices are blocks.
        set mean [dict get $means $clock top]
        set best ""
        foreach entry [dict get $groups top] {
            lassign $entry name time
            set distance [expr {abs($time - $mean)}]
            if {$best eq "" || $distance < $best_distance} { set best $name; set best_distance $distance }
        }
        set reference($clock) $best
    }

    set handle [open $::out_dir/arrivals.txt w]
    puts $handle [format "%-9s %-9s %6s %8s %8s %8s %8s" clock group pins mean least most pin]
    puts $handle [join $lines "\n"]
    close $handle
    set handle [open $::reference_file w]
    puts $handle "# Generated by scripts/flat_timing.tcl from the $::corner corner"
    foreach clock {clk ring_clk} { puts $handle [list set ::flat_reference($clock) $reference($clock)] }
    close $handle

    # The register that at_mean_arrival took over every register of the flat
    # cluster, for comparison
    foreach key [array names ::clock_arrival::chosen] {
        lappend ::results flat_mean_register_[lindex [split $key ,] 0] [lindex [split $key ,] 1]
    }
    foreach clock {clk ring_clk} { lappend ::results reference_$clock $reference($clock) }
}

# =============================================================================
# Setup and hold
# =============================================================================

proc report_timing {} {
    foreach {check side} {setup max hold min} {
        set worst [sta::worst_slack_cmd $side]
        set failing [sta::endpoint_violation_count $side]
        lappend ::results ${check}_worst_ps [ps $worst] ${check}_failing_endpoints $failing
        if {$worst < 0} { fail "$check worst slack [ps $worst] ps, $failing endpoints failing" }
        report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1 \
            > $::out_dir/$check.rpt
        report_checks -path_delay $side -group_path_count 1 -format end -digits 1 \
            > $::out_dir/${check}_groups.rpt
    }
}

# =============================================================================
# Session
# =============================================================================

if {[catch {
    if {$task ni {clock timing}} { error "FLAT_TASK is $task, expected clock or timing" }
    load_design
    check_annotation
    read_constraints
    if {$task eq "clock"} {
        measure_clocks
    } else {
        check_constraints
        report_timing
    }
} message]} {
    fail "error: $message"
}
write_results
exit [expr {[llength $failures] ? 1 : 0}]
