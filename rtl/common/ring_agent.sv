// -----------------------------------------------------------------------------
// ring_agent.sv : core-side ring agent on the access interface
// -----------------------------------------------------------------------------
module ring_agent (
    input  logic        clk,
    input  logic        reset,

    input  logic        request_empty,
    input  logic [49:0] request_word,
    output logic        request_pop,

    input  logic        response_full,
    output logic        response_push,
    output logic [33:0] response_word,

    output logic        access_valid,
    output logic [1:0]  access_op,
    output logic [15:0] access_address,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic [1:0]  access_status,
    input  logic [31:0] access_rdata
);

    // -------------------------------------------------------------------------
    // Access handshake
    // -------------------------------------------------------------------------

    // A request is taken only while the response FIFO can take its answer,
    // since the FIFO's writer stays blocked for a few cycles after a core
    // reset while the reset handshake returns from the ring side.
    assign request_pop = !access_valid && !request_empty && !response_full;

    always_ff @(posedge clk) begin
        if (reset) begin
            access_valid <= 1'b0;
        end else if (request_pop) begin
            access_valid <= 1'b1;
        end else if (access_done) begin
            access_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (request_pop) begin
            access_op      <= request_word[49:48];
            access_address <= request_word[47:32];
            access_wdata   <= request_word[31:0];
        end
    end

    // -------------------------------------------------------------------------
    // Answer
    // -------------------------------------------------------------------------

    // The FIFO holds at most one answer, so once the request was taken it can
    // refuse the answer only after a ring reset, which discards it anyway.
    assign response_push = access_valid && access_done;
    assign response_word = {access_status, access_rdata};

endmodule
