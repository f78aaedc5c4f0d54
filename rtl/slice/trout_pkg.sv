// -----------------------------------------------------------------------------
// trout_pkg.sv : slice sizing, field widths and register map
// -----------------------------------------------------------------------------
package trout_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  // Six classes bring the slice nearest its 26,000-cell estimate.
  localparam int NUM_CLASSES = 6;
  localparam int BINS        = 256 / NUM_CLASSES;
  localparam int NUM_BANKS   = 4;

  // ---------------------------------------------------------------------------
  // Field widths
  // ---------------------------------------------------------------------------
  localparam int CLASS_WIDTH        = 4;
  localparam int TAG_WIDTH          = 7;
  localparam int ADDRESS_WIDTH      = 44;
  localparam int LEN_WIDTH          = 8;
  localparam int SIZE_WIDTH         = 3;
  localparam int QOS_WIDTH          = 4;
  localparam int TIME_WIDTH         = 32;
  localparam int BYTES_WIDTH        = 16;
  localparam int SHIFT_WIDTH        = 5;
  localparam int COUNT_WIDTH        = 32;
  localparam int OUTSTANDING_WIDTH  = 9;
  localparam int INDEX_WIDTH        = 8;
  localparam int WORD_ADDRESS_WIDTH = 7;
  localparam int WORD_WIDTH         = 64;
  localparam int RECORD_WIDTH       = 64;
  localparam int LATENCY_FIELD      = 18;
  localparam int TIMEOUT_WIDTH      = 12;
  localparam int BUS_WIDTH          = 257;

  // ---------------------------------------------------------------------------
  // Matcher entry layout
  // ---------------------------------------------------------------------------
  localparam int ENTRY_START_LSB      = 0;
  localparam int ENTRY_CLASS_LSB      = 32;
  localparam int ENTRY_CLASSIFIED_BIT = 36;
  localparam int ENTRY_BYTES_LSB      = 37;

  // ---------------------------------------------------------------------------
  // Histogram banks
  // ---------------------------------------------------------------------------
  localparam int BANK_RDLAT = 0;
  localparam int BANK_WRLAT = 1;
  localparam int BANK_BW    = 2;
  localparam int BANK_OCC   = 3;

  // ---------------------------------------------------------------------------
  // Ring packet opcodes
  // ---------------------------------------------------------------------------
  // verilator lint_off UNUSEDPARAM
  localparam logic [3:0] OPCODE_READ       = 4'd1;
  localparam logic [3:0] OPCODE_WRITE      = 4'd2;
  localparam logic [3:0] OPCODE_READ_CLEAR = 4'd3;
  localparam logic [3:0] OPCODE_RESPONSE   = 4'd4;
  localparam logic [3:0] OPCODE_MARKER     = 4'd5;

  // ---------------------------------------------------------------------------
  // Core-side access operations and response status
  // ---------------------------------------------------------------------------
  localparam logic [1:0] ACCESS_READ       = 2'd0;
  localparam logic [1:0] ACCESS_WRITE      = 2'd1;
  localparam logic [1:0] ACCESS_READ_CLEAR = 2'd2;

  localparam logic [1:0] STATUS_OK         = 2'd0;
  localparam logic [1:0] STATUS_BUSY       = 2'd1;
  localparam logic [1:0] STATUS_NOT_READY  = 2'd2;
  localparam logic [1:0] STATUS_ERROR      = 2'd3;
  // verilator lint_on UNUSEDPARAM

  // ---------------------------------------------------------------------------
  // Slice register map
  // ---------------------------------------------------------------------------
  localparam logic [15:0] REGISTER_ID        = 16'h0400;
  localparam logic [15:0] REGISTER_CONTROL   = 16'h0401;
  localparam logic [15:0] REGISTER_STATUS    = 16'h0402;
  localparam logic [15:0] REGISTER_BW_SHIFT  = 16'h0403;
  localparam logic [15:0] REGISTER_OCC_SHIFT = 16'h0404;
  localparam logic [7:0]  CLASS_PAGE         = 8'h05;

  localparam int          CLASS_BASE_LO   = 0;
  localparam int          CLASS_BASE_HI   = 1;
  localparam int          CLASS_LIMIT_LO  = 2;
  localparam int          CLASS_LIMIT_HI  = 3;
  localparam int          CLASS_ID_FILTER = 4;
  localparam int          CLASS_QOS       = 5;
  localparam int          CLASS_SHIFT     = 6;
  localparam int          CLASS_OUTLIER   = 7;
  localparam int          CLASS_REGISTERS = 8;

  // STATUS bits
  localparam int STATUS_READY        = 0;
  localparam int STATUS_UNMATCHED_RD = 1;
  localparam int STATUS_UNMATCHED_WR = 2;
  localparam int STATUS_OUTLIER_LOST = 3;
  localparam int STATUS_SUMMARY_LOST = 4;
  localparam int STATUS_OVERFLOW_LSB = 8;

  // ---------------------------------------------------------------------------
  // Counter index of a class and a scaled value, clamped to the last bin
  // ---------------------------------------------------------------------------
  function automatic logic [INDEX_WIDTH-1:0] counter_index(input logic [CLASS_WIDTH-1:0] class_number,
                                                           input logic [COUNT_WIDTH-1:0] scaled);
    logic [INDEX_WIDTH-1:0] bin;
    logic [INDEX_WIDTH-1:0] class_offset;
    if (scaled > COUNT_WIDTH'(BINS - 1))
      bin = INDEX_WIDTH'(BINS - 1);
    else
      bin = scaled[INDEX_WIDTH-1:0];
    class_offset = INDEX_WIDTH'(class_number) * INDEX_WIDTH'(BINS);
    return class_offset + bin;
  endfunction

endpackage
