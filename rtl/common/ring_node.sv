// -----------------------------------------------------------------------------
// ring_node.sv : slice node of the register ring
// -----------------------------------------------------------------------------
module ring_node
    import ring_pkg::is_access;
    import ring_pkg::access_op_of;
    import ring_pkg::response_header;
(
    input  logic        clk,
    input  logic        core_reset,
    input  logic        ring_clk,
    input  logic        ring_reset,
    input  logic [1:0]  node_id,

    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,

    output logic        access_valid,
    output logic [1:0]  access_op,
    output logic [15:0] access_address,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic [1:0]  access_status,
    input  logic [31:0] access_rdata,
    output logic        core_ring_reset
);

    logic        in_header;
    logic        in_body;
    logic        in_last;
    logic        take_header;
    logic        take_body;
    logic        own_packet;
    logic        address_next;
    logic        pass;

    logic [1:0]  request_op;
    logic [15:0] request_address;
    logic [31:0] request_wdata;
    logic        request_valid;

    logic        answer_ready;
    logic        answer_valid;
    logic [1:0]  answer_status;
    logic [31:0] answer_rdata;
    logic [1:0]  send_count;
    logic [47:0] send_flits;

    // -------------------------------------------------------------------------
    // Packets addressed to this node
    // -------------------------------------------------------------------------

    ring_framer u_framer (
        .clk         (ring_clk),
        .reset       (ring_reset),
        .flit_valid  (ring_in_valid),
        .flit_opcode (ring_in_data[15:12]),
        .header      (in_header),
        .body        (in_body),
        .last        (in_last)
    );

    assign take_header = in_header && is_access(ring_in_data[15:12]) && (ring_in_data[11:9] == {1'b0, node_id});
    assign take_body   = in_body && own_packet;
    assign pass        = ring_in_valid && !take_header && !take_body;

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            own_packet <= 1'b0;
        end else if (in_header) begin
            own_packet <= take_header;
        end
    end

    // -------------------------------------------------------------------------
    // Request capture
    // -------------------------------------------------------------------------

    always_ff @(posedge ring_clk) begin
        if (take_header) begin
            request_op <= access_op_of(ring_in_data[13:12]);
        end
    end

    always_ff @(posedge ring_clk) begin
        if (take_header) begin
            address_next <= 1'b1;
        end else if (take_body) begin
            address_next <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (take_body && address_next) begin
            request_address <= ring_in_data;
        end
    end

    // Data arrives low half first, so each data flit shifts in from the top.
    always_ff @(posedge ring_clk) begin
        if (take_header) begin
            request_wdata <= 32'd0;
        end else if (take_body && !address_next) begin
            request_wdata <= {ring_in_data, request_wdata[31:16]};
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= take_body && in_last;
        end
    end

    // -------------------------------------------------------------------------
    // Core crossing
    // -------------------------------------------------------------------------

    ring_bridge u_bridge (
        .ring_clk        (ring_clk),
        .ring_reset      (ring_reset),
        .request_valid   (request_valid),
        .request_op      (request_op),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .answer_ready    (answer_ready),
        .answer_valid    (answer_valid),
        .answer_status   (answer_status),
        .answer_rdata    (answer_rdata),
        .clk             (clk),
        .core_reset      (core_reset),
        .access_valid    (access_valid),
        .access_op       (access_op),
        .access_address  (access_address),
        .access_wdata    (access_wdata),
        .access_done     (access_done),
        .access_status   (access_status),
        .access_rdata    (access_rdata),
        .core_ring_reset (core_ring_reset)
    );

    // -------------------------------------------------------------------------
    // Response sender
    // -------------------------------------------------------------------------

    // The next RESPONSE may load as the last flit of this one leaves.
    assign answer_ready = (send_count < 2'd2);

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            send_count <= 2'd0;
            send_flits <= 48'd0;
        end else if (answer_valid) begin
            send_count <= 2'd3;
            send_flits <= {response_header({1'b0, node_id}, answer_status), answer_rdata[15:0], answer_rdata[31:16]};
        end else if (send_count != 2'd0) begin
            send_count <= send_count - 2'd1;
            send_flits <= {send_flits[31:0], 16'd0};
        end
    end

    // -------------------------------------------------------------------------
    // Ring output
    // -------------------------------------------------------------------------

    // The root keeps one access on the ring, so a response never meets a
    // passing flit. Should one arrive, the passing flit is kept.
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 16'd0;
        end else if (pass) begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= ring_in_data;
        end else begin
            ring_out_valid <= (send_count != 2'd0);
            ring_out_data  <= send_flits[47:32];
        end
    end

endmodule
