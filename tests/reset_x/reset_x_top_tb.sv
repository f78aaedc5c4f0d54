// -----------------------------------------------------------------------------
// reset_x_top_tb.sv : four-state reset check of the top
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_top_tb;

    localparam int RUN_CYCLES = 800;

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    logic clk        = 1'b0;
    logic ring_clk   = 1'b0;
    logic rst_n      = 1'b0;
    logic ring_rst_n = 1'b0;
    logic checking   = 1'b0;

    always #0.625 clk = !clk;
    always #2.5 ring_clk = !ring_clk;

    // Each reset is released at a falling edge of its own clock after its
    // minimum low time, 32 clk or 8 ring_clk cycles (40 ns each).
    initial begin
        fork
            begin
                repeat (32) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
            end
            begin
                repeat (8) @(posedge ring_clk);
                @(negedge ring_clk);
                ring_rst_n = 1'b1;
            end
        join
        $display("RELEASE_NS %0.3f", $realtime);
        @(posedge clk);
        checking = 1'b1;
        repeat (RUN_CYCLES) @(posedge clk);
        report();
        $finish;
    end

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------

    wire [256:0] bus0_out;
    wire [256:0] bus1_out;
    wire         ring_out_valid;
    wire [15:0]  ring_out_data;
    wire         ring_out_ready;
    wire [3:0]   irq;
    wire [7:0]   scan_out;

    // An idle tap: no valid beat, fabric ready.
`define TAP_IDLE(n) \
        .tap``n``_ar_valid  (1'b0), \
        .tap``n``_ar_ready  (1'b1), \
        .tap``n``_ar_id     (7'd0), \
        .tap``n``_ar_addr   (44'd0), \
        .tap``n``_ar_len    (8'd0), \
        .tap``n``_ar_size   (3'd0), \
        .tap``n``_ar_burst  (2'd0), \
        .tap``n``_ar_lock   (1'b0), \
        .tap``n``_ar_qos    (4'd0), \
        .tap``n``_ar_snoop  (4'd0), \
        .tap``n``_ar_domain (2'd0), \
        .tap``n``_aw_valid  (1'b0), \
        .tap``n``_aw_ready  (1'b1), \
        .tap``n``_aw_id     (7'd0), \
        .tap``n``_aw_addr   (44'd0), \
        .tap``n``_aw_len    (8'd0), \
        .tap``n``_aw_size   (3'd0), \
        .tap``n``_aw_burst  (2'd0), \
        .tap``n``_aw_lock   (1'b0), \
        .tap``n``_aw_qos    (4'd0), \
        .tap``n``_aw_snoop  (3'd0), \
        .tap``n``_aw_domain (2'd0), \
        .tap``n``_r_valid   (1'b0), \
        .tap``n``_r_ready   (1'b1), \
        .tap``n``_r_id      (7'd0), \
        .tap``n``_r_last    (1'b0), \
        .tap``n``_r_resp    (2'd0), \
        .tap``n``_b_valid   (1'b0), \
        .tap``n``_b_ready   (1'b1), \
        .tap``n``_b_id      (7'd0), \
        .tap``n``_b_resp    (2'd0),

    trout_top u_dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        `TAP_IDLE(0)
        `TAP_IDLE(1)
        `TAP_IDLE(2)
        `TAP_IDLE(3)
        .bus0_in        (257'd0),
        .bus0_out       (bus0_out),
        .bus1_in        (257'd0),
        .bus1_out       (bus1_out),
        .ring_in_valid  (1'b0),
        .ring_in_data   (16'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_ready (ring_out_ready),
        .irq            (irq),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // -------------------------------------------------------------------------
    // Control outputs
    // -------------------------------------------------------------------------

    // Sampled in the middle of each cycle of their own clock. Samples from the
    // first clk edge after the release to the end of the run are judged.
    localparam int CONTROLS = 6;
    string control_name [CONTROLS] = '{"ring_out_valid", "ring_out_ready", "irq[0]", "irq[1]", "irq[2]", "irq[3]"};
    int    unknown_count [CONTROLS];
    int    early_count   [CONTROLS];
    real   first_unknown [CONTROLS];

    task automatic sample(int index, logic value);
        if (!$isunknown(value)) return;
        if (!checking) begin
            early_count[index]++;
        end else begin
            if (unknown_count[index] == 0) first_unknown[index] = $realtime;
            unknown_count[index]++;
        end
    endtask

    always @(negedge clk) begin
        for (int i = 0; i < 4; i++) sample(2 + i, irq[i]);
    end

    always @(negedge ring_clk) begin
        sample(0, ring_out_valid);
        sample(1, ring_out_ready);
    end

    // -------------------------------------------------------------------------
    // Report
    // -------------------------------------------------------------------------

    function automatic int unknown_bits(logic [256:0] value, int width);
        int count;
        count = 0;
        for (int i = 0; i < width; i++) begin
            if ($isunknown(value[i])) count++;
        end
        return count;
    endfunction

    task automatic report();
        int failures;
        failures = 0;
        for (int i = 0; i < CONTROLS; i++) begin
            if (unknown_count[i] > 0) begin
                failures++;
                $display("CONTROL %s unknown_in_reset %0d unknown_after %0d first_ns %0.3f FAIL",
                         control_name[i], early_count[i], unknown_count[i], first_unknown[i]);
            end else begin
                $display("CONTROL %s unknown_in_reset %0d unknown_after 0 PASS",
                         control_name[i], early_count[i]);
            end
        end
        $display("DATA bus0_out unknown_bits %0d of 257", unknown_bits(bus0_out, 257));
        $display("DATA bus1_out unknown_bits %0d of 257", unknown_bits(bus1_out, 257));
        $display("DATA ring_out_data unknown_bits %0d of 16", unknown_bits(ring_out_data, 16));
        $display("DATA scan_out unknown_bits %0d of 8", unknown_bits(scan_out, 8));
        $display("END_NS %0.3f", $realtime);
        if (failures == 0) $display("RESET X PASS");
        else $display("RESET X FAIL %0d control outputs", failures);
    endtask

endmodule
