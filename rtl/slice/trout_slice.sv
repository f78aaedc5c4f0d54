// -----------------------------------------------------------------------------
// trout_slice.sv : hardened monitor slice top
// -----------------------------------------------------------------------------
module trout_slice
  import trout_pkg::*;
(
  // The tap fields burst, lock, snoop, domain and resp are observed but have
  // no use, and scan_mode and scan_in have none before scan insertion.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                     clk,
  input  logic                     ring_clk,
  input  logic                     rst_n,
  input  logic                     ring_rst_n,
  input  logic [1:0]               slice_id,

  // AR tap
  input  logic                     tap_ar_valid,
  input  logic                     tap_ar_ready,
  input  logic [TAG_WIDTH-1:0]     tap_ar_id,
  input  logic [ADDRESS_WIDTH-1:0] tap_ar_addr,
  input  logic [LEN_WIDTH-1:0]     tap_ar_len,
  input  logic [SIZE_WIDTH-1:0]    tap_ar_size,
  input  logic [1:0]               tap_ar_burst,
  input  logic                     tap_ar_lock,
  input  logic [QOS_WIDTH-1:0]     tap_ar_qos,
  input  logic [3:0]               tap_ar_snoop,
  input  logic [1:0]               tap_ar_domain,

  // AW tap
  input  logic                     tap_aw_valid,
  input  logic                     tap_aw_ready,
  input  logic [TAG_WIDTH-1:0]     tap_aw_id,
  input  logic [ADDRESS_WIDTH-1:0] tap_aw_addr,
  input  logic [LEN_WIDTH-1:0]     tap_aw_len,
  input  logic [SIZE_WIDTH-1:0]    tap_aw_size,
  input  logic [1:0]               tap_aw_burst,
  input  logic                     tap_aw_lock,
  input  logic [QOS_WIDTH-1:0]     tap_aw_qos,
  input  logic [2:0]               tap_aw_snoop,
  input  logic [1:0]               tap_aw_domain,

  // R tap
  input  logic                     tap_r_valid,
  input  logic                     tap_r_ready,
  input  logic [TAG_WIDTH-1:0]     tap_r_id,
  input  logic                     tap_r_last,
  input  logic [1:0]               tap_r_resp,

  // B tap
  input  logic                     tap_b_valid,
  input  logic                     tap_b_ready,
  input  logic [TAG_WIDTH-1:0]     tap_b_id,
  input  logic [1:0]               tap_b_resp,

  // DMA bus
  input  logic [BUS_WIDTH-1:0]     bus_in,
  output logic [BUS_WIDTH-1:0]     bus_out,

  // Timebase
  input  logic [TIME_WIDTH-1:0]    ts_time,
  input  logic                     ts_window,
  input  logic                     ts_sample,

  // Spine links
  output logic                     outlier_valid,
  input  logic                     outlier_ready,
  output logic [RECORD_WIDTH-1:0]  outlier_data,
  output logic                     summary_valid,
  input  logic                     summary_ready,
  output logic [RECORD_WIDTH-1:0]  summary_data,

  // Ring
  input  logic                     ring_in_valid,
  input  logic [15:0]              ring_in_data,
  output logic                     ring_out_valid,
  output logic [15:0]              ring_out_data,

  // Scan
  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out
);
  // verilator lint_on UNUSEDSIGNAL

  if (NUM_CLASSES < 6 || NUM_CLASSES > 12) begin : g_class_range
    $error("NUM_CLASSES must be 6 to 12");
  end

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Scan insertion rewires the eight chain outputs.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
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

  // ---------------------------------------------------------------------------
  // DMA bus
  // ---------------------------------------------------------------------------
  bus_stage u_bus_stage (
    .clk     (clk),
    .bus_in  (bus_in),
    .bus_out (bus_out)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic                                      slice_ready;
  logic                                      counting_enable;
  logic                                      outlier_enable;
  logic [SHIFT_WIDTH-1:0]                    bw_shift;
  logic [SHIFT_WIDTH-1:0]                    occ_shift;
  logic [NUM_CLASSES-1:0]                    class_enable;
  logic [NUM_CLASSES-1:0][ADDRESS_WIDTH-1:0] class_base;
  logic [NUM_CLASSES-1:0][ADDRESS_WIDTH-1:0] class_limit;
  logic [NUM_CLASSES-1:0][TAG_WIDTH-1:0]     class_id_match;
  logic [NUM_CLASSES-1:0][TAG_WIDTH-1:0]     class_id_mask;
  logic [NUM_CLASSES-1:0][QOS_WIDTH-1:0]     class_qos_min;
  logic [NUM_CLASSES-1:0][QOS_WIDTH-1:0]     class_qos_max;
  logic [NUM_CLASSES-1:0][SHIFT_WIDTH-1:0]   class_shift;
  logic [NUM_CLASSES-1:0][COUNT_WIDTH-1:0]   class_outlier;

  // ---------------------------------------------------------------------------
  // E0: tap capture
  // ---------------------------------------------------------------------------
  logic                     read_request;
  logic [TAG_WIDTH-1:0]     read_id;
  logic [ADDRESS_WIDTH-1:0] read_addr;
  logic [LEN_WIDTH-1:0]     read_len;
  logic [SIZE_WIDTH-1:0]    read_size;
  logic [QOS_WIDTH-1:0]     read_qos;
  logic                     write_request;
  logic [TAG_WIDTH-1:0]     write_id;
  logic [ADDRESS_WIDTH-1:0] write_addr;
  logic [LEN_WIDTH-1:0]     write_len;
  logic [SIZE_WIDTH-1:0]    write_size;
  logic [QOS_WIDTH-1:0]     write_qos;
  logic                     read_completion;
  logic [TAG_WIDTH-1:0]     read_completion_tag;
  logic                     write_completion;
  logic [TAG_WIDTH-1:0]     write_completion_tag;
  logic [TIME_WIDTH-1:0]    capture_time;
  logic                     window_strobe;
  logic                     sample_strobe;
  logic [1:0]               slice_number;

  tap_capture u_tap_capture (
    .clk                  (clk),
    .reset                (core_reset),
    .slice_ready          (slice_ready),
    .tap_ar_valid         (tap_ar_valid),
    .tap_ar_ready         (tap_ar_ready),
    .tap_ar_id            (tap_ar_id),
    .tap_ar_addr          (tap_ar_addr),
    .tap_ar_len           (tap_ar_len),
    .tap_ar_size          (tap_ar_size),
    .tap_ar_qos           (tap_ar_qos),
    .tap_aw_valid         (tap_aw_valid),
    .tap_aw_ready         (tap_aw_ready),
    .tap_aw_id            (tap_aw_id),
    .tap_aw_addr          (tap_aw_addr),
    .tap_aw_len           (tap_aw_len),
    .tap_aw_size          (tap_aw_size),
    .tap_aw_qos           (tap_aw_qos),
    .tap_r_valid          (tap_r_valid),
    .tap_r_ready          (tap_r_ready),
    .tap_r_id             (tap_r_id),
    .tap_r_last           (tap_r_last),
    .tap_b_valid          (tap_b_valid),
    .tap_b_ready          (tap_b_ready),
    .tap_b_id             (tap_b_id),
    .ts_time              (ts_time),
    .ts_window            (ts_window),
    .ts_sample            (ts_sample),
    .slice_id             (slice_id),
    .read_request         (read_request),
    .read_id              (read_id),
    .read_addr            (read_addr),
    .read_len             (read_len),
    .read_size            (read_size),
    .read_qos             (read_qos),
    .write_request        (write_request),
    .write_id             (write_id),
    .write_addr           (write_addr),
    .write_len            (write_len),
    .write_size           (write_size),
    .write_qos            (write_qos),
    .read_completion      (read_completion),
    .read_completion_tag  (read_completion_tag),
    .write_completion     (write_completion),
    .write_completion_tag (write_completion_tag),
    .capture_time         (capture_time),
    .window_strobe        (window_strobe),
    .sample_strobe        (sample_strobe),
    .slice_number         (slice_number)
  );

  // ---------------------------------------------------------------------------
  // E1: request filters
  // ---------------------------------------------------------------------------
  logic                   read_filtered;
  logic [TAG_WIDTH-1:0]   read_filtered_tag;
  logic [TIME_WIDTH-1:0]  read_filtered_start;
  logic [CLASS_WIDTH-1:0] read_filtered_class;
  logic                   read_classified;
  logic [BYTES_WIDTH-1:0] read_filtered_bytes;
  logic                   write_filtered;
  logic [TAG_WIDTH-1:0]   write_filtered_tag;
  logic [TIME_WIDTH-1:0]  write_filtered_start;
  logic [CLASS_WIDTH-1:0] write_filtered_class;
  logic                   write_classified;
  logic [BYTES_WIDTH-1:0] write_filtered_bytes;

  req_filter u_filter_rd (
    .clk               (clk),
    .reset             (core_reset),
    .counting_enable   (counting_enable),
    .class_enable      (class_enable),
    .class_base        (class_base),
    .class_limit       (class_limit),
    .class_id_match    (class_id_match),
    .class_id_mask     (class_id_mask),
    .class_qos_min     (class_qos_min),
    .class_qos_max     (class_qos_max),
    .request_valid     (read_request),
    .request_id        (read_id),
    .request_addr      (read_addr),
    .request_len       (read_len),
    .request_size      (read_size),
    .request_qos       (read_qos),
    .request_time      (capture_time),
    .result_valid      (read_filtered),
    .result_tag        (read_filtered_tag),
    .result_start      (read_filtered_start),
    .result_class      (read_filtered_class),
    .result_classified (read_classified),
    .result_bytes      (read_filtered_bytes)
  );

  req_filter u_filter_wr (
    .clk               (clk),
    .reset             (core_reset),
    .counting_enable   (counting_enable),
    .class_enable      (class_enable),
    .class_base        (class_base),
    .class_limit       (class_limit),
    .class_id_match    (class_id_match),
    .class_id_mask     (class_id_mask),
    .class_qos_min     (class_qos_min),
    .class_qos_max     (class_qos_max),
    .request_valid     (write_request),
    .request_id        (write_id),
    .request_addr      (write_addr),
    .request_len       (write_len),
    .request_size      (write_size),
    .request_qos       (write_qos),
    .request_time      (capture_time),
    .result_valid      (write_filtered),
    .result_tag        (write_filtered_tag),
    .result_start      (write_filtered_start),
    .result_class      (write_filtered_class),
    .result_classified (write_classified),
    .result_bytes      (write_filtered_bytes)
  );

  // ---------------------------------------------------------------------------
  // E1 to E2: matchers
  // ---------------------------------------------------------------------------
  logic                   read_entry_valid;
  logic                   read_entry_matched;
  logic                   read_entry_classified;
  logic [CLASS_WIDTH-1:0] read_entry_class;
  logic [TIME_WIDTH-1:0]  read_entry_start;
  logic [TAG_WIDTH-1:0]   read_entry_tag;
  logic [TIME_WIDTH-1:0]  read_entry_time;
  logic                   unmatched_read;
  logic                   write_entry_valid;
  logic                   write_entry_matched;
  logic                   write_entry_classified;
  logic [CLASS_WIDTH-1:0] write_entry_class;
  logic [TIME_WIDTH-1:0]  write_entry_start;
  logic [TAG_WIDTH-1:0]   write_entry_tag;
  logic [TIME_WIDTH-1:0]  write_entry_time;
  logic                   unmatched_write;

  matcher u_matcher_rd (
    .clk                (clk),
    .reset              (core_reset),
    .request_valid      (read_filtered),
    .request_tag        (read_filtered_tag),
    .request_start      (read_filtered_start),
    .request_class      (read_filtered_class),
    .request_classified (read_classified),
    .request_bytes      (read_filtered_bytes),
    .completion_valid   (read_completion),
    .completion_tag     (read_completion_tag),
    .completion_time    (capture_time),
    .entry_valid        (read_entry_valid),
    .entry_matched      (read_entry_matched),
    .entry_classified   (read_entry_classified),
    .entry_class        (read_entry_class),
    .entry_start        (read_entry_start),
    .entry_tag          (read_entry_tag),
    .entry_time         (read_entry_time),
    .unmatched          (unmatched_read)
  );

  matcher u_matcher_wr (
    .clk                (clk),
    .reset              (core_reset),
    .request_valid      (write_filtered),
    .request_tag        (write_filtered_tag),
    .request_start      (write_filtered_start),
    .request_class      (write_filtered_class),
    .request_classified (write_classified),
    .request_bytes      (write_filtered_bytes),
    .completion_valid   (write_completion),
    .completion_tag     (write_completion_tag),
    .completion_time    (capture_time),
    .entry_valid        (write_entry_valid),
    .entry_matched      (write_entry_matched),
    .entry_classified   (write_entry_classified),
    .entry_class        (write_entry_class),
    .entry_start        (write_entry_start),
    .entry_tag          (write_entry_tag),
    .entry_time         (write_entry_time),
    .unmatched          (unmatched_write)
  );

  // ---------------------------------------------------------------------------
  // E2 to E4: latency binning
  // ---------------------------------------------------------------------------
  logic                    read_increment;
  logic [INDEX_WIDTH-1:0]  read_increment_index;
  logic                    read_outlier;
  logic [RECORD_WIDTH-1:0] read_outlier_record;
  logic                    write_increment;
  logic [INDEX_WIDTH-1:0]  write_increment_index;
  logic                    write_outlier;
  logic [RECORD_WIDTH-1:0] write_outlier_record;

  lat_bin #(.DIRECTION(1'b0)) u_lat_bin_rd (
    .clk              (clk),
    .reset            (core_reset),
    .outlier_enable   (outlier_enable),
    .slice_number     (slice_number),
    .class_shift      (class_shift),
    .class_outlier    (class_outlier),
    .entry_valid      (read_entry_valid),
    .entry_matched    (read_entry_matched),
    .entry_classified (read_entry_classified),
    .entry_class      (read_entry_class),
    .entry_start      (read_entry_start),
    .entry_tag        (read_entry_tag),
    .entry_time       (read_entry_time),
    .increment_valid  (read_increment),
    .increment_index  (read_increment_index),
    .outlier_valid    (read_outlier),
    .outlier_record   (read_outlier_record)
  );

  lat_bin #(.DIRECTION(1'b1)) u_lat_bin_wr (
    .clk              (clk),
    .reset            (core_reset),
    .outlier_enable   (outlier_enable),
    .slice_number     (slice_number),
    .class_shift      (class_shift),
    .class_outlier    (class_outlier),
    .entry_valid      (write_entry_valid),
    .entry_matched    (write_entry_matched),
    .entry_classified (write_entry_classified),
    .entry_class      (write_entry_class),
    .entry_start      (write_entry_start),
    .entry_tag        (write_entry_tag),
    .entry_time       (write_entry_time),
    .increment_valid  (write_increment),
    .increment_index  (write_increment_index),
    .outlier_valid    (write_outlier),
    .outlier_record   (write_outlier_record)
  );

  // ---------------------------------------------------------------------------
  // Class counters
  // ---------------------------------------------------------------------------
  logic                                      window_end;
  logic                                      window_take;
  logic [NUM_CLASSES-1:0][4*COUNT_WIDTH-1:0] window_total;
  logic                                      bw_increment;
  logic [INDEX_WIDTH-1:0]                    bw_increment_index;
  logic                                      occ_increment;
  logic [INDEX_WIDTH-1:0]                    occ_increment_index;

  class_count u_class_count (
    .clk                 (clk),
    .reset               (core_reset),
    .counting_enable     (counting_enable),
    .bw_shift            (bw_shift),
    .occ_shift           (occ_shift),
    .read_valid          (read_filtered && read_classified),
    .read_class          (read_filtered_class),
    .read_bytes          (read_filtered_bytes),
    .write_valid         (write_filtered && write_classified),
    .write_class         (write_filtered_class),
    .write_bytes         (write_filtered_bytes),
    .read_done           (read_entry_valid && read_entry_matched && read_entry_classified),
    .read_done_class     (read_entry_class),
    .write_done          (write_entry_valid && write_entry_matched && write_entry_classified),
    .write_done_class    (write_entry_class),
    .window_strobe       (window_strobe),
    .sample_strobe       (sample_strobe),
    .window_end          (window_end),
    .window_take         (window_take),
    .window_total        (window_total),
    .bw_increment_valid  (bw_increment),
    .bw_increment_index  (bw_increment_index),
    .occ_increment_valid (occ_increment),
    .occ_increment_index (occ_increment_index)
  );

  // ---------------------------------------------------------------------------
  // E4 to E5: histogram banks
  // ---------------------------------------------------------------------------
  logic [NUM_BANKS-1:0]                  bank_start;
  logic                                  bank_clear;
  logic [INDEX_WIDTH-1:0]                bank_index;
  logic [NUM_BANKS-1:0]                  bank_done;
  logic [NUM_BANKS-1:0]                  bank_busy;
  logic [NUM_BANKS-1:0][COUNT_WIDTH-1:0] bank_data;
  logic [NUM_BANKS-1:0]                  sweep_done;
  logic [NUM_BANKS-1:0]                  overflow;

  hist_bank u_hist_rdlat (
    .clk             (clk),
    .reset           (core_reset),
    .increment_valid (read_increment),
    .increment_index (read_increment_index),
    .access_start    (bank_start[BANK_RDLAT]),
    .access_clear    (bank_clear),
    .access_index    (bank_index),
    .access_flush    (core_ring_reset),
    .access_done     (bank_done[BANK_RDLAT]),
    .access_busy     (bank_busy[BANK_RDLAT]),
    .access_data     (bank_data[BANK_RDLAT]),
    .sweep_done      (sweep_done[BANK_RDLAT]),
    .overflow        (overflow[BANK_RDLAT])
  );

  hist_bank u_hist_wrlat (
    .clk             (clk),
    .reset           (core_reset),
    .increment_valid (write_increment),
    .increment_index (write_increment_index),
    .access_start    (bank_start[BANK_WRLAT]),
    .access_clear    (bank_clear),
    .access_index    (bank_index),
    .access_flush    (core_ring_reset),
    .access_done     (bank_done[BANK_WRLAT]),
    .access_busy     (bank_busy[BANK_WRLAT]),
    .access_data     (bank_data[BANK_WRLAT]),
    .sweep_done      (sweep_done[BANK_WRLAT]),
    .overflow        (overflow[BANK_WRLAT])
  );

  hist_bank u_hist_bw (
    .clk             (clk),
    .reset           (core_reset),
    .increment_valid (bw_increment),
    .increment_index (bw_increment_index),
    .access_start    (bank_start[BANK_BW]),
    .access_clear    (bank_clear),
    .access_index    (bank_index),
    .access_flush    (core_ring_reset),
    .access_done     (bank_done[BANK_BW]),
    .access_busy     (bank_busy[BANK_BW]),
    .access_data     (bank_data[BANK_BW]),
    .sweep_done      (sweep_done[BANK_BW]),
    .overflow        (overflow[BANK_BW])
  );

  hist_bank u_hist_occ (
    .clk             (clk),
    .reset           (core_reset),
    .increment_valid (occ_increment),
    .increment_index (occ_increment_index),
    .access_start    (bank_start[BANK_OCC]),
    .access_clear    (bank_clear),
    .access_index    (bank_index),
    .access_flush    (core_ring_reset),
    .access_done     (bank_done[BANK_OCC]),
    .access_busy     (bank_busy[BANK_OCC]),
    .access_data     (bank_data[BANK_OCC]),
    .sweep_done      (sweep_done[BANK_OCC]),
    .overflow        (overflow[BANK_OCC])
  );

  // ---------------------------------------------------------------------------
  // Spine links
  // ---------------------------------------------------------------------------
  logic outlier_lost;
  logic summary_lost;

  outlier_q u_outlier_q (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .read_valid    (read_outlier),
    .read_record   (read_outlier_record),
    .write_valid   (write_outlier),
    .write_record  (write_outlier_record),
    .outlier_lost  (outlier_lost),
    .outlier_valid (outlier_valid),
    .outlier_ready (outlier_ready),
    .outlier_data  (outlier_data)
  );

  win_summary u_win_summary (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .window_end    (window_end),
    .window_take   (window_take),
    .window_total  (window_total),
    .summary_lost  (summary_lost),
    .summary_valid (summary_valid),
    .summary_ready (summary_ready),
    .summary_data  (summary_data)
  );

  // ---------------------------------------------------------------------------
  // Ring node and registers
  // ---------------------------------------------------------------------------
  logic        access_valid;
  logic [1:0]  access_op;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [1:0]  access_status;
  logic [31:0] access_rdata;

  ring_node u_ring_node (
    .clk             (clk),
    .core_reset      (core_reset),
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .node_id         (slice_id),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .access_valid    (access_valid),
    .access_op       (access_op),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_status   (access_status),
    .access_rdata    (access_rdata),
    .core_ring_reset (core_ring_reset)
  );

  slice_csr u_csr (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .ring_flush      (core_ring_reset),
    .slice_number    (slice_number),
    .access_valid    (access_valid),
    .access_op       (access_op),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_status   (access_status),
    .access_rdata    (access_rdata),
    .bank_start      (bank_start),
    .bank_clear      (bank_clear),
    .bank_index      (bank_index),
    .bank_done       (bank_done),
    .bank_busy       (bank_busy),
    .bank_data       (bank_data),
    .sweep_done      (sweep_done),
    .unmatched_read  (unmatched_read),
    .unmatched_write (unmatched_write),
    .outlier_lost    (outlier_lost),
    .summary_lost    (summary_lost),
    .overflow        (overflow),
    .slice_ready     (slice_ready),
    .counting_enable (counting_enable),
    .outlier_enable  (outlier_enable),
    .bw_shift        (bw_shift),
    .occ_shift       (occ_shift),
    .class_enable    (class_enable),
    .class_base      (class_base),
    .class_limit     (class_limit),
    .class_id_match  (class_id_match),
    .class_id_mask   (class_id_mask),
    .class_qos_min   (class_qos_min),
    .class_qos_max   (class_qos_max),
    .class_shift     (class_shift),
    .class_outlier   (class_outlier)
  );

endmodule
