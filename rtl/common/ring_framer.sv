// -----------------------------------------------------------------------------
// ring_framer.sv : packet boundaries of a ring flit stream
// -----------------------------------------------------------------------------
module ring_framer
    import ring_pkg::trailing_flits;
(
    input  logic        clk,
    input  logic        reset,
    input  logic        flit_valid,
    input  logic [3:0]  flit_opcode,
    output logic        header,
    output logic        body,
    output logic        last
);

    logic [1:0] flits_left;
    logic [1:0] header_trailing;

    assign header_trailing = trailing_flits(flit_opcode);

    assign header = flit_valid && (flits_left == 2'd0);
    assign body   = flit_valid && (flits_left != 2'd0);
    assign last   = header ? (header_trailing == 2'd0) : (body && (flits_left == 2'd1));

    // A cycle without a flit ends the packet, since flits of one packet are
    // always sent in consecutive cycles.
    always_ff @(posedge clk) begin
        if (reset || !flit_valid) begin
            flits_left <= 2'd0;
        end else if (header) begin
            flits_left <= header_trailing;
        end else begin
            flits_left <= flits_left - 2'd1;
        end
    end

endmodule
