// -----------------------------------------------------------------------------
// ts_gen.sv : timestamp, window and sample strobes
// -----------------------------------------------------------------------------

module ts_gen (
    input  logic        clk,
    input  logic        reset,

    input  logic        timebase_enable,
    input  logic [23:0] window_cycles,
    input  logic [15:0] sample_cycles,

    output logic [31:0] timestamp,

    output logic [31:0] slice_time,
    output logic        slice_window,
    output logic        slice_sample
);

    localparam logic [23:0] WINDOW_MINIMUM = 24'd256;
    localparam logic [15:0] SAMPLE_MINIMUM = 16'd16;

    // -------------------------------------------------------------------------
    // Period reload values
    // -------------------------------------------------------------------------

    logic [23:0] window_reload;
    logic [15:0] sample_reload;

    always_ff @(posedge clk) begin
        if (reset) begin
            window_reload <= WINDOW_MINIMUM - 24'd1;
            sample_reload <= SAMPLE_MINIMUM - 16'd1;
        end else begin
            if (window_cycles < WINDOW_MINIMUM) begin
                window_reload <= WINDOW_MINIMUM - 24'd1;
            end else begin
                window_reload <= window_cycles - 24'd1;
            end
            if (sample_cycles < SAMPLE_MINIMUM) begin
                sample_reload <= SAMPLE_MINIMUM - 16'd1;
            end else begin
                sample_reload <= sample_cycles - 16'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Timestamp
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            timestamp <= 32'd0;
        end else begin
            timestamp <= timestamp + 32'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Window and sample counters
    // -------------------------------------------------------------------------

    // Both counters count down to zero and then reload, and a new period
    // takes effect at the next strobe. While the timebase is off they stay
    // loaded, and the first strobe comes one full period after the enable.
    logic [23:0] window_remaining;
    logic [15:0] sample_remaining;
    logic        window_strobe;
    logic        sample_strobe;

    always_ff @(posedge clk) begin
        if (reset) begin
            window_remaining <= WINDOW_MINIMUM - 24'd1;
            window_strobe    <= 1'b0;
        end else if (!timebase_enable) begin
            window_remaining <= window_reload;
            window_strobe    <= 1'b0;
        end else if (window_remaining == 24'd0) begin
            window_remaining <= window_reload;
            window_strobe    <= 1'b1;
        end else begin
            window_remaining <= window_remaining - 24'd1;
            window_strobe    <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            sample_remaining <= SAMPLE_MINIMUM - 16'd1;
            sample_strobe    <= 1'b0;
        end else if (!timebase_enable) begin
            sample_remaining <= sample_reload;
            sample_strobe    <= 1'b0;
        end else if (sample_remaining == 16'd0) begin
            sample_remaining <= sample_reload;
            sample_strobe    <= 1'b1;
        end else begin
            sample_remaining <= sample_remaining - 16'd1;
            sample_strobe    <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Broadcast stage
    // -------------------------------------------------------------------------

    // One stage at the spine centre drives all four slices, and every slice
    // sees the same value in the same cycle.
    always_ff @(posedge clk) begin
        if (reset) begin
            slice_time   <= 32'd0;
            slice_window <= 1'b0;
            slice_sample <= 1'b0;
        end else begin
            slice_time   <= timestamp;
            slice_window <= window_strobe;
            slice_sample <= sample_strobe;
        end
    end

endmodule
