# -----------------------------------------------------------------------------
# flat_missing_spef.tcl : the flat check loses the SPEF of u_slice2
# -----------------------------------------------------------------------------

# Sourced by flat_timing.tcl before it reads anything. The slice copy keeps
# its netlist but gets no parasitics, so its drivers are unannotated.
dict unset slice_spefs u_slice2
