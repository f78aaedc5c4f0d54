// -----------------------------------------------------------------------------
// win_summary.sv : window snapshot and summary link sender
// -----------------------------------------------------------------------------
module win_summary
  import trout_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_en,

  input  logic                                      window_end,
  output logic                                      window_take,
  input  logic [NUM_CLASSES-1:0][4*COUNT_WIDTH-1:0] window_total,
  output logic                                      summary_lost,

  output logic                                      summary_valid,
  input  logic                                      summary_ready,
  output logic [RECORD_WIDTH-1:0]                   summary_data
);

  localparam int BEATS      = 2 * NUM_CLASSES;
  localparam int BEAT_WIDTH = 5;

  // ---------------------------------------------------------------------------
  // Link state
  // ---------------------------------------------------------------------------
  logic                  ready_seen;
  logic                  sending;
  logic [BEAT_WIDTH-1:0] beat;
  logic                  launch;
  logic                  last_launch;

  assign launch      = sending && ready_seen;
  assign last_launch = launch && (beat == BEAT_WIDTH'(BEATS - 1));

  // A window that ends as the last beat leaves is taken.
  assign window_take  = window_end && (!sending || last_launch);
  assign summary_lost = window_end && !window_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_seen    <= 1'b0;
      sending       <= 1'b0;
      beat          <= '0;
      summary_valid <= 1'b0;
    end
    else begin
      ready_seen    <= summary_ready;
      summary_valid <= launch;
      if (window_take) begin
        sending <= 1'b1;
        beat    <= '0;
      end
      else if (last_launch) begin
        sending <= 1'b0;
      end
      else if (launch) begin
        beat <= beat + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------
  logic                                      snapshot_clk;
  logic [NUM_CLASSES-1:0][4*COUNT_WIDTH-1:0] snapshot;

  trout_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (window_take),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= window_total;
  end

  // ---------------------------------------------------------------------------
  // Beat data
  // ---------------------------------------------------------------------------
  // Each class holds, from bit 0, its read and write transactions and its
  // read and write bytes. Beat 2c carries the transactions, beat 2c + 1 the
  // bytes.
  logic [BEAT_WIDTH-2:0]    beat_pair;
  logic [4*COUNT_WIDTH-1:0] beat_class;
  logic [RECORD_WIDTH-1:0]  beat_data;

  assign beat_pair = beat[BEAT_WIDTH-1:1];

  always_comb begin
    beat_class = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (beat_pair == (BEAT_WIDTH - 1)'(c))
        beat_class = snapshot[c];
    end
  end

  assign beat_data = beat[0] ? beat_class[4*COUNT_WIDTH-1:2*COUNT_WIDTH] : beat_class[2*COUNT_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (launch)
      summary_data <= beat_data;
  end

endmodule
