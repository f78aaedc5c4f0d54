// -----------------------------------------------------------------------------
// hist_bank.sv : histogram bank with read-modify-write increment
// -----------------------------------------------------------------------------
module hist_bank
  import trout_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   increment_valid,
  input  logic [INDEX_WIDTH-1:0] increment_index,

  input  logic                   access_start,
  input  logic                   access_clear,
  input  logic [INDEX_WIDTH-1:0] access_index,
  input  logic                   access_flush,
  output logic                   access_done,
  output logic                   access_busy,
  output logic [COUNT_WIDTH-1:0] access_data,

  output logic                   sweep_done,
  output logic                   overflow
);

  // ---------------------------------------------------------------------------
  // Reset sweep
  // ---------------------------------------------------------------------------
  logic                          sweeping;
  logic [WORD_ADDRESS_WIDTH-1:0] sweep_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping      <= 1'b1;
      sweep_address <= '0;
    end
    else if (sweeping) begin
      sweep_address <= sweep_address + 1'b1;
      if (&sweep_address)
        sweeping <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Waiting ring access
  // ---------------------------------------------------------------------------
  logic                     pending;
  logic                     pending_clear;
  logic [INDEX_WIDTH-1:0]   pending_index;
  logic [TIMEOUT_WIDTH-1:0] wait_count;
  logic                     issue;
  logic                     timeout;

  // A ring access only takes a cycle in which no increment enters the bank.
  assign issue   = pending && !increment_valid && !sweeping;
  assign timeout = pending && !issue && (&wait_count);

  always_ff @(posedge clk) begin
    if (reset || access_flush)
      pending <= 1'b0;
    else if (access_start)
      pending <= 1'b1;
    else if (issue || timeout)
      pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      pending_clear <= access_clear;
      pending_index <= access_index;
      wait_count    <= '0;
    end
    else if (pending) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot: operation between its read edge and its write edge
  // ---------------------------------------------------------------------------
  logic                          slot_write;
  logic                          slot_increment;
  logic                          slot_access;
  logic                          slot_clear_lower;
  logic                          slot_clear_upper;
  logic                          slot_last_sweep;
  logic [WORD_ADDRESS_WIDTH-1:0] read_address;
  logic [WORD_ADDRESS_WIDTH-1:0] next_word;
  logic [WORD_ADDRESS_WIDTH-1:0] slot_word;
  logic                          slot_half;
  logic                          access_clear_upper;
  logic                          access_clear_lower;

  assign read_address       = increment_valid ? increment_index[INDEX_WIDTH-1:1] : pending_index[INDEX_WIDTH-1:1];
  assign next_word          = sweeping ? sweep_address : read_address;
  assign access_clear_upper = issue && pending_clear && pending_index[0];
  assign access_clear_lower = issue && pending_clear && !pending_index[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_write       <= 1'b0;
      slot_increment   <= 1'b0;
      slot_access      <= 1'b0;
      slot_clear_lower <= 1'b0;
      slot_clear_upper <= 1'b0;
      slot_last_sweep  <= 1'b0;
    end
    else begin
      slot_write       <= sweeping || increment_valid || (issue && pending_clear);
      slot_increment   <= !sweeping && increment_valid;
      slot_access      <= issue;
      slot_clear_lower <= sweeping || access_clear_lower;
      slot_clear_upper <= sweeping || access_clear_upper;
      slot_last_sweep  <= sweeping && (&sweep_address);
    end
  end

  always_ff @(posedge clk) begin
    slot_word <= next_word;
    if (increment_valid)
      slot_half <= increment_index[0];
    else
      slot_half <= pending_index[0];
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  logic                  read_enable;
  logic [WORD_WIDTH-1:0] read_data;
  logic [WORD_WIDTH-1:0] write_data;

  assign read_enable = !sweeping && (increment_valid || issue);

  trout_regfile_128x64 u_regfile (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (slot_write),
    .write_address (slot_word),
    .write_data    (write_data)
  );

  // ---------------------------------------------------------------------------
  // Forwarding of the last two writes
  // ---------------------------------------------------------------------------
  logic                          last_valid;
  logic [WORD_ADDRESS_WIDTH-1:0] last_word;
  logic [WORD_WIDTH-1:0]         last_data;
  logic [WORD_WIDTH-1:0]         prior_data;
  logic                          last_hit;
  logic                          prior_hit;
  logic [WORD_WIDTH-1:0]         current_word;

  // The hits are compared as an operation enters the slot, so that the
  // select is ready long before the macro data. The word in the slot becomes
  // the last write and the last write becomes the prior one.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_valid <= 1'b0;
      last_hit   <= 1'b0;
      prior_hit  <= 1'b0;
    end
    else begin
      last_valid <= slot_write;
      last_hit   <= slot_write && (slot_word == next_word);
      prior_hit  <= last_valid && (last_word == next_word);
    end
  end

  always_ff @(posedge clk) begin
    last_word  <= slot_word;
    last_data  <= write_data;
    prior_data <= last_data;
  end

  // The newest write wins. The macro data of a word written at the read edge
  // itself is undefined, so a one-cycle hit must never fall through to it.
  always_comb begin
    if (last_hit)
      current_word = last_data;
    else if (prior_hit)
      current_word = prior_data;
    else
      current_word = read_data;
  end

  // ---------------------------------------------------------------------------
  // Increment and clear
  // ---------------------------------------------------------------------------
  localparam int PREFIX_LEVELS = 5;

  logic [COUNT_WIDTH-1:0] selected;
  logic [COUNT_WIDTH-1:0] low_ones;
  logic [COUNT_WIDTH-1:0] incremented;
  logic [COUNT_WIDTH-1:0] new_lower;
  logic [COUNT_WIDTH-1:0] new_upper;
  logic                   increment_lower;
  logic                   increment_upper;

  assign selected = slot_half ? current_word[WORD_WIDTH-1:COUNT_WIDTH] : current_word[COUNT_WIDTH-1:0];

  // The increment follows the macro read in the same cycle, and synthesis
  // sees no arrival time at the macro outputs, so the carry is written as a
  // log-depth prefix rather than left to a ripple chain. Bit i of low_ones
  // ends as the AND of bits i down to 0, so its top bit is the all-ones
  // detect.
  always_comb begin
    low_ones = selected;
    for (int level = 0; level < PREFIX_LEVELS; level++) begin
      for (int i = COUNT_WIDTH - 1; i > 0; i = i - 1) begin
        if (i >= (1 << level))
          low_ones[i] = low_ones[i] & low_ones[i - (1 << level)];
      end
    end
  end

  assign incremented     = selected ^ {low_ones[COUNT_WIDTH-2:0], 1'b1};
  assign increment_lower = slot_increment && !slot_half;
  assign increment_upper = slot_increment && slot_half;

  assign new_lower  = slot_clear_lower ? '0 : increment_lower ? incremented : current_word[COUNT_WIDTH-1:0];
  assign new_upper  = slot_clear_upper ? '0 : increment_upper ? incremented : current_word[WORD_WIDTH-1:COUNT_WIDTH];
  assign write_data = {new_upper, new_lower};

  // ---------------------------------------------------------------------------
  // Status and ring answer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      overflow    <= 1'b0;
      sweep_done  <= 1'b0;
      access_done <= 1'b0;
      access_busy <= 1'b0;
    end
    else begin
      overflow    <= slot_increment && low_ones[COUNT_WIDTH-1];
      access_done <= !access_flush && (slot_access || timeout);
      access_busy <= timeout;
      if (slot_last_sweep)
        sweep_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_access)
      access_data <= selected;
    else
      access_data <= '0;
  end

endmodule
