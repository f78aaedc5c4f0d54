// -----------------------------------------------------------------------------
// trout_dcfifo.sv : dual-clock FIFO with Gray-coded pointers
// -----------------------------------------------------------------------------
module trout_dcfifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 4     // power of two, at least 2
) (
    input  logic             write_clk,
    input  logic             write_reset,
    input  logic             write_enable,
    input  logic [WIDTH-1:0] write_data,
    output logic             full,

    input  logic             read_clk,
    input  logic             read_reset,
    input  logic             read_enable,
    output logic [WIDTH-1:0] read_data,
    output logic             empty,
    output logic             reset_from_writer
);

    localparam int ADDRESS_BITS = $clog2(DEPTH);
    localparam int POINTER_BITS = ADDRESS_BITS + 1;

    localparam logic [POINTER_BITS-1:0] WRAP_BITS = {2'b11, {(POINTER_BITS - 2){1'b0}}};

    logic [WIDTH-1:0]        storage [DEPTH];

    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] write_pointer_next;
    logic [POINTER_BITS-1:0] write_gray;
    logic [POINTER_BITS-1:0] write_gray_synced;
    logic                    write_accept;
    logic                    reset_from_reader;

    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] read_pointer_next;
    logic [POINTER_BITS-1:0] read_gray;
    logic [POINTER_BITS-1:0] read_gray_synced;
    logic                    read_accept;
    logic                    read_side_reset;
    logic                    reader_in_reset;

    // -------------------------------------------------------------------------
    // Reset order
    // -------------------------------------------------------------------------

    // A reset of either domain reaches the read side first. The read side's
    // reset then comes back into the write domain, and only that clears the
    // write pointer, so the reader never sees a pointer jump while it runs.
    trout_sync u_writer_reset_sync (
        .clk (read_clk),
        .d   (write_reset),
        .q   (reset_from_writer)
    );

    assign read_side_reset = read_reset || reset_from_writer;

    always_ff @(posedge read_clk) begin
        reader_in_reset <= read_side_reset;
    end

    trout_sync u_reader_reset_sync (
        .clk (write_clk),
        .d   (reader_in_reset),
        .q   (reset_from_reader)
    );

    // -------------------------------------------------------------------------
    // Write side
    // -------------------------------------------------------------------------

    trout_sync #(.WIDTH(POINTER_BITS)) u_read_gray_sync (
        .clk (write_clk),
        .d   (read_gray),
        .q   (read_gray_synced)
    );

    // The writer takes nothing until both sides are out of reset.
    assign full = write_reset || reset_from_reader || (write_gray == (read_gray_synced ^ WRAP_BITS));

    assign write_accept       = write_enable && !full;
    assign write_pointer_next = write_pointer + 1'b1;

    always_ff @(posedge write_clk) begin
        if (reset_from_reader) begin
            write_pointer <= '0;
            write_gray    <= '0;
        end else if (write_accept) begin
            write_pointer <= write_pointer_next;
            write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    always_ff @(posedge write_clk) begin
        if (write_accept) begin
            storage[write_pointer[ADDRESS_BITS-1:0]] <= write_data;
        end
    end

    // -------------------------------------------------------------------------
    // Read side
    // -------------------------------------------------------------------------

    trout_sync #(.WIDTH(POINTER_BITS)) u_write_gray_sync (
        .clk (read_clk),
        .d   (write_gray),
        .q   (write_gray_synced)
    );

    assign empty = read_side_reset || (read_gray == write_gray_synced);

    assign read_accept       = read_enable && !empty;
    assign read_pointer_next = read_pointer + 1'b1;

    always_ff @(posedge read_clk) begin
        if (read_side_reset) begin
            read_pointer <= '0;
            read_gray    <= '0;
        end else if (read_accept) begin
            read_pointer <= read_pointer_next;
            read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    assign read_data = storage[read_pointer[ADDRESS_BITS-1:0]];

endmodule
