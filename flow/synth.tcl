# -----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis to an ASAP7 scan netlist
# -----------------------------------------------------------------------------

yosys -import
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $::env(LEVEL_CFG)
set out_dir $::env(STAGE_DIR)
if {[info exists ::env(DESIGN_JSON)]} { set design_json $::env(DESIGN_JSON) }

package require json

# =============================================================================
# Sources
# =============================================================================

set handle [open $design_json]
set design [json::json2dict [read $handle]]
close $handle

# Files under rtl/macros/ are simulation models of the SRAMs. Synthesis takes
# the macros from their Liberty instead.
set sources {}
foreach pattern [dict get $design files] {
    set paths [lsort [glob -nocomplain $pattern]]
    if {![llength $paths]} { error "no source matches $pattern" }
    foreach path $paths {
        if {[string match */rtl/macros/* /$path]} continue
        lappend sources $path
    }
}
set slang_args [list --top $design_top --blackboxed-module trout_clock_gate]
foreach module $blackbox_modules { lappend slang_args --blackboxed-module $module }
foreach path [dict get $design inc] { lappend slang_args -I $path }

# =============================================================================
# Elaboration
# =============================================================================

set mapping_libs [corner_libraries ss $logic_vts]
foreach lib [corner_libraries ss {LVT RVT SLVT}] { read_liberty -lib $lib }
dict for {name lib} $macro_libs { read_liberty -lib $lib }

read_slang {*}$slang_args {*}$sources
read_verilog -overwrite $flow_dir/trout_clock_gate.v
hierarchy -check -top $design_top

# =============================================================================
# Generic synthesis
# =============================================================================

# Adders and comparators take a Kogge-Stone carry network instead of the
# default ripple, which ABC does not restructure on its own. State machines
# keep their RTL encoding (-nofsm): sign-off matches every register of the
# netlist to the RTL's, and recoded state registers have no RTL twin.
synth -top $design_top -flatten -noabc -nofsm -run :fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $design_top -flatten -noabc -nofsm -run fine:
opt_clean -purge

# Register names follow their output nets, so that the equivalence check and
# the scan rules can find every flop by its RTL name.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# =============================================================================
# Technology mapping
# =============================================================================

set dont_use_args {}
foreach pattern $synth_dont_use { lappend dont_use_args -dont_use $pattern }
set seq_lib [kit_liberty SEQ [lindex $logic_vts 0] ss]

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set abc_libs {}
foreach lib $mapping_libs { lappend abc_libs -liberty $lib }
abc -D $abc_delay_ps {*}$abc_libs {*}$dont_use_args
opt_clean -purge

setundef -zero
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y
opt_clean -purge

# =============================================================================
# Scan flops
# =============================================================================

# Each DFFHQN becomes the SDFH of the same size and Vt (QN only, so chains
# invert). SI stays open until the chains are stitched after placement.
foreach size {1 2 3} {
    set plain DFFHQNx${size}_ASAP7_75t_[dict get $vt_tag [lindex $logic_vts 0]]
    set scan  SDFHx${size}_ASAP7_75t_[dict get $vt_tag [lindex $logic_vts 0]]
    set exclude {}
    foreach pattern $scan_exclude { lappend exclude n:$pattern %d }
    chtype -map $plain $scan t:$plain {*}$exclude
}

set scan_list $out_dir/scan_flops.txt
select -write $scan_list t:SDFH*
set handle [open $scan_list]
set scan_flops [split [string trim [read $handle]] "\n"]
close $handle
foreach entry $scan_flops {
    connect -port [lindex [split $entry /] end] SE $scan_enable_port
}

# =============================================================================
# Netlist and reports
# =============================================================================

check -assert
tee -o $out_dir/1_synth_stat.txt stat {*}$abc_libs
tee -q -o $out_dir/1_synth_stat.json stat -json {*}$abc_libs
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# Cell count: all cells, and logic cells without buffers, ties and macros,
# which is the figure that the sizing parameter is judged by.
set handle [open $out_dir/1_synth_stat.json]
set stat [json::json2dict [read $handle]]
close $handle
set counts [dict get $stat modules \\$design_top num_cells_by_type]
set total 0
set logic 0
set flops 0
foreach {type count} $counts {
    incr total $count
    if {[regexp {^(BUF|TIE|fake|trout_)} $type]} continue
    incr logic $count
    if {[regexp {^(SDFH|DFFHQN)} $type]} { incr flops $count }
}
set handle [open $out_dir/1_synth_cells.txt w]
puts $handle [format "%-24s %8d" cells $total]
puts $handle [format "%-24s %8d" logic_cells $logic]
puts $handle [format "%-24s %8d" flops $flops]
puts $handle [format "%-24s %8d" scan_flops [llength $scan_flops]]
close $handle
