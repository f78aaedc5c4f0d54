// -----------------------------------------------------------------------------
// trout_top.sv : spine and the four placed slices
// -----------------------------------------------------------------------------

module trout_top
    import trout_pkg::*;
(
    input  logic          clk,
    input  logic          ring_clk,
    input  logic          rst_n,
    input  logic          ring_rst_n,

    // tap 0
    input  logic          tap0_ar_valid,
    input  logic          tap0_ar_ready,
    input  logic [6:0]    tap0_ar_id,
    input  logic [43:0]   tap0_ar_addr,
    input  logic [7:0]    tap0_ar_len,
    input  logic [2:0]    tap0_ar_size,
    input  logic [1:0]    tap0_ar_burst,
    input  logic          tap0_ar_lock,
    input  logic [3:0]    tap0_ar_qos,
    input  logic [3:0]    tap0_ar_snoop,
    input  logic [1:0]    tap0_ar_domain,
    input  logic          tap0_aw_valid,
    input  logic          tap0_aw_ready,
    input  logic [6:0]    tap0_aw_id,
    input  logic [43:0]   tap0_aw_addr,
    input  logic [7:0]    tap0_aw_len,
    input  logic [2:0]    tap0_aw_size,
    input  logic [1:0]    tap0_aw_burst,
    input  logic          tap0_aw_lock,
    input  logic [3:0]    tap0_aw_qos,
    input  logic [2:0]    tap0_aw_snoop,
    input  logic [1:0]    tap0_aw_domain,
    input  logic          tap0_r_valid,
    input  logic          tap0_r_ready,
    input  logic [6:0]    tap0_r_id,
    input  logic          tap0_r_last,
    input  logic [1:0]    tap0_r_resp,
    input  logic          tap0_b_valid,
    input  logic          tap0_b_ready,
    input  logic [6:0]    tap0_b_id,
    input  logic [1:0]    tap0_b_resp,

    // tap 1
    input  logic          tap1_ar_valid,
    input  logic          tap1_ar_ready,
    input  logic [6:0]    tap1_ar_id,
    input  logic [43:0]   tap1_ar_addr,
    input  logic [7:0]    tap1_ar_len,
    input  logic [2:0]    tap1_ar_size,
    input  logic [1:0]    tap1_ar_burst,
    input  logic          tap1_ar_lock,
    input  logic [3:0]    tap1_ar_qos,
    input  logic [3:0]    tap1_ar_snoop,
    input  logic [1:0]    tap1_ar_domain,
    input  logic          tap1_aw_valid,
    input  logic          tap1_aw_ready,
    input  logic [6:0]    tap1_aw_id,
    input  logic [43:0]   tap1_aw_addr,
    input  logic [7:0]    tap1_aw_len,
    input  logic [2:0]    tap1_aw_size,
    input  logic [1:0]    tap1_aw_burst,
    input  logic          tap1_aw_lock,
    input  logic [3:0]    tap1_aw_qos,
    input  logic [2:0]    tap1_aw_snoop,
    input  logic [1:0]    tap1_aw_domain,
    input  logic          tap1_r_valid,
    input  logic          tap1_r_ready,
    input  logic [6:0]    tap1_r_id,
    input  logic          tap1_r_last,
    input  logic [1:0]    tap1_r_resp,
    input  logic          tap1_b_valid,
    input  logic          tap1_b_ready,
    input  logic [6:0]    tap1_b_id,
    input  logic [1:0]    tap1_b_resp,

    // tap 2
    input  logic          tap2_ar_valid,
    input  logic          tap2_ar_ready,
    input  logic [6:0]    tap2_ar_id,
    input  logic [43:0]   tap2_ar_addr,
    input  logic [7:0]    tap2_ar_len,
    input  logic [2:0]    tap2_ar_size,
    input  logic [1:0]    tap2_ar_burst,
    input  logic          tap2_ar_lock,
    input  logic [3:0]    tap2_ar_qos,
    input  logic [3:0]    tap2_ar_snoop,
    input  logic [1:0]    tap2_ar_domain,
    input  logic          tap2_aw_valid,
    input  logic          tap2_aw_ready,
    input  logic [6:0]    tap2_aw_id,
    input  logic [43:0]   tap2_aw_addr,
    input  logic [7:0]    tap2_aw_len,
    input  logic [2:0]    tap2_aw_size,
    input  logic [1:0]    tap2_aw_burst,
    input  logic          tap2_aw_lock,
    input  logic [3:0]    tap2_aw_qos,
    input  logic [2:0]    tap2_aw_snoop,
    input  logic [1:0]    tap2_aw_domain,
    input  logic          tap2_r_valid,
    input  logic          tap2_r_ready,
    input  logic [6:0]    tap2_r_id,
    input  logic          tap2_r_last,
    input  logic [1:0]    tap2_r_resp,
    input  logic          tap2_b_valid,
    input  logic          tap2_b_ready,
    input  logic [6:0]    tap2_b_id,
    input  logic [1:0]    tap2_b_resp,

    // tap 3
    input  logic          tap3_ar_valid,
    input  logic          tap3_ar_ready,
    input  logic [6:0]    tap3_ar_id,
    input  logic [43:0]   tap3_ar_addr,
    input  logic [7:0]    tap3_ar_len,
    input  logic [2:0]    tap3_ar_size,
    input  logic [1:0]    tap3_ar_burst,
    input  logic          tap3_ar_lock,
    input  logic [3:0]    tap3_ar_qos,
    input  logic [3:0]    tap3_ar_snoop,
    input  logic [1:0]    tap3_ar_domain,
    input  logic          tap3_aw_valid,
    input  logic          tap3_aw_ready,
    input  logic [6:0]    tap3_aw_id,
    input  logic [43:0]   tap3_aw_addr,
    input  logic [7:0]    tap3_aw_len,
    input  logic [2:0]    tap3_aw_size,
    input  logic [1:0]    tap3_aw_burst,
    input  logic          tap3_aw_lock,
    input  logic [3:0]    tap3_aw_qos,
    input  logic [2:0]    tap3_aw_snoop,
    input  logic [1:0]    tap3_aw_domain,
    input  logic          tap3_r_valid,
    input  logic          tap3_r_ready,
    input  logic [6:0]    tap3_r_id,
    input  logic          tap3_r_last,
    input  logic [1:0]    tap3_r_resp,
    input  logic          tap3_b_valid,
    input  logic          tap3_b_ready,
    input  logic [6:0]    tap3_b_id,
    input  logic [1:0]    tap3_b_resp,

    // DMA bus columns
    input  logic [256:0]  bus0_in,
    output logic [256:0]  bus0_out,
    input  logic [256:0]  bus1_in,
    output logic [256:0]  bus1_out,

    // host ring port
    input  logic          ring_in_valid,
    input  logic [15:0]   ring_in_data,
    output logic          ring_out_valid,
    output logic [15:0]   ring_out_data,
    output logic          ring_out_ready,

    output logic [3:0]    irq,

    // scan
    input  logic          scan_en,
    input  logic          scan_mode,
    input  logic [7:0]    scan_in,
    output logic [7:0]    scan_out
);

    // -------------------------------------------------------------------------
    // Reset synchronizers
    // -------------------------------------------------------------------------

    logic core_reset;
    logic ring_reset;
    logic core_ring_reset;

    trout_reset_sync u_core_reset (
        .clk     (clk),
        .reset_n (rst_n),
        .reset   (core_reset)
    );

    trout_reset_sync u_ring_reset (
        .clk     (ring_clk),
        .reset_n (ring_rst_n),
        .reset   (ring_reset)
    );

    // -------------------------------------------------------------------------
    // Timebase
    // -------------------------------------------------------------------------

    logic        timebase_enable;
    logic [23:0] window_cycles;
    logic [15:0] sample_cycles;
    logic [31:0] timestamp;
    logic [31:0] slice_time;
    logic        slice_window;
    logic        slice_sample;

    ts_gen u_ts_gen (
        .clk             (clk),
        .reset           (core_reset),
        .timebase_enable (timebase_enable),
        .window_cycles   (window_cycles),
        .sample_cycles   (sample_cycles),
        .timestamp       (timestamp),
        .slice_time      (slice_time),
        .slice_window    (slice_window),
        .slice_sample    (slice_sample)
    );

    // -------------------------------------------------------------------------
    // Slices
    // -------------------------------------------------------------------------

    logic [3:0]        outlier_valid;
    logic [3:0]        outlier_ready;
    logic [3:0][63:0]  outlier_data;
    logic [3:0]        summary_valid;
    logic [3:0]        summary_ready;
    logic [3:0][63:0]  summary_data;

    // Bus stage outputs of the north slices
    logic [256:0] bus0_middle;
    logic [256:0] bus1_middle;

    // Ring hops, named after the node that drives them
    logic        root_ring_valid;
    logic [15:0] root_ring_data;
    logic        slice2_ring_valid;
    logic [15:0] slice2_ring_data;
    logic        slice0_ring_valid;
    logic [15:0] slice0_ring_data;
    logic        slice1_ring_valid;
    logic [15:0] slice1_ring_data;
    logic        slice3_ring_valid;
    logic [15:0] slice3_ring_data;

    // Scan chain k passes the slices in ring order
    logic [7:0] slice2_scan_out;
    logic [7:0] slice0_scan_out;
    logic [7:0] slice1_scan_out;
    logic [7:0] slice3_scan_out;

    // north-west
    trout_slice u_slice0 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .slice_id       (2'd0),
        .tap_ar_valid   (tap0_ar_valid),
        .tap_ar_ready   (tap0_ar_ready),
        .tap_ar_id      (tap0_ar_id),
        .tap_ar_addr    (tap0_ar_addr),
        .tap_ar_len     (tap0_ar_len),
        .tap_ar_size    (tap0_ar_size),
        .tap_ar_burst   (tap0_ar_burst),
        .tap_ar_lock    (tap0_ar_lock),
        .tap_ar_qos     (tap0_ar_qos),
        .tap_ar_snoop   (tap0_ar_snoop),
        .tap_ar_domain  (tap0_ar_domain),
        .tap_aw_valid   (tap0_aw_valid),
        .tap_aw_ready   (tap0_aw_ready),
        .tap_aw_id      (tap0_aw_id),
        .tap_aw_addr    (tap0_aw_addr),
        .tap_aw_len     (tap0_aw_len),
        .tap_aw_size    (tap0_aw_size),
        .tap_aw_burst   (tap0_aw_burst),
        .tap_aw_lock    (tap0_aw_lock),
        .tap_aw_qos     (tap0_aw_qos),
        .tap_aw_snoop   (tap0_aw_snoop),
        .tap_aw_domain  (tap0_aw_domain),
        .tap_r_valid    (tap0_r_valid),
        .tap_r_ready    (tap0_r_ready),
        .tap_r_id       (tap0_r_id),
        .tap_r_last     (tap0_r_last),
        .tap_r_resp     (tap0_r_resp),
        .tap_b_valid    (tap0_b_valid),
        .tap_b_ready    (tap0_b_ready),
        .tap_b_id       (tap0_b_id),
        .tap_b_resp     (tap0_b_resp),
        .bus_in         (bus0_in),
        .bus_out        (bus0_middle),
        .ts_time        (slice_time),
        .ts_window      (slice_window),
        .ts_sample      (slice_sample),
        .outlier_valid  (outlier_valid[0]),
        .outlier_ready  (outlier_ready[0]),
        .outlier_data   (outlier_data[0]),
        .summary_valid  (summary_valid[0]),
        .summary_ready  (summary_ready[0]),
        .summary_data   (summary_data[0]),
        .ring_in_valid  (slice2_ring_valid),
        .ring_in_data   (slice2_ring_data),
        .ring_out_valid (slice0_ring_valid),
        .ring_out_data  (slice0_ring_data),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (slice2_scan_out),
        .scan_out       (slice0_scan_out)
    );

    // north-east, mirrored
    trout_slice u_slice1 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .slice_id       (2'd1),
        .tap_ar_valid   (tap1_ar_valid),
        .tap_ar_ready   (tap1_ar_ready),
        .tap_ar_id      (tap1_ar_id),
        .tap_ar_addr    (tap1_ar_addr),
        .tap_ar_len     (tap1_ar_len),
        .tap_ar_size    (tap1_ar_size),
        .tap_ar_burst   (tap1_ar_burst),
        .tap_ar_lock    (tap1_ar_lock),
        .tap_ar_qos     (tap1_ar_qos),
        .tap_ar_snoop   (tap1_ar_snoop),
        .tap_ar_domain  (tap1_ar_domain),
        .tap_aw_valid   (tap1_aw_valid),
        .tap_aw_ready   (tap1_aw_ready),
        .tap_aw_id      (tap1_aw_id),
        .tap_aw_addr    (tap1_aw_addr),
        .tap_aw_len     (tap1_aw_len),
        .tap_aw_size    (tap1_aw_size),
        .tap_aw_burst   (tap1_aw_burst),
        .tap_aw_lock    (tap1_aw_lock),
        .tap_aw_qos     (tap1_aw_qos),
        .tap_aw_snoop   (tap1_aw_snoop),
        .tap_aw_domain  (tap1_aw_domain),
        .tap_r_valid    (tap1_r_valid),
        .tap_r_ready    (tap1_r_ready),
        .tap_r_id       (tap1_r_id),
        .tap_r_last     (tap1_r_last),
        .tap_r_resp     (tap1_r_resp),
        .tap_b_valid    (tap1_b_valid),
        .tap_b_ready    (tap1_b_ready),
        .tap_b_id       (tap1_b_id),
        .tap_b_resp     (tap1_b_resp),
        .bus_in         (bus1_in),
        .bus_out        (bus1_middle),
        .ts_time        (slice_time),
        .ts_window      (slice_window),
        .ts_sample      (slice_sample),
        .outlier_valid  (outlier_valid[1]),
        .outlier_ready  (outlier_ready[1]),
        .outlier_data   (outlier_data[1]),
        .summary_valid  (summary_valid[1]),
        .summary_ready  (summary_ready[1]),
        .summary_data   (summary_data[1]),
        .ring_in_valid  (slice0_ring_valid),
        .ring_in_data   (slice0_ring_data),
        .ring_out_valid (slice1_ring_valid),
        .ring_out_data  (slice1_ring_data),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (slice0_scan_out),
        .scan_out       (slice1_scan_out)
    );

    // south-west
    trout_slice u_slice2 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .slice_id       (2'd2),
        .tap_ar_valid   (tap2_ar_valid),
        .tap_ar_ready   (tap2_ar_ready),
        .tap_ar_id      (tap2_ar_id),
        .tap_ar_addr    (tap2_ar_addr),
        .tap_ar_len     (tap2_ar_len),
        .tap_ar_size    (tap2_ar_size),
        .tap_ar_burst   (tap2_ar_burst),
        .tap_ar_lock    (tap2_ar_lock),
        .tap_ar_qos     (tap2_ar_qos),
        .tap_ar_snoop   (tap2_ar_snoop),
        .tap_ar_domain  (tap2_ar_domain),
        .tap_aw_valid   (tap2_aw_valid),
        .tap_aw_ready   (tap2_aw_ready),
        .tap_aw_id      (tap2_aw_id),
        .tap_aw_addr    (tap2_aw_addr),
        .tap_aw_len     (tap2_aw_len),
        .tap_aw_size    (tap2_aw_size),
        .tap_aw_burst   (tap2_aw_burst),
        .tap_aw_lock    (tap2_aw_lock),
        .tap_aw_qos     (tap2_aw_qos),
        .tap_aw_snoop   (tap2_aw_snoop),
        .tap_aw_domain  (tap2_aw_domain),
        .tap_r_valid    (tap2_r_valid),
        .tap_r_ready    (tap2_r_ready),
        .tap_r_id       (tap2_r_id),
        .tap_r_last     (tap2_r_last),
        .tap_r_resp     (tap2_r_resp),
        .tap_b_valid    (tap2_b_valid),
        .tap_b_ready    (tap2_b_ready),
        .tap_b_id       (tap2_b_id),
        .tap_b_resp     (tap2_b_resp),
        .bus_in         (bus0_middle),
        .bus_out        (bus0_out),
        .ts_time        (slice_time),
        .ts_window      (slice_window),
        .ts_sample      (slice_sample),
        .outlier_valid  (outlier_valid[2]),
        .outlier_ready  (outlier_ready[2]),
        .outlier_data   (outlier_data[2]),
        .summary_valid  (summary_valid[2]),
        .summary_ready  (summary_ready[2]),
        .summary_data   (summary_data[2]),
        .ring_in_valid  (root_ring_valid),
        .ring_in_data   (root_ring_data),
        .ring_out_valid (slice2_ring_valid),
        .ring_out_data  (slice2_ring_data),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (slice2_scan_out)
    );

    // south-east, mirrored
    trout_slice u_slice3 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .slice_id       (2'd3),
        .tap_ar_valid   (tap3_ar_valid),
        .tap_ar_ready   (tap3_ar_ready),
        .tap_ar_id      (tap3_ar_id),
        .tap_ar_addr    (tap3_ar_addr),
        .tap_ar_len     (tap3_ar_len),
        .tap_ar_size    (tap3_ar_size),
        .tap_ar_burst   (tap3_ar_burst),
        .tap_ar_lock    (tap3_ar_lock),
        .tap_ar_qos     (tap3_ar_qos),
        .tap_ar_snoop   (tap3_ar_snoop),
        .tap_ar_domain  (tap3_ar_domain),
        .tap_aw_valid   (tap3_aw_valid),
        .tap_aw_ready   (tap3_aw_ready),
        .tap_aw_id      (tap3_aw_id),
        .tap_aw_addr    (tap3_aw_addr),
        .tap_aw_len     (tap3_aw_len),
        .tap_aw_size    (tap3_aw_size),
        .tap_aw_burst   (tap3_aw_burst),
        .tap_aw_lock    (tap3_aw_lock),
        .tap_aw_qos     (tap3_aw_qos),
        .tap_aw_snoop   (tap3_aw_snoop),
        .tap_aw_domain  (tap3_aw_domain),
        .tap_r_valid    (tap3_r_valid),
        .tap_r_ready    (tap3_r_ready),
        .tap_r_id       (tap3_r_id),
        .tap_r_last     (tap3_r_last),
        .tap_r_resp     (tap3_r_resp),
        .tap_b_valid    (tap3_b_valid),
        .tap_b_ready    (tap3_b_ready),
        .tap_b_id       (tap3_b_id),
        .tap_b_resp     (tap3_b_resp),
        .bus_in         (bus1_middle),
        .bus_out        (bus1_out),
        .ts_time        (slice_time),
        .ts_window      (slice_window),
        .ts_sample      (slice_sample),
        .outlier_valid  (outlier_valid[3]),
        .outlier_ready  (outlier_ready[3]),
        .outlier_data   (outlier_data[3]),
        .summary_valid  (summary_valid[3]),
        .summary_ready  (summary_ready[3]),
        .summary_data   (summary_data[3]),
        .ring_in_valid  (slice1_ring_valid),
        .ring_in_data   (slice1_ring_data),
        .ring_out_valid (slice3_ring_valid),
        .ring_out_data  (slice3_ring_data),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (slice1_scan_out),
        .scan_out       (slice3_scan_out)
    );

    // -------------------------------------------------------------------------
    // Spine link receivers
    // -------------------------------------------------------------------------

    logic [3:0]       outlier_head_valid;
    logic [3:0][63:0] outlier_head_data;
    logic [3:0]       outlier_pop;
    logic [3:0]       summary_head_valid;
    logic [3:0][63:0] summary_head_data;
    logic [3:0]       summary_pop;

    link_rx u_link_outlier0 (
        .clk        (clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .link_valid (outlier_valid[0]),
        .link_data  (outlier_data[0]),
        .link_ready (outlier_ready[0]),
        .head_valid (outlier_head_valid[0]),
        .head_data  (outlier_head_data[0]),
        .pop        (outlier_pop[0])
    );

    link_rx u_link_outlier1 (
        .clk        (clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .link_valid (outlier_valid[1]),
        .link_data  (outlier_data[1]),
        .link_ready (outlier_ready[1]),
        .head_valid (outlier_head_valid[1]),
        .head_data  (outlier_head_data[1]),
        .pop        (outlier_pop[1])
    );

    link_rx u_link_outlier2 (
        .clk        (clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .link_valid (outlier_valid[2]),
        .link_data  (outlier_data[2]),
        .link_ready (outlier_ready[2]),
        .head_valid (outlier_head_valid[2]),
        .head_data  (outlier_head_data[2]),
        .pop        (outlier_pop[2])
    );

    link_rx u_link_outlier3 (
        .clk        (clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .link_valid (outlier_valid[3]),
        .link_data  (outlier_data[3]),
        .link_ready (outlier_ready[3]),
        .head_valid (outlier_head_valid[3]),
        .head_data  (outlier_head_data[3]),
        .pop        (outlier_pop[3])
    );

    link_rx u_link_summary0 (
        .clk        (clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .link_valid (summary_valid[0]),
        .link_data  (summary_data[0]),
        .link_ready (summary_ready[0]),
        .head_valid (summary_head_valid[0]),
        .head_data  (summary_head_data[0]),
        .pop        (summary_pop[0])
    );

    link_rx u_link_summary1 (
        .clk        (clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .link_valid (summary_valid[1]),
        .link_data  (summary_data[1]),
        .link_ready (summary_ready[1]),
        .head_valid (summary_head_valid[1]),
        .head_data  (summary_head_data[1]),
        .pop        (summary_pop[1])
    );

    link_rx u_link_summary2 (
        .clk        (clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .link_valid (summary_valid[2]),
        .link_data  (summary_data[2]),
        .link_ready (summary_ready[2]),
        .head_valid (summary_head_valid[2]),
        .head_data  (summary_head_data[2]),
        .pop        (summary_pop[2])
    );

    link_rx u_link_summary3 (
        .clk        (clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .link_valid (summary_valid[3]),
        .link_data  (summary_data[3]),
        .link_ready (summary_ready[3]),
        .head_valid (summary_head_valid[3]),
        .head_data  (summary_head_data[3]),
        .pop        (summary_pop[3])
    );

    // -------------------------------------------------------------------------
    // Merge and trace buffer
    // -------------------------------------------------------------------------

    logic                           trace_full;
    logic [9:0]                     trace_count;
    logic                           trace_write_valid;
    logic [63:0]                    trace_write_data;
    logic                           trace_fetch;
    logic                           trace_ready;
    logic [63:0]                    trace_record;
    logic                           trace_remove;
    logic [9:0]                     trace_level;
    logic [NUM_CLASSES-1:0][31:0]   bw_threshold;
    logic [NUM_CLASSES-1:0][31:0]   txn_threshold;
    logic [3:0]                     irq_enable;
    logic [3:0]                     irq_clear;
    logic [4*NUM_CLASSES-1:0][31:0] window_total;
    logic [31:0]                    window_count;
    logic [3:0]                     irq_status;

    merge u_merge (
        .clk               (clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .outlier_valid     (outlier_head_valid),
        .outlier_data      (outlier_head_data),
        .outlier_pop       (outlier_pop),
        .summary_valid     (summary_head_valid),
        .summary_data      (summary_head_data),
        .summary_pop       (summary_pop),
        .trace_full        (trace_full),
        .trace_count       (trace_count),
        .trace_write_valid (trace_write_valid),
        .trace_write_data  (trace_write_data),
        .trace_level       (trace_level),
        .bw_threshold      (bw_threshold),
        .txn_threshold     (txn_threshold),
        .irq_enable        (irq_enable),
        .irq_clear         (irq_clear),
        .window_total      (window_total),
        .window_count      (window_count),
        .irq_status        (irq_status),
        .irq               (irq)
    );

    trace_buf u_trace_buf (
        .clk         (clk),
        .reset       (core_reset),
        .scan_en     (scan_en),
        .write_valid (trace_write_valid),
        .write_data  (trace_write_data),
        .full        (trace_full),
        .count       (trace_count),
        .fetch       (trace_fetch),
        .fetch_ready (trace_ready),
        .record      (trace_record),
        .remove      (trace_remove)
    );

    // -------------------------------------------------------------------------
    // Ring root and top registers
    // -------------------------------------------------------------------------

    logic        access_valid;
    logic [1:0]  access_op;
    logic [15:0] access_address;
    logic [31:0] access_wdata;
    logic        access_done;
    logic [1:0]  access_status;
    logic [31:0] access_rdata;

    ring_root u_ring_root (
        .clk             (clk),
        .core_reset      (core_reset),
        .ring_clk        (ring_clk),
        .ring_reset      (ring_reset),
        .host_in_valid   (ring_in_valid),
        .host_in_data    (ring_in_data),
        .host_out_valid  (ring_out_valid),
        .host_out_data   (ring_out_data),
        .host_out_ready  (ring_out_ready),
        .ring_out_valid  (root_ring_valid),
        .ring_out_data   (root_ring_data),
        .ring_in_valid   (slice3_ring_valid),
        .ring_in_data    (slice3_ring_data),
        .access_valid    (access_valid),
        .access_op       (access_op),
        .access_address  (access_address),
        .access_wdata    (access_wdata),
        .access_done     (access_done),
        .access_status   (access_status),
        .access_rdata    (access_rdata),
        .core_ring_reset (core_ring_reset)
    );

    top_csr u_csr (
        .clk             (clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .ring_reset      (core_ring_reset),
        .access_valid    (access_valid),
        .access_op       (access_op),
        .access_address  (access_address),
        .access_wdata    (access_wdata),
        .access_done     (access_done),
        .access_status   (access_status),
        .access_rdata    (access_rdata),
        .timebase_enable (timebase_enable),
        .window_cycles   (window_cycles),
        .sample_cycles   (sample_cycles),
        .irq_enable      (irq_enable),
        .irq_clear       (irq_clear),
        .trace_level     (trace_level),
        .bw_threshold    (bw_threshold),
        .txn_threshold   (txn_threshold),
        .irq_status      (irq_status),
        .trace_count     (trace_count),
        .window_count    (window_count),
        .timestamp       (timestamp),
        .window_total    (window_total),
        .trace_fetch     (trace_fetch),
        .trace_ready     (trace_ready),
        .trace_record    (trace_record),
        .trace_remove    (trace_remove)
    );

    // -------------------------------------------------------------------------
    // Scan out
    // -------------------------------------------------------------------------

    // Scan insertion stitches the top's own flops after the last slice of
    // each chain and rewires this connection.
    assign scan_out = slice3_scan_out;

endmodule
