// -----------------------------------------------------------------------------
// req_filter.sv : request classification by address, ID and QoS
// -----------------------------------------------------------------------------
module req_filter
  import trout_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      counting_enable,

  // Class registers
  input  logic [NUM_CLASSES-1:0]                    class_enable,
  input  logic [NUM_CLASSES-1:0][ADDRESS_WIDTH-1:0] class_base,
  input  logic [NUM_CLASSES-1:0][ADDRESS_WIDTH-1:0] class_limit,
  input  logic [NUM_CLASSES-1:0][TAG_WIDTH-1:0]     class_id_match,
  input  logic [NUM_CLASSES-1:0][TAG_WIDTH-1:0]     class_id_mask,
  input  logic [NUM_CLASSES-1:0][QOS_WIDTH-1:0]     class_qos_min,
  input  logic [NUM_CLASSES-1:0][QOS_WIDTH-1:0]     class_qos_max,

  // Request at E0
  input  logic                                      request_valid,
  input  logic [TAG_WIDTH-1:0]                      request_id,
  input  logic [ADDRESS_WIDTH-1:0]                  request_addr,
  input  logic [LEN_WIDTH-1:0]                      request_len,
  input  logic [SIZE_WIDTH-1:0]                     request_size,
  input  logic [QOS_WIDTH-1:0]                      request_qos,
  input  logic [TIME_WIDTH-1:0]                     request_time,

  // Classified request at E1
  output logic                                      result_valid,
  output logic [TAG_WIDTH-1:0]                      result_tag,
  output logic [TIME_WIDTH-1:0]                     result_start,
  output logic [CLASS_WIDTH-1:0]                    result_class,
  output logic                                      result_classified,
  output logic [BYTES_WIDTH-1:0]                    result_bytes
);

  // ---------------------------------------------------------------------------
  // Class compare
  // ---------------------------------------------------------------------------
  logic [NUM_CLASSES-1:0] class_hit;

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    logic address_hit;
    logic id_hit;
    logic qos_hit;

    assign address_hit  = (request_addr >= class_base[c]) && (request_addr <= class_limit[c]);
    assign id_hit       = ((request_id ^ class_id_match[c]) & class_id_mask[c]) == '0;
    assign qos_hit      = (request_qos >= class_qos_min[c]) && (request_qos <= class_qos_max[c]);
    assign class_hit[c] = class_enable[c] && address_hit && id_hit && qos_hit;
  end

  // ---------------------------------------------------------------------------
  // Lowest matching class
  // ---------------------------------------------------------------------------
  logic [CLASS_WIDTH-1:0] winner;

  always_comb begin
    winner = '0;
    for (int c = NUM_CLASSES - 1; c >= 0; c--) begin
      if (class_hit[c])
        winner = CLASS_WIDTH'(c);
    end
  end

  // ---------------------------------------------------------------------------
  // E1 registers
  // ---------------------------------------------------------------------------
  logic [BYTES_WIDTH-1:0] beats;

  assign beats = BYTES_WIDTH'(request_len) + 1'b1;

  always_ff @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else
      result_valid <= request_valid;
  end

  always_ff @(posedge clk) begin
    result_tag        <= request_id;
    result_start      <= request_time;
    result_class      <= winner;
    result_classified <= counting_enable && (|class_hit);
    result_bytes      <= beats << request_size;
  end

endmodule
