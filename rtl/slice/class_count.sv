// -----------------------------------------------------------------------------
// class_count.sv : per-class outstanding, window and sample counters
// -----------------------------------------------------------------------------
module class_count
  import trout_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      counting_enable,
  input  logic [SHIFT_WIDTH-1:0]                    bw_shift,
  input  logic [SHIFT_WIDTH-1:0]                    occ_shift,

  // Classified requests at E1
  input  logic                                      read_valid,
  input  logic [CLASS_WIDTH-1:0]                    read_class,
  input  logic [BYTES_WIDTH-1:0]                    read_bytes,
  input  logic                                      write_valid,
  input  logic [CLASS_WIDTH-1:0]                    write_class,
  input  logic [BYTES_WIDTH-1:0]                    write_bytes,

  // Counted completions between E1 and E2
  input  logic                                      read_done,
  input  logic [CLASS_WIDTH-1:0]                    read_done_class,
  input  logic                                      write_done,
  input  logic [CLASS_WIDTH-1:0]                    write_done_class,

  // Strobes at E0
  input  logic                                      window_strobe,
  input  logic                                      sample_strobe,

  // Window totals to the summary
  output logic                                      window_end,
  input  logic                                      window_take,
  output logic [NUM_CLASSES-1:0][4*COUNT_WIDTH-1:0] window_total,

  // Sample increments
  output logic                                      bw_increment_valid,
  output logic [INDEX_WIDTH-1:0]                    bw_increment_index,
  output logic                                      occ_increment_valid,
  output logic [INDEX_WIDTH-1:0]                    occ_increment_index
);

  // Each count closes a loop through its class select in one cycle, so no
  // carry may ripple across the word. The amount reaches bit 16 at most, the
  // carry into bit 17 comes from carry select over two blocks, the upper bits
  // either stay or take that carry, and the count saturates when the carry
  // meets all ones.
  function automatic logic [COUNT_WIDTH-1:0] saturating_add(input logic [COUNT_WIDTH-1:0] count,
                                                            input logic [BYTES_WIDTH:0]   amount);
    logic [8:0]                         low;
    logic [9:0]                         middle_without;
    logic [9:0]                         middle_with;
    logic [9:0]                         middle;
    logic [COUNT_WIDTH-BYTES_WIDTH-2:0] upper;
    low            = {1'b0, count[7:0]} + {1'b0, amount[7:0]};
    middle_without = {1'b0, count[BYTES_WIDTH:8]} + {1'b0, amount[BYTES_WIDTH:8]};
    middle_with    = {1'b0, count[BYTES_WIDTH:8]} + {1'b0, amount[BYTES_WIDTH:8]} + 1'b1;
    middle         = low[8] ? middle_with : middle_without;
    upper          = count[COUNT_WIDTH-1:BYTES_WIDTH+1];
    if (middle[9] && (&upper))
      return '1;
    if (middle[9])
      return {upper + 1'b1, middle[8:0], low[7:0]};
    return {upper, middle[8:0], low[7:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Strobes
  // ---------------------------------------------------------------------------
  // The window strobe follows the requests into the request stage, so that a
  // request registered with the strobe is counted in the window that ends.
  logic window_stage;
  logic sample_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_stage <= 1'b0;
      window_end   <= 1'b0;
      sample_end   <= 1'b0;
    end
    else begin
      window_stage <= window_strobe;
      window_end   <= window_stage;
      sample_end   <= sample_strobe;
    end
  end

  // ---------------------------------------------------------------------------
  // Request stage
  // ---------------------------------------------------------------------------
  // The byte counts are kept off the six-cycle path, so the requests are
  // registered once more with their class decoded and their bytes summed.
  logic                   staged_read;
  logic                   staged_write;
  logic [NUM_CLASSES-1:0] staged_read_class;
  logic [NUM_CLASSES-1:0] staged_write_class;
  logic [BYTES_WIDTH-1:0] staged_read_bytes;
  logic [BYTES_WIDTH-1:0] staged_write_bytes;
  logic [BYTES_WIDTH:0]   staged_pair_bytes;
  logic                   staged_same_class;

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_read  <= 1'b0;
      staged_write <= 1'b0;
    end
    else begin
      staged_read  <= read_valid;
      staged_write <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      staged_read_class[c]  <= read_class == CLASS_WIDTH'(c);
      staged_write_class[c] <= write_class == CLASS_WIDTH'(c);
    end
    staged_read_bytes  <= read_bytes;
    staged_write_bytes <= write_bytes;
    staged_pair_bytes  <= {1'b0, read_bytes} + {1'b0, write_bytes};
    staged_same_class  <= read_valid && write_valid && (read_class == write_class);
  end

  // ---------------------------------------------------------------------------
  // Window counts
  // ---------------------------------------------------------------------------
  // One request per direction arrives per cycle, so a single adder per field
  // serves every class.
  logic [NUM_CLASSES-1:0][COUNT_WIDTH-1:0] read_count;
  logic [NUM_CLASSES-1:0][COUNT_WIDTH-1:0] write_count;
  logic [NUM_CLASSES-1:0][COUNT_WIDTH-1:0] read_bytes_count;
  logic [NUM_CLASSES-1:0][COUNT_WIDTH-1:0] write_bytes_count;
  logic [NUM_CLASSES-1:0][COUNT_WIDTH-1:0] read_count_total;
  logic [NUM_CLASSES-1:0][COUNT_WIDTH-1:0] write_count_total;
  logic [NUM_CLASSES-1:0][COUNT_WIDTH-1:0] read_bytes_total;
  logic [NUM_CLASSES-1:0][COUNT_WIDTH-1:0] write_bytes_total;
  logic [COUNT_WIDTH-1:0]                  read_count_selected;
  logic [COUNT_WIDTH-1:0]                  write_count_selected;
  logic [COUNT_WIDTH-1:0]                  read_bytes_selected;
  logic [COUNT_WIDTH-1:0]                  write_bytes_selected;
  logic [COUNT_WIDTH-1:0]                  read_count_sum;
  logic [COUNT_WIDTH-1:0]                  write_count_sum;
  logic [COUNT_WIDTH-1:0]                  read_bytes_sum;
  logic [COUNT_WIDTH-1:0]                  write_bytes_sum;

  always_comb begin
    read_count_selected  = '0;
    read_bytes_selected  = '0;
    write_count_selected = '0;
    write_bytes_selected = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      read_count_selected  = read_count_selected | ({COUNT_WIDTH{staged_read_class[c]}} & read_count[c]);
      read_bytes_selected  = read_bytes_selected | ({COUNT_WIDTH{staged_read_class[c]}} & read_bytes_count[c]);
      write_count_selected = write_count_selected | ({COUNT_WIDTH{staged_write_class[c]}} & write_count[c]);
      write_bytes_selected = write_bytes_selected | ({COUNT_WIDTH{staged_write_class[c]}} & write_bytes_count[c]);
    end
  end

  assign read_count_sum  = saturating_add(read_count_selected, 17'd1);
  assign write_count_sum = saturating_add(write_count_selected, 17'd1);
  assign read_bytes_sum  = saturating_add(read_bytes_selected, {1'b0, staged_read_bytes});
  assign write_bytes_sum = saturating_add(write_bytes_selected, {1'b0, staged_write_bytes});

  always_comb begin
    read_count_total  = read_count;
    read_bytes_total  = read_bytes_count;
    write_count_total = write_count;
    write_bytes_total = write_bytes_count;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (staged_read && staged_read_class[c]) begin
        read_count_total[c] = read_count_sum;
        read_bytes_total[c] = read_bytes_sum;
      end
      if (staged_write && staged_write_class[c]) begin
        write_count_total[c] = write_count_sum;
        write_bytes_total[c] = write_bytes_sum;
      end
    end
  end

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_window
    assign window_total[c] = {write_bytes_total[c], read_bytes_total[c], write_count_total[c], read_count_total[c]};
  end

  // A refused window keeps its counts for the next one.
  always_ff @(posedge clk) begin
    if (reset || window_take) begin
      read_count        <= '0;
      write_count       <= '0;
      read_bytes_count  <= '0;
      write_bytes_count <= '0;
    end
    else begin
      read_count        <= read_count_total;
      write_count       <= write_count_total;
      read_bytes_count  <= read_bytes_total;
      write_bytes_count <= write_bytes_total;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample bytes
  // ---------------------------------------------------------------------------
  logic [NUM_CLASSES-1:0][COUNT_WIDTH-1:0] sample_count;
  logic [NUM_CLASSES-1:0][COUNT_WIDTH-1:0] sample_total;
  logic [COUNT_WIDTH-1:0]                  sample_read_selected;
  logic [COUNT_WIDTH-1:0]                  sample_write_selected;
  logic [BYTES_WIDTH:0]                    sample_read_amount;
  logic [COUNT_WIDTH-1:0]                  sample_read_sum;
  logic [COUNT_WIDTH-1:0]                  sample_write_sum;

  always_comb begin
    sample_read_selected  = '0;
    sample_write_selected = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      sample_read_selected  = sample_read_selected | ({COUNT_WIDTH{staged_read_class[c]}} & sample_count[c]);
      sample_write_selected = sample_write_selected | ({COUNT_WIDTH{staged_write_class[c]}} & sample_count[c]);
    end
  end

  // Both requests of one class go through the read adder.
  assign sample_read_amount = staged_same_class ? staged_pair_bytes : {1'b0, staged_read_bytes};
  assign sample_read_sum    = saturating_add(sample_read_selected, sample_read_amount);
  assign sample_write_sum   = saturating_add(sample_write_selected, {1'b0, staged_write_bytes});

  always_comb begin
    sample_total = sample_count;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (staged_read && staged_read_class[c])
        sample_total[c] = sample_read_sum;
      else if (staged_write && staged_write_class[c])
        sample_total[c] = sample_write_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Outstanding transactions
  // ---------------------------------------------------------------------------
  logic [NUM_CLASSES-1:0][OUTSTANDING_WIDTH-1:0] outstanding;
  logic [NUM_CLASSES-1:0][OUTSTANDING_WIDTH-1:0] outstanding_total;

  // Up to two requests and two completions per cycle fold into a change of
  // -2 to +2, so each class takes a single add.
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_outstanding
    logic [1:0] arrived;
    logic [1:0] departed;
    logic [2:0] change;

    assign arrived              = 2'(read_valid && read_class == CLASS_WIDTH'(c)) + 2'(write_valid && write_class == CLASS_WIDTH'(c));
    assign departed             = 2'(read_done && read_done_class == CLASS_WIDTH'(c)) + 2'(write_done && write_done_class == CLASS_WIDTH'(c));
    assign change               = {1'b0, arrived} - {1'b0, departed};
    assign outstanding_total[c] = outstanding[c] + {{(OUTSTANDING_WIDTH - 3){change[2]}}, change};
  end

  always_ff @(posedge clk) begin
    if (reset)
      outstanding <= '0;
    else
      outstanding <= outstanding_total;
  end

  // ---------------------------------------------------------------------------
  // Sample snapshot
  // ---------------------------------------------------------------------------
  // The outstanding counts are taken at the edge after the strobe and the
  // byte counts, which run one stage later, at the edge after that.
  logic                                          sequence_active;
  logic [CLASS_WIDTH-1:0]                        sequence_class;
  logic                                          stage_valid;
  logic                                          sample_accept;
  logic                                          sample_take;
  logic [NUM_CLASSES-1:0][COUNT_WIDTH-1:0]       snapshot_bytes;
  logic [NUM_CLASSES-1:0][OUTSTANDING_WIDTH-1:0] snapshot_outstanding;

  // A strobe that meets a running sequence is ignored and its bytes stay.
  assign sample_accept = sample_end && !sample_take && !sequence_active && !stage_valid;

  always_ff @(posedge clk) begin
    if (reset)
      sample_take <= 1'b0;
    else
      sample_take <= sample_accept;
  end

  always_ff @(posedge clk) begin
    if (sample_accept)
      snapshot_outstanding <= outstanding_total;
    if (sample_take)
      snapshot_bytes <= sample_total;
  end

  always_ff @(posedge clk) begin
    if (reset || sample_take)
      sample_count <= '0;
    else
      sample_count <= sample_total;
  end

  // ---------------------------------------------------------------------------
  // Sample sequence, one class per cycle
  // ---------------------------------------------------------------------------
  logic [COUNT_WIDTH-1:0]       sequence_bytes;
  logic [OUTSTANDING_WIDTH-1:0] sequence_outstanding;
  logic [COUNT_WIDTH-1:0]       bw_scaled;
  logic [COUNT_WIDTH-1:0]       occ_scaled;
  logic [CLASS_WIDTH-1:0]       stage_class;

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_active <= 1'b0;
      sequence_class  <= '0;
    end
    else if (sample_take) begin
      sequence_active <= counting_enable;
      sequence_class  <= '0;
    end
    else if (sequence_active) begin
      sequence_class <= sequence_class + 1'b1;
      if (sequence_class == CLASS_WIDTH'(NUM_CLASSES - 1))
        sequence_active <= 1'b0;
    end
  end

  always_comb begin
    sequence_bytes       = '0;
    sequence_outstanding = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (sequence_class == CLASS_WIDTH'(c)) begin
        sequence_bytes       = snapshot_bytes[c];
        sequence_outstanding = snapshot_outstanding[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= 1'b0;
    else
      stage_valid <= sequence_active;
  end

  always_ff @(posedge clk) begin
    stage_class <= sequence_class;
    bw_scaled   <= sequence_bytes >> bw_shift;
    occ_scaled  <= COUNT_WIDTH'(sequence_outstanding >> occ_shift);
  end

  assign bw_increment_valid  = stage_valid;
  assign bw_increment_index  = counter_index(stage_class, bw_scaled);
  assign occ_increment_valid = stage_valid;
  assign occ_increment_index = counter_index(stage_class, occ_scaled);

endmodule
