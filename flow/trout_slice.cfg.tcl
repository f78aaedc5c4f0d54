# -----------------------------------------------------------------------------
# trout_slice.cfg.tcl : slice flow settings by stage
# -----------------------------------------------------------------------------

set design_top   trout_slice
set design_json  designs/trout_slice.json
set flow_sdc     constraints/trout_slice.sdc
set views_sdc    constraints/trout_slice_views.sdc
set thread_count 4

# =============================================================================
# Synthesis
# =============================================================================

set clock_period_ps   1250

# ABC sees no wires, no clock-to-output, no uncertainty and no derate, so it
# maps against 70% of the period: 1250 ps less 35 ps uncertainty, about
# 120 ps of flop overhead and 5% OCV, less a share for wires.
set abc_delay_ps      [expr {round(0.7 * $clock_period_ps)}]
set logic_vts         {LVT}
set macro_names       {fakeregfile_128x64}
set blackbox_modules  {}

# Cells kept out of mapping: the sub-x1 sizes crowd the pins, DFFHQx4 has no
# scan twin, and latches, asynchronous flops and negative-edge flops have no
# place in this design.
set synth_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL* SDF* ICG*
}

# Scan: every flop but a synchronizer's first stage, SE on scan_en.
set scan_enable_port  scan_en
set scan_exclude      {*first_stage*}

# =============================================================================
# Floorplan
# =============================================================================

# The core holds 1,644 sites by 527 rows (88.776 um x 142.290 um,
# 12,632 um2): the routed cells, taps and SRAMs of the first full pass
# (6,809.3 um2) at 53.9%. The margins keep the die 1.60 times as tall as
# wide (90.936 x 145.530) and make the die width 0.024 um off the 0.048 um
# M5 pitch (1,644 sites = 4 modulo 8), so that every bus slot has a mirror
# slot on the same track grid and the centre line is a track.
set core_sites   1644
set core_rows    527
set core_margin  {1.080 1.620}

# =============================================================================
# Macros
# =============================================================================

# Lower-left corners in die coordinates. North macros end 0.15 um below the
# core top and south macros start two rows above the core bottom, so that no
# row is left above or below them (527 rows = 119 + 8 x 51). Every y is a
# multiple of 2.16 um, which keeps the macro pins on the M4 tracks and the
# macro edges on row edges. The columns keep their place about the die's
# centre line (4.752 um = 88 sites = 99 M5 tracks right of the first outline).
set macro_columns {
    matcher  {30.672 R0}
    latency  {45.792 MY}
    sample   {66.312 R0}
}
set macro_rows {
    north 110.160
    south   2.160
}
set macro_slots {
    *u_matcher_rd*  matcher north
    *u_matcher_wr*  matcher south
    *u_hist_rdlat*  latency north
    *u_hist_wrlat*  latency south
    *u_hist_bw*     sample  north
    *u_hist_occ*    sample  south
}

# Hard halo (no rows) on every side, and a band at 40% density along the pin
# edge that leaves about 90 um2 beside each macro for the hold buffers that
# its inputs take after the clock tree (about five per input).
set macro_halo          0.540
set pin_band_width      4.320
set pin_band_density    40

# Taps every 25 um in each row, also in the short rows beside the macros.
set tap_distance        25
set tap_row_min_width   0.540

# =============================================================================
# Power grid
# =============================================================================

# Rails on M1 and M2, and 32 M5 strap pairs placed symmetrically about the
# die centre line, so that the free M5 tracks for the bus pins are symmetric
# too and the centre line falls between two pairs: first pair at 2.382 um
# from the core edge, 2 x 2.382 + 31 x 2.700 + 0.312 = 88.776 um.
# The M1 rail alone is 70 ohm/um, and with M1 rails and M5 pairs every
# 5.4 um the drop at the row ends beside the macros was 1.8% (run R7),
# against the slice's 0.5%.
set rail_width          0.018
set strap_m5            {width 0.120 spacing 0.072 pitch 2.700 offset 2.382}
set strap_m6            {width 0.288 spacing 0.096 pitch 5.400 offset 1.350}

# =============================================================================
# Pins
# =============================================================================

set pin_layer_side      M4
set pin_layer_bus       M5
set bus_width           257
set bus_slot_clearance  0.048

# =============================================================================
# Placement
# =============================================================================

set place_density       0.72
set place_padding       0
set fanout_limit        48
set fanout_group        16
# The trees' buffers are BUFx3, and BUFx8 where a net has macro loads
# (the SRAMs' write masks). BUFx8 everywhere placed 1,263 buffers, 221 um2,
# and left R21 at 54.7% routed; BUFx3 and BUFx8 read 53.7% at global route
# with the same slack and no slew miss (trial U3, runs/ninth_pass.rst).
set fanout_buffer       BUFx3_ASAP7_75t_L
set fanout_buffer_macro BUFx8_ASAP7_75t_L
set timing_driven       1
set routability_driven  1
set repair_setup        1
set setup_margin_ps     0
set slvt_cap_pct        25

# The DMA buses cross the slice from their inputs on the north edge to their
# outputs on the south edge, and placement puts each bit's register at the
# south, so each bit has one net of about 140 um from its port buffer to its
# register. On R16 these read up to 214 ps of slew on the global route and
# 399 ps routed against 320 ps, and hold at FF on the same nets moved by up
# to 15 ps, which left the routed ECO stage a round of repair. Repair splits
# every signal net longer than this.
set max_wire_length_um  100
set scan_chains_core    7
set scan_chain_ring     7
set ring_clock          ring_clk
set core_clock          clk

# Spares for a metal-only change, about 1% of the cells, at the centre of the
# two binning units and the four banks. AO22 with an inverter serves as the
# multiplexer, which the library lacks.
set spare_groups {
    bin_rd   u_lat_bin_rd.*
    bin_wr   u_lat_bin_wr.*
    bank_rd  u_hist_rdlat.*
    bank_wr  u_hist_wrlat.*
    bank_bw  u_hist_bw.*
    bank_occ u_hist_occ.*
}
set spare_cells {
    INVx2_ASAP7_75t_L    10
    NAND2x1_ASAP7_75t_L  10
    NOR2x1_ASAP7_75t_L   10
    AO22x1_ASAP7_75t_L    8
    XOR2x1_ASAP7_75t_L    6
    DFFHQNx1_ASAP7_75t_L  8
}
set spare_tie TIELOx1_ASAP7_75t_L

# =============================================================================
# Clock tree
# =============================================================================

# LVT buffers, with clusters small enough that no leaf buffer drives more
# than its neighbourhood. Clock pins are held to 60 ps at SS, which keeps
# them under the sign-off limit at the typical corner with room to spare.
set cts_root_buffer       BUFx12f_ASAP7_75t_L
set cts_buffers           {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size      16
set cts_cluster_diameter  40
set clock_slew_limit_ps   60

# Setup is repaired with a margin for the change from estimated to routed
# wires. Hold keeps 10 ps for the difference between the slice alone and
# flat timing of the cluster.
set setup_margin_cts_ps   20
set setup_margin_route_ps 10
set hold_margin_ps        10

# =============================================================================
# Routing and fill
# =============================================================================

set route_layers_signal   {M2 M6}
set route_layers_clock    {M4 M6}
set route_adjustment      0.25

# The filler takes the Vt of the cells beside it, so each Vt has its own.
set fill_cells {
    FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# =============================================================================
# Floorplan checks
# =============================================================================

# Pin spans are fractions of the edge, from south or from west.
set utilization_limit_pct 54.0
set outline_aspect        {1.60 1.0}
set macro_orientations {
    *u_matcher_*   R0
    *u_hist_rdlat* MY
    *u_hist_wrlat* MY
    *u_hist_bw*    R0
    *u_hist_occ*   R0
}
set pin_sides {
    tap_ar_*       west  0.50 1.00
    tap_r_*        west  0.50 1.00
    tap_aw_*       west  0.00 0.50
    tap_b_*        west  0.00 0.50
    bus_in*        north 0.00 1.00
    bus_out*       south 0.00 1.00
    ts_*           east  0.00 1.00
    outlier_*      east  0.00 1.00
    summary_*      east  0.00 1.00
    ring_*         east  0.00 1.00
    rst_n          east  0.00 1.00
    slice_id*      east  0.00 1.00
    scan_*         east  0.00 1.00
    clk            east  0.48 0.52
    ring_clk       east  0.48 0.52
}
set bus_pairs           {bus_in[*] bus_out[*]}
set signal_layers       {M1 M2 M3 M4 M5 M6}
set supply_layers       {M1 M2 M5 M6}
set supply_pin_layer    M6
