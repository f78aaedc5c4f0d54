// -----------------------------------------------------------------------------
// merge.sv : outlier merge, window totals and interrupts
// -----------------------------------------------------------------------------

module merge
    import trout_pkg::*;
(
    input  logic                            clk,
    input  logic                            reset,
    input  logic                            scan_en,

    input  logic [3:0]                      outlier_valid,
    input  logic [3:0][63:0]                outlier_data,
    output logic [3:0]                      outlier_pop,

    input  logic [3:0]                      summary_valid,
    input  logic [3:0][63:0]                summary_data,
    output logic [3:0]                      summary_pop,

    input  logic                            trace_full,
    input  logic [9:0]                      trace_count,
    output logic                            trace_write_valid,
    output logic [63:0]                     trace_write_data,

    input  logic [9:0]                      trace_level,
    input  logic [NUM_CLASSES-1:0][31:0]    bw_threshold,
    input  logic [NUM_CLASSES-1:0][31:0]    txn_threshold,
    input  logic [3:0]                      irq_enable,
    input  logic [3:0]                      irq_clear,

    output logic [4*NUM_CLASSES-1:0][31:0]  window_total,
    output logic [31:0]                     window_count,
    output logic [3:0]                      irq_status,
    output logic [3:0]                      irq
);

    localparam int CLASS_BITS = $clog2(NUM_CLASSES);

    localparam int IRQ_TRACE        = 0;
    localparam int IRQ_WINDOW       = 1;
    localparam int IRQ_BANDWIDTH    = 2;
    localparam int IRQ_TRANSACTIONS = 3;

    // -------------------------------------------------------------------------
    // Outlier round robin
    // -------------------------------------------------------------------------

    logic [1:0] last_grant;
    logic [1:0] grant_index;
    logic       grant_any;
    logic [1:0] candidate;

    always_comb begin
        grant_index = last_grant;
        grant_any   = 1'b0;
        for (int offset = 1; offset <= 4; offset++) begin
            candidate = last_grant + 2'(offset);
            if (!grant_any && outlier_valid[candidate] && !trace_full) begin
                grant_any   = 1'b1;
                grant_index = candidate;
            end
        end
    end

    always_comb begin
        outlier_pop = 4'd0;
        outlier_pop[grant_index] = grant_any;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            last_grant        <= 2'd3;
            trace_write_valid <= 1'b0;
        end else begin
            if (grant_any) begin
                last_grant <= grant_index;
            end
            trace_write_valid <= grant_any;
        end
    end

    logic record_clock;

    trout_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (grant_any),
        .test_enable (scan_en),
        .gated_clk   (record_clock)
    );

    always_ff @(posedge record_clock) begin
        trace_write_data <= outlier_data[grant_index];
    end

    // -------------------------------------------------------------------------
    // Summary beat position
    // -------------------------------------------------------------------------

    // Beat 2c holds the transaction counts of class c and beat 2c + 1 its
    // byte counts, each as a read field (31:0) and a write field (63:32).
    logic                  summary_take;
    logic [CLASS_BITS-1:0] beat_class;
    logic                  beat_bytes;

    assign summary_take = &summary_valid;
    assign summary_pop  = {4{summary_take}};

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_class <= '0;
            beat_bytes <= 1'b0;
        end else if (summary_take) begin
            beat_bytes <= !beat_bytes;
            if (beat_bytes) begin
                if (beat_class == CLASS_BITS'(NUM_CLASSES - 1)) begin
                    beat_class <= '0;
                end else begin
                    beat_class <= beat_class + 1'b1;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Stage 1: carry-save reduction
    // -------------------------------------------------------------------------

    // Two levels of full adders reduce the four fields to a sum word and a
    // carry word. This stage then holds the link head multiplexers but no
    // carry chain.
    logic [3:0][33:0] read_field;
    logic [3:0][33:0] write_field;
    logic [33:0]      read_partial_sum;
    logic [33:0]      read_partial_carry;
    logic [33:0]      write_partial_sum;
    logic [33:0]      write_partial_carry;

    for (genvar link = 0; link < 4; link++) begin : g_field
        assign read_field[link]  = {2'd0, summary_data[link][31:0]};
        assign write_field[link] = {2'd0, summary_data[link][63:32]};
    end

    function automatic logic [33:0] majority(input logic [33:0] first, input logic [33:0] second, input logic [33:0] third);
        return (first & second) | (first & third) | (second & third);
    endfunction

    assign read_partial_sum    = read_field[0] ^ read_field[1] ^ read_field[2];
    assign read_partial_carry  = majority(read_field[0], read_field[1], read_field[2]) << 1;
    assign write_partial_sum   = write_field[0] ^ write_field[1] ^ write_field[2];
    assign write_partial_carry = majority(write_field[0], write_field[1], write_field[2]) << 1;

    logic                  sum_valid;
    logic [CLASS_BITS-1:0] sum_class;
    logic                  sum_bytes;
    logic                  sum_last;
    logic                  reduce_clock;
    logic [33:0]           read_sum;
    logic [33:0]           read_carry;
    logic [33:0]           write_sum;
    logic [33:0]           write_carry;

    always_ff @(posedge clk) begin
        if (reset) begin
            sum_valid <= 1'b0;
            sum_class <= '0;
            sum_bytes <= 1'b0;
            sum_last  <= 1'b0;
        end else begin
            sum_valid <= summary_take;
            sum_class <= beat_class;
            sum_bytes <= beat_bytes;
            sum_last  <= beat_bytes && beat_class == CLASS_BITS'(NUM_CLASSES - 1);
        end
    end

    trout_clock_gate u_reduce_gate (
        .clk         (clk),
        .enable      (summary_take),
        .test_enable (scan_en),
        .gated_clk   (reduce_clock)
    );

    always_ff @(posedge reduce_clock) begin
        read_sum    <= read_partial_sum ^ read_partial_carry ^ read_field[3];
        read_carry  <= majority(read_partial_sum, read_partial_carry, read_field[3]) << 1;
        write_sum   <= write_partial_sum ^ write_partial_carry ^ write_field[3];
        write_carry <= majority(write_partial_sum, write_partial_carry, write_field[3]) << 1;
    end

    // -------------------------------------------------------------------------
    // Stage 2: totals
    // -------------------------------------------------------------------------

    // Four 32-bit fields sum to at most 34 bits, which the carry-save words
    // hold without loss.
    logic                  check_valid;
    logic [CLASS_BITS-1:0] check_class;
    logic                  check_bytes;
    logic                  check_last;
    logic [33:0]           check_read;
    logic [33:0]           check_write;

    always_ff @(posedge clk) begin
        if (reset) begin
            check_valid <= 1'b0;
            check_class <= '0;
            check_bytes <= 1'b0;
            check_last  <= 1'b0;
            check_read  <= 34'd0;
            check_write <= 34'd0;
        end else begin
            check_valid <= sum_valid;
            check_class <= sum_class;
            check_bytes <= sum_bytes;
            check_last  <= sum_last;
            if (sum_valid) begin
                check_read  <= read_sum + read_carry;
                check_write <= write_sum + write_carry;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Stage 3: saturated window totals
    // -------------------------------------------------------------------------

    logic [31:0] saturated_read;
    logic [31:0] saturated_write;

    assign saturated_read  = (check_read[33:32] != 2'd0) ? 32'hFFFF_FFFF : check_read[31:0];
    assign saturated_write = (check_write[33:32] != 2'd0) ? 32'hFFFF_FFFF : check_write[31:0];

    // One gated group per beat position
    for (genvar group = 0; group < 2 * NUM_CLASSES; group++) begin : g_total
        logic        total_clock;
        logic        group_write;
        logic [31:0] read_total;
        logic [31:0] write_total;

        assign group_write = check_valid && {check_class, check_bytes} == (CLASS_BITS + 1)'(group);

        trout_clock_gate u_total_gate (
            .clk         (clk),
            .enable      (group_write || reset),
            .test_enable (scan_en),
            .gated_clk   (total_clock)
        );

        always_ff @(posedge total_clock) begin
            if (reset) begin
                read_total  <= 32'd0;
                write_total <= 32'd0;
            end else begin
                read_total  <= saturated_read;
                write_total <= saturated_write;
            end
        end

        assign window_total[2 * group]     = read_total;
        assign window_total[2 * group + 1] = write_total;
    end

    // -------------------------------------------------------------------------
    // Stage 3: class sum and threshold select
    // -------------------------------------------------------------------------

    // The compare takes the unsaturated totals. The outcome equals that of
    // the saturated values, because a saturated field alone reaches any
    // 32-bit threshold.
    logic        compare_valid;
    logic        compare_bytes;
    logic        compare_last;
    logic [34:0] compare_sum;
    logic [31:0] compare_threshold;

    always_ff @(posedge clk) begin
        if (reset) begin
            compare_valid     <= 1'b0;
            compare_bytes     <= 1'b0;
            compare_last      <= 1'b0;
            compare_sum       <= 35'd0;
            compare_threshold <= 32'd0;
        end else begin
            compare_valid <= check_valid;
            compare_bytes <= check_bytes;
            compare_last  <= check_last;
            if (check_valid) begin
                compare_sum <= {1'b0, check_read} + {1'b0, check_write};
                if (check_bytes) begin
                    compare_threshold <= bw_threshold[check_class];
                end else begin
                    compare_threshold <= txn_threshold[check_class];
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Stage 4: interrupt sources
    // -------------------------------------------------------------------------

    logic threshold_reached;
    logic trace_reached;

    assign threshold_reached = compare_valid && compare_threshold != 32'd0 && compare_sum >= {3'd0, compare_threshold};

    always_ff @(posedge clk) begin
        if (reset) begin
            trace_reached <= 1'b0;
        end else begin
            trace_reached <= trace_level != 10'd0 && trace_count >= trace_level;
        end
    end

    logic [3:0] irq_set;

    always_comb begin
        irq_set                   = 4'd0;
        irq_set[IRQ_TRACE]        = trace_reached;
        irq_set[IRQ_WINDOW]       = compare_valid && compare_last;
        irq_set[IRQ_BANDWIDTH]    = threshold_reached && compare_bytes;
        irq_set[IRQ_TRANSACTIONS] = threshold_reached && !compare_bytes;
    end

    // A hardware set wins over a clearing write in the same cycle.
    always_ff @(posedge clk) begin
        if (reset) begin
            irq_status   <= 4'd0;
            irq          <= 4'd0;
            window_count <= 32'd0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            irq        <= irq_status & irq_enable;
            if (compare_valid && compare_last) begin
                window_count <= window_count + 32'd1;
            end
        end
    end

endmodule
