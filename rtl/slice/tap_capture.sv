// -----------------------------------------------------------------------------
// tap_capture.sv : pin registers for the tap and timestamp inputs
// -----------------------------------------------------------------------------
module tap_capture
  import trout_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     slice_ready,

  // Pins
  input  logic                     tap_ar_valid,
  input  logic                     tap_ar_ready,
  input  logic [TAG_WIDTH-1:0]     tap_ar_id,
  input  logic [ADDRESS_WIDTH-1:0] tap_ar_addr,
  input  logic [LEN_WIDTH-1:0]     tap_ar_len,
  input  logic [SIZE_WIDTH-1:0]    tap_ar_size,
  input  logic [QOS_WIDTH-1:0]     tap_ar_qos,
  input  logic                     tap_aw_valid,
  input  logic                     tap_aw_ready,
  input  logic [TAG_WIDTH-1:0]     tap_aw_id,
  input  logic [ADDRESS_WIDTH-1:0] tap_aw_addr,
  input  logic [LEN_WIDTH-1:0]     tap_aw_len,
  input  logic [SIZE_WIDTH-1:0]    tap_aw_size,
  input  logic [QOS_WIDTH-1:0]     tap_aw_qos,
  input  logic                     tap_r_valid,
  input  logic                     tap_r_ready,
  input  logic [TAG_WIDTH-1:0]     tap_r_id,
  input  logic                     tap_r_last,
  input  logic                     tap_b_valid,
  input  logic                     tap_b_ready,
  input  logic [TAG_WIDTH-1:0]     tap_b_id,
  input  logic [TIME_WIDTH-1:0]    ts_time,
  input  logic                     ts_window,
  input  logic                     ts_sample,
  input  logic [1:0]               slice_id,

  // E0
  output logic                     read_request,
  output logic [TAG_WIDTH-1:0]     read_id,
  output logic [ADDRESS_WIDTH-1:0] read_addr,
  output logic [LEN_WIDTH-1:0]     read_len,
  output logic [SIZE_WIDTH-1:0]    read_size,
  output logic [QOS_WIDTH-1:0]     read_qos,
  output logic                     write_request,
  output logic [TAG_WIDTH-1:0]     write_id,
  output logic [ADDRESS_WIDTH-1:0] write_addr,
  output logic [LEN_WIDTH-1:0]     write_len,
  output logic [SIZE_WIDTH-1:0]    write_size,
  output logic [QOS_WIDTH-1:0]     write_qos,
  output logic                     read_completion,
  output logic [TAG_WIDTH-1:0]     read_completion_tag,
  output logic                     write_completion,
  output logic [TAG_WIDTH-1:0]     write_completion_tag,
  output logic [TIME_WIDTH-1:0]    capture_time,
  output logic                     window_strobe,
  output logic                     sample_strobe,
  output logic [1:0]               slice_number
);

  // ---------------------------------------------------------------------------
  // Handshakes
  // ---------------------------------------------------------------------------
  // Taps are ignored until the reset sweep has ended.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_request     <= 1'b0;
      write_request    <= 1'b0;
      read_completion  <= 1'b0;
      write_completion <= 1'b0;
      window_strobe    <= 1'b0;
      sample_strobe    <= 1'b0;
    end
    else begin
      read_request     <= slice_ready && tap_ar_valid && tap_ar_ready;
      write_request    <= slice_ready && tap_aw_valid && tap_aw_ready;
      read_completion  <= slice_ready && tap_r_valid && tap_r_ready && tap_r_last;
      write_completion <= slice_ready && tap_b_valid && tap_b_ready;
      window_strobe    <= slice_ready && ts_window;
      sample_strobe    <= slice_ready && ts_sample;
    end
  end

  // ---------------------------------------------------------------------------
  // Fields
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    read_id              <= tap_ar_id;
    read_addr            <= tap_ar_addr;
    read_len             <= tap_ar_len;
    read_size            <= tap_ar_size;
    read_qos             <= tap_ar_qos;
    write_id             <= tap_aw_id;
    write_addr           <= tap_aw_addr;
    write_len            <= tap_aw_len;
    write_size           <= tap_aw_size;
    write_qos            <= tap_aw_qos;
    read_completion_tag  <= tap_r_id;
    write_completion_tag <= tap_b_id;
    capture_time         <= ts_time;
    slice_number         <= slice_id;
  end

endmodule
