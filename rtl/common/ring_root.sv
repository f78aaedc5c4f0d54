// -----------------------------------------------------------------------------
// ring_root.sv : register ring root with host port and start-up marker
// -----------------------------------------------------------------------------
module ring_root
    import ring_pkg::*;
(
    input  logic        clk,
    input  logic        core_reset,
    input  logic        ring_clk,
    input  logic        ring_reset,

    input  logic        host_in_valid,
    input  logic [15:0] host_in_data,
    output logic        host_out_valid,
    output logic [15:0] host_out_data,
    output logic        host_out_ready,

    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,
    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,

    output logic        access_valid,
    output logic [1:0]  access_op,
    output logic [15:0] access_address,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic [1:0]  access_status,
    input  logic [31:0] access_rdata,
    output logic        core_ring_reset
);

    localparam logic [2:0]  TARGET_TOP    = 3'd4;
    localparam logic [1:0]  STATUS_ERROR  = 2'd3;
    localparam logic [15:0] MARKER_HEADER = {OPCODE_MARKER, 12'd0};

    typedef enum logic [3:0] {
        START,
        IDLE,
        COLLECT,
        DISPATCH,
        ISSUE,
        WAIT_RING,
        FORWARD,
        WAIT_LOCAL,
        ANSWER
    } root_state_t;

    root_state_t state;
    root_state_t state_next;

    logic        host_flit_valid;
    logic        host_flit_header;
    logic [15:0] host_flit_data;

    logic        return_valid;
    logic [15:0] return_data;
    logic        return_header;
    logic        return_body;
    logic        return_last;
    logic        marker_returned;
    logic        response_match;

    logic [15:0] request_header;
    logic [15:0] request_address;
    logic [31:0] request_wdata;
    logic        request_broken;
    logic [1:0]  collect_left;
    logic        address_next;
    logic [3:0]  request_opcode;
    logic [2:0]  request_target;
    logic        request_local;
    logic        request_remote;

    logic [5:0]  marker_timer;
    logic        marker_now;
    logic [1:0]  issue_index;
    logic [15:0] issue_flit;
    logic        issue_last;

    logic        local_valid;
    logic        answer_valid;
    logic [1:0]  answer_status;
    logic [31:0] answer_rdata;
    logic [1:0]  send_count;
    logic [47:0] send_flits;
    logic        forward_now;

    // -------------------------------------------------------------------------
    // Input registers
    // -------------------------------------------------------------------------

    // A host flit is a header only if it arrived while ring_out_ready was high.
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            host_flit_valid  <= 1'b0;
            host_flit_header <= 1'b0;
            host_flit_data   <= 16'd0;
            return_valid     <= 1'b0;
            return_data      <= 16'd0;
        end else begin
            host_flit_valid  <= host_in_valid;
            host_flit_header <= host_in_valid && host_out_ready;
            host_flit_data   <= host_in_data;
            return_valid     <= ring_in_valid;
            return_data      <= ring_in_data;
        end
    end

    ring_framer u_framer (
        .clk         (ring_clk),
        .reset       (ring_reset),
        .flit_valid  (return_valid),
        .flit_opcode (return_data[15:12]),
        .header      (return_header),
        .body        (return_body),
        .last        (return_last)
    );

    assign marker_returned = return_header && (return_data[15:12] == OPCODE_MARKER);
    assign response_match  = return_header && (return_data[15:12] == OPCODE_RESPONSE) && (return_data[11:9] == request_target);

    // -------------------------------------------------------------------------
    // Host packet
    // -------------------------------------------------------------------------

    // A host packet is four flits for WRITE and two for every other opcode.
    function automatic logic [1:0] host_trailing_flits(input logic [3:0] opcode);
        host_trailing_flits = (opcode == OPCODE_WRITE) ? 2'd3 : 2'd1;
    endfunction

    assign request_opcode = request_header[15:12];
    assign request_target = request_header[11:9];
    assign request_local  = is_access(request_opcode) && !request_broken && (request_target == TARGET_TOP);
    assign request_remote = is_access(request_opcode) && !request_broken && (request_target < TARGET_TOP);

    always_ff @(posedge ring_clk) begin
        if (state == IDLE) begin
            request_header <= host_flit_data;
            collect_left   <= host_trailing_flits(host_flit_data[15:12]);
        end else if ((state == COLLECT) && host_flit_valid) begin
            collect_left   <= collect_left - 2'd1;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (state == IDLE) begin
            address_next <= 1'b1;
        end else if ((state == COLLECT) && host_flit_valid) begin
            address_next <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if ((state == COLLECT) && host_flit_valid && address_next) begin
            request_address <= host_flit_data;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (state == IDLE) begin
            request_wdata <= 32'd0;
        end else if ((state == COLLECT) && host_flit_valid && !address_next) begin
            request_wdata <= {host_flit_data, request_wdata[31:16]};
        end
    end

    // A packet with a gap is still taken to its last flit, and then answered
    // ERROR, so that none of its flits is read as a header.
    always_ff @(posedge ring_clk) begin
        if (state == IDLE) begin
            request_broken <= 1'b0;
        end else if ((state == COLLECT) && !host_flit_valid) begin
            request_broken <= 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // State
    // -------------------------------------------------------------------------

    always_comb begin
        state_next = state;
        case (state)
            START : begin
                if (marker_returned) begin
                    state_next = IDLE;
                end
            end
            IDLE : begin
                if (host_flit_header) begin
                    state_next = COLLECT;
                end
            end
            COLLECT : begin
                if (host_flit_valid && (collect_left == 2'd1)) begin
                    state_next = DISPATCH;
                end
            end
            DISPATCH : begin
                if (request_remote) begin
                    state_next = ISSUE;
                end else if (request_local) begin
                    state_next = WAIT_LOCAL;
                end else begin
                    state_next = ANSWER;
                end
            end
            ISSUE : begin
                if (issue_last) begin
                    state_next = WAIT_RING;
                end
            end
            WAIT_RING : begin
                if (response_match) begin
                    state_next = FORWARD;
                end
            end
            FORWARD : begin
                if (return_last || !return_valid) begin
                    state_next = IDLE;
                end
            end
            WAIT_LOCAL : begin
                if (answer_valid) begin
                    state_next = ANSWER;
                end
            end
            ANSWER : begin
                if (send_count == 2'd1) begin
                    state_next = IDLE;
                end
            end
            default : begin
                state_next = START;
            end
        endcase
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            state <= START;
        end else begin
            state <= state_next;
        end
    end

    // ring_out_ready falls in the cycle after a header arrives, which needs the
    // host's valid before its input register. It rises in the cycle after the
    // last response flit.
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            host_out_ready <= 1'b0;
        end else begin
            host_out_ready <= (state_next == IDLE) && ((state == IDLE) || (state == START)) && !(host_in_valid && host_out_ready);
        end
    end

    // -------------------------------------------------------------------------
    // Start-up marker
    // -------------------------------------------------------------------------

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            marker_timer <= 6'd0;
        end else if (state == START) begin
            marker_timer <= marker_timer + 6'd1;
        end
    end

    assign marker_now = (state == START) && (marker_timer == 6'd0);

    // -------------------------------------------------------------------------
    // Ring output
    // -------------------------------------------------------------------------

    always_ff @(posedge ring_clk) begin
        if (state != ISSUE) begin
            issue_index <= 2'd0;
        end else begin
            issue_index <= issue_index + 2'd1;
        end
    end

    always_comb begin
        case (issue_index)
            2'd0    : issue_flit = request_header;
            2'd1    : issue_flit = request_address;
            2'd2    : issue_flit = request_wdata[15:0];
            default : issue_flit = request_wdata[31:16];
        endcase
    end

    assign issue_last = (issue_index == trailing_flits(request_opcode));

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 16'd0;
        end else if (state == ISSUE) begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= issue_flit;
        end else begin
            ring_out_valid <= marker_now;
            ring_out_data  <= marker_now ? MARKER_HEADER : 16'd0;
        end
    end

    // -------------------------------------------------------------------------
    // Top registers
    // -------------------------------------------------------------------------

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            local_valid <= 1'b0;
        end else begin
            local_valid <= (state == DISPATCH) && request_local;
        end
    end

    ring_bridge u_bridge (
        .ring_clk        (ring_clk),
        .ring_reset      (ring_reset),
        .request_valid   (local_valid),
        .request_op      (access_op_of(request_opcode[1:0])),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .answer_ready    (1'b1),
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

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            send_count <= 2'd0;
            send_flits <= 48'd0;
        end else if ((state == DISPATCH) && !request_remote && !request_local) begin
            send_count <= 2'd3;
            send_flits <= {response_header(request_target, STATUS_ERROR), 32'd0};
        end else if ((state == WAIT_LOCAL) && answer_valid) begin
            send_count <= 2'd3;
            send_flits <= {response_header(TARGET_TOP, answer_status), answer_rdata[15:0], answer_rdata[31:16]};
        end else if (send_count != 2'd0) begin
            send_count <= send_count - 2'd1;
            send_flits <= {send_flits[31:0], 16'd0};
        end
    end

    // -------------------------------------------------------------------------
    // Host output
    // -------------------------------------------------------------------------

    assign forward_now = ((state == WAIT_RING) && response_match) || ((state == FORWARD) && return_body);

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            host_out_valid <= 1'b0;
            host_out_data  <= 16'd0;
        end else if (forward_now) begin
            host_out_valid <= 1'b1;
            host_out_data  <= return_data;
        end else begin
            host_out_valid <= (send_count != 2'd0);
            host_out_data  <= send_flits[47:32];
        end
    end

endmodule
