# -----------------------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of a placed database
# -----------------------------------------------------------------------------

read_db $::env(INPUT_ODB)

# A test case may change the database first.
if {[info exists ::env(EDIT_SCRIPT)]} { source $::env(EDIT_SCRIPT) }

write_verilog $::env(OUTPUT_NETLIST)
