# -----------------------------------------------------------------------------
# trout_top.cfg.tcl : top flow settings by stage
# -----------------------------------------------------------------------------

set design_top   trout_top
set design_json  designs/trout_top.json
set flow_sdc     constraints/trout_top.sdc
set thread_count 4

# The routed slice, as the top sees it: abstract LEF and one Liberty view per
# corner, each written with its corner alone.
set slice_dir    $::env(BUILD_ROOT)/trout_slice/views
set block_views  [list trout_slice [dict create \
    lef $slice_dir/trout_slice.lef \
    ss  $slice_dir/trout_slice_ss.lib \
    ff  $slice_dir/trout_slice_ff.lib \
    tt  $slice_dir/trout_slice_tt.lib]]

# The cluster's own views are written in mode func.
set views_sdc    constraints/trout_top_func.sdc

# =============================================================================
# Synthesis
# =============================================================================

set clock_period_ps   1250
set abc_delay_ps      [expr {round(0.7 * $clock_period_ps)}]
set logic_vts         {LVT}
set macro_names       {fakeram_256x64}
set blackbox_modules  {trout_slice}

set synth_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL* SDF* ICG*
}

set scan_enable_port  scan_en
set scan_exclude      {*first_stage*}

# =============================================================================
# Floorplan
# =============================================================================

# The die holds two columns of slices (90.936 um x 145.530 um each) and the
# spine between them:
#   x  3.024 margin, 90.936 west column, 39.960 spine, 90.936 east column,
#      3.024 margin = 227.880 um
#   y  4.320 margin, 145.530 south slice, 3.510 channel, 145.530 north slice,
#      3.510 margin = 302.400 um
# Every slice corner is a multiple of 0.432 um in x and 2.16 um in y, so that
# the slice pins stay on the top's M4 and M5 tracks, including the MY copies,
# and the slice edges stay on the site and row grid.
set core_sites   4180
set core_rows    1112
set core_margin  {1.080 1.080}

set slice_slots {
    u_slice0  3.024   153.360 R0
    u_slice2  3.024     4.320 R0
    u_slice1  133.920 153.360 MY
    u_slice3  133.920   4.320 MY
}

# Trace buffers stacked at the east side of the spine's north half, pins west
# towards the spine logic.
set ram_slots {
    *u_trace_even*  116.100 241.920 R0
    *u_trace_odd*   116.100 198.720 R0
}

set macro_halo          0.540
set slice_halo          0.540
set pin_band_width      2.160
set pin_band_density    40
set tap_distance        25
set tap_row_min_width   0.540

# =============================================================================
# Power grid
# =============================================================================

# Rails on M1 and M2 and M5/M6 straps where the top has cells, M7 over the
# whole die down onto the slices' M6 pins, and the M8/M9 mesh with the
# supply pins on M9. The M2 rail halves the rail resistance, which in the
# slice was most of the drop at the row ends. M9 pairs every 10.8 um put
# both rails under every 16 um bump pad of the SoC's array, wherever the
# pad falls; at 21.6 um a third of the VSS pads covered no VSS strap.
# Over the slices M8 alone carries the supply sideways from the M9 straps
# under the pads, so its pairs are at the layer's 2.0 um maximum width every
# 5.4 um. At 1.6 um every 21.6 um (R11) it took 16 of the 26 mV of drop.
# The M7 pitch is nominal, since top_pdn.tcl stretches it and sets the
# offset from the slice positions.
set rail_width          0.018
set strap_m5            {width 0.120 spacing 0.072 pitch 5.400 offset 2.700}
set strap_m6            {width 0.288 spacing 0.096 pitch 5.400 offset 1.350}
set strap_m7            {width 0.544 spacing 0.128 pitch 10.800}
set strap_m8            {width 2.000 spacing 0.400 pitch 5.400 offset 2.700}
set strap_m9            {width 1.600 spacing 0.400 pitch 10.800 offset 5.400}

# Via arrays at the pitches the kit's spacing rules need (the pdngen default
# puts V6 cuts 34 nm apart, and M8 to M9 cuts break the GDS check).
set cut_pitch_m6_m7     {0.078 0.078}
set cut_pitch_m8_m9     {0.114 0.114}

# =============================================================================
# Pins
# =============================================================================

set pin_layer_side      M4
set pin_layer_bus       M5
set pin_layer_spine     M5
set bus_width           257
set bus_slot_clearance  0.048

# =============================================================================
# Placement
# =============================================================================

set place_density       0.55
set place_padding       0
set timing_driven       1
set routability_driven  1
set repair_setup        1
set setup_margin_ps     0

# Scan stitching joins some slice outputs to top flip-flops far away: the
# head of chain 5 on R13 ran 175 um from u_slice3's scan_out[5] and read
# 220 ps of slew on the global route and 404.5 ps routed, against 320 ps,
# which left the routed ECO stage a round of repair. Repair splits every
# signal net longer than this, as in the slice.
set max_wire_length_um  100
set slvt_cap_pct        25
set fanout_limit        48
set fanout_group        16
set fanout_buffer       BUFx8_ASAP7_75t_L
set scan_chains_core    7
set scan_chain_ring     7
set ring_clock          ring_clk
set core_clock          clk

# Timestamp buffer tree: a root at the spine centre and a leaf at each slice
# pin. BUFx8 drives the root's four branches at about 130 ps of slew at SS.
set ts_tree_pins        ts_*
set ts_root_buffer      BUFx8_ASAP7_75t_L
set ts_leaf_buffer      BUFx2_ASAP7_75t_L

# =============================================================================
# Clock tree
# =============================================================================

# The spine's own registers get a tree of the same buffers as the slices.
# The trunk runs up the spine's centre line to its centre, the slice
# branches end at the slices' clock pins, and the delay buffers that balance
# the branches against each other are BUFx4, about 18 ps each at SS. On the
# taller spine of the 54% outline, clusters of 16 within 40 um left 11 of
# 6,686 clock pins over 60 ps (75 ps at u_merge's registers), so the top's
# leaf clusters are smaller than the slice's.
set cts_root_buffer       BUFx12f_ASAP7_75t_L
set cts_buffers           {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size      12
set cts_cluster_diameter  30
set clock_slew_limit_ps   60
set trunk_buffer          BUFx12f_ASAP7_75t_L
set trunk_step_um         40
set balance_buffer        BUFx4_ASAP7_75t_L

# Sizes tried for the buffer at each slice clock pin on the global route.
# Against BUFx12f they add 1.7 to 8 ps at SS, and the FF share differs by
# size (BUFx6f adds 2.9 ps at SS and 0.5 ps at FF, BUFx24 5.7 and 4.2), so
# SS and FF can be matched together.
set pin_trim_buffers {
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx12_ASAP7_75t_L  BUFx24_ASAP7_75t_L  BUFx4f_ASAP7_75t_L
}

# Hold keeps 10 ps of margin. Flat timing of the first routed top with the
# slices' netlists and parasitics (R9 with R7) read hold into the slices
# 12.6 ps worse than the top's own timing on the slice views, but a margin
# of 25 ps here asked for hold buffers at 7,087 endpoints (the worst a scan
# input of the trace buffer's read pointer), and repair stopped at its
# buffer limit (RSZ-0060) after 5,884.
set setup_margin_cts_ps   20
set setup_margin_route_ps 10
set hold_margin_ps        10

# =============================================================================
# Routing and fill
# =============================================================================

set route_layers_signal   {M2 M7}
set route_layers_clock    {M4 M7}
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

# Pin spans are fractions of the edge, from south or from west: the slices
# span 0.014-0.496 and 0.507-0.989 of the height, the columns 0.013-0.413 and
# 0.587-0.987 of the width, and the spine 0.412-0.588.
set utilization_limit_pct 60.0
set outline_aspect        {1.35 5.0}
set channel_limit         12.0
set macro_orientations {
    u_slice0       R0
    u_slice2       R0
    u_slice1       MY
    u_slice3       MY
    *u_trace_*     R0
}
set pin_sides {
    tap0_*         west  0.507 0.989
    tap2_*         west  0.014 0.496
    tap1_*         east  0.507 0.989
    tap3_*         east  0.014 0.496
    bus0_in*       north 0.013 0.413
    bus0_out*      south 0.013 0.413
    bus1_in*       north 0.587 0.987
    bus1_out*      south 0.587 0.987
    ring_*         south 0.412 0.588
    irq*           south 0.412 0.588
    clk            south 0.412 0.588
    rst_n          south 0.412 0.588
    scan_*         south 0.412 0.588
}
set bus_pairs           {bus0_in[*] bus0_out[*] bus1_in[*] bus1_out[*]}
set signal_layers       {M1 M2 M3 M4 M5 M6 M7}
set supply_layers       {M1 M2 M5 M6 M7 M8 M9}
set supply_pin_layer    M9
