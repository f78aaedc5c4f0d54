// -----------------------------------------------------------------------------
// scan_shift_tb.sv : scan chain flush through every chain
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS    = 8;
    localparam int MIN_MATCH = 128;
    localparam int MAX_SHIFT = 16384;

    // -------------------------------------------------------------------------
    // Clocks and pins
    // -------------------------------------------------------------------------

    // Both clocks run at the shift period, in phase, so that one loop drives
    // every chain. The ring chain never meets a core flop, so the phase is free.
    logic             clk      = 1'b0;
    logic             ring_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    always #5 clk = !clk;
    always #5 ring_clk = !ring_clk;

    `DUT u_dut (
        .clk        (clk),
        .ring_clk   (ring_clk),
        .rst_n      (1'b1),
        .ring_rst_n (1'b1),
        .scan_en    (1'b1),
        .scan_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // -------------------------------------------------------------------------
    // Expected chain lengths
    // -------------------------------------------------------------------------

    int expected [CHAINS];
    int cycles;

    initial begin
        int value;
        cycles = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", k), value)) begin
                $display("SCAN SHIFT ERROR no expected length for chain %0d", k);
                $finish;
            end
            expected[k] = value;
            if (expected[k] + MIN_MATCH + 32 > cycles) cycles = expected[k] + MIN_MATCH + 32;
        end
        if (cycles > MAX_SHIFT) begin
            $display("SCAN SHIFT ERROR %0d shift cycles exceed the bench limit %0d", cycles, MAX_SHIFT);
            $finish;
        end
    end

    // -------------------------------------------------------------------------
    // Shift
    // -------------------------------------------------------------------------

    // Each chain takes its own 32-bit LFSR sequence from cycle 0, so every
    // flop holds both values during the run. Bit m is driven before rising
    // edge m, and out_bits[k][m] is scan_out[k] sampled after that edge.
    logic in_bits  [CHAINS][MAX_SHIFT];
    logic out_bits [CHAINS][MAX_SHIFT];
    logic [31:0] lfsr [CHAINS];

    initial begin
        #1;
        for (int k = 0; k < CHAINS; k++) lfsr[k] = 32'h1357_9bdf ^ (32'h0101_0101 * (k + 1));

        for (int m = 0; m < cycles; m++) begin
            for (int k = 0; k < CHAINS; k++) begin
                in_bits[k][m] = lfsr[k][0];
                scan_in[k]    = lfsr[k][0];
                lfsr[k]       = {1'b0, lfsr[k][31:1]} ^ (lfsr[k][0] ? 32'h8020_0003 : 32'h0);
            end
            @(posedge clk);
            #4;
            for (int k = 0; k < CHAINS; k++) out_bits[k][m] = scan_out[k];
            if (m % 1000 == 999) $display("SHIFTED %0d of %0d cycles at %0t", m + 1, cycles, $realtime);
            @(negedge clk);
        end
        judge();
        $finish;
    end

    // -------------------------------------------------------------------------
    // Judgement
    // -------------------------------------------------------------------------

    // A chain of L flops gives out_bits[m] = in_bits[m - L + 1], inverted when
    // L is odd, since the kit's scan flop has only QN. The measured length is
    // the one delay at which every later output bit is known and matches.
    function automatic bit chain_matches(int k, int delay, bit invert);
        for (int m = delay; m < cycles; m++) begin
            if (out_bits[k][m] !== (in_bits[k][m - delay] ^ invert)) return 0;
        end
        return 1;
    endfunction

    task automatic judge();
        int failures;
        int length;
        int unknown;
        bit inverted;
        bit good;

        failures = 0;
        for (int k = 0; k < CHAINS; k++) begin
            length   = -1;
            inverted = 0;
            unknown  = 0;
            for (int m = 0; m < cycles; m++) begin
                if (out_bits[k][m] !== 1'b0 && out_bits[k][m] !== 1'b1) unknown++;
            end
            for (int delay = 0; delay + MIN_MATCH <= cycles && length < 0; delay++) begin
                for (int invert = 0; invert < 2; invert++) begin
                    if (length < 0 && chain_matches(k, delay, invert[0])) begin
                        length   = delay + 1;
                        inverted = invert[0];
                    end
                end
            end
            good = (length == expected[k]) && (inverted == expected[k][0]);
            if (!good) failures++;
            if (length < 0) begin
                $display("CHAIN %0d length none expected %0d inverted - unknown_bits %0d FAIL",
                         k, expected[k], unknown);
            end else begin
                $display("CHAIN %0d length %0d expected %0d inverted %0d unknown_bits %0d %s",
                         k, length, expected[k], inverted, unknown, good ? "PASS" : "FAIL");
            end
        end
        $display("SHIFT_CYCLES %0d", cycles);
        if (failures == 0) $display("SCAN SHIFT PASS");
        else $display("SCAN SHIFT FAIL %0d chains", failures);
    endtask

endmodule
