// -----------------------------------------------------------------------------
// top_csr.sv : top registers and register access target
// -----------------------------------------------------------------------------

module top_csr
    import trout_pkg::*;
(
    input  logic                            clk,
    input  logic                            reset,
    input  logic                            scan_en,
    input  logic                            ring_reset,

    input  logic                            access_valid,
    input  logic [1:0]                      access_op,
    input  logic [15:0]                     access_address,
    input  logic [31:0]                     access_wdata,
    output logic                            access_done,
    output logic [1:0]                      access_status,
    output logic [31:0]                     access_rdata,

    output logic                            timebase_enable,
    output logic [23:0]                     window_cycles,
    output logic [15:0]                     sample_cycles,
    output logic [3:0]                      irq_enable,
    output logic [3:0]                      irq_clear,
    output logic [9:0]                      trace_level,
    output logic [NUM_CLASSES-1:0][31:0]    bw_threshold,
    output logic [NUM_CLASSES-1:0][31:0]    txn_threshold,

    input  logic [3:0]                      irq_status,
    input  logic [9:0]                      trace_count,
    input  logic [31:0]                     window_count,
    input  logic [31:0]                     timestamp,
    input  logic [4*NUM_CLASSES-1:0][31:0]  window_total,

    output logic                            trace_fetch,
    input  logic                            trace_ready,
    input  logic [63:0]                     trace_record,
    output logic                            trace_remove
);

    // -------------------------------------------------------------------------
    // Register map
    // -------------------------------------------------------------------------

    localparam logic [7:0] PAGE_CONTROL   = 8'h00;
    localparam logic [7:0] PAGE_TOTAL     = 8'h01;
    localparam logic [7:0] PAGE_THRESHOLD = 8'h02;

    localparam logic [7:0] ADDRESS_ID            = 8'h00;
    localparam logic [7:0] ADDRESS_CONTROL       = 8'h01;
    localparam logic [7:0] ADDRESS_WINDOW_CYCLES = 8'h02;
    localparam logic [7:0] ADDRESS_SAMPLE_CYCLES = 8'h03;
    localparam logic [7:0] ADDRESS_IRQ_STATUS    = 8'h04;
    localparam logic [7:0] ADDRESS_IRQ_ENABLE    = 8'h05;
    localparam logic [7:0] ADDRESS_TRACE_LEVEL   = 8'h06;
    localparam logic [7:0] ADDRESS_TRACE_COUNT   = 8'h07;
    localparam logic [7:0] ADDRESS_TRACE_LO      = 8'h08;
    localparam logic [7:0] ADDRESS_TRACE_HI      = 8'h09;
    localparam logic [7:0] ADDRESS_WINDOW_COUNT  = 8'h0A;
    localparam logic [7:0] ADDRESS_TIMESTAMP     = 8'h0B;

    localparam int TOTAL_COUNT     = 4 * NUM_CLASSES;
    localparam int THRESHOLD_COUNT = 2 * NUM_CLASSES;
    localparam int CLASS_BITS      = $clog2(NUM_CLASSES);
    localparam int TOTAL_BITS      = $clog2(TOTAL_COUNT);

    localparam logic [31:0] ID_VALUE = {16'd0, 8'(BINS), 4'd0, 4'(NUM_CLASSES)};

    localparam logic [23:0] WINDOW_CYCLES_RESET = 24'd65536;
    localparam logic [15:0] SAMPLE_CYCLES_RESET = 16'd1024;

    // -------------------------------------------------------------------------
    // Access sequence
    // -------------------------------------------------------------------------

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_EXECUTE,
        STATE_TRACE
    } state_t;

    state_t      state;
    logic [1:0]  request_op;
    logic [15:0] request_address;
    logic [31:0] request_wdata;

    // access_valid is still high in the cycle of access_done. A new access is
    // taken only after that cycle.
    logic access_start;

    assign access_start = state == STATE_IDLE && access_valid && !access_done;

    always_ff @(posedge clk) begin
        if (access_start) begin
            request_op      <= access_op;
            request_address <= access_address;
            request_wdata   <= access_wdata;
        end
    end

    // -------------------------------------------------------------------------
    // Address decode
    // -------------------------------------------------------------------------

    logic [7:0] page;
    logic [7:0] offset;
    logic       control_hit;
    logic       total_hit;
    logic       threshold_hit;
    logic       operation_known;
    logic       request_error;
    logic       request_write;
    logic       trace_hit;

    assign page   = request_address[15:8];
    assign offset = request_address[7:0];

    assign control_hit     = page == PAGE_CONTROL && offset <= ADDRESS_TIMESTAMP;
    assign total_hit       = page == PAGE_TOTAL && offset < 8'(TOTAL_COUNT);
    assign threshold_hit   = page == PAGE_THRESHOLD && offset < 8'(THRESHOLD_COUNT);

    assign operation_known = request_op == ACCESS_READ || request_op == ACCESS_WRITE || request_op == ACCESS_READ_CLEAR;
    assign request_error   = !(control_hit || total_hit || threshold_hit) || !operation_known;
    assign request_write   = request_op == ACCESS_WRITE;
    assign trace_hit       = control_hit && (offset == ADDRESS_TRACE_LO || offset == ADDRESS_TRACE_HI);

    // -------------------------------------------------------------------------
    // Read data
    // -------------------------------------------------------------------------

    logic [TOTAL_BITS-1:0] total_index;
    logic [CLASS_BITS-1:0] threshold_class;
    logic [31:0]           read_value;

    assign total_index     = offset[TOTAL_BITS-1:0];
    assign threshold_class = offset[CLASS_BITS:1];

    always_comb begin
        read_value = 32'd0;
        if (total_hit) begin
            read_value = window_total[total_index];
        end else if (threshold_hit) begin
            if (offset[0]) begin
                read_value = txn_threshold[threshold_class];
            end else begin
                read_value = bw_threshold[threshold_class];
            end
        end else begin
            case (offset)
                ADDRESS_ID:            read_value = ID_VALUE;
                ADDRESS_CONTROL:       read_value = {31'd0, timebase_enable};
                ADDRESS_WINDOW_CYCLES: read_value = {8'd0, window_cycles};
                ADDRESS_SAMPLE_CYCLES: read_value = {16'd0, sample_cycles};
                ADDRESS_IRQ_STATUS:    read_value = {28'd0, irq_status};
                ADDRESS_IRQ_ENABLE:    read_value = {28'd0, irq_enable};
                ADDRESS_TRACE_LEVEL:   read_value = {22'd0, trace_level};
                ADDRESS_TRACE_COUNT:   read_value = {22'd0, trace_count};
                ADDRESS_WINDOW_COUNT:  read_value = window_count;
                ADDRESS_TIMESTAMP:     read_value = timestamp;
                default:               read_value = 32'd0;
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Answer
    // -------------------------------------------------------------------------

    logic execute;
    logic trace_answer;
    logic write_strobe;

    assign execute      = state == STATE_EXECUTE && !ring_reset;
    assign trace_answer = state == STATE_TRACE && trace_ready && !ring_reset;
    assign write_strobe = execute && request_write && !request_error;

    assign trace_fetch  = state == STATE_TRACE;
    assign trace_remove = trace_answer && offset == ADDRESS_TRACE_HI;

    // A ring reset drops the access without an answer and without its write.
    always_ff @(posedge clk) begin
        if (reset || ring_reset) begin
            state         <= STATE_IDLE;
            access_done   <= 1'b0;
            access_status <= STATUS_OK;
            access_rdata  <= 32'd0;
        end else begin
            access_done <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (access_start) begin
                        state <= STATE_EXECUTE;
                    end
                end
                STATE_EXECUTE: begin
                    if (!request_error && !request_write && trace_hit) begin
                        state <= STATE_TRACE;
                    end else begin
                        state         <= STATE_IDLE;
                        access_done   <= 1'b1;
                        access_status <= request_error ? STATUS_ERROR : STATUS_OK;
                        access_rdata  <= (request_error || request_write) ? 32'd0 : read_value;
                    end
                end
                STATE_TRACE: begin
                    if (trace_ready) begin
                        state         <= STATE_IDLE;
                        access_done   <= 1'b1;
                        access_status <= STATUS_OK;
                        access_rdata  <= (offset == ADDRESS_TRACE_HI) ? trace_record[63:32] : trace_record[31:0];
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Control registers
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            timebase_enable <= 1'b0;
            window_cycles   <= WINDOW_CYCLES_RESET;
            sample_cycles   <= SAMPLE_CYCLES_RESET;
            irq_enable      <= 4'd0;
            irq_clear       <= 4'd0;
            trace_level     <= 10'd0;
        end else begin
            irq_clear <= 4'd0;
            if (write_strobe && page == PAGE_CONTROL) begin
                case (offset)
                    ADDRESS_CONTROL:       timebase_enable <= request_wdata[0];
                    ADDRESS_WINDOW_CYCLES: window_cycles   <= request_wdata[23:0];
                    ADDRESS_SAMPLE_CYCLES: sample_cycles   <= request_wdata[15:0];
                    ADDRESS_IRQ_STATUS:    irq_clear       <= request_wdata[3:0];
                    ADDRESS_IRQ_ENABLE:    irq_enable      <= request_wdata[3:0];
                    ADDRESS_TRACE_LEVEL:   trace_level     <= request_wdata[9:0];
                    default:               ;
                endcase
            end
        end
    end

    // -------------------------------------------------------------------------
    // Threshold registers
    // -------------------------------------------------------------------------

    for (genvar index = 0; index < THRESHOLD_COUNT; index++) begin : g_threshold
        logic        threshold_clock;
        logic        threshold_write;
        logic [31:0] threshold;

        assign threshold_write = write_strobe && threshold_hit && offset == 8'(index);

        trout_clock_gate u_gate (
            .clk         (clk),
            .enable      (threshold_write || reset),
            .test_enable (scan_en),
            .gated_clk   (threshold_clock)
        );

        always_ff @(posedge threshold_clock) begin
            if (reset) begin
                threshold <= 32'd0;
            end else begin
                threshold <= request_wdata;
            end
        end

        if (index % 2 == 0) begin : g_bandwidth
            assign bw_threshold[index / 2] = threshold;
        end else begin : g_transactions
            assign txn_threshold[index / 2] = threshold;
        end
    end

endmodule
