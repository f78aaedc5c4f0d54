// -----------------------------------------------------------------------------
// fakeregfile_128x64.sv : behavioural model of the 128x64 register file
// -----------------------------------------------------------------------------
module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        wclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] memory [128];

    // -------------------------------------------------------------------------
    // Masked write
    // -------------------------------------------------------------------------

    always_ff @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // -------------------------------------------------------------------------
    // Registered read
    // -------------------------------------------------------------------------

    // The macro does not define the data of a read that meets a write to the
    // same word. The model returns the inverted old word, so that any design
    // relying on it fails in simulation. The read and write clocks are taken
    // as one clock here.
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && (waddr_in == raddr_in)) begin
                rdata_out <= ~memory[raddr_in];
            end else begin
                rdata_out <= memory[raddr_in];
            end
        end
    end

endmodule
