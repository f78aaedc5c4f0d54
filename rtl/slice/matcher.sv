// -----------------------------------------------------------------------------
// matcher.sv : per-tag start time and class store with valid bits
// -----------------------------------------------------------------------------
module matcher
  import trout_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // Request, written at E2
  input  logic                   request_valid,
  input  logic [TAG_WIDTH-1:0]   request_tag,
  input  logic [TIME_WIDTH-1:0]  request_start,
  input  logic [CLASS_WIDTH-1:0] request_class,
  input  logic                   request_classified,
  input  logic [BYTES_WIDTH-1:0] request_bytes,

  // Completion, read at E1
  input  logic                   completion_valid,
  input  logic [TAG_WIDTH-1:0]   completion_tag,
  input  logic [TIME_WIDTH-1:0]  completion_time,

  // Entry of the completion, between E1 and E2
  output logic                   entry_valid,
  output logic                   entry_matched,
  output logic                   entry_classified,
  output logic [CLASS_WIDTH-1:0] entry_class,
  output logic [TIME_WIDTH-1:0]  entry_start,
  output logic [TAG_WIDTH-1:0]   entry_tag,
  output logic [TIME_WIDTH-1:0]  entry_time,
  output logic                   unmatched
);

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  logic [WORD_WIDTH-1:0] write_data;
  logic [WORD_WIDTH-1:0] read_data;

  always_comb begin
    write_data                                 = '0;
    write_data[ENTRY_START_LSB +: TIME_WIDTH]  = request_start;
    write_data[ENTRY_CLASS_LSB +: CLASS_WIDTH] = request_class;
    write_data[ENTRY_CLASSIFIED_BIT]           = request_classified;
    write_data[ENTRY_BYTES_LSB +: BYTES_WIDTH] = request_bytes;
  end

  trout_regfile_128x64 u_regfile (
    .clk           (clk),
    .read_enable   (completion_valid),
    .read_address  (completion_tag),
    .read_data     (read_data),
    .write_enable  (request_valid),
    .write_address (request_tag),
    .write_data    (write_data)
  );

  // ---------------------------------------------------------------------------
  // Valid bits
  // ---------------------------------------------------------------------------
  logic [(1 << TAG_WIDTH)-1:0] tag_valid;
  logic                        bypass_hit;

  // A completion one cycle after its request reads the tag at the edge that
  // writes it. The macro data is undefined there, so the entry in flight is
  // taken from the request registers instead.
  assign bypass_hit = request_valid && completion_valid && (request_tag == completion_tag);

  // The completion clears the bit after the request sets it: with a shared
  // tag it consumes the entry in flight.
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
    end
    else begin
      if (request_valid)
        tag_valid[request_tag] <= 1'b1;
      if (completion_valid)
        tag_valid[completion_tag] <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion at E1
  // ---------------------------------------------------------------------------
  logic                   bypass;
  logic [TIME_WIDTH-1:0]  bypass_start;
  logic [CLASS_WIDTH-1:0] bypass_class;
  logic                   bypass_classified;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid   <= 1'b0;
      entry_matched <= 1'b0;
      bypass        <= 1'b0;
    end
    else begin
      entry_valid   <= completion_valid;
      entry_matched <= completion_valid && (bypass_hit || tag_valid[completion_tag]);
      bypass        <= bypass_hit;
    end
  end

  always_ff @(posedge clk) begin
    entry_tag         <= completion_tag;
    entry_time        <= completion_time;
    bypass_start      <= request_start;
    bypass_class      <= request_class;
    bypass_classified <= request_classified;
  end

  // ---------------------------------------------------------------------------
  // Entry select
  // ---------------------------------------------------------------------------
  assign entry_start      = bypass ? bypass_start : read_data[ENTRY_START_LSB +: TIME_WIDTH];
  assign entry_class      = bypass ? bypass_class : read_data[ENTRY_CLASS_LSB +: CLASS_WIDTH];
  assign entry_classified = bypass ? bypass_classified : read_data[ENTRY_CLASSIFIED_BIT];

  assign unmatched = entry_valid && !entry_matched;

endmodule
