// -----------------------------------------------------------------------------
// outlier_q.sv : eight-entry outlier record queue and link sender
// -----------------------------------------------------------------------------
module outlier_q
  import trout_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    read_valid,
  input  logic [RECORD_WIDTH-1:0] read_record,
  input  logic                    write_valid,
  input  logic [RECORD_WIDTH-1:0] write_record,
  output logic                    outlier_lost,

  output logic                    outlier_valid,
  input  logic                    outlier_ready,
  output logic [RECORD_WIDTH-1:0] outlier_data
);

  localparam int DEPTH         = 8;
  localparam int POINTER_WIDTH = 3;

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------
  logic                     ready_seen;
  logic [POINTER_WIDTH-1:0] head;
  logic [POINTER_WIDTH-1:0] tail;
  logic [POINTER_WIDTH:0]   count;
  logic [POINTER_WIDTH:0]   free;
  logic                     pop;
  logic                     read_accept;
  logic                     write_accept;
  logic [POINTER_WIDTH-1:0] write_slot;

  assign pop = ready_seen && (count != '0);

  // An entry that leaves in this cycle is already free. With one entry free
  // the read record is kept.
  assign free         = (POINTER_WIDTH + 1)'(DEPTH) - count + (POINTER_WIDTH + 1)'(pop);
  assign read_accept  = read_valid && (free != '0);
  assign write_accept = write_valid && (free > (POINTER_WIDTH + 1)'(read_accept));
  assign write_slot   = read_accept ? tail + 1'b1 : tail;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_seen    <= 1'b0;
      head          <= '0;
      tail          <= '0;
      count         <= '0;
      outlier_valid <= 1'b0;
      outlier_lost  <= 1'b0;
    end
    else begin
      ready_seen    <= outlier_ready;
      head          <= head + POINTER_WIDTH'(pop);
      tail          <= tail + POINTER_WIDTH'(read_accept) + POINTER_WIDTH'(write_accept);
      count         <= count - (POINTER_WIDTH + 1)'(pop) + (POINTER_WIDTH + 1)'(read_accept) + (POINTER_WIDTH + 1)'(write_accept);
      outlier_valid <= pop;
      outlier_lost  <= (read_valid && !read_accept) || (write_valid && !write_accept);
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0][RECORD_WIDTH-1:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                    read_here;
    logic                    write_here;
    logic                    entry_clk;
    logic [RECORD_WIDTH-1:0] record;

    assign read_here  = read_accept && (tail == POINTER_WIDTH'(i));
    assign write_here = write_accept && (write_slot == POINTER_WIDTH'(i));

    trout_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (read_here || write_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (read_here)
        record <= read_record;
      else
        record <= write_record;
    end

    assign entry[i] = record;
  end

  // ---------------------------------------------------------------------------
  // Link
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (pop)
      outlier_data <= entry[head];
  end

endmodule
