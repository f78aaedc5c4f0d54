// -----------------------------------------------------------------------------
// lat_bin.sv : completion latency, scaling and outlier compare
// -----------------------------------------------------------------------------
module lat_bin
  import trout_pkg::*;
#(
  parameter logic DIRECTION = 1'b0
)
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    outlier_enable,
  input  logic [1:0]                              slice_number,

  // Class registers
  input  logic [NUM_CLASSES-1:0][SHIFT_WIDTH-1:0] class_shift,
  input  logic [NUM_CLASSES-1:0][COUNT_WIDTH-1:0] class_outlier,

  // Matcher entry between E1 and E2
  input  logic                                    entry_valid,
  input  logic                                    entry_matched,
  input  logic                                    entry_classified,
  input  logic [CLASS_WIDTH-1:0]                  entry_class,
  input  logic [TIME_WIDTH-1:0]                   entry_start,
  input  logic [TAG_WIDTH-1:0]                    entry_tag,
  input  logic [TIME_WIDTH-1:0]                   entry_time,

  // Histogram increment from E3
  output logic                                    increment_valid,
  output logic [INDEX_WIDTH-1:0]                  increment_index,

  // Outlier record from E3
  output logic                                    outlier_valid,
  output logic [RECORD_WIDTH-1:0]                 outlier_record
);

  // ---------------------------------------------------------------------------
  // E2: latency
  // ---------------------------------------------------------------------------
  localparam int BLOCK  = 8;
  localparam int BLOCKS = TIME_WIDTH / BLOCK;

  logic                   counted;
  logic [CLASS_WIDTH-1:0] counted_class;
  logic [BLOCKS-1:0]      carry;
  logic [TIME_WIDTH-1:0]  difference;
  logic [TIME_WIDTH-1:0]  latency;
  logic [TAG_WIDTH-1:0]   latency_tag;
  logic [TIME_WIDTH-1:0]  latency_time;

  always_ff @(posedge clk) begin
    if (reset)
      counted <= 1'b0;
    else
      counted <= entry_valid && entry_matched && entry_classified;
  end

  // The start time comes from the macro late in the cycle. The subtract is
  // built from 8-bit blocks, each formed for both carries and selected by the
  // carry of the block below, so that no carry ripples across 32 bits.
  assign carry[0] = 1'b1;

  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    logic [BLOCK-1:0] minuend;
    logic [BLOCK-1:0] inverted;

    // The carry out of the top block is dropped, since the latency is taken
    // modulo 2^32.
    // verilator lint_off UNUSEDSIGNAL
    logic [BLOCK:0]   with_carry;
    logic [BLOCK:0]   without_carry;
    // verilator lint_on UNUSEDSIGNAL

    assign minuend       = entry_time[b*BLOCK +: BLOCK];
    assign inverted      = ~entry_start[b*BLOCK +: BLOCK];
    assign with_carry    = {1'b0, minuend} + {1'b0, inverted} + 1'b1;
    assign without_carry = {1'b0, minuend} + {1'b0, inverted};

    if (b < BLOCKS - 1) begin : g_carry
      assign carry[b+1] = carry[b] ? with_carry[BLOCK] : without_carry[BLOCK];
    end

    assign difference[b*BLOCK +: BLOCK] = carry[b] ? with_carry[BLOCK-1:0] : without_carry[BLOCK-1:0];
  end

  always_ff @(posedge clk) begin
    latency       <= difference;
    counted_class <= entry_class;
    latency_tag   <= entry_tag;
    latency_time  <= entry_time;
  end

  // ---------------------------------------------------------------------------
  // E3: scaled latency and outlier flag
  // ---------------------------------------------------------------------------
  logic [SHIFT_WIDTH-1:0]   shift;
  logic [COUNT_WIDTH-1:0]   threshold;
  logic [COUNT_WIDTH-1:0]   scaled;
  logic [CLASS_WIDTH-1:0]   scaled_class;
  logic [TAG_WIDTH-1:0]     record_tag;
  logic [TIME_WIDTH-1:0]    record_time;
  logic [LATENCY_FIELD-1:0] record_latency;

  always_comb begin
    shift     = '0;
    threshold = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (counted_class == CLASS_WIDTH'(c)) begin
        shift     = class_shift[c];
        threshold = class_outlier[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      increment_valid <= 1'b0;
      outlier_valid   <= 1'b0;
    end
    else begin
      increment_valid <= counted;
      outlier_valid   <= counted && outlier_enable && (latency > threshold);
    end
  end

  always_ff @(posedge clk) begin
    scaled       <= latency >> shift;
    scaled_class <= counted_class;
    record_tag   <= latency_tag;
    record_time  <= latency_time;
    if (|latency[TIME_WIDTH-1:LATENCY_FIELD])
      record_latency <= '1;
    else
      record_latency <= latency[LATENCY_FIELD-1:0];
  end

  // ---------------------------------------------------------------------------
  // E3 to E4: bin and record
  // ---------------------------------------------------------------------------
  assign increment_index = counter_index(scaled_class, scaled);
  assign outlier_record  = {record_time, slice_number, DIRECTION, scaled_class, record_tag, record_latency};

endmodule
