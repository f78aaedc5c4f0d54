// -----------------------------------------------------------------------------
// bus_stage.sv : one register stage of the DMA bus
// -----------------------------------------------------------------------------
module bus_stage
  import trout_pkg::*;
(
  input  logic                 clk,
  input  logic [BUS_WIDTH-1:0] bus_in,
  output logic [BUS_WIDTH-1:0] bus_out
);

  // No reset and no clock gate: the bus carries no valid bit and must keep
  // flowing while either domain of the slice is in reset.
  always_ff @(posedge clk) begin
    bus_out <= bus_in;
  end

endmodule
