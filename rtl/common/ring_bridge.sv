// -----------------------------------------------------------------------------
// ring_bridge.sv : ring access crossing into the core domain
// -----------------------------------------------------------------------------
module ring_bridge
    import ring_pkg::STATUS_BUSY;
    import ring_pkg::STATUS_NOT_READY;
(
    input  logic        ring_clk,
    input  logic        ring_reset,
    input  logic        request_valid,
    input  logic [1:0]  request_op,
    input  logic [15:0] request_address,
    input  logic [31:0] request_wdata,
    input  logic        answer_ready,
    output logic        answer_valid,
    output logic [1:0]  answer_status,
    output logic [31:0] answer_rdata,

    input  logic        clk,
    input  logic        core_reset,
    output logic        access_valid,
    output logic [1:0]  access_op,
    output logic [15:0] access_address,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic [1:0]  access_status,
    input  logic [31:0] access_rdata,
    output logic        core_ring_reset
);

    logic        request_full;
    logic        request_empty;
    logic        request_pop;
    logic [49:0] request_word;

    logic        response_full;
    logic        response_push;
    logic [33:0] response_word;
    logic        response_empty;
    logic [33:0] response_head;

    logic        core_in_reset;
    logic        outstanding;
    logic        refuse;
    logic        refusal;
    logic [1:0]  refusal_status;
    logic        send_refusal;
    logic        abandon;
    logic        deliver;

    // -------------------------------------------------------------------------
    // Crossing FIFOs
    // -------------------------------------------------------------------------

    // Each FIFO brings its writer's reset into its read domain. The request
    // FIFO therefore supplies core_ring_reset and the response FIFO supplies
    // core_in_reset, with no second synchronizer on either reset.
    trout_dcfifo #(.WIDTH(50), .DEPTH(2)) u_request_fifo (
        .write_clk         (ring_clk),
        .write_reset       (ring_reset),
        .write_enable      (request_valid && !refuse),
        .write_data        ({request_op, request_address, request_wdata}),
        .full              (request_full),
        .read_clk          (clk),
        .read_reset        (core_reset),
        .read_enable       (request_pop),
        .read_data         (request_word),
        .empty             (request_empty),
        .reset_from_writer (core_ring_reset)
    );

    trout_dcfifo #(.WIDTH(34), .DEPTH(2)) u_response_fifo (
        .write_clk         (clk),
        .write_reset       (core_reset),
        .write_enable      (response_push),
        .write_data        (response_word),
        .full              (response_full),
        .read_clk          (ring_clk),
        .read_reset        (ring_reset),
        .read_enable       (deliver),
        .read_data         (response_head),
        .empty             (response_empty),
        .reset_from_writer (core_in_reset)
    );

    // -------------------------------------------------------------------------
    // Core-side agent
    // -------------------------------------------------------------------------

    ring_agent u_agent (
        .clk            (clk),
        .reset          (core_reset || core_ring_reset),
        .request_empty  (request_empty),
        .request_word   (request_word),
        .request_pop    (request_pop),
        .response_full  (response_full),
        .response_push  (response_push),
        .response_word  (response_word),
        .access_valid   (access_valid),
        .access_op      (access_op),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_done    (access_done),
        .access_status  (access_status),
        .access_rdata   (access_rdata)
    );

    // -------------------------------------------------------------------------
    // Outstanding access
    // -------------------------------------------------------------------------

    // A request is refused while another access is outstanding or the
    // request FIFO takes nothing, which covers the whole core reset and its
    // handshake. An outstanding access is answered NOT_READY when the core
    // enters reset. The same synchronized core reset holds the read side of
    // the response FIFO in reset, so a late answer from the core is discarded
    // there and never meets a later access.
    assign refuse = outstanding || request_full;

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            outstanding <= 1'b0;
        end else if (request_valid && !refuse) begin
            outstanding <= 1'b1;
        end else if (abandon || deliver) begin
            outstanding <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Answer
    // -------------------------------------------------------------------------

    // A refusal waits here while the sender finishes the previous RESPONSE,
    // and goes ahead of a core answer that becomes ready in the same cycle.
    // A new answer is taken only when the sender can send it whole, to avoid
    // one RESPONSE cutting another.
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            refusal <= 1'b0;
        end else if (request_valid && refuse) begin
            refusal <= 1'b1;
        end else if (send_refusal) begin
            refusal <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (request_valid && refuse) begin
            refusal_status <= outstanding ? STATUS_BUSY : STATUS_NOT_READY;
        end
    end

    assign send_refusal = answer_ready && refusal;
    assign abandon      = answer_ready && !refusal && outstanding && core_in_reset;
    assign deliver      = answer_ready && !refusal && outstanding && !response_empty;

    assign answer_valid  = send_refusal || abandon || deliver;
    assign answer_status = deliver ? response_head[33:32] : (send_refusal ? refusal_status : STATUS_NOT_READY);
    assign answer_rdata  = deliver ? response_head[31:0] : 32'd0;

endmodule
