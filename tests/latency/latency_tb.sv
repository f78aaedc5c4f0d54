// -----------------------------------------------------------------------------
// latency_tb.sv : completion to counter write latency of the slice
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module latency_tb;

    localparam int SLICE_ID      = 1;
    localparam int RANDOM_COUNT  = 400;
    localparam int DRAIN_CYCLES  = 40;
    localparam int RING_TIMEOUT  = 400;
    localparam int READY_TIMEOUT = 2000;
    localparam int MAX_STEPS     = 4096;
    localparam int MAX_EDGES     = 64;
    localparam int MAX_CASES     = 8;

    localparam logic [15:0] REGISTER_ID      = 16'h0400;
    localparam logic [15:0] REGISTER_CONTROL = 16'h0401;
    localparam logic [15:0] REGISTER_STATUS  = 16'h0402;
    localparam logic [15:0] CLASS_PAGE       = 16'h0500;

    localparam logic [3:0] OPCODE_READ     = 4'd1;
    localparam logic [3:0] OPCODE_WRITE    = 4'd2;
    localparam logic [3:0] OPCODE_RESPONSE = 4'd4;

    // -------------------------------------------------------------------------
    // Clocks and pins
    // -------------------------------------------------------------------------

    logic clk        = 1'b0;
    logic ring_clk   = 1'b0;
    logic rst_n      = 1'b0;
    logic ring_rst_n = 1'b0;

    always #0.625 clk = !clk;
    always #2.5 ring_clk = !ring_clk;

    logic         tap_ar_valid = 1'b0;
    logic [6:0]   tap_ar_id    = '0;
    logic [43:0]  tap_ar_addr  = '0;
    logic         tap_aw_valid = 1'b0;
    logic [6:0]   tap_aw_id    = '0;
    logic [43:0]  tap_aw_addr  = '0;
    logic         tap_r_valid  = 1'b0;
    logic         tap_r_last   = 1'b0;
    logic [6:0]   tap_r_id     = '0;
    logic         tap_b_valid  = 1'b0;
    logic [6:0]   tap_b_id     = '0;
    logic [31:0]  ts_time      = 32'hFFFF_FE00;
    logic         ring_in_valid = 1'b0;
    logic [15:0]  ring_in_data  = '0;

    wire  [256:0] bus_out;
    wire          outlier_valid;
    wire  [63:0]  outlier_data;
    wire          summary_valid;
    wire  [63:0]  summary_data;
    wire          ring_out_valid;
    wire  [15:0]  ring_out_data;
    wire  [7:0]   scan_out;

    trout_slice u_dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .slice_id       (2'(SLICE_ID)),
        .tap_ar_valid   (tap_ar_valid),
        .tap_ar_ready   (1'b1),
        .tap_ar_id      (tap_ar_id),
        .tap_ar_addr    (tap_ar_addr),
        .tap_ar_len     (8'd3),
        .tap_ar_size    (3'd3),
        .tap_ar_burst   (2'd1),
        .tap_ar_lock    (1'b0),
        .tap_ar_qos     (4'd5),
        .tap_ar_snoop   (4'd0),
        .tap_ar_domain  (2'd0),
        .tap_aw_valid   (tap_aw_valid),
        .tap_aw_ready   (1'b1),
        .tap_aw_id      (tap_aw_id),
        .tap_aw_addr    (tap_aw_addr),
        .tap_aw_len     (8'd0),
        .tap_aw_size    (3'd2),
        .tap_aw_burst   (2'd1),
        .tap_aw_lock    (1'b0),
        .tap_aw_qos     (4'd9),
        .tap_aw_snoop   (3'd0),
        .tap_aw_domain  (2'd0),
        .tap_r_valid    (tap_r_valid),
        .tap_r_ready    (1'b1),
        .tap_r_id       (tap_r_id),
        .tap_r_last     (tap_r_last),
        .tap_r_resp     (2'd0),
        .tap_b_valid    (tap_b_valid),
        .tap_b_ready    (1'b1),
        .tap_b_id       (tap_b_id),
        .tap_b_resp     (2'd0),
        .bus_in         (257'd0),
        .bus_out        (bus_out),
        .ts_time        (ts_time),
        .ts_window      (1'b0),
        .ts_sample      (1'b0),
        .outlier_valid  (outlier_valid),
        .outlier_ready  (1'b1),
        .outlier_data   (outlier_data),
        .summary_valid  (summary_valid),
        .summary_ready  (1'b1),
        .summary_data   (summary_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // -------------------------------------------------------------------------
    // Write ports of the latency histogram macros
    // -------------------------------------------------------------------------

    wire        read_bank_write;
    wire [6:0]  read_bank_address;
    wire [63:0] read_bank_data;
    wire        write_bank_write;
    wire [6:0]  write_bank_address;
    wire [63:0] write_bank_data;

`ifdef NETLIST
    assign read_bank_write    = u_dut.\u_hist_rdlat.u_regfile.u_macro .wen_in;
    assign read_bank_address  = u_dut.\u_hist_rdlat.u_regfile.u_macro .waddr_in;
    assign read_bank_data     = u_dut.\u_hist_rdlat.u_regfile.u_macro .wdata_in;
    assign write_bank_write   = u_dut.\u_hist_wrlat.u_regfile.u_macro .wen_in;
    assign write_bank_address = u_dut.\u_hist_wrlat.u_regfile.u_macro .waddr_in;
    assign write_bank_data    = u_dut.\u_hist_wrlat.u_regfile.u_macro .wdata_in;
`else
    assign read_bank_write    = u_dut.u_hist_rdlat.u_regfile.u_macro.wen_in;
    assign read_bank_address  = u_dut.u_hist_rdlat.u_regfile.u_macro.waddr_in;
    assign read_bank_data     = u_dut.u_hist_rdlat.u_regfile.u_macro.wdata_in;
    assign write_bank_write   = u_dut.u_hist_wrlat.u_regfile.u_macro.wen_in;
    assign write_bank_address = u_dut.u_hist_wrlat.u_regfile.u_macro.waddr_in;
    assign write_bank_data    = u_dut.u_hist_wrlat.u_regfile.u_macro.wdata_in;
`endif

    // -------------------------------------------------------------------------
    // Errors
    // -------------------------------------------------------------------------

    int errors = 0;

    function automatic void error(string message);
        errors++;
        $display("LATENCY ERROR %s", message);
    endfunction

    // -------------------------------------------------------------------------
    // Ring host
    // -------------------------------------------------------------------------

    task automatic ring_access(input logic [3:0] opcode, input logic [15:0] address,
                               input logic [31:0] data, output logic [1:0] status,
                               output logic [31:0] read_data);
        logic [15:0] flits [4];
        int          length;
        int          waited;
        int          taken;

        flits[0] = {opcode, 3'(SLICE_ID), 9'd0};
        flits[1] = address;
        flits[2] = data[15:0];
        flits[3] = data[31:16];
        length   = (opcode == OPCODE_WRITE) ? 4 : 2;
        for (int i = 0; i < length; i++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = flits[i];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = '0;

        status    = 2'd3;
        read_data = '0;
        waited    = 0;
        taken     = 0;
        while (taken < 3) begin
            @(posedge ring_clk);
            waited++;
            if (waited > RING_TIMEOUT) begin
                error($sformatf("no response to opcode %0d at %04h", opcode, address));
                $finish;
            end
            if (ring_out_valid === 1'b1) begin
                if (taken == 0) begin
                    if (ring_out_data[15:12] == OPCODE_RESPONSE) begin
                        status = ring_out_data[1:0];
                        taken  = 1;
                    end
                end
                else if (taken == 1) begin
                    read_data[15:0] = ring_out_data;
                    taken = 2;
                end
                else begin
                    read_data[31:16] = ring_out_data;
                    taken = 3;
                end
            end
        end
    endtask

    task automatic register_write(logic [15:0] address, logic [31:0] data);
        logic [1:0]  status;
        logic [31:0] ignored;
        ring_access(OPCODE_WRITE, address, data, status, ignored);
        if (status != 2'd0) error($sformatf("write of %04h answered status %0d", address, status));
    endtask

    task automatic register_read(input logic [15:0] address, output logic [31:0] data);
        logic [1:0] status;
        ring_access(OPCODE_READ, address, 32'd0, status, data);
        if (status != 2'd0) error($sformatf("read of %04h answered status %0d", address, status));
    endtask

    // -------------------------------------------------------------------------
    // Traffic plan
    // -------------------------------------------------------------------------

    // Steps are core cycles after traffic starts. A request transfers at the
    // edge of its step and its completion at the edge of a later step. A tag
    // of -1 marks a step without a transfer.
    int    request_tag        [2][MAX_STEPS];
    int    request_class      [2][MAX_STEPS];
    bit    request_counted    [2][MAX_STEPS];
    int    completion_tag     [2][MAX_STEPS];
    int    completion_index   [2][MAX_STEPS];
    int    completion_case    [2][MAX_STEPS];
    bit    completion_counted [2][MAX_STEPS];
    int    tag_free_step      [2][128];
    int    scheduled          [2];
    int    last_step;

    int    num_classes;
    int    bin_count;

    string case_names [MAX_CASES];
    int    case_total;

    // Bin exponent of each class, so that the classes fill different bin_count
    // and the clamp to the last bin is reached.
    function automatic int class_shift(int class_number);
        case (class_number % 6)
            0:       return 0;
            1:       return 1;
            2:       return 2;
            3:       return 3;
            4:       return 1;
            default: return 4;
        endcase
    endfunction

    function automatic int case_number(string name);
        for (int k = 0; k < case_total; k++) if (case_names[k] == name) return k;
        case_names[case_total] = name;
        case_total++;
        return case_total - 1;
    endfunction

    function automatic int counter_index(int class_number, int latency);
        int bin_number;
        bin_number = latency >> class_shift(class_number);
        if (bin_number > bin_count - 1) bin_number = bin_count - 1;
        return class_number * bin_count + bin_number;
    endfunction

    function automatic int free_tag(int direction, int step);
        int tag;
        for (int k = 0; k < 128; k++) begin
            tag = (scheduled[direction] + k) % 128;
            if (tag_free_step[direction][tag] <= step) return tag;
        end
        return -1;
    endfunction

    // Returns 0 when a channel is already busy in the request or the
    // completion step, or no tag is free.
    function automatic bit add_transaction(int direction, int class_number, int request_step,
                                           int completion_step, string name, bit counted);
        int tag;
        if (request_step < 0 || completion_step >= MAX_STEPS || completion_step <= request_step) return 1'b0;
        if (request_tag[direction][request_step] >= 0) return 1'b0;
        if (completion_tag[direction][completion_step] >= 0) return 1'b0;
        tag = free_tag(direction, request_step);
        if (tag < 0) return 1'b0;

        request_tag[direction][request_step]           = tag;
        request_class[direction][request_step]         = class_number;
        request_counted[direction][request_step]       = counted;
        completion_tag[direction][completion_step]     = tag;
        completion_index[direction][completion_step]   = counter_index(class_number, completion_step - request_step);
        completion_case[direction][completion_step]    = case_number(name);
        completion_counted[direction][completion_step] = counted;
        tag_free_step[direction][tag] = completion_step + 1;
        if (counted) scheduled[direction]++;
        if (completion_step > last_step) last_step = completion_step;
        return 1'b1;
    endfunction

    function automatic void require(bit placed, string name);
        if (!placed) error($sformatf("plan of case %s does not fit", name));
    endfunction

    function automatic void build_plan();
        int base;
        int latency;
        int step;
        int tries;
        bit placed;

        last_step  = 0;
        case_total = 0;
        for (int direction = 0; direction < 2; direction++) begin
            scheduled[direction] = 0;
            for (int tag = 0; tag < 128; tag++) tag_free_step[direction][tag] = 0;
            for (int s = 0; s < MAX_STEPS; s++) begin
                request_tag[direction][s]    = -1;
                completion_tag[direction][s] = -1;
            end
        end

        // One completion of every class in each direction, each at its own
        // latency and bin.
        base = 10;
        for (int c = 0; c < num_classes; c++) begin
            for (int direction = 0; direction < 2; direction++) begin
                latency = 5 + 9 * c + 3 * direction;
                step    = base + 4 * c + 2 * direction;
                require(add_transaction(direction, c, step, step + latency, "classes", 1'b1), "classes");
            end
        end

        // Completion in the cycle after its request, through the matcher
        // bypass, and a latency far past the last bin.
        base = last_step + 10;
        for (int direction = 0; direction < 2; direction++) begin
            require(add_transaction(direction, 2, base + direction, base + direction + 1, "bypass", 1'b1),
                    "bypass");
            require(add_transaction(direction, 5, base + 4 + direction, base + 704 + direction, "clamp", 1'b1),
                    "clamp");
        end

        // Eight completions of one bin in consecutive cycles.
        base = last_step + 10;
        for (int i = 0; i < 8; i++) begin
            for (int direction = 0; direction < 2; direction++) begin
                require(add_transaction(direction, 3, base + i, base + 24 + i, "back_to_back", 1'b1),
                        "back_to_back");
            end
        end

        // The two counters of one word in consecutive cycles. Class 1 halves
        // the latency, so 20 and 22 cycles give bin_count 10 and 11.
        base = last_step + 30;
        for (int i = 0; i < 8; i++) begin
            latency = (i % 2) ? 22 : 20;
            for (int direction = 0; direction < 2; direction++) begin
                require(add_transaction(direction, 1, base + i - latency, base + i, "same_word", 1'b1),
                        "same_word");
            end
        end

        // One counter at two-cycle spacing, with an unclassified completion
        // in the cycles between.
        base = last_step + 30;
        for (int i = 0; i < 6; i++) begin
            for (int direction = 0; direction < 2; direction++) begin
                require(add_transaction(direction, 0, base + 2 * i - 12, base + 2 * i, "two_apart", 1'b1),
                        "two_apart");
                require(add_transaction(direction, 0, base + 2 * i - 11, base + 2 * i + 1, "two_apart", 1'b0),
                        "two_apart");
            end
        end

        // Random traffic in both directions, a tenth of it unclassified.
        base = last_step + 10;
        for (int i = 0; i < RANDOM_COUNT; i++) begin
            for (int direction = 0; direction < 2; direction++) begin
                placed = 1'b0;
                tries  = 0;
                while (!placed && tries < 50) begin
                    step    = base + 2 * i + $urandom_range(0, 1);
                    latency = ($urandom_range(0, 9) == 0) ? $urandom_range(200, 900) : $urandom_range(1, 60);
                    placed  = add_transaction(direction, $urandom_range(0, num_classes - 1), step, step + latency,
                                              "random", $urandom_range(0, 9) != 0);
                    tries++;
                end
                require(placed, "random");
            end
        end
    endfunction

    // -------------------------------------------------------------------------
    // Tap driver
    // -------------------------------------------------------------------------

    // Class c owns the addresses whose top nibble is c. Nibble 15 is never
    // classified.
    function automatic logic [43:0] request_address(int class_number, bit counted);
        logic [3:0] nibble;
        nibble = counted ? 4'(class_number) : 4'hF;
        return {nibble, 8'($urandom), 32'($urandom)};
    endfunction

    bit traffic_on = 1'b0;
    bit drive_counted [2];
    int drive_index   [2];
    int drive_case    [2];

    // Inputs for the edge of a step change at the falling edge before it.
    // R beats without last are mixed in and must have no effect.
    task automatic play_plan();
        traffic_on = 1'b1;
        for (int step = 0; step <= last_step; step++) begin
            @(negedge clk);
            ts_time = ts_time + 32'd1;

            tap_ar_valid = (request_tag[0][step] >= 0);
            tap_aw_valid = (request_tag[1][step] >= 0);
            if (tap_ar_valid) begin
                tap_ar_id   = 7'(request_tag[0][step]);
                tap_ar_addr = request_address(request_class[0][step], request_counted[0][step]);
            end
            if (tap_aw_valid) begin
                tap_aw_id   = 7'(request_tag[1][step]);
                tap_aw_addr = request_address(request_class[1][step], request_counted[1][step]);
            end

            tap_r_last  = (completion_tag[0][step] >= 0);
            tap_r_valid = tap_r_last || ($urandom_range(0, 3) == 0);
            tap_r_id    = tap_r_last ? 7'(completion_tag[0][step]) : 7'($urandom);
            tap_b_valid = (completion_tag[1][step] >= 0);
            if (tap_b_valid) tap_b_id = 7'(completion_tag[1][step]);

            for (int direction = 0; direction < 2; direction++) begin
                drive_counted[direction] = (completion_tag[direction][step] >= 0)
                                           && completion_counted[direction][step];
                drive_index[direction]   = completion_index[direction][step];
                drive_case[direction]    = completion_case[direction][step];
            end
        end

        @(negedge clk);
        ts_time          = ts_time + 32'd1;
        tap_ar_valid     = 1'b0;
        tap_aw_valid     = 1'b0;
        tap_r_valid      = 1'b0;
        tap_r_last       = 1'b0;
        tap_b_valid      = 1'b0;
        drive_counted[0] = 1'b0;
        drive_counted[1] = 1'b0;
        repeat (DRAIN_CYCLES) @(negedge clk);
        traffic_on = 1'b0;
    endtask

    // -------------------------------------------------------------------------
    // Monitor
    // -------------------------------------------------------------------------

    // Every clk edge is numbered. A counted completion at the pins is taken
    // at its edge, and each write at a latency macro's port is matched, in
    // order, to the oldest completion of its direction waiting. The
    // difference of the two edge numbers is the latency in edges.
    int          edge_number = 0;
    int          wait_edge    [2][MAX_STEPS];
    int          wait_index   [2][MAX_STEPS];
    int          wait_case    [2][MAX_STEPS];
    int          wait_head    [2];
    int          wait_tail    [2];
    logic [31:0] counter      [2][256];
    int          edges_seen   [2][MAX_EDGES];
    int          case_count   [2][MAX_CASES];
    int          case_minimum [2][MAX_CASES];
    int          case_maximum [2][MAX_CASES];
    int          written      [2];
    int          worst        = -1;
    bit          armed        = 1'b0;

    function automatic string direction_name(int direction);
        return direction ? "write" : "read";
    endfunction

    function automatic void take_write(int direction, logic [6:0] address, logic [63:0] data);
        int          position;
        int          edges;
        int          index;
        int          number;
        logic [63:0] expected;
        if (wait_head[direction] == wait_tail[direction]) begin
            error($sformatf("%s bank written at edge %0d with no completion waiting",
                            direction_name(direction), edge_number));
            return;
        end
        position = wait_head[direction];
        wait_head[direction]++;
        edges  = edge_number - wait_edge[direction][position];
        index  = wait_index[direction][position];
        number = wait_case[direction][position];

        counter[direction][index] = counter[direction][index] + 32'd1;
        expected = {counter[direction][index | 1], counter[direction][index & ~1]};
        if (address !== 7'(index >> 1) || data !== expected) begin
            error($sformatf("%s completion of edge %0d: word %0h data %016h, expected word %0h data %016h",
                            direction_name(direction), wait_edge[direction][position], address, data,
                            index >> 1, expected));
        end

        written[direction]++;
        if (edges >= 0 && edges < MAX_EDGES) edges_seen[direction][edges]++;
        if (case_count[direction][number] == 0 || edges < case_minimum[direction][number])
            case_minimum[direction][number] = edges;
        if (case_count[direction][number] == 0 || edges > case_maximum[direction][number])
            case_maximum[direction][number] = edges;
        case_count[direction][number]++;
        if (edges > worst) worst = edges;
    endfunction

    // The values read here are those before the edge, which the tap
    // registers and the macros take at this edge.
    always @(posedge clk) begin
        edge_number++;
        if (armed) begin
            for (int direction = 0; direction < 2; direction++) begin
                if (traffic_on && drive_counted[direction]) begin
                    wait_edge[direction][wait_tail[direction]]  = edge_number;
                    wait_index[direction][wait_tail[direction]] = drive_index[direction];
                    wait_case[direction][wait_tail[direction]]  = drive_case[direction];
                    wait_tail[direction]++;
                end
            end
            if (read_bank_write === 1'b1) take_write(0, read_bank_address, read_bank_data);
            else if (read_bank_write !== 1'b0) error($sformatf("read bank write enable %b", read_bank_write));
            if (write_bank_write === 1'b1) take_write(1, write_bank_address, write_bank_data);
            else if (write_bank_write !== 1'b0) error($sformatf("write bank write enable %b", write_bank_write));
        end
    end

    // -------------------------------------------------------------------------
    // Report
    // -------------------------------------------------------------------------

    task automatic report();
        $display("LATENCY SCHEDULED read %0d write %0d", scheduled[0], scheduled[1]);
        $display("LATENCY WRITTEN read %0d write %0d", written[0], written[1]);
        for (int direction = 0; direction < 2; direction++) begin
            for (int k = 0; k < case_total; k++) begin
                if (case_count[direction][k] > 0)
                    $display("LATENCY CASE %s %s completions %0d edges %0d to %0d", case_names[k],
                             direction_name(direction), case_count[direction][k], case_minimum[direction][k],
                             case_maximum[direction][k]);
                else
                    $display("LATENCY CASE %s %s completions 0 edges - to -", case_names[k],
                             direction_name(direction));
            end
            for (int edges = 0; edges < MAX_EDGES; edges++) begin
                if (edges_seen[direction][edges] > 0)
                    $display("LATENCY EDGES %s %0d count %0d", direction_name(direction), edges,
                             edges_seen[direction][edges]);
            end
            if (wait_head[direction] != wait_tail[direction])
                error($sformatf("%0d %s completions never reached their bank",
                                wait_tail[direction] - wait_head[direction], direction_name(direction)));
        end
        $display("LATENCY WORST %0d", worst);
        $display("LATENCY DONE errors %0d", errors);
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    initial begin
        logic [1:0]  status;
        logic [31:0] value;
        int          polls;

        for (int direction = 0; direction < 2; direction++) begin
            wait_head[direction] = 0;
            wait_tail[direction] = 0;
            written[direction]   = 0;
            for (int index = 0; index < 256; index++) counter[direction][index] = '0;
            for (int edges = 0; edges < MAX_EDGES; edges++) edges_seen[direction][edges] = 0;
            for (int k = 0; k < MAX_CASES; k++) case_count[direction][k] = 0;
        end

        // Both resets at least 32 clk and 8 ring_clk cycles long, ring first.
        repeat (40) @(posedge clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
        @(negedge clk);
        rst_n = 1'b1;

        // READY follows the 128-cycle sweep of the banks.
        value = '0;
        polls = 0;
        while (value[0] !== 1'b1) begin
            repeat (8) @(posedge ring_clk);
            ring_access(OPCODE_READ, REGISTER_STATUS, 32'd0, status, value);
            polls++;
            if (polls > READY_TIMEOUT / 40) begin
                error("READY not set after the reset sweep");
                report();
                $finish;
            end
        end
        armed = 1'b1;

        register_read(REGISTER_ID, value);
        num_classes = value[11:8];
        bin_count        = value[23:16];
        $display("LATENCY CLASSES %0d BINS %0d", num_classes, bin_count);
        if (num_classes < 6 || num_classes > 12 || bin_count == 0 || bin_count * num_classes > 256) begin
            error($sformatf("ID register reads %08h", value));
            report();
            $finish;
        end

        for (int c = 0; c < num_classes; c++) begin
            register_write(CLASS_PAGE + 16'(16 * c + 1), 32'(c << 8));
            register_write(CLASS_PAGE + 16'(16 * c + 2), 32'hFFFF_FFFF);
            register_write(CLASS_PAGE + 16'(16 * c + 3), 32'((c << 8) | 8'hFF));
            register_write(CLASS_PAGE + 16'(16 * c + 5), 32'h1F0);
            register_write(CLASS_PAGE + 16'(16 * c + 6), 32'(class_shift(c)));
        end
        register_write(REGISTER_CONTROL, 32'd1);

        build_plan();
        play_plan();
        report();
        $finish;
    end

endmodule
