// -----------------------------------------------------------------------------
// fakeram_256x64.sv : behavioural model of the 256x64 single-port RAM
// -----------------------------------------------------------------------------
module fakeram_256x64 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

    logic [63:0] memory [256];

    // -------------------------------------------------------------------------
    // Write
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

    // -------------------------------------------------------------------------
    // Registered read
    // -------------------------------------------------------------------------

    // A write cycle also reads the addressed word, and the macro does not
    // define that data. The model returns the inverted old word, so that any
    // design relying on it fails in simulation.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                rd_out <= ~memory[addr_in];
            end else begin
                rd_out <= memory[addr_in];
            end
        end
    end

endmodule
