// -----------------------------------------------------------------------------
// ring_tb.sv : register ring with root, four nodes and cores
// -----------------------------------------------------------------------------
`timescale 1ps/1ps
module ring_tb;
    localparam int CLK_PERIOD  = 1250;
    localparam int RING_PERIOD = 5000;
    localparam int LEVELS = 5;               // 0..3 slices, 4 top
    localparam int NODE_ORDER [4] = '{2, 0, 1, 3};

    int errors = 0;
    int seed = 1;
    logic clk = 0, ring_clk = 0;
    logic [LEVELS-1:0] rst_n_pin = '0;       // core reset pin per level
    logic ring_rst_n = 0;                    // the ring pin
    logic [LEVELS-1:0] ring_rst_n_level = '0; // as each level sees it (skewed)

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
    end
    initial begin #($urandom_range(1, 1249)); forever #(CLK_PERIOD/2) clk = ~clk; end
    initial begin #($urandom_range(1, 4999)); forever #(RING_PERIOD/2) ring_clk = ~ring_clk; end

    // ------------------------------------------------------------------ resets
    logic [LEVELS-1:0] core_reset, ring_reset, core_ring_reset;
    for (genvar l = 0; l < LEVELS; l++) begin : g_rst
        trout_reset_sync u_core (.clk(clk), .reset_n(rst_n_pin[l]), .reset(core_reset[l]));
        trout_reset_sync u_ring (.clk(ring_clk), .reset_n(ring_rst_n_level[l]), .reset(ring_reset[l]));
    end

    // per-level skew of the ring pin, re-drawn at every edge of the pin
    int ring_skew [LEVELS] = '{0, 0, 0, 0, 0};
    always @(ring_rst_n) begin
        for (int l = 0; l < LEVELS; l++) begin
            automatic int ll = l;
            automatic int d = ring_skew[l];
            automatic logic v = ring_rst_n;
            fork begin #(d); ring_rst_n_level[ll] = v; end join_none
        end
    end

    // ------------------------------------------------------------------ DUT
    logic        host_in_valid = 0;
    logic [15:0] host_in_data = 0;
    logic        host_out_valid, host_out_ready;
    logic [15:0] host_out_data;

    logic        link_valid [5];   // link k: output of ring position k (0 = root)
    logic [15:0] link_data  [5];

    logic        access_valid [LEVELS];
    logic [1:0]  access_op [LEVELS];
    logic [15:0] access_address [LEVELS];
    logic [31:0] access_wdata [LEVELS];
    logic        access_done [LEVELS];
    logic [1:0]  access_status [LEVELS];
    logic [31:0] access_rdata [LEVELS];

    ring_root u_root (
        .clk(clk), .core_reset(core_reset[4]), .ring_clk(ring_clk), .ring_reset(ring_reset[4]),
        .host_in_valid, .host_in_data, .host_out_valid, .host_out_data, .host_out_ready,
        .ring_out_valid(link_valid[0]), .ring_out_data(link_data[0]),
        .ring_in_valid(link_valid[4]), .ring_in_data(link_data[4]),
        .access_valid(access_valid[4]), .access_op(access_op[4]), .access_address(access_address[4]),
        .access_wdata(access_wdata[4]), .access_done(access_done[4]), .access_status(access_status[4]),
        .access_rdata(access_rdata[4]), .core_ring_reset(core_ring_reset[4]));

    for (genvar p = 0; p < 4; p++) begin : g_node
        localparam int ID = NODE_ORDER[p];
        ring_node u_node (
            .clk(clk), .core_reset(core_reset[ID]), .ring_clk(ring_clk), .ring_reset(ring_reset[ID]),
            .node_id(2'(ID)),
            .ring_in_valid(link_valid[p]), .ring_in_data(link_data[p]),
            .ring_out_valid(link_valid[p+1]), .ring_out_data(link_data[p+1]),
            .access_valid(access_valid[ID]), .access_op(access_op[ID]), .access_address(access_address[ID]),
            .access_wdata(access_wdata[ID]), .access_done(access_done[ID]), .access_status(access_status[ID]),
            .access_rdata(access_rdata[ID]), .core_ring_reset(core_ring_reset[ID]));
    end

    // ------------------------------------------------------------------ core models
    typedef struct packed { logic [1:0] op; logic [15:0] address; logic [31:0] wdata; logic [1:0] status; logic [31:0] rdata; logic [63:0] t; } record_t;
    record_t log_q [LEVELS][$];
    int removed_count [LEVELS];
    int performed_count [LEVELS];

    for (genvar l = 0; l < LEVELS; l++) begin : g_core
        logic [31:0] regs [256];
        int wait_cycles;
        int state;            // 0 idle, 1 waiting, 2 done driven, 3 gap
        bit was_reset;
        logic [1:0] cur_op; logic [15:0] cur_address; logic [31:0] cur_wdata;
        initial begin access_done[l] = 0; access_status[l] = 0; access_rdata[l] = 0; state = 0; was_reset = 1;
            for (int i = 0; i < 256; i++) regs[i] = 0; end
        always @(posedge clk) begin
            if (was_reset && access_valid[l] === 1'b1) begin $display("ERROR %t level %0d access_valid high after a reset cycle", $time, l); errors++; end
            if (core_reset[l]) begin
                for (int i = 0; i < 256; i++) regs[i] = 0;
                state = 0;
                access_done[l] <= 1'b0;
            end else begin
                case (state)
                    0: if (access_valid[l] === 1'b1) begin
                        state = 1;
                        cur_op = access_op[l]; cur_address = access_address[l]; cur_wdata = access_wdata[l];
                        if ($isunknown({cur_op, cur_address, cur_wdata})) begin $display("ERROR %t level %0d X on access", $time, l); errors++; end
                        if (cur_address[15:4] == 12'h00F) wait_cycles = $urandom_range(300, 600);
                        else wait_cycles = ($urandom_range(0, 9) == 0) ? $urandom_range(10, 60) : $urandom_range(0, 4);
                    end
                    1: if (access_valid[l] !== 1'b1) begin
                        if (!was_reset) begin $display("ERROR %t level %0d access removed without reset", $time, l); errors++; end
                        removed_count[l]++;
                        state = 0;
                    end else if (access_op[l] !== cur_op || access_address[l] !== cur_address || access_wdata[l] !== cur_wdata) begin
                        $display("ERROR %t level %0d access changed while presented", $time, l); errors++;
                    end else if (wait_cycles > 0) wait_cycles--;
                    else begin
                        record_t r;
                        r.op = cur_op; r.address = cur_address; r.wdata = cur_wdata; r.t = $time;
                        if (cur_address >= 16'h0100 || cur_op == 2'd3) begin r.status = 2'd3; r.rdata = 0; end
                        else if (cur_address[15:4] == 12'h008) begin r.status = 2'd1; r.rdata = 0; end
                        else begin
                            r.status = 2'd0;
                            case (cur_op)
                                2'd0: r.rdata = regs[cur_address[7:0]];
                                2'd1: begin r.rdata = 0; regs[cur_address[7:0]] = cur_wdata; end
                                default: begin r.rdata = regs[cur_address[7:0]]; regs[cur_address[7:0]] = 0; end
                            endcase
                        end
                        access_done[l] <= 1'b1; access_status[l] <= r.status; access_rdata[l] <= r.rdata;
                        log_q[l].push_back(r);
                        if ($test$plusargs("debug")) $display("%t core %0d push op %0d addr %h wdata %h -> %0d %h", $time, l, r.op, r.address, r.wdata, r.status, r.rdata);
                        performed_count[l]++;
                        state = 2;
                    end
                    2: begin access_done[l] <= 1'b0; access_status[l] <= $urandom; access_rdata[l] <= $urandom; state = 3; end
                    3: begin
                        if (access_valid[l] === 1'b1 && !was_reset) begin $display("ERROR %t level %0d access_valid not low the cycle after done", $time, l); errors++; end
                        state = 0;
                    end
                endcase
            end
            was_reset = core_reset[l] || core_ring_reset[l];
        end
    end

    // ------------------------------------------------------------------ reset bookkeeping
    time core_reset_last [LEVELS];       // last time the pin was low
    time ring_reset_last = 0;
    time root_reset_last = 0;
    always @(posedge ring_clk) begin
        if (ring_reset[4] || !ring_rst_n_level[4]) root_reset_last = $time;
        for (int l = 0; l < LEVELS; l++) if (!rst_n_pin[l]) core_reset_last[l] = $time;
        if (ring_rst_n_level != '1 || ring_reset != '0) ring_reset_last = $time;
    end

    // ------------------------------------------------------------------ link monitor
    // every link must carry whole packets, except around a ring reset
    int link_left [5];
    always @(posedge ring_clk) begin
        for (int k = 0; k < 5; k++) begin
            if (link_valid[k] === 1'bx) begin $display("ERROR %t link %0d valid X", $time, k); errors++; end
            if (link_valid[k]) begin
                if (link_left[k] == 0) link_left[k] = ring_pkg::trailing_flits(link_data[k][15:12]);
                else link_left[k]--;
            end else begin
                if (link_left[k] != 0 && ($time - ring_reset_last) > 20 * RING_PERIOD) begin
                    $display("ERROR %t link %0d packet cut short", $time, k); errors++; end
                link_left[k] = 0;
            end
        end
    end

    // ------------------------------------------------------------------ host side
    logic [15:0] resp [3];
    int resp_count = 0;
    time resp_first_time = 0;
    bit expecting = 0;
    int stray = 0;
    always @(posedge ring_clk) begin
        if (host_out_valid === 1'bx || host_out_ready === 1'bx) begin
            if (ring_rst_n && ($time - ring_reset_last) > 10 * RING_PERIOD) begin $display("ERROR %t host outputs X", $time); errors++; end
        end
        if (host_out_valid === 1'b1) begin
            if (!expecting || resp_count >= 3) begin $display("ERROR %t stray host flit %h", $time, host_out_data); errors++; stray++; end
            else begin if (resp_count == 0) resp_first_time = $time; resp[resp_count] = host_out_data; resp_count++; end
            if (host_out_ready) begin $display("ERROR %t ready high while a response flit is sent", $time); errors++; end
        end else if (host_out_valid === 1'b0) begin
            if (host_out_data !== 16'd0 && !$isunknown(host_out_data)) begin $display("ERROR %t host_out_data %h while not valid", $time, host_out_data); errors++; end
        end
        if (expecting && resp_count > 0 && resp_count < 3 && host_out_valid !== 1'b1 && root_reset_last < resp_first_time) begin
            $display("ERROR %t response flits not consecutive", $time); errors++; end
    end

    // ready must stay low from the cycle after a header until after the last response flit
    bit header_sent_last = 0;
    always @(posedge ring_clk) begin
        if (header_sent_last && host_out_ready) begin $display("ERROR %t ready still high the cycle after a header", $time); errors++; end
        header_sent_last = host_in_valid && host_out_ready;
    end

    bit junk_request = 0;
    initial forever begin
        @(negedge ring_clk);
        if (junk_request) begin
            while (host_out_ready !== 1'b1) begin
                host_in_valid = 1; host_in_data = {4'd1, 3'($urandom_range(0, 4)), 9'd0};
                n_dropped++;
                @(negedge ring_clk);
            end
            host_in_valid = 0; host_in_data = 0;
            junk_request = 0;
        end
    end

    int n_ok = 0, n_not_ready = 0, n_busy = 0, n_error = 0, n_lost_ring = 0, n_dropped = 0;
    int n_first_cycle = 0;

    task automatic flush_logs;
        for (int l = 0; l < LEVELS; l++) log_q[l].delete();
    endtask

    // Sends one access and checks its answer. Returns 0 if a ring reset took it.
    task automatic access(input logic [3:0] opcode, input logic [2:0] target, input logic [15:0] address,
                          input logic [31:0] wdata, input bit gap = 0, input bit junk = 0);
        logic [15:0] flits [4];
        int n, lvl;
        time t_send;
        bit ring_hit = 0;
        int wait_cycles;
        logic [1:0] st;
        logic [31:0] data;
        flits[0] = {opcode, target, 7'd0, 2'd0};
        flits[1] = address; flits[2] = wdata[15:0]; flits[3] = wdata[31:16];
        n = (opcode == 2) ? 4 : 2;
        lvl = target;
        // wait for ready
        @(negedge ring_clk);
        while (host_out_ready !== 1'b1) @(negedge ring_clk);
        if (lvl < LEVELS && log_q[lvl].size() != 0) begin $display("ERROR %t level %0d has %0d unclaimed core answers", $time, lvl, log_q[lvl].size()); errors++; log_q[lvl].delete(); end
        t_send = $time;
        expecting = 1; resp_count = 0;
        for (int i = 0; i < n; i++) begin
            // idle cycles before the last flit
            if (gap && i == n - 1) begin
                host_in_valid = 0; host_in_data = 16'hxxxx;
                repeat ($urandom_range(1, 12)) @(negedge ring_clk);
            end
            host_in_valid = 1; host_in_data = flits[i];
            @(negedge ring_clk);
        end
        host_in_valid = 0;
        host_in_data = 0;
        // flits sent while ready is low, up to the cycle before it rises, must all be dropped
        if (junk) junk_request = 1;
        // wait for the response or a ring reset
        wait_cycles = 0;
        while (resp_count < 3) begin
            @(negedge ring_clk);
            wait_cycles++;
            if (root_reset_last > t_send) begin ring_hit = 1; break; end
            if (wait_cycles > 4000) begin $display("ERROR %t no response to %h target %0d address %h", $time, opcode, target, address); errors++; break; end
        end
        if (ring_hit) begin
            // the access is discarded; wait until the root is ready again
            while (host_out_ready !== 1'b1) @(negedge ring_clk);
            expecting = 0;
            flush_logs();
            n_lost_ring++;
            return;
        end
        @(negedge ring_clk);
        expecting = 0;
        if (resp_count != 3) return;
        st = resp[0][1:0]; data = {resp[2], resp[1]};
        if (resp[0][15:12] != 4 || resp[0][11:9] != target || resp[0][8:2] != 0) begin
            $display("ERROR %t bad response header %h for target %0d", $time, resp[0], target); errors++; end
        case (st) 0: n_ok++; 1: n_busy++; 2: n_not_ready++; 3: n_error++; endcase
        if ($test$plusargs("adebug")) $display("%t access op %0d target %0d addr %h sent %t -> status %0d data %h", $time, opcode, target, address, t_send, st, data);
        if (opcode < 1 || opcode > 3 || target > 4 || gap) begin
            if (st != 3 || data != 0) begin $display("ERROR %t expected ERROR for opcode %0d target %0d gap %0d, got %0d %h", $time, opcode, target, gap, st, data); errors++; end
            return;
        end
        if (st == 2) begin
            if (data != 0) begin $display("ERROR %t NOT_READY with data", $time); errors++; end
            if (!(core_reset_last[lvl] + 60 * RING_PERIOD >= t_send || core_reset[lvl] || !rst_n_pin[lvl])) begin
                $display("ERROR %t NOT_READY from level %0d without a core reset (last %t, sent %t)", $time, lvl, core_reset_last[lvl], t_send); errors++; end
            if (log_q[lvl].size() > 0) log_q[lvl].delete(0);
            return;
        end
        if (log_q[lvl].size() != 1) begin
            $display("ERROR %t level %0d: %0d core records for one access (status %0d)", $time, lvl, log_q[lvl].size(), st); errors++;
            log_q[lvl].delete(); return;
        end
        begin
            record_t r;
            r = log_q[lvl][0];
            if ($test$plusargs("debug")) $display("%t pop level %0d op %0d addr %h", $time, lvl, r.op, r.address);
            log_q[lvl].delete(0);
            if (r.op != access_op_of_tb(opcode) || r.address != address || r.wdata != ((opcode == 2) ? wdata : 32'd0)) begin
                $display("ERROR %t level %0d core saw op %0d address %h wdata %h, host sent %0d %h %h", $time, lvl, r.op, r.address, r.wdata, opcode, address, wdata); errors++; end
            if (r.status != st || r.rdata != data) begin
                $display("ERROR %t level %0d response %0d %h, core answered %0d %h", $time, lvl, st, data, r.status, r.rdata); errors++; end
        end
    endtask

    function automatic logic [1:0] access_op_of_tb(input logic [3:0] opcode);
        return opcode[1:0] - 2'd1;
    endfunction

    // host sends flits while ready is low: all must be dropped
    task automatic junk_while_not_ready(input int count);
        for (int i = 0; i < count; i++) begin
            @(negedge ring_clk);
            if (host_out_ready === 1'b1) break;
            host_in_valid = 1; host_in_data = {4'd1, 3'($urandom_range(0, 4)), 9'd0};
            n_dropped++;
        end
        @(negedge ring_clk); host_in_valid = 0; host_in_data = 0;
    endtask

    // ------------------------------------------------------------------ reset helpers
    task automatic core_reset_pulse(input int level, input int cycles);
        rst_n_pin[level] = 0;
        repeat (cycles) @(posedge clk);
        #($urandom_range(0, 1249));
        rst_n_pin[level] = 1;
    endtask

    task automatic ring_reset_pulse(input int cycles, input int max_skew);
        for (int l = 0; l < LEVELS; l++) ring_skew[l] = $urandom_range(0, max_skew);
        ring_rst_n = 0;
        repeat (cycles) @(posedge ring_clk);
        #($urandom_range(0, 4999));
        ring_rst_n = 1;
    endtask

    time ready_rise;
    task automatic wait_ready_measure(output int cycles_after_root_reset);
        int c = 0;
        while (ring_reset[4]) @(posedge ring_clk);
        while (host_out_ready !== 1'b1) begin @(posedge ring_clk); c++; end
        cycles_after_root_reset = c;
    endtask

    // markers must never reach the host, and ready may rise only after a marker returned
    bit marker_back = 0;
    always @(posedge ring_clk) begin
        if (host_out_ready && !marker_back) begin $display("ERROR %t ready high before a marker returned", $time); errors++; end
        if (ring_reset[4]) marker_back = 0;
        else if (u_root.marker_returned) marker_back = 1;
    end

    // ------------------------------------------------------------------ random access
    task automatic random_access;
        int r;
        logic [3:0] opcode;
        logic [2:0] target;
        logic [15:0] address;
        logic [31:0] wdata;
        bit gap;
        bit junk;
        r = $urandom_range(0, 99);
        opcode = 4'($urandom_range(1, 3));
        target = 3'($urandom_range(0, 4));
        address = 16'($urandom_range(0, 15));
        wdata = $urandom;
        gap = 0;
        if (r < 4) target = 3'($urandom_range(5, 7));
        else if (r < 7) address = 16'h0080;
        else if (r < 10) address = 16'h0100 + 16'($urandom_range(0, 255));
        else if (r < 12) opcode = 4'($urandom_range(4, 15));
        else if (r < 14) gap = 1;
        else if (r < 18) address = 16'h00F0;
        junk = ($urandom_range(0, 9) == 0);
        access(opcode, target, address, wdata, gap, junk);
    endtask

    // ------------------------------------------------------------------ main
    initial begin
        int c;
        string test;
        if (!$value$plusargs("test=%s", test)) test = "all";

        // ---- start-up with a lost marker: u_slice2 leaves reset late
        ring_skew = '{20000, 0, 0, 0, 0};   // level 0..4; level 2 is the first node
        ring_skew[2] = 25000;               // 5 ring cycles after the pin
        #100000;
        rst_n_pin = '1;
        #20000;
        ring_rst_n = 1;
        // try an access in the first cycle after the root's reset: dropped
        while (ring_reset[4]) @(posedge ring_clk);
        @(negedge ring_clk);
        host_in_valid = 1; host_in_data = {4'd1, 3'd4, 9'd0};
        @(negedge ring_clk); host_in_data = 16'h0001;
        @(negedge ring_clk); host_in_valid = 0; host_in_data = 0;
        n_first_cycle++;
        wait_ready_measure(c);
        $display("startup with lost marker: ready after %0d ring cycles", c);
        if (c < 64) begin $display("ERROR marker was not lost as intended (%0d)", c); errors++; end
        if (stray != 0) begin $display("ERROR access sent before ready was answered"); errors++; end
        flush_logs();

        // ---- startup without loss
        ring_skew = '{0, 0, 0, 0, 0};
        ring_rst_n = 0; repeat (8) @(posedge ring_clk); ring_rst_n = 1;
        wait_ready_measure(c);
        $display("ring reset, no skew: ready after %0d ring cycles", c);
        if (c > 12) begin $display("ERROR ready late without marker loss"); errors++; end

        // ---- basic accesses
        for (int l = 0; l < 5; l++) begin
            access(2, l, 16'h0003, 32'hA5A50000 | l);
            access(1, l, 16'h0003, 0);
            if (n_ok < 2 * (l + 1)) begin $display("ERROR basic access to level %0d failed", l); errors++; end
            access(3, l, 16'h0003, 0);
            access(1, l, 16'h0003, 0);
        end
        access(1, 5, 16'h0003, 0);
        access(1, 7, 16'h0003, 0);
        access(5, 0, 0, 0);
        access(2, 1, 16'h0004, 32'h1234_5678, 1);
        access(1, 2, 16'h0080, 0);
        access(1, 3, 16'h0100, 0);
        for (int l = 0; l < 5; l++) access(1, l, 16'h0002, 0, 0, 1);
        $display("basic: ok %0d busy %0d not_ready %0d error %0d", n_ok, n_busy, n_not_ready, n_error);

        // ---- NOT_READY on core reset with an access outstanding, each slice and the top
        for (int l = 0; l < 5; l++) begin
            int before_nr;
            before_nr = n_not_ready;
            fork
                access(1, l, 16'h00F3, 0);
                begin
                    repeat ($urandom_range(40, 200)) @(posedge clk);
                    core_reset_pulse(l, 32);
                end
            join
            if (n_not_ready != before_nr + 1) begin $display("ERROR level %0d: no NOT_READY for the outstanding access", l); errors++; end
            // access in the first ring cycle after the pin rises
            access(2, l, 16'h0005, 32'hCAFE0000 | l);
            repeat (30) @(posedge ring_clk);
            access(1, l, 16'h0005, 0);
        end
        $display("core reset: ok %0d not_ready %0d removed %p", n_ok, n_not_ready, removed_count);

        // ---- ring reset with an access waiting in a core
        for (int l = 0; l < 5; l++) begin
            int before_lost, before_removed;
            before_lost = n_lost_ring;
            before_removed = removed_count[l];
            fork
                access(1, l, 16'h00F1, 0);
                begin
                    repeat ($urandom_range(10, 50)) @(posedge ring_clk);
                    ring_reset_pulse(8, 3 * RING_PERIOD);
                end
            join
            if (n_lost_ring != before_lost + 1) begin $display("ERROR level %0d: access not discarded by the ring reset", l); errors++; end
            if (removed_count[l] != before_removed + 1) begin $display("ERROR level %0d: core access not removed by the ring reset", l); errors++; end
            // the first access the host may send
            access(1, l, 16'h0005, 0);
        end
        $display("ring reset: lost %0d removed %p", n_lost_ring, removed_count);

        // ---- phase sweeps: core reset of one slice at each point of an access
        for (int off = 0; off < 120; off++) begin
            int l;
            l = off % 5;
            fork
                access(2, l, 16'h0006, 32'h1000 + off);
                begin #(off * 1300 + 7); core_reset_pulse(l, 32); end
            join
            repeat (40) @(posedge ring_clk);
            access(1, l, 16'h0006, 0);
        end
        for (int off = 0; off < 80; off++) begin
            int l;
            l = off % 5;
            fork
                access(2, l, 16'h0007, 32'h2000 + off);
                begin #(off * 700 + 11); ring_reset_pulse(8, $urandom_range(0, 3) * RING_PERIOD); end
            join
            access(1, l, 16'h0007, 0);
        end
        $display("sweeps: ok %0d not_ready %0d lost %0d", n_ok, n_not_ready, n_lost_ring);

        // ---- random traffic with random resets
        fork
            begin : traffic
                for (int i = 0; i < 1500; i++) begin
                    random_access();
                    if ($urandom_range(0, 19) == 0) junk_while_not_ready(3);
                end
            end
            begin : resetter
                forever begin
                    #($urandom_range(200000, 3000000));
                    case ($urandom_range(0, 3))
                        0, 1: core_reset_pulse($urandom_range(0, 4), $urandom_range(32, 80));
                        2: ring_reset_pulse($urandom_range(8, 20), $urandom_range(0, 3) * RING_PERIOD);
                        3: fork core_reset_pulse($urandom_range(0, 4), 32); ring_reset_pulse(8, RING_PERIOD); join
                    endcase
                end
            end
        join_any
        disable resetter;
        $display("random: ok %0d busy %0d not_ready %0d error %0d lost-to-ring-reset %0d removed %p performed %p",
                 n_ok, n_busy, n_not_ready, n_error, n_lost_ring, removed_count, performed_count);
        if (errors == 0) $display("TB PASS"); else $display("TB FAIL %0d errors", errors);
        $finish;
    end

    initial begin #2000000000; $display("ERROR watchdog"); $display("TB FAIL"); $finish; end
endmodule
module tb_probe;
endmodule
