# -----------------------------------------------------------------------------
# flat_estimate.tcl : top netlist and estimated parasitics before routing
# -----------------------------------------------------------------------------

# Stands in for the routed top's netlist and SPEF while the top is not yet
# routed, so that the flat check can run on the global route. The slice
# views are taken from SLICE_VIEWS_DIR, which must be those the top was
# placed on.
source [file join [file dirname [info script]] ../flow/session.tcl]
source $flow_dir/backend.tcl
set_thread_count $::env(FLAT_THREADS)

set slice_views $::env(SLICE_VIEWS_DIR)
set block_views [list trout_slice [dict create \
    lef $slice_views/trout_slice.lef \
    ss  $slice_views/trout_slice_ss.lib \
    ff  $slice_views/trout_slice_ff.lib]]

open_checkpoint $::env(INPUT_ODB)
read_tree_constraints

# Netlist without the physical-only cells, as the final stage writes it
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $::env(OUT_NETLIST)

# Parasitics. One file is written for each corner, with the corner's name
# added, and the two are the same because the kit has one set of RC values.
set spef_root [file rootname $::env(OUT_SPEF)]
estimate_parasitics -global_routing -spef_file $spef_root.spef
file rename -force ${spef_root}_ss.spef $::env(OUT_SPEF)
file delete ${spef_root}_ff.spef
