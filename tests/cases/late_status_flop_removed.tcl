# -----------------------------------------------------------------------------
# late_status_flop_removed.tcl : frozen slice without one SATURATED flip-flop
# -----------------------------------------------------------------------------

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set inst [$block findInst {u_csr.status_bits\[14\]_reg}]
if {$inst eq "NULL"} { error "no u_csr.status_bits\[14\]_reg in $::env(INPUT_ODB)" }
odb::dbInst_destroy $inst
write_db $::env(OUTPUT_ODB)
