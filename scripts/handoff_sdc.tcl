# -----------------------------------------------------------------------------
# handoff_sdc.tcl : stand-alone constraints of a routed level
# -----------------------------------------------------------------------------

# The working constraints take their port reference from a helper of the
# sign-off tool, which integration does not have. Each file written here is
# the timer's own record of those constraints after they were read on the
# routed database, so every port delay names its reference register.
source [file join [file dirname [file normalize [info script]]] .. flow session.tcl]
if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }

set mode   $::env(HANDOFF_MODE)
set corner $::env(VIEW_CORNER)
set output $::env(OUTPUT_SDC)
dict set corner_tag tt TT

if {$mode ni {func shift}} { error "HANDOFF_MODE is $mode, expected func or shift" }

# The ECO top is timed with the ECO slice's views in place of the frozen ones.
if {[info exists ::env(SLICE_VIEWS_DIR)]} {
    set slice_dir $::env(SLICE_VIEWS_DIR)
    set block_views [list trout_slice [dict create \
        lef $slice_dir/trout_slice.lef \
        ss  $slice_dir/trout_slice_ss.lib \
        ff  $slice_dir/trout_slice_ff.lib \
        tt  $slice_dir/trout_slice_tt.lib]]
}

# =============================================================================
# Routed level, one corner
# =============================================================================

# One corner a session, as sign-off times it: the register nearest the mean
# clock arrival differs between corners, so each corner gets its own file.
open_checkpoint $::env(INPUT_ODB) [list $corner]
read_spef $::env(INPUT_SPEF)

set ::clock_tree_built 1
set working_sdc [file join $flow_dir .. constraints ${design_top}_$mode.sdc]
read_sdc $working_sdc

# =============================================================================
# Stand-alone file
# =============================================================================

set partial $output.[pid]
write_sdc -no_timestamp $partial
set handle [open $partial]
set text [read $handle]
close $handle
file delete $partial

# Library names carry the corner, so lib cells are matched in any library.
regsub -all {get_lib_cells \{[^/\}\s]+/([^\}\s]+)\}} $text {get_lib_cells {*/\1}} text
regsub {^#+\n# Created by write_sdc\n#+\n} $text {} text

# Reasons of the exceptions, which the timer does not keep
set reasons {
    {^set_max_delay .*-from \[get_clocks}
        "Crossings between clk and ring_clk are two-flop synchronizers or Gray-pointer\nFIFOs, bounded to one core period without clock latency."
    {^set_max_delay .*-from \[list \[get_ports \{ring_rst_n\}\]}
        "rst_n and ring_rst_n are asynchronous and enter two-flop synchronizers, so\nthey are bounded from the pin without clock latency."
    {^set_max_delay .*slice_id}
        "slice_id is tied at the top and never changes while a clock runs."
    {^set_false_path -hold}
        "Crossings and asynchronous inputs have no hold check."
    {^set_case_analysis}
        "The scan controls are held for the whole of the mode."
}
set statements {}
set current ""
foreach line [split $text "\n"] {
    append current $line "\n"
    if {[string index $line end] ne "\\"} {
        lappend statements $current
        set current ""
    }
}
set annotated ""
set used {}
foreach statement $statements {
    set flat [string map {"\\\n" " "} $statement]
    foreach {pattern reason} $reasons {
        if {$pattern ni $used && [regexp $pattern $flat]} {
            lappend used $pattern
            foreach line [split $reason "\n"] { append annotated "# $line\n" }
        }
    }
    append annotated $statement
}
set text [string trimright $annotated "\n"]
append text "\n"

foreach word {sdc.tcl at_mean_arrival mean_clock_arrival clock_arrival port_arrival} {
    if {[string first $word $text] >= 0} { error "the written constraints still name $word" }
}

set references {}
foreach line [split $text "\n"] {
    if {[regexp -- {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin 1
    }
}

# Before the clock tree the helper gives no reference, and the delays would
# count from the ideal clock edge.
if {![dict size $references]} { error "no port delay names a reference register" }

set rule "# [string repeat - 77]"
set header [list \
    $rule \
    "# [file tail $output] : $design_top, mode $mode, [string toupper $corner] corner" \
    $rule \
    "" \
    "# Port delays count from the register nearest the mean clock arrival at this" \
    "# corner in the routed database:"]
dict for {clock pins} $references {
    foreach pin [dict keys $pins] { lappend header [format "#   %-9s %s" $clock $pin] }
}
lappend header ""

set handle [open $output w]
puts -nonewline $handle "[join $header \n]\n$text"
close $handle

set summary [list "[file tail $output] from [file tail $working_sdc]"]
dict for {clock pins} $references {
    lappend summary [format "  reference %-9s %s" $clock [join [dict keys $pins] " "]]
}
puts [join $summary "\n"]
