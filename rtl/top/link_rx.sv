// -----------------------------------------------------------------------------
// link_rx.sv : spine link receive buffer, eight entries
// -----------------------------------------------------------------------------

module link_rx (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        link_valid,
    input  logic [63:0] link_data,
    output logic        link_ready,

    output logic        head_valid,
    output logic [63:0] head_data,
    input  logic        pop
);

    localparam int DEPTH      = 8;
    localparam int READY_FREE = 4;

    // -------------------------------------------------------------------------
    // Pointers and occupancy
    // -------------------------------------------------------------------------

    logic [2:0] write_pointer;
    logic [2:0] read_pointer;
    logic [3:0] stored;
    logic [3:0] stored_next;
    logic       pop_accept;

    assign head_valid = stored != 4'd0;
    assign pop_accept = pop && head_valid;

    always_comb begin
        stored_next = stored;
        if (link_valid) begin
            stored_next = stored_next + 4'd1;
        end
        if (pop_accept) begin
            stored_next = stored_next - 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            stored        <= 4'd0;
            link_ready    <= 1'b0;
        end else begin
            if (link_valid) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop_accept) begin
                read_pointer <= read_pointer + 3'd1;
            end
            stored     <= stored_next;
            link_ready <= stored_next <= 4'(DEPTH - READY_FREE);
        end
    end

    // -------------------------------------------------------------------------
    // Storage
    // -------------------------------------------------------------------------

    logic [DEPTH-1:0][63:0] entry_data;

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic        entry_clock;
        logic [63:0] entry;

        trout_clock_gate u_gate (
            .clk         (clk),
            .enable      (link_valid && write_pointer == 3'(index)),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry <= link_data;
        end

        assign entry_data[index] = entry;
    end

    assign head_data = entry_data[read_pointer];

endmodule
