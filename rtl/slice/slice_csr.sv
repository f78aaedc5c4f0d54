// -----------------------------------------------------------------------------
// slice_csr.sv : slice registers and core-side access target
// -----------------------------------------------------------------------------
module slice_csr
  import trout_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_en,
  input  logic                                      ring_flush,
  input  logic [1:0]                                slice_number,

  // Core-side access
  input  logic                                      access_valid,
  input  logic [1:0]                                access_op,
  input  logic [15:0]                               access_address,
  input  logic [31:0]                               access_wdata,
  output logic                                      access_done,
  output logic [1:0]                                access_status,
  output logic [31:0]                               access_rdata,

  // Counter accesses
  output logic [NUM_BANKS-1:0]                      bank_start,
  output logic                                      bank_clear,
  output logic [INDEX_WIDTH-1:0]                    bank_index,
  input  logic [NUM_BANKS-1:0]                      bank_done,
  input  logic [NUM_BANKS-1:0]                      bank_busy,
  input  logic [NUM_BANKS-1:0][COUNT_WIDTH-1:0]     bank_data,

  // Status sources
  input  logic [NUM_BANKS-1:0]                      sweep_done,
  input  logic                                      unmatched_read,
  input  logic                                      unmatched_write,
  input  logic                                      outlier_lost,
  input  logic                                      summary_lost,
  input  logic [NUM_BANKS-1:0]                      overflow,

  // Control
  output logic                                      slice_ready,
  output logic                                      counting_enable,
  output logic                                      outlier_enable,
  output logic [SHIFT_WIDTH-1:0]                    bw_shift,
  output logic [SHIFT_WIDTH-1:0]                    occ_shift,

  // Class registers
  output logic [NUM_CLASSES-1:0]                    class_enable,
  output logic [NUM_CLASSES-1:0][ADDRESS_WIDTH-1:0] class_base,
  output logic [NUM_CLASSES-1:0][ADDRESS_WIDTH-1:0] class_limit,
  output logic [NUM_CLASSES-1:0][TAG_WIDTH-1:0]     class_id_match,
  output logic [NUM_CLASSES-1:0][TAG_WIDTH-1:0]     class_id_mask,
  output logic [NUM_CLASSES-1:0][QOS_WIDTH-1:0]     class_qos_min,
  output logic [NUM_CLASSES-1:0][QOS_WIDTH-1:0]     class_qos_max,
  output logic [NUM_CLASSES-1:0][SHIFT_WIDTH-1:0]   class_shift,
  output logic [NUM_CLASSES-1:0][COUNT_WIDTH-1:0]   class_outlier
);

  // Writable bits of each class register
  function automatic logic [31:0] writable_bits(input int offset);
    case (offset)
      CLASS_BASE_HI   : return 32'h0000_0FFF;
      CLASS_LIMIT_HI  : return 32'h0000_0FFF;
      CLASS_ID_FILTER : return 32'h0000_7F7F;
      CLASS_QOS       : return 32'h0000_01FF;
      CLASS_SHIFT     : return 32'h0000_001F;
      default         : return 32'hFFFF_FFFF;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Access handshake
  // ---------------------------------------------------------------------------
  // An access is taken one cycle and decoded the next. access_valid is still
  // high in the cycle of access_done, so nothing is taken in that cycle.
  logic        taken;
  logic        waiting;
  logic [1:0]  held_op;
  logic [15:0] held_address;
  logic [31:0] held_wdata;
  logic        accept;
  logic        decode;

  assign accept = access_valid && !taken && !waiting && !access_done && !ring_flush;
  assign decode = taken && !ring_flush;

  always_ff @(posedge clk) begin
    if (accept) begin
      held_op      <= access_op;
      held_address <= access_address;
      held_wdata   <= access_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  logic                   counter_space;
  logic [1:0]             bank;
  logic                   class_space;
  logic [CLASS_WIDTH-1:0] class_number;
  logic [3:0]             class_offset;
  logic                   class_mapped;
  logic                   write_op;
  logic                   read_op;

  assign counter_space = held_address[15:10] == '0;
  assign bank          = held_address[9:8];
  assign class_space   = held_address[15:8] == CLASS_PAGE;
  assign class_number  = held_address[7:4];
  assign class_offset  = held_address[3:0];
  assign class_mapped  = class_space && (class_number < CLASS_WIDTH'(NUM_CLASSES)) && !class_offset[3];
  assign write_op      = held_op == ACCESS_WRITE;
  assign read_op       = (held_op == ACCESS_READ) || (held_op == ACCESS_READ_CLEAR);

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------
  logic register_write;

  assign register_write = decode && write_op;

  always_ff @(posedge clk) begin
    if (reset) begin
      counting_enable <= 1'b0;
      outlier_enable  <= 1'b0;
      bw_shift        <= '0;
      occ_shift       <= '0;
    end
    else if (register_write) begin
      if (held_address == REGISTER_CONTROL) begin
        counting_enable <= held_wdata[0];
        outlier_enable  <= held_wdata[1];
      end
      if (held_address == REGISTER_BW_SHIFT)
        bw_shift <= held_wdata[SHIFT_WIDTH-1:0];
      if (held_address == REGISTER_OCC_SHIFT)
        occ_shift <= held_wdata[SHIFT_WIDTH-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  logic [15:0] status_bits;
  logic [15:0] status_set;
  logic [15:0] status_clear;

  always_comb begin
    status_set                                   = '0;
    status_set[STATUS_UNMATCHED_RD]              = unmatched_read;
    status_set[STATUS_UNMATCHED_WR]              = unmatched_write;
    status_set[STATUS_OUTLIER_LOST]              = outlier_lost;
    status_set[STATUS_SUMMARY_LOST]              = summary_lost;
    status_set[STATUS_OVERFLOW_LSB +: NUM_BANKS] = overflow;
  end

  assign status_clear = (register_write && held_address == REGISTER_STATUS) ? held_wdata[15:0] : '0;

  // A hardware set in the cycle of a clearing write wins.
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_ready <= 1'b0;
      status_bits <= '0;
    end
    else begin
      slice_ready <= &sweep_done;
      status_bits <= (status_bits & ~status_clear) | status_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Class registers
  // ---------------------------------------------------------------------------
  logic [NUM_CLASSES-1:0][31:0] class_read;
  logic [31:0]                  class_value;

  // Every class register gate opens during reset, and all of them load this
  // one value, which is 0 in reset.
  assign class_value = reset ? '0 : held_wdata;

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    logic [CLASS_REGISTERS-1:0][31:0] word;

    for (genvar k = 0; k < CLASS_REGISTERS; k++) begin : g_register
      logic        write_here;
      logic        register_clk;
      logic [31:0] value;

      assign write_here = register_write && class_mapped && (class_number == CLASS_WIDTH'(c)) && (class_offset == 4'(k));

      trout_clock_gate u_gate (
        .clk         (clk),
        .enable      (reset || write_here),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
      );

      always_ff @(posedge register_clk) begin
        value <= class_value & writable_bits(k);
      end

      assign word[k] = value;
    end

    assign class_read[c]     = word[class_offset[2:0]];
    assign class_base[c]     = {word[CLASS_BASE_HI][11:0], word[CLASS_BASE_LO]};
    assign class_limit[c]    = {word[CLASS_LIMIT_HI][11:0], word[CLASS_LIMIT_LO]};
    assign class_id_match[c] = word[CLASS_ID_FILTER][6:0];
    assign class_id_mask[c]  = word[CLASS_ID_FILTER][14:8];
    assign class_qos_min[c]  = word[CLASS_QOS][3:0];
    assign class_qos_max[c]  = word[CLASS_QOS][7:4];
    assign class_enable[c]   = word[CLASS_QOS][8];
    assign class_shift[c]    = word[CLASS_SHIFT][SHIFT_WIDTH-1:0];
    assign class_outlier[c]  = word[CLASS_OUTLIER];
  end

  // ---------------------------------------------------------------------------
  // Register read
  // ---------------------------------------------------------------------------
  logic [31:0] register_value;
  logic        register_mapped;

  always_comb begin
    register_value  = '0;
    register_mapped = 1'b1;
    case (held_address)
      REGISTER_ID: begin
        register_value[1:0]   = slice_number;
        register_value[11:8]  = 4'(NUM_CLASSES);
        register_value[23:16] = 8'(BINS);
      end
      REGISTER_CONTROL: begin
        register_value[0] = counting_enable;
        register_value[1] = outlier_enable;
      end
      REGISTER_STATUS: begin
        register_value[15:0]         = status_bits;
        register_value[STATUS_READY] = slice_ready;
      end
      REGISTER_BW_SHIFT: begin
        register_value[SHIFT_WIDTH-1:0] = bw_shift;
      end
      REGISTER_OCC_SHIFT: begin
        register_value[SHIFT_WIDTH-1:0] = occ_shift;
      end
      default: begin
        register_mapped = class_mapped;
        for (int c = 0; c < NUM_CLASSES; c++) begin
          if (class_number == CLASS_WIDTH'(c))
            register_value = class_read[c];
        end
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Counter access
  // ---------------------------------------------------------------------------
  logic counter_access;
  logic counter_answer;

  // Counters are neither writable nor served before the reset sweep ends.
  assign counter_access = decode && counter_space && read_op && slice_ready;
  assign counter_answer = waiting && (|(bank_done & (NUM_BANKS'(1) << bank)));

  always_comb begin
    bank_start = '0;
    if (counter_access)
      bank_start[bank] = 1'b1;
  end

  assign bank_clear = held_op == ACCESS_READ_CLEAR;
  assign bank_index = held_address[INDEX_WIDTH-1:0];

  // ---------------------------------------------------------------------------
  // Answer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset || ring_flush) begin
      taken   <= 1'b0;
      waiting <= 1'b0;
    end
    else begin
      if (accept)
        taken <= 1'b1;
      else if (taken)
        taken <= 1'b0;
      if (counter_access)
        waiting <= 1'b1;
      else if (counter_answer)
        waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || ring_flush) begin
      access_done   <= 1'b0;
      access_status <= STATUS_OK;
      access_rdata  <= '0;
    end
    else begin
      access_done   <= 1'b0;
      access_status <= STATUS_OK;
      access_rdata  <= '0;
      if (counter_answer) begin
        access_done   <= 1'b1;
        access_status <= bank_busy[bank] ? STATUS_BUSY : STATUS_OK;
        access_rdata  <= bank_data[bank];
      end
      else if (decode && !counter_access) begin
        access_done <= 1'b1;
        if (counter_space && read_op)
          access_status <= STATUS_BUSY;
        else if (counter_space || !register_mapped || !(read_op || write_op))
          access_status <= STATUS_ERROR;
        else if (read_op)
          access_rdata <= register_value;
      end
    end
  end

endmodule
