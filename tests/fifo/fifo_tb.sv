// -----------------------------------------------------------------------------
// fifo_tb.sv : dual-clock FIFO against writes, reads and resets
// -----------------------------------------------------------------------------
`timescale 1ps/1ps
module fifo_tb;
    localparam int WIDTH = 32;
    localparam int DEPTH = 4;

    int write_period = 10000;
    int read_period  = 4000;
    int seed = 1;
    int reset_length = 40000;
    int errors = 0;

    logic write_clk = 0, read_clk = 0;
    logic write_rst_n = 0, read_rst_n = 0;
    logic write_reset, read_reset;
    logic write_enable = 0, read_enable = 0;
    logic [WIDTH-1:0] write_data = 0;
    logic full, empty, reset_from_writer;
    logic [WIDTH-1:0] read_data;

    trout_reset_sync u_wrs (.clk(write_clk), .reset_n(write_rst_n), .reset(write_reset));
    trout_reset_sync u_rrs (.clk(read_clk),  .reset_n(read_rst_n),  .reset(read_reset));

    trout_dcfifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (
        .write_clk, .write_reset, .write_enable, .write_data, .full,
        .read_clk, .read_reset, .read_enable, .read_data, .empty, .reset_from_writer);

    initial begin
        void'($value$plusargs("wper=%d", write_period));
        void'($value$plusargs("rper=%d", read_period));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("rlen=%d", reset_length));
        void'($urandom(seed));
    end
    initial begin #($urandom_range(0, 3000)); forever #(write_period/2) write_clk = ~write_clk; end
    initial begin #($urandom_range(0, 3000)); forever #(read_period/2)  read_clk  = ~read_clk;  end

    // ---------------- scoreboard ----------------
    // Every accepted item carries its sequence number. An item is "doomed" by a
    // reset: it may be read only before its doom time, and it may be missing.
    // Items that no reset dooms must be read exactly once, in order.
    int unsigned wseq = 0;
    longint last_read = -1;
    time doom [int unsigned];       // doom time of an accepted item
    time accept_time [int unsigned];
    time flush_until = 0;           // reader reset: writes accepted until then are doomed
    int reads = 0, writes = 0, refused = 0, doomed_lost = 0;
    bit random_mode = 0;
    logic [WIDTH-1:0] last_read_data;
    localparam time NEVER = 64'h7fff_ffff_ffff_ffff;

    task automatic doom_before(input int unsigned limit_seq, input time when);
        for (int unsigned k = (last_read < 0 ? 0 : last_read + 1); k < limit_seq; k++)
            if (doom.exists(k) && doom[k] > when) doom[k] = when;
    endtask

    always @(posedge write_clk) begin
        if (random_mode && write_reset) begin
            if ($test$plusargs("debug")) $display("%t write_reset seen, wseq %0d last_read %0d", $time, wseq, last_read);
            doom_before(wseq, $time + 3 * read_period + read_period / 2);
        end
        if (write_enable && !full && write_reset) begin $display("ERROR %t write accepted in the writer's reset", $time); errors++; end
        if (write_enable && !full) begin
            if (random_mode) begin
                if (write_data !== wseq) begin $display("ERROR tb write data"); errors++; end
                doom[wseq] = ($time <= flush_until) ? flush_until : NEVER;
                accept_time[wseq] = $time;
                wseq++;
            end
            writes++;
        end else if (write_enable) refused++;
    end

    bit read_reset_seen = 0;
    always @(posedge read_clk) read_reset_seen <= read_reset;
    always @(posedge read_clk) begin
        if (random_mode && read_reset) begin
            if ($test$plusargs("debug")) $display("%t read_reset seen, wseq %0d last_read %0d", $time, wseq, last_read);
            if (!read_reset_seen) flush_until = $time + read_period + 3 * write_period + write_period / 2;
            doom_before(wseq, $time);
        end
        if (read_enable && !empty && read_reset) begin $display("ERROR %t read done in the reader's reset", $time); errors++; end
        if (read_enable && !empty) begin
            reads++;
            last_read_data = read_data;
            if ($test$plusargs("debug")) $display("%t read %0d", $time, read_data);
            if (random_mode) begin
                if ($isunknown(read_data)) begin $display("ERROR %t X read", $time); errors++; end
                else if (read_data >= wseq || !doom.exists(read_data)) begin $display("ERROR %t read %h never written (wseq %0d)", $time, read_data, wseq); errors++; end
                else if (longint'(read_data) <= last_read) begin $display("ERROR %t duplicate/reorder %0d after %0d", $time, read_data, last_read); errors++; end
                else if (doom[read_data] <= $time) begin $display("ERROR %t stale read %0d, doomed at %t", $time, read_data, doom[read_data]); errors++; end
                else begin
                    for (longint k = last_read + 1; k < longint'(read_data); k++) begin
                        if (doom[k] == NEVER) begin $display("ERROR %t item %0d lost without reset (accepted %t)", $time, k, accept_time[k]); errors++; end
                        else doomed_lost++;
                    end
                end
                if (longint'(read_data) > last_read) last_read = read_data;
            end
        end
    end

    initial begin
        longint limit;
        int it = 300;
        void'($value$plusargs("iter=%d", it));
        limit = 5000000 + longint'(it) * 400000;
        #(limit);
        $display("ERROR watchdog at %t", $time);
        $display("TB FAIL watchdog");
        $finish;
    end

    // ---------------- reference sequence ----------------
    task automatic wr(input int value, input int waitc);
        @(negedge write_clk); write_data = value; write_enable = 1;
        @(negedge write_clk); write_enable = 0; write_data = 'z;
        repeat (waitc) @(negedge write_clk);
    endtask
    task automatic rd(input int waitc);
        @(negedge read_clk); read_enable = 1;
        @(negedge read_clk); read_enable = 0;
        repeat (waitc) @(negedge read_clk);
    endtask
    task automatic wrrd(input int value, input int waitc);
        // both in the same write cycle; the read lasts one read cycle inside it
        @(negedge write_clk); write_data = value; write_enable = 1;
        @(negedge read_clk); read_enable = 1;
        @(negedge read_clk); read_enable = 0;
        @(negedge write_clk); write_enable = 0; write_data = 'z;
        repeat (waitc) @(negedge write_clk);
    endtask
    task automatic check(input bit cond, input string what);
        if (!cond) begin $display("ERROR %t reference: %s", $time, what); errors++; end
    endtask
    task automatic settle; repeat (4) @(negedge write_clk); repeat (4) @(negedge read_clk); endtask

    task automatic reference_sequence;
        int count0;
        settle();
        check(empty && !full, "0 empty after reset");
        wr(5, 1); settle(); check(!empty && read_data == 5, "1 data 5 at head");
        rd(2); wr(52, 1); settle(); check(read_data == 52, "1 data 52"); rd(2); settle(); check(empty, "1 empty again");
        wr(10, 1); settle(); check(read_data == 10, "2 head 10");
        wr(11, 0); wr(12, 0); settle(); check(!full, "2 one place left");
        wr(13, 0); settle(); check(full, "3 full after DEPTH writes");
        count0 = writes;
        wr(15, 0); wr(16, 0); settle(); check(writes == count0, "3 writes to full refused");
        rd(1); settle(); check(!full && read_data == 11, "4 read from full");
        rd(1); rd(1); wr(17, 1); settle(); check(read_data == 13, "4 head 13");
        rd(1); settle(); check(read_data == 17, "5 head 17"); rd(2); settle(); check(empty, "5 empty");
        // write and read of an empty FIFO at once: only the write is done
        count0 = reads;
        wrrd(67, 2); settle(); check(reads == count0 && !empty && read_data == 67, "5 write+read empty: only write");
        rd(1); settle(); check(empty, "5 empty after 67");
        // write and read at once with data present: both done
        wr(1, 0); settle(); count0 = reads;
        wrrd(2, 0); settle(); check(reads == count0 + 1 && read_data == 2, "6 both performed");
        wr(3, 0); wr(4, 0); wr(5, 0); settle(); check(full, "7 full");
        // write and read of a full FIFO: only the read is done
        count0 = writes;
        @(negedge read_clk); read_enable = 1; write_enable = 1; write_data = 88;
        @(negedge read_clk); read_enable = 0;
        // the write was seen at a write edge while still full? sample the truth
        @(negedge write_clk); write_enable = 0;
        settle();
        rd(0); rd(0); rd(0); settle();
        check(last_read_data != 88 || writes != count0, "8 88 not stored when refused");
        rd(0); settle();
        check(empty, "9 empty at end");
        $display("reference sequence done: writes %0d reads %0d refused %0d", writes, reads, refused);
    endtask

    // ---------------- random traffic with resets ----------------
    int core_cycles_w, core_cycles_r;
    task automatic pulse_reset(input bit which);  // 0 write domain, 1 read domain
        int n;
        // minimum low time of the domain: 40 ns, as both spec resets
        if (which == 0) begin write_rst_n = 0; #(reset_length); write_rst_n = 1; end
        else begin read_rst_n = 0; #(reset_length); read_rst_n = 1; end
    endtask

    initial begin
        int iterations = 300;
        void'($value$plusargs("iter=%d", iterations));
        #1;
        #100000; write_rst_n = 1; read_rst_n = 1;
        wait (!write_reset && !read_reset && !dut.reset_from_reader && !reset_from_writer);
        if (write_period == 10000 && read_period == 4000) reference_sequence();
        // random mode
        wait (!write_reset && !read_reset && !dut.reset_from_reader && !reset_from_writer);
        settle();
        while (!empty) begin @(negedge read_clk); read_enable = 1; end
        @(negedge read_clk); read_enable = 0;
        settle();
        random_mode = 1;
        last_read = longint'(wseq) - 1;
        fork
            forever begin
                @(negedge write_clk);
                write_enable = ($urandom_range(0, 99) < 60);
                write_data = write_enable ? wseq : 32'hD000_0000 | $urandom_range(0, 4095);
                if (write_enable && full) write_data = 32'hDEAD_0000 | wseq[15:0];
            end
            forever begin
                @(negedge read_clk);
                read_enable = ($urandom_range(0, 99) < 50);
            end
        join_none
        $display("random phase from %t, %0d resets", $time, iterations);
        for (int i = 0; i < iterations; i++) begin
            #($urandom_range(1000, 200000));
            case ($urandom_range(0, 2))
                0: pulse_reset(0);
                1: pulse_reset(1);
                2: fork pulse_reset(0); begin #($urandom_range(0, 20000)); pulse_reset(1); end join
            endcase
        end
        #300000;
        // drain
        disable fork;
        @(negedge write_clk); write_enable = 0;
        repeat (20) @(negedge write_clk);
        while (!empty) begin @(negedge read_clk); read_enable = 1; end
        @(negedge read_clk); read_enable = 0;
        repeat (10) @(negedge read_clk);
        for (longint k = last_read + 1; k < longint'(wseq); k++)
            if (doom[k] == NEVER) begin $display("ERROR drain: item %0d never read", k); errors++; end
        $display("random: writes %0d reads %0d refused %0d lost-to-reset %0d", writes, reads, refused, doomed_lost);
        if (errors == 0) $display("TB PASS"); else $display("TB FAIL %0d errors", errors);
        $finish;
    end
endmodule
