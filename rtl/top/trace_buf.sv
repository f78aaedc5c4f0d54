// -----------------------------------------------------------------------------
// trace_buf.sv : outlier trace buffer in two RAM macros
// -----------------------------------------------------------------------------

module trace_buf (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        write_valid,
    input  logic [63:0] write_data,
    output logic        full,
    output logic [9:0]  count,

    input  logic        fetch,
    output logic        fetch_ready,
    output logic [63:0] record,
    input  logic        remove
);

    localparam logic [9:0] CAPACITY = 10'd512;

    // -------------------------------------------------------------------------
    // Pointers and count
    // -------------------------------------------------------------------------

    // Record n goes to the even macro when n is even and to the odd macro
    // otherwise, at word n / 2. Successive writes alternate between the
    // macros, and a read waits at most one cycle for a write.
    logic [8:0] write_pointer;
    logic [8:0] read_pointer;
    logic       held_valid;
    logic       remove_accept;
    logic       empty;

    assign empty         = count == 10'd0;
    assign remove_accept = remove && held_valid;

    // The record waiting in the merge's write register is counted here as
    // well, to stop the merge before the buffer overflows.
    assign full = (count == CAPACITY) || (count == CAPACITY - 10'd1 && write_valid);

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= 9'd0;
            read_pointer  <= 9'd0;
            count         <= 10'd0;
        end else begin
            if (write_valid) begin
                write_pointer <= write_pointer + 9'd1;
            end
            if (remove_accept) begin
                read_pointer <= read_pointer + 9'd1;
            end
            if (write_valid && !remove_accept) begin
                count <= count + 10'd1;
            end else if (!write_valid && remove_accept) begin
                count <= count - 10'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Macro access
    // -------------------------------------------------------------------------

    logic        read_issue;
    logic        read_pending;
    logic        read_conflict;
    logic        even_write;
    logic        odd_write;
    logic        even_read;
    logic        odd_read;
    logic [63:0] even_read_data;
    logic [63:0] odd_read_data;

    assign read_conflict = write_valid && write_pointer[0] == read_pointer[0];
    assign read_issue    = fetch && !held_valid && !empty && !read_pending && !read_conflict;

    assign even_write = write_valid && !write_pointer[0];
    assign odd_write  = write_valid && write_pointer[0];
    assign even_read  = read_issue && !read_pointer[0];
    assign odd_read   = read_issue && read_pointer[0];

    trout_ram_256x64 u_trace_even (
        .clk          (clk),
        .enable       (even_write || even_read),
        .write_enable (even_write),
        .address      (even_write ? write_pointer[8:1] : read_pointer[8:1]),
        .write_data   (write_data),
        .read_data    (even_read_data)
    );

    trout_ram_256x64 u_trace_odd (
        .clk          (clk),
        .enable       (odd_write || odd_read),
        .write_enable (odd_write),
        .address      (odd_write ? write_pointer[8:1] : read_pointer[8:1]),
        .write_data   (write_data),
        .read_data    (odd_read_data)
    );

    // -------------------------------------------------------------------------
    // Held record
    // -------------------------------------------------------------------------

    logic        held_clock;
    logic [63:0] held;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
            held_valid   <= 1'b0;
        end else begin
            read_pending <= read_issue;
            if (read_pending) begin
                held_valid <= 1'b1;
            end else if (remove_accept) begin
                held_valid <= 1'b0;
            end
        end
    end

    trout_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (held_clock)
    );

    always_ff @(posedge held_clock) begin
        if (read_pointer[0]) begin
            held <= odd_read_data;
        end else begin
            held <= even_read_data;
        end
    end

    assign fetch_ready = held_valid || empty;
    assign record      = held_valid ? held : 64'd0;

endmodule
