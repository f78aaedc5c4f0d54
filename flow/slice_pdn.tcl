# -----------------------------------------------------------------------------
# slice_pdn.tcl : slice power grid with M6 supply pins
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
open_checkpoint $::env(INPUT_ODB)

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# M1 and M2 rails under every row, vertical M5 straps and horizontal M6
# straps. The M6 straps become the block's supply pins, which the top meets
# from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_args $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[dict_args $strap_m6]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# =============================================================================
# SRAM grid
# =============================================================================

# The macros carry their supply as M4 bars across the whole width. The core
# M5 straps pass over them (the macros block M1 to M4 only) and drop vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_names \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
global_connect

write_db $stage_dir/2_3_pdn.odb
