# -----------------------------------------------------------------------------
# bad_constraints.sdc : slice constraints with planted faults
# -----------------------------------------------------------------------------

# One bus output loses its output delay, which leaves that endpoint without
# a check, and an exception names a port that the slice does not have.
source [file join [file dirname [info script]] .. .. constraints trout_slice.sdc]
unset_output_delay -clock clk [get_ports {bus_out[0]}]
set_false_path -from [get_ports tap_ar_user*]
