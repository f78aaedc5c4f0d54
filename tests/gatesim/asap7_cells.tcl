# -----------------------------------------------------------------------------
# asap7_cells.tcl : ASAP7 cell models for gate-level simulation
# -----------------------------------------------------------------------------

# The kit ships its Verilog models for RVT only. The netlists also hold LVT
# and SLVT cells, which behave alike, so each model file is copied once per
# flavour with the cell suffix changed.
#
# Every flop and latch output gets a 50 ps delay. With zero-delay cells, a
# flop behind a clock gate or a clock buffer sees its clock one delta cycle
# late and takes the new value of a flop upstream, so a scan chain would
# lose bits. Gates and clock gates stay at zero delay.

set cell_flavours   {R L SL}
set flop_delay_ns   0.05

proc cell_models {out_dir} {
    if {![info exists ::env(FLOW_HOME)]} { error "FLOW_HOME is not set" }
    set model_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
    set sources [lsort [glob -nocomplain $model_dir/asap7sc7p5t_*_RVT_TT_*.v]]
    lappend sources $model_dir/empty.v
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        if {![llength [lsearch -all $sources *_${group}_RVT_*]]} {
            error "no ASAP7 $group cell models in $model_dir"
        }
    }
    if {![file isfile $model_dir/empty.v]} { error "no ASAP7 physical cell models in $model_dir" }

    file mkdir $out_dir
    set files {}
    foreach flavour $::cell_flavours {
        set path $out_dir/asap7_cells_$flavour.v
        set partial $path.[pid]
        set out [open $partial w]
        foreach source $sources {
            set handle [open $source]
            set text [read $handle]
            close $handle

            if {[string match *_SEQ_* [file tail $source]]} {
                set count [regsub -all {buf \((QN?), (int_fwire_IQN?)\);} $text \
                    "buf #($::flop_delay_ns) (\\1, \\2);" text]
                if {$count == 0} { error "no flop outputs found in [file tail $source]" }
            }
            regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavour text
            puts $out $text
        }
        close $out
        file rename -force $partial $path
        lappend files $path
    }
    return $files
}
