`timescale 1ns/1ps
// -----------------------------------------------------------------------------
// trout_top_tb.sv : self-checking testbench of the Trout-PMU top level
// -----------------------------------------------------------------------------

module trout_top_tb;

  import trout_model_pkg::*;
  import trout_top_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Run options and verdict
  // ---------------------------------------------------------------------------

  trout_top_verdict verdict = new();
  string            test_name;
  int               seed;
  int               verbose;
  real              clk_period;
  real              ring_period;
  real              watchdog_ns;

  function automatic void fail(string message);
    verdict.fail(message);
  endfunction

  function automatic void note(string message);
    verdict.note(message);
  endfunction

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  tap_beat_t    tap [4];
  logic [256:0] bus_in  [2];
  logic [256:0] bus_out [2];
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_ready;
  logic [3:0]   irq;
  logic [7:0]   scan_out;

`define TROUT_TAP(n) \
    .tap``n``_ar_valid  (tap[n].ar.valid), \
    .tap``n``_ar_ready  (tap[n].ar.ready), \
    .tap``n``_ar_id     (tap[n].ar.id), \
    .tap``n``_ar_addr   (tap[n].ar.addr), \
    .tap``n``_ar_len    (tap[n].ar.len), \
    .tap``n``_ar_size   (tap[n].ar.size), \
    .tap``n``_ar_burst  (tap[n].ar.burst), \
    .tap``n``_ar_lock   (tap[n].ar.lock), \
    .tap``n``_ar_qos    (tap[n].ar.qos), \
    .tap``n``_ar_snoop  (tap[n].ar.snoop), \
    .tap``n``_ar_domain (tap[n].ar.domain), \
    .tap``n``_aw_valid  (tap[n].aw.valid), \
    .tap``n``_aw_ready  (tap[n].aw.ready), \
    .tap``n``_aw_id     (tap[n].aw.id), \
    .tap``n``_aw_addr   (tap[n].aw.addr), \
    .tap``n``_aw_len    (tap[n].aw.len), \
    .tap``n``_aw_size   (tap[n].aw.size), \
    .tap``n``_aw_burst  (tap[n].aw.burst), \
    .tap``n``_aw_lock   (tap[n].aw.lock), \
    .tap``n``_aw_qos    (tap[n].aw.qos), \
    .tap``n``_aw_snoop  (tap[n].aw.snoop[2:0]), \
    .tap``n``_aw_domain (tap[n].aw.domain), \
    .tap``n``_r_valid   (tap[n].r.valid), \
    .tap``n``_r_ready   (tap[n].r.ready), \
    .tap``n``_r_id      (tap[n].r.id), \
    .tap``n``_r_last    (tap[n].r.last), \
    .tap``n``_r_resp    (tap[n].r.resp), \
    .tap``n``_b_valid   (tap[n].b.valid), \
    .tap``n``_b_ready   (tap[n].b.ready), \
    .tap``n``_b_id      (tap[n].b.id), \
    .tap``n``_b_resp    (tap[n].b.resp),

  trout_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    `TROUT_TAP(0)
    `TROUT_TAP(1)
    `TROUT_TAP(2)
    `TROUT_TAP(3)
    .bus0_in        (bus_in[0]),
    .bus0_out       (bus_out[0]),
    .bus1_in        (bus_in[1]),
    .bus1_out       (bus_out[1]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

`undef TROUT_TAP

  // ---------------------------------------------------------------------------
  // Reference model and bench state
  // ---------------------------------------------------------------------------

  trout_top_model         model;
  trout_top_traffic       traffic   [4];
  trout_top_event_log     slice_log [4];
  trout_top_event_log     all_log;
  trout_top_window_search windows;
  trout_top_sample_search samples;
  int                     classes;
  int                     bin_count;

  longint     cycle;
  longint     ring_cycle;
  tap_beat_t  directed  [4][$];
  bit         stream_on [4];
  bit         tap_counting [4];
  bit         tap_ignored  [4];
  longint     counted_total    [4];
  longint     counted_measured [4];
  longint     latency_read     [4];
  longint     measure_start;
  longint     measure_end;

  // timestamp of the slices: ts_time = cycle + ts_offset
  bit         ts_known;
  longint     ts_offset;
  longint     core_release_cycle;
  longint     core_fall_cycle;

  // top registers kept by the bench
  bit         window_tracking;
  int         window_period;
  int         last_window_count;
  int         windows_checked;
  bit [31:0]  bw_threshold  [MAX_CLASSES];
  bit [31:0]  txn_threshold [MAX_CLASSES];
  int         trace_read_total;
  int         trace_read_from [4];
  bit         trace_lossy;
  bit [63:0]  expected_records [4][$];
  int unsigned sample_cleared [4][2][MAX_CLASSES][256];

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // ring_clk runs 0.12% slow of 5 ns from a random phase, so its edges move
  // through every position of the clk period within about a microsecond.

  initial begin
    clk         = 1'b0;
    ring_clk    = 1'b0;
    rst_n       = 1'b0;
    ring_rst_n  = 1'b0;
    cycle       = 0;
    ring_cycle  = 0;

    // Both resets are asserted from time 0, so their synchronized copies
    // reach the outputs a few cycles later, as after any other fall.
    core_fall_cycle = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", verdict.max_errors)) verdict.max_errors = 1;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    verdict.verbose   = verbose;
    verdict.test_name = test_name;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.25;
    void'($urandom(seed));
    ring_period = 5.006;
    watchdog_ns = 400_000.0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(0.31 + $urandom_range(1800) / 1000.0);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
      run_test();
      watchdog();
    join_none
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Each test sets its own limit, about twice its normal run time.
  task automatic watchdog();
    while ($realtime < watchdog_ns) #1000;
    fail($sformatf("watchdog: test %s did not finish within %0.0f ns", test_name, watchdog_ns));
    verdict.finish();
  endtask

  // ---------------------------------------------------------------------------
  // DMA bus columns
  // ---------------------------------------------------------------------------
  // Every cycle carries new random data, also through both resets. bus_out
  // at a falling edge must show what bus_in held two falling edges before.

  logic [256:0] bus_sent [2][$];

  function automatic logic [256:0] random_bus();
    logic [287:0] wide;
    for (int word = 0; word < 9; word++) wide[word * 32 +: 32] = $urandom;
    return wide[256:0];
  endfunction

  initial begin
    bus_in[0] = random_bus();
    bus_in[1] = random_bus();
  end

  always @(negedge clk) begin
    for (int column = 0; column < 2; column++) begin
      if (bus_sent[column].size() >= 2 && bus_out[column] !== bus_sent[column][bus_sent[column].size() - 2])
        fail($sformatf("bus%0d_out is %h, expected bus%0d_in of two cycles before, %h",
                       column, bus_out[column], column, bus_sent[column][bus_sent[column].size() - 2]));
      bus_in[column] = random_bus();
      bus_sent[column].push_back(bus_in[column]);
      if (bus_sent[column].size() > 3) void'(bus_sent[column].pop_front());
    end
  end

  // ---------------------------------------------------------------------------
  // Tap drivers and monitor
  // ---------------------------------------------------------------------------
  // Beats are driven at the falling edge and taken by the slice at the next
  // rising edge, whose cycle number is cycle + 1.

  initial for (int s = 0; s < 4; s++) tap[s] = idle_beat();

  always @(negedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (directed[s].size() != 0) tap[s] = directed[s].pop_front();
      else if (stream_on[s]) tap[s] = traffic[s].step(cycle + 1);
      else tap[s] = idle_beat();
    end
  end

  function automatic void note_request(int s, int dir, request_beat_t beat, longint now);
    int c;
    int bytes;
    c = model.slices[s].request(dir, int'(beat.id), beat.addr, beat.id, beat.qos, beat.len, beat.size, 32'(now));
    if (c < 0) return;
    bytes = int'(model.slices[s].request_bytes(beat.len, beat.size));
    slice_log[s].request(c, dir, now, bytes);
    all_log.request(c, dir, now, bytes);
  endfunction

  function automatic void note_completion(int s, int dir, logic [6:0] id, longint now);
    int index;
    index = model.slices[s].completion(dir, int'(id), 32'(now));
    if (index < 0) return;
    slice_log[s].completion(index / bin_count, now);
    counted_total[s]++;
    if (now >= measure_start && now < measure_end) counted_measured[s]++;
  endfunction

  // cycle still holds the count before this edge, so the edge is cycle + 1
  always @(posedge clk) begin
    automatic longint now = cycle + 1;
    if (model != null) begin
      for (int s = 0; s < 4; s++) begin
        automatic tap_beat_t beat          = tap[s];
        automatic bit        read_done     = beat.r.valid && beat.r.ready && beat.r.last;
        automatic bit        write_done    = beat.b.valid && beat.b.ready;
        automatic bit        read_request  = beat.ar.valid && beat.ar.ready;
        automatic bit        write_request = beat.aw.valid && beat.aw.ready;
        if (!(read_done || write_done || read_request || write_request || (beat.r.valid && beat.r.ready))) continue;
        if (!tap_counting[s]) begin
          if (!tap_ignored[s]) fail($sformatf("bench drove tap %0d while the state of the slice is not known", s));
          continue;
        end
        if (read_done)     note_completion(s, DIR_READ, beat.r.id, now);
        if (write_done)    note_completion(s, DIR_WRITE, beat.b.id, now);
        if (read_request)  note_request(s, DIR_READ, beat.ar, now);
        if (write_request) note_request(s, DIR_WRITE, beat.aw, now);
      end
      for (int s = 0; s < 4; s++)
        while (model.slices[s].outlier_queue.size() != 0)
          expected_records[2'(s)].push_back(model.slices[s].outlier_queue.pop_front());
    end
  end

  function automatic void set_counting(int s, bit on);
    tap_counting[s] = on;
    if (model != null) model.slices[s].ready = on;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // directed beats for one slice, one entry per cycle from the next falling edge
  task automatic wait_directed_done();
    longint deadline = cycle + 200_000;
    while (directed[0].size() + directed[1].size() + directed[2].size() + directed[3].size() != 0) begin
      if (cycle > deadline) begin
        fail("directed tap beats were not consumed");
        return;
      end
      @(negedge clk);
    end
  endtask

  function automatic void pad_directed(int s, int length);
    while (directed[s].size() < length) directed[s].push_back(idle_beat());
  endfunction

  // ---------------------------------------------------------------------------
  // Interrupt monitor
  // ---------------------------------------------------------------------------

  bit [3:0] irq_enable_known;
  longint   irq_enable_settle;
  bit [3:0] irq_hold;

  initial begin
    irq_enable_known  = 4'd0;
    irq_enable_settle = 0;
    irq_hold          = 4'd0;
  end

  always @(negedge clk) begin
    if (rst_n && cycle >= irq_enable_settle && (irq & ~irq_enable_known) != 0)
      fail($sformatf("irq is %b while IRQ_ENABLE is %b", irq, irq_enable_known));
    if ((irq_hold & ~irq) != 0)
      fail($sformatf("irq is %b, but the source of bits %b stays set", irq, irq_hold));
    if (!rst_n && cycle >= core_fall_cycle + 10 && irq != 4'd0)
      fail($sformatf("irq is %b while the core domain is in reset", irq));
  end

  // ---------------------------------------------------------------------------
  // Host ring port
  // ---------------------------------------------------------------------------
  // The host drives at the falling edge of ring_clk, so a header sent at a
  // falling edge where ring_out_ready is high is taken at the next rising
  // edge while ring_out_ready is still high.

  bit          access_open;
  bit          ring_busy;
  bit [15:0]   response_flits [$];
  longint      last_flit_ring;
  longint      access_header_ring;
  longint      access_header_cycle;
  longint      access_done_cycle;
  longint      ring_ready_due;
  bit          ring_ready_seen;
  int          ring_reset_count;
  longint      ring_fall_ring;
  longint      ring_release_ring;
  longint      ring_first_ready_ring;
  bit          ring_ready_pending;
  int          busy_seen;
  longint      access_ring_cycles [2];
  int          access_kinds [2];
  longint      response_first_ring;
  bit          ready_exact;
  longint      ready_rise_ring;

  initial begin
    ring_in_valid      = 1'b0;
    ring_in_data       = 16'd0;
    access_open        = 1'b0;
    ring_busy          = 1'b0;
    ring_ready_due     = -1;
    ring_reset_count   = 0;
    ring_fall_ring     = 0;
    ring_release_ring  = -100;
    ring_ready_pending = 1'b0;
    busy_seen          = 0;
    access_ring_cycles = '{0, 0};
    access_kinds       = '{0, 0};
    ready_exact        = 1'b0;
    ready_rise_ring    = -1;
  end

  always @(negedge ring_clk) begin
    automatic int flits_before  = response_flits.size();
    automatic bit ring_in_reset = !ring_rst_n || ring_cycle < ring_fall_ring + 8;

    // ring domain reset
    if (!ring_rst_n && ring_cycle >= ring_fall_ring + 6) begin
      if (ring_out_valid) fail("ring_out_valid is high while the ring domain is in reset");
      if (ring_out_ready) fail("ring_out_ready is high while the ring domain is in reset");
    end
    if (ring_rst_n && ring_cycle < ring_release_ring + 4 && ring_out_ready)
      fail("ring_out_ready rose before the root could have sent its start-up marker");
    if (ring_ready_pending && ring_out_ready) begin
      ring_ready_pending    = 1'b0;
      ring_first_ready_ring = ring_cycle;
    end

    // response flits
    if (ring_out_valid) begin
      if (!access_open) begin
        if (!(ring_cycle <= ring_fall_ring + 6))
          fail($sformatf("ring_out_valid with flit %h while no access is outstanding", ring_out_data));
      end else begin
        if (flits_before != 0 && last_flit_ring != ring_cycle - 1)
          fail("the flits of a RESPONSE are not in consecutive cycles");
        if (flits_before >= 3) fail($sformatf("a RESPONSE has more than three flits (%h)", ring_out_data));
        else response_flits.push_back(ring_out_data);
        if (flits_before == 0) response_first_ring = ring_cycle;
        last_flit_ring = ring_cycle;
        if (flits_before == 2) begin
          ring_ready_due     = ring_cycle + 8;
          ring_ready_seen    = 1'b0;
          ready_rise_ring    = ring_cycle + 1;
        end
      end
    end else if (access_open && flits_before inside {[1:2]} && !ring_in_reset) begin
      fail($sformatf("a RESPONSE stopped after %0d flits", flits_before));
    end

    // ring_out_ready while an access is outstanding
    if (access_open && !ring_in_reset && ring_cycle >= access_header_ring + 3 && flits_before < 2 && ring_out_ready)
      fail("ring_out_ready is high while an access is outstanding");
    if (ring_out_ready) ring_ready_seen = 1'b1;
    if (ring_cycle == ring_ready_due && !ring_ready_seen && ring_rst_n && ring_fall_ring < ring_ready_due - 16)
      fail("ring_out_ready did not rise within eight cycles of the last RESPONSE flit");

    // exact ring_out_ready edges, where the test asks for them
    if (ready_exact && access_open && !ring_in_reset && ring_cycle > access_header_ring && flits_before < 3
        && ring_out_ready)
      fail($sformatf("ring_out_ready is high %0d ring cycles after a header, before the last RESPONSE flit",
                     ring_cycle - access_header_ring));
    if (ready_exact && ring_cycle == ready_rise_ring && !ring_in_reset && !ring_out_ready)
      fail("ring_out_ready did not rise in the cycle after the last RESPONSE flit");
  end

  task automatic wait_ring_ready(int limit = 4000);
    longint deadline;
    @(negedge ring_clk);
    deadline = ring_cycle + limit;
    while (ring_out_ready !== 1'b1) begin
      if (ring_cycle > deadline) begin
        fail($sformatf("ring_out_ready stayed low for %0d ring cycles", limit));
        return;
      end
      @(negedge ring_clk);
    end
  endtask

  // One access at a time, served by a single process so that the access code
  // exists once. discarded is set when a ring reset cut the access short.
  // The header goes out in the first ring cycle in which ring_out_ready is
  // high.
  int        host_opcode;
  int        host_target;
  bit [15:0] host_address;
  bit [31:0] host_wdata;
  bit [1:0]  host_status;
  bit [31:0] host_rdata;
  bit [15:0] host_header;
  int        host_gap_after [4];
  longint    host_last_flit_ring;
  bit        host_discarded;
  bit        host_request;
  bit        host_done;

  initial begin
    host_request = 1'b0;
    host_done    = 1'b0;
    clear_host_gaps();
    forever begin
      wait (host_request);
      serve_access();
      host_request = 1'b0;
      host_done    = 1'b1;
    end
  end

  // idle ring cycles that the host leaves after each flit of its next packet
  function automatic void clear_host_gaps();
    foreach (host_gap_after[i]) host_gap_after[i] = 0;
  endfunction

  task automatic ring_access(input int opcode, input int target, input bit [15:0] address, input bit [31:0] wdata,
                             output bit [1:0] status, output bit [31:0] rdata, output bit discarded);
    if (ring_busy) fail("bench started two ring accesses at once");
    ring_busy    = 1'b1;
    host_opcode  = opcode;
    host_target  = target;
    host_address = address;
    host_wdata   = wdata;
    host_done    = 1'b0;
    host_request = 1'b1;
    wait (host_done);
    status    = host_status;
    rdata     = host_rdata;
    discarded = host_discarded;
    ring_busy = 1'b0;
  endtask

  task automatic serve_access();
    bit [15:0] flits [$];
    longint    deadline;
    int        resets_before;
    bit [15:0] header;
    host_status    = STATUS_ERROR;
    host_rdata     = 32'd0;
    host_discarded = 1'b0;
    wait_ring_ready();
    flits.push_back({4'(host_opcode), 3'(host_target), 7'd0, 2'd0});
    flits.push_back(host_address);
    if (host_opcode == int'(OPCODE_WRITE)) begin
      flits.push_back(host_wdata[15:0]);
      flits.push_back(host_wdata[31:16]);
    end
    response_flits.delete();
    resets_before       = ring_reset_count;
    access_open         = 1'b1;
    access_header_ring  = ring_cycle;
    access_header_cycle = cycle;
    foreach (flits[i]) begin
      ring_in_valid       = 1'b1;
      ring_in_data        = flits[i];
      host_last_flit_ring = ring_cycle;
      @(negedge ring_clk);
      if (i < flits.size() - 1) begin
        repeat (host_gap_after[i]) begin
          ring_in_valid = 1'b0;
          ring_in_data  = 16'($urandom);
          @(negedge ring_clk);
        end
      end
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 16'($urandom);
    deadline = ring_cycle + 2400;
    while (response_flits.size() < 3) begin
      if (ring_reset_count != resets_before && ring_cycle > ring_fall_ring + 7) begin
        host_discarded = 1'b1;
        break;
      end
      if (ring_cycle > deadline) begin
        fail($sformatf("no RESPONSE to opcode %0d target %0d address %h after %0d ring cycles",
                       host_opcode, host_target, host_address, ring_cycle - access_header_ring));
        access_open = 1'b0;
        return;
      end
      @(negedge ring_clk);
    end
    access_open       = 1'b0;
    access_done_cycle = cycle;
    access_ring_cycles[host_target == TARGET_TOP] += ring_cycle - access_header_ring;
    access_kinds[host_target == TARGET_TOP]++;
    if (host_discarded) begin
      response_flits.delete();
      return;
    end
    header      = response_flits[0];
    host_header = header;
    host_rdata  = {response_flits[2], response_flits[1]};
    host_status = header[1:0];
    response_flits.delete();
    if (header[15:12] != OPCODE_RESPONSE)
      fail($sformatf("RESPONSE header %h has opcode %0d", header, header[15:12]));
    if (header[8:2] != 7'd0)
      fail($sformatf("RESPONSE header %h has reserved bits set", header));
    if (host_status != STATUS_OK && host_rdata != 32'd0)
      fail($sformatf("%s answer to target %0d address %h carries data %h", status_name(host_status), host_target,
                     host_address, host_rdata));
    if (host_status == STATUS_OK && host_opcode == int'(OPCODE_WRITE) && host_rdata != 32'd0)
      fail($sformatf("WRITE to target %0d address %h answered with data %h", host_target, host_address, host_rdata));
    if (host_status == STATUS_BUSY) busy_seen++;
  endtask

  function automatic int access_kind(int opcode);
    case (opcode)
      int'(OPCODE_WRITE):      return ACCESS_WRITE;
      int'(OPCODE_READ_CLEAR): return ACCESS_READ_CLEAR;
      default:                 return ACCESS_READ;
    endcase
  endfunction

  task automatic plain_access(int opcode, int target, bit [15:0] address, bit [31:0] wdata);
    bit [1:0]  status;
    bit [31:0] rdata;
    bit        discarded;
    ring_access(opcode, target, address, wdata, status, rdata, discarded);
  endtask

  // An access whose answer the model gives.
  task automatic expect_access(int opcode, int target, bit [15:0] address, bit [31:0] wdata = 32'd0,
                               bit [31:0] mask = 32'hFFFF_FFFF, string what = "");
    response_t expected = model.access(access_kind(opcode), target, address, wdata);
    plain_access(opcode, target, address, wdata);
    verdict.check_answer(opcode, target, address, host_discarded, host_status, host_rdata, expected.status, expected.data,
                         mask, what);
  endtask

  task automatic slice_write(int s, bit [15:0] address, bit [31:0] data);
    expect_access(OPCODE_WRITE, s, address, data);
  endtask

  task automatic slice_read(int s, bit [15:0] address, bit [31:0] mask = 32'hFFFF_FFFF);
    expect_access(OPCODE_READ, s, address, 32'd0, mask);
  endtask

  task automatic class_write(int s, int c, int offset, bit [31:0] data);
    slice_write(s, SLICE_CLASS + 16'(16 * c + offset), data);
  endtask

  // Latency counters read and cleared add up to the completions that the
  // slice has counted, which gives the completion rate of the workload.
  task automatic counter_read(int s, int bank, int index, bit clear);
    expect_access(clear ? OPCODE_READ_CLEAR : OPCODE_READ, s, 16'(256 * bank + index), 32'd0, 32'hFFFF_FFFF,
                  $sformatf("counter bank %0d index %0d", bank, index));
    if (clear && bank <= BANK_WRLAT && host_status == STATUS_OK) latency_read[s] += host_rdata;
  endtask

  // accesses whose answer must be OK, without the model
  task automatic raw_read(int target, bit [15:0] address, output bit [31:0] rdata);
    plain_access(OPCODE_READ, target, address, 32'd0);
    verdict.check_status(OPCODE_READ, target, address, host_discarded, host_status, STATUS_OK, "register read");
    rdata = host_rdata;
  endtask

  task automatic raw_read_clear(int target, bit [15:0] address, output bit [31:0] rdata);
    plain_access(OPCODE_READ_CLEAR, target, address, 32'd0);
    verdict.check_status(OPCODE_READ_CLEAR, target, address, host_discarded, host_status, STATUS_OK, "counter read-and-clear");
    rdata = host_rdata;
  endtask

  task automatic raw_write(int target, bit [15:0] address, bit [31:0] data);
    plain_access(OPCODE_WRITE, target, address, data);
    verdict.check_status(OPCODE_WRITE, target, address, host_discarded, host_status, STATUS_OK, "register write");
  endtask

  task automatic expect_status(int opcode, int target, bit [15:0] address, bit [1:0] want, string what);
    plain_access(opcode, target, address, 32'h5A5A_A5A5);
    verdict.check_status(opcode, target, address, host_discarded, host_status, want, what);
  endtask

  task automatic top_write(bit [15:0] address, bit [31:0] data);
    expect_access(OPCODE_WRITE, TARGET_TOP, address, data);
    if (address >= TOP_THRESHOLD && address < TOP_THRESHOLD + 16'(2 * MAX_CLASSES)) begin
      if (address[0]) txn_threshold[(address - TOP_THRESHOLD) / 2] = data;
      else            bw_threshold[(address - TOP_THRESHOLD) / 2]  = data;
    end
  endtask

  task automatic set_irq_enable(bit [3:0] enable);
    irq_enable_settle = 64'h7FFF_FFFF_FFFF_FFFF;
    if (enable != 0) irq_enable_known = irq_enable_known | enable;
    top_write(TOP_IRQ_ENABLE, 32'(enable));
    irq_enable_known  = enable;
    irq_enable_settle = cycle + 4;
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  function automatic void core_reset_model();
    model.core_reset();
    for (int s = 0; s < 4; s++) expected_records[s].delete();
    for (int s = 0; s < 4; s++) begin
      set_counting(s, 1'b0);
      tap_ignored[s] = 1'b1;
      slice_log[s].clear();
    end
    all_log.clear();
    irq_enable_known  = 4'd0;
    irq_enable_settle = cycle + 12;
    irq_hold          = 4'd0;
    ts_known          = 1'b0;
    window_tracking   = 1'b0;
    for (int c = 0; c < MAX_CLASSES; c++) begin
      bw_threshold[c]  = 0;
      txn_threshold[c] = 0;
    end
  endfunction

  // rst_n low for exactly length clk periods, from wherever the caller is
  task automatic core_reset(int length);
    rst_n           = 1'b0;
    core_fall_cycle = cycle;
    core_reset_model();
    #(length * clk_period);
    rst_n              = 1'b1;
    core_release_cycle = cycle;
  endtask

  task automatic ring_reset(int length);
    ring_rst_n     = 1'b0;
    ring_fall_ring = ring_cycle;
    ring_reset_count++;
    #(length * ring_period);
    ring_rst_n         = 1'b1;
    ring_release_ring  = ring_cycle;
    ring_ready_pending = 1'b1;
  endtask

  // Polls STATUS until every slice is READY. Taps stay quiet meanwhile.
  task automatic wait_slices_ready();
    bit [31:0] value;
    for (int s = 0; s < 4; s++) begin
      int polls = 0;
      do begin
        bit [1:0] status;
        bit       discarded;
        ring_access(OPCODE_READ, s, SLICE_STATUS, 32'd0, status, value, discarded);
        if (status == STATUS_NOT_READY || discarded) value = 32'd0;
        else if (status != STATUS_OK) fail($sformatf("STATUS of slice %0d answered %s", s, status_name(status)));
        if (value[31:1] != 0 && !value[0]) fail($sformatf("slice %0d STATUS is %h during its reset sweep", s, value));
        polls++;
        if (polls > 200) begin
          fail($sformatf("slice %0d never reported READY", s));
          return;
        end
      end while (!value[0]);
    end
    for (int s = 0; s < 4; s++) begin
      tap_ignored[s] = 1'b0;
      set_counting(s, 1'b1);
    end
  endtask

  // Power-on: both resets, then the first access in the first cycle that
  // ring_out_ready allows, the identification registers and READY.
  task automatic boot();
    bit [31:0] value;
    bit [1:0]  status;
    bit        discarded;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    ring_fall_ring = ring_cycle;
    ring_reset_count++;
    core_fall_cycle = cycle;
    #(48 * clk_period + $urandom_range(2000) / 1000.0);
    fork
      begin
        #($urandom_range(9000) / 1000.0);
        rst_n              = 1'b1;
        core_release_cycle = cycle;
      end
      begin
        #($urandom_range(9000) / 1000.0);
        ring_rst_n         = 1'b1;
        ring_release_ring  = ring_cycle;
        ring_ready_pending = 1'b1;
      end
    join
    ring_access(OPCODE_READ, TARGET_TOP, TOP_ID, 32'd0, status, value, discarded);
    if (access_header_ring != ring_first_ready_ring)
      fail("the first access after reset did not go out in the first cycle of ring_out_ready");
    if (status != STATUS_OK) fail($sformatf("top ID read after reset answered %s", status_name(status)));
    classes   = int'(value[3:0]);
    bin_count = int'(value[15:8]);
    if (classes < 6 || classes > 12 || bin_count != 256 / classes || value[31:16] != 0 || value[7:4] != 0)
      fail($sformatf("top ID is %h: NUM_CLASSES %0d and BINS %0d are not a valid pair", value, classes, bin_count));
    if (classes < 6 || classes > 12) classes = 8;
    bin_count = 256 / classes;
    model = new(classes);
    for (int s = 0; s < 4; s++) begin
      traffic[s]   = new();
      slice_log[s] = new();
      set_counting(s, 1'b0);
      tap_ignored[s]      = 1'b0;
      counted_total[s]    = 0;
      counted_measured[s] = 0;
      latency_read[s]     = 0;
    end
    all_log = new();
    windows = new();
    samples = new();
    samples.classes   = classes;
    samples.bin_count = bin_count;
    ts_known = 1'b0;

    // a counter while the sweep runs
    ring_access(OPCODE_READ, 0, 16'h0000, 32'd0, status, value, discarded);
    if (!(status inside {STATUS_BUSY, STATUS_OK}) || value != 0)
      fail($sformatf("counter read during the reset sweep answered %s %h", status_name(status), value));
    for (int s = 0; s < 4; s++) slice_read(s, SLICE_ID);
    wait_slices_ready();
  endtask

  // ---------------------------------------------------------------------------
  // Timebase, windows and samples
  // ---------------------------------------------------------------------------

  task automatic timebase_start(int window_cycles, int sample_cycles, longint origin);
    bit [31:0] count;
    longint    low;
    top_write(TOP_WINDOW_CYCLES, window_cycles);
    top_write(TOP_SAMPLE_CYCLES, sample_cycles);
    raw_read(TARGET_TOP, TOP_WINDOW_COUNT, count);
    window_period = model.window_period();
    low = cycle;
    top_write(TOP_CONTROL, 32'd1);
    windows.start(low, cycle, window_period, int'(count), origin);
    samples.period      = model.sample_period();
    samples.enable_low  = low;
    samples.enable_high = cycle;
    samples.origin      = origin;
    window_tracking     = 1'b1;
    last_window_count   = int'(count);
    foreach (sample_cleared[s, kind, c, b]) sample_cleared[s][kind][c][b] = 0;
  endtask

  task automatic timebase_stop();
    samples.disable_low = cycle;
    top_write(TOP_CONTROL, 32'd0);
    samples.disable_high = cycle;
    window_tracking = 1'b0;
  endtask

  // Reads the totals of a completed window and the interrupt bits it set.
  // With only_class set, the totals of that class alone are read, and every
  // other class must have both thresholds at 0.
  task automatic service_window(int only_class = -1);
    bit [31:0] totals [MAX_CLASSES][4];
    bit [31:0] windows_before;
    bit [31:0] windows_after;
    bit [31:0] status;
    bit        bandwidth_hit;
    bit        transactions_hit;
    string     message;
    bit [MAX_CLASSES-1:0] read;
    for (int c = 0; c < MAX_CLASSES; c++) read[c] = (c < classes) && (only_class < 0 || c == only_class);
    raw_read(TARGET_TOP, TOP_WINDOW_COUNT, windows_before);
    for (int c = 0; c < classes; c++)
      for (int f = 0; f < 4; f++) begin
        totals[c][f] = 32'd0;
        if (read[c]) raw_read(TARGET_TOP, TOP_WINDOW_TOTAL + 16'(4 * c + f), totals[c][f]);
      end
    raw_read(TARGET_TOP, TOP_WINDOW_COUNT, windows_after);
    raw_read(TARGET_TOP, TOP_IRQ_STATUS, status);
    raw_write(TARGET_TOP, TOP_IRQ_STATUS, 32'hE);
    wait_cycles(4);
    if ((irq[3:1] & irq_enable_known[3:1]) != 0 && cycle >= irq_enable_settle)
      fail($sformatf("irq is %b after IRQ_STATUS bits 3:1 were cleared", irq));
    if (windows_before != windows_after) begin
      note($sformatf("window totals read across a window end (%0d, %0d)", windows_before, windows_after));
      last_window_count = int'(windows_after);
      return;
    end
    if (!status[IRQ_WINDOW]) fail($sformatf("IRQ_STATUS is %h after a window, WINDOW not set", status));
    if (window_tracking && !windows.observe(all_log, classes, int'(windows_after), read, totals, message)) fail(message);
    bandwidth_hit    = 1'b0;
    transactions_hit = 1'b0;
    for (int c = 0; c < classes; c++) begin
      if (!read[c] && (bw_threshold[c] != 0 || txn_threshold[c] != 0))
        fail($sformatf("bench left a threshold of class %0d set while reading class %0d alone", c, only_class));
      if (bw_threshold[c] != 0 && 33'(totals[c][2]) + 33'(totals[c][3]) >= 33'(bw_threshold[c])) bandwidth_hit = 1'b1;
      if (txn_threshold[c] != 0 && 33'(totals[c][0]) + 33'(totals[c][1]) >= 33'(txn_threshold[c])) transactions_hit = 1'b1;
    end
    if (int'(windows_after) == last_window_count + 1) begin
      if (status[IRQ_BANDWIDTH] != bandwidth_hit)
        fail($sformatf("IRQ_STATUS BANDWIDTH is %0d after a window whose totals give %0d", status[IRQ_BANDWIDTH], bandwidth_hit));
      if (status[IRQ_TRANSACTIONS] != transactions_hit)
        fail($sformatf("IRQ_STATUS TRANSACTIONS is %0d after a window whose totals give %0d", status[IRQ_TRANSACTIONS], transactions_hit));
    end
    last_window_count = int'(windows_after);
    windows_checked++;
  endtask

  // ---------------------------------------------------------------------------
  // Trace buffer
  // ---------------------------------------------------------------------------
  // A record read back must be the oldest expected record of its slice. In a
  // lossy phase earlier records of the slice may have been dropped. A read
  // and a write record of one edge share the time field and may come in
  // either order.

  task automatic check_record(bit [63:0] record);
    int     source = int'(record[31:30]);
    int     pick   = -1;
    longint offset;
    for (int i = 0; i < expected_records[source].size(); i++) begin
      bit [63:0] expected = expected_records[source][i];
      if (expected[31:0] != record[31:0]) begin
        if (!trace_lossy && i >= 1) break;
        continue;
      end
      if (ts_known && longint'(record[63:32]) - longint'(expected[63:32]) != ts_offset) begin
        if (!trace_lossy && i >= 1) break;
        continue;
      end
      pick = i;
      break;
    end
    if (pick < 0) begin
      fail($sformatf("trace record %h from slice %0d matches no expected record (next expected %h, %0d waiting)", record, source,
                     expected_records[source].size() != 0 ? expected_records[source][0] : 64'd0,
                     expected_records[source].size()));
      return;
    end
    if (pick > 0 && !trace_lossy && expected_records[source][0][63:32] != expected_records[source][1][63:32])
      fail($sformatf("trace record %h from slice %0d came before the older record %h", record, source,
                     expected_records[source][0]));
    if (!ts_known) begin
      ts_offset = longint'(record[63:32]) - longint'(expected_records[source][pick][63:32]);
      ts_known  = 1'b1;
      if (-ts_offset < core_release_cycle || -ts_offset > core_release_cycle + 24)
        fail($sformatf("outlier time field %0d is not the cycle count since the core reset ended (offset %0d, reset ended at cycle %0d)",
                       record[63:32], ts_offset, core_release_cycle));
    end
    // records of another time before the match were dropped by the slice
    for (int i = pick - 1; i >= 0; i--)
      if (expected_records[source][i][63:32] != expected_records[source][pick][63:32]) expected_records[source].delete(i);
    for (int i = 0; i < expected_records[source].size(); i++)
      if (expected_records[source][i] == {record[63:32] - 32'(ts_offset), record[31:0]}) begin
        expected_records[source].delete(i);
        break;
      end
    trace_read_total++;
    trace_read_from[source]++;
  endtask

  task automatic read_records(int count);
    bit [31:0] low;
    bit [31:0] high;
    for (int i = 0; i < count; i++) begin
      raw_read(TARGET_TOP, TOP_TRACE_DATA_LO, low);
      raw_read(TARGET_TOP, TOP_TRACE_DATA_HI, high);
      check_record({high, low});
    end
  endtask

  task automatic service_trace(int most);
    bit [31:0] count;
    raw_read(TARGET_TOP, TOP_TRACE_COUNT, count);
    if (count > 512) fail($sformatf("TRACE_COUNT is %0d", count));
    read_records(int'(count) < most ? int'(count) : most);
    raw_write(TARGET_TOP, TOP_IRQ_STATUS, 32'h1);
  endtask

  // Reads until the buffer stays empty, then checks that nothing is missing.
  task automatic drain_trace(bit expect_all);
    bit [31:0] count;
    bit [31:0] value;
    int        empty_reads = 0;
    int        rounds      = 0;
    while (empty_reads < 2) begin
      raw_read(TARGET_TOP, TOP_TRACE_COUNT, count);
      if (count > 512) fail($sformatf("TRACE_COUNT is %0d", count));
      if (count == 0) begin
        empty_reads++;
        wait_cycles(200);
      end else begin
        empty_reads = 0;
        read_records(int'(count));
      end
      rounds++;
      if (rounds > 400) begin
        fail("the trace buffer does not run empty");
        return;
      end
    end
    raw_read(TARGET_TOP, TOP_TRACE_DATA_LO, value);
    if (value != 0) fail($sformatf("TRACE_DATA_LO of an empty trace buffer is %h", value));
    raw_read(TARGET_TOP, TOP_TRACE_DATA_HI, value);
    if (value != 0) fail($sformatf("TRACE_DATA_HI of an empty trace buffer is %h", value));
    raw_read(TARGET_TOP, TOP_TRACE_COUNT, count);
    if (count != 0) fail($sformatf("TRACE_COUNT is %0d after reads of an empty trace buffer", count));
    if (expect_all)
      for (int s = 0; s < 4; s++)
        if (expected_records[s].size() != 0)
          fail($sformatf("%0d outlier records of slice %0d never reached the trace buffer (first %h)", expected_records[s].size(),
                         s, expected_records[s][0]));
  endtask

  // ---------------------------------------------------------------------------
  // Counter checks
  // ---------------------------------------------------------------------------

  // Every nonzero latency counter of the model and a few zero ones, read
  // and cleared.
  task automatic check_latency_counters(int zero_checks = 4);
    for (int s = 0; s < 4; s++) begin
      for (int bank = BANK_RDLAT; bank <= BANK_WRLAT; bank++) begin
        for (int index = 0; index < 256; index++)
          if (model.slices[s].counter(bank, index) != 0) counter_read(s, bank, index, 1'b1);
        for (int i = 0; i < zero_checks; i++) begin
          int index = $urandom_range(classes * bin_count - 1);
          if (model.slices[s].counter(bank, index) == 0) counter_read(s, bank, index, 1'b0);
        end
      end
    end
  endtask

  // Sample counters of one timebase session, found by the sample search.
  task automatic check_sample_counters();
    bit          wanted [4][2][MAX_CLASSES][256];
    int unsigned values [4][2][MAX_CLASSES][256];
    string       message;
    int          reads = 0;
    for (int s = 0; s < 4; s++) begin
      samples.bw_shift[s]  = int'(model.slices[s].bw_shift);
      samples.occ_shift[s] = int'(model.slices[s].occ_shift);
      samples.sampling[s]  = model.slices[s].control[0];
    end
    samples.prepare(slice_log);
    samples.reachable(wanted);
    for (int s = 0; s < 4; s++)
      for (int kind = 0; kind < 2; kind++)
        for (int c = 0; c < classes; c++)
          for (int b = 0; b < bin_count; b++) begin
            values[s][kind][c][b] = sample_cleared[s][kind][c][b];
            if (wanted[s][kind][c][b]) begin
              bit [31:0] value;
              raw_read_clear(s, 16'(256 * (BANK_BW + kind) + c * bin_count + b), value);
              values[s][kind][c][b] += value;
              reads++;
            end
          end
    note($sformatf("sample check read %0d counters", reads));
    if (!samples.search(values, message)) fail({"sample counters: ", message});
    else note($sformatf("samples match %0d strobes from cycle %0d", samples.matched_strobes, samples.matched_phase));
  endtask

  // ---------------------------------------------------------------------------
  // Configuration helpers
  // ---------------------------------------------------------------------------

  // class c of a slice takes addresses c << 40 to (c << 40) + 2^40 - 1
  task automatic configure_class_regions(int s, int shift_base, bit [31:0] outlier);
    for (int c = 0; c < classes; c++) begin
      if (c != 0) class_write(s, c, CLASS_BASE_HI, 32'(c << 8));
      class_write(s, c, CLASS_LIMIT_LO, 32'hFFFF_FFFF);
      class_write(s, c, CLASS_LIMIT_HI, 32'((c << 8) | 8'hFF));
      class_write(s, c, CLASS_QOS, 32'h1F0);
      class_write(s, c, CLASS_SHIFT, 32'(shift_base + (c + s) % 2));
      class_write(s, c, CLASS_OUTLIER, outlier);
    end
  endtask

  function automatic void traffic_regions(int s);
    traffic[s].region_base.delete();
    traffic[s].region_span.delete();
    for (int c = 0; c < classes; c++) traffic[s].add_region(44'(c) << 40, (44'd1 << 40) - 1);
  endfunction

  task automatic stream_drain(longint limit = 20_000);
    longint deadline = cycle + limit;
    for (int s = 0; s < 4; s++) traffic[s].requests_on = 1'b0;
    while (traffic[0].pending_total() + traffic[1].pending_total() + traffic[2].pending_total()
           + traffic[3].pending_total() != 0 || traffic[0].burst_tag >= 0) begin
      if (cycle > deadline) begin
        fail("tap traffic did not drain");
        break;
      end
      @(negedge clk);
    end
    wait_cycles(2);
    for (int s = 0; s < 4; s++) stream_on[s] = 1'b0;
  endtask

  // A cycle-by-cycle sequence on one direction of slice s: request of tag t
  // at request_at[i] and its completion at complete_at[i], counted from the
  // next falling edge.
  function automatic void schedule_pair(int s, int dir, int tag, int request_at, int complete_at, bit [43:0] addr,
                                        int len = 0, int size = 3, int qos = 0);
    pad_directed(s, complete_at + 1);
    if (!request_free(s, dir, request_at) || !completion_free(s, dir, complete_at))
      fail($sformatf("bench scheduled two beats into one cycle of slice %0d", s));
    if (dir == DIR_READ) begin
      directed[s][request_at].ar  = request_beat(tag, addr, len, size, qos);
      directed[s][complete_at].r  = completion_beat(tag);
    end else begin
      directed[s][request_at].aw  = request_beat(tag, addr, len, size, qos);
      directed[s][complete_at].b  = completion_beat(tag);
    end
  endfunction


  // A directed schedule of one slice, built while its queue is idle.
  // Entries count cycles from the next falling edge. A tag may be requested
  // again in the cycle of its completion, as the older transaction.
  int tag_release [4][2][128];

  function automatic void schedule_clear(int s);
    for (int dir = 0; dir < 2; dir++)
      for (int tag = 0; tag < 128; tag++) tag_release[s][dir][tag] = 0;
  endfunction

  function automatic bit request_free(int s, int dir, int at);
    if (at >= directed[s].size()) return 1'b1;
    return (dir == DIR_READ) ? !directed[s][at].ar.valid : !directed[s][at].aw.valid;
  endfunction

  function automatic bit completion_free(int s, int dir, int at);
    if (at >= directed[s].size()) return 1'b1;
    return (dir == DIR_READ) ? !directed[s][at].r.valid : !directed[s][at].b.valid;
  endfunction

  // Places a transaction at the first free request slot from at, and its
  // completion at the first free slot latency cycles later. beats non-last
  // R beats go into free cycles before the last one. Returns the
  // completion slot.
  function automatic int schedule(int s, int dir, int id, int at, int latency, bit [43:0] addr,
                                  int len = 0, int size = 3, int qos = 0, int beats = 0);
    int request_at = (at > tag_release[s][dir][id]) ? at : tag_release[s][dir][id];
    int complete_at;
    while (!request_free(s, dir, request_at)) request_at++;
    complete_at = request_at + ((latency < 1) ? 1 : latency);
    while (!completion_free(s, dir, complete_at)) complete_at++;
    schedule_pair(s, dir, id, request_at, complete_at, addr, len, size, qos);
    if (dir == DIR_READ)
      for (int k = complete_at - 1; k > request_at && beats > 0; k--)
        if (completion_free(s, dir, k)) begin
          directed[s][k].r = completion_beat(id, 1'b0);
          beats--;
        end
    tag_release[s][dir][id] = complete_at;
    return complete_at;
  endfunction

  // A bare completion of a tag that has no request
  function automatic void schedule_orphan(int s, int dir, int id, int at);
    pad_directed(s, at + 1);
    if (dir == DIR_READ) directed[s][at].r = completion_beat(id);
    else                 directed[s][at].b = completion_beat(id);
  endfunction

  // ---------------------------------------------------------------------------
  // Test: workload
  // ---------------------------------------------------------------------------
  // All four slices at one request and one completion per direction in
  // every cycle, windows and samples running, interrupts served as they come.

  task automatic test_workload();
    int     run_cycles;
    longint start;
    longint drain_end;
    real    lowest;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 6000;
    boot();
    for (int s = 0; s < 4; s++) begin
      slice_write(s, SLICE_CONTROL, 32'h3);
      slice_write(s, SLICE_BW_SHIFT, 32'd12);
      slice_write(s, SLICE_OCC_SHIFT, 32'd2);
      configure_class_regions(s, 4, 32'd120);
    end
    top_write(TOP_TRACE_LEVEL, 32'd16);
    top_write(TOP_THRESHOLD + 16'(0), 32'd1);
    top_write(TOP_THRESHOLD + 16'(3), 32'h8000_0000);
    set_irq_enable(4'hF);
    timebase_start(4096, 512, -1_000_000);

    for (int s = 0; s < 4; s++) begin
      traffic[s].clear();
      traffic_regions(s);
      traffic[s].latency_min   = 2;
      traffic[s].latency_max   = 48;
      traffic[s].long_permille = 2;
      traffic[s].long_min      = 150;
      traffic[s].long_max      = 250;
    end
    @(negedge clk);
    start = cycle + 1;
    for (int s = 0; s < 4; s++) stream_on[s] = 1'b1;
    measure_start = start + 64;
    measure_end   = start + run_cycles;

    while (cycle < measure_end) begin
      if (irq[IRQ_WINDOW]) service_window();
      else if (irq[IRQ_TRACE]) service_trace(12);
      else wait_cycles(8);
    end
    for (int s = 0; s < 4; s++) traffic[s].requests_on = 1'b0;
    while (traffic[0].pending_total() + traffic[1].pending_total() + traffic[2].pending_total() + traffic[3].pending_total() != 0) begin
      if (irq[IRQ_WINDOW]) service_window();
      else wait_cycles(4);
    end
    for (int s = 0; s < 4; s++) stream_on[s] = 1'b0;
    drain_end = cycle;

    // the window that holds the tail of the traffic
    while (cycle < drain_end + window_period + 400) begin
      if (irq[IRQ_WINDOW]) service_window();
      else if (irq[IRQ_TRACE]) service_trace(12);
      else wait_cycles(8);
    end
    timebase_stop();
    if (windows_checked < 2) fail($sformatf("only %0d windows were checked", windows_checked));
    drain_trace(1'b1);
    raw_write(TARGET_TOP, TOP_IRQ_STATUS, 32'hF);
    check_latency_counters();
    check_sample_counters();
    for (int s = 0; s < 4; s++) slice_read(s, SLICE_STATUS);

    // completions the slice counted inside the measured interval
    lowest = 1.0e9;
    for (int s = 0; s < 4; s++) begin
      longint counted = latency_read[s] - (counted_total[s] - counted_measured[s]);
      real    rate    = real'(counted) / real'(measure_end - measure_start);
      note($sformatf("slice %0d counted %0d completions in %0d cycles", s, counted, measure_end - measure_start));
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE completions_per_cycle %0.3f", lowest);
    if (lowest < 2.0) fail($sformatf("lowest completion rate %0.3f per cycle is below 2.0", lowest));
    if (trace_read_total < 20) fail($sformatf("only %0d outlier records were read", trace_read_total));
  endtask

  // ---------------------------------------------------------------------------
  // Test: links
  // ---------------------------------------------------------------------------
  // Every completion is an outlier, so the trace buffer fills, the links
  // stall and the slices drop records. Afterwards the buffer is read empty,
  // refilled past entry 512 and read again.

  task automatic test_links();
    bit [31:0] value;
    longint    stop;
    int        first_share [4];
    boot();
    for (int s = 0; s < 4; s++) begin
      slice_write(s, SLICE_CONTROL, 32'h3);
      class_write(s, 0, CLASS_LIMIT_LO, 32'hFFFF_FFFF);
      class_write(s, 0, CLASS_LIMIT_HI, 32'hFFF);
      class_write(s, 0, CLASS_QOS, 32'h1F0);
      class_write(s, 0, CLASS_SHIFT, 32'd31);
      class_write(s, 0, CLASS_OUTLIER, 32'd0);
    end
    top_write(TOP_TRACE_LEVEL, 32'd512);
    set_irq_enable(4'h3);
    timebase_start(8192, 1024, -1_000_000);

    // flood
    for (int s = 0; s < 4; s++) begin
      traffic[s].clear();
      traffic[s].latency_min = 1;
      traffic[s].latency_max = 24;
    end
    @(negedge clk);
    for (int s = 0; s < 4; s++) stream_on[s] = 1'b1;
    stop = cycle + 640;
    while (cycle < stop) begin
      if (irq[IRQ_WINDOW]) service_window();
      else wait_cycles(8);
    end
    stream_drain();
    wait_cycles(300);

    raw_read(TARGET_TOP, TOP_TRACE_COUNT, value);
    if (value != 512) fail($sformatf("TRACE_COUNT is %0d with the trace buffer full, expected 512", value));
    raw_read(TARGET_TOP, TOP_IRQ_STATUS, value);
    if (!value[IRQ_TRACE]) fail("TRACE interrupt not set with TRACE_COUNT at TRACE_LEVEL 512");
    if (!irq[IRQ_TRACE]) fail("irq[0] low with the TRACE interrupt set and enabled");
    for (int s = 0; s < 4; s++) begin
      slice_read(s, SLICE_STATUS, ~(32'd1 << STATUS_OUTLIER_LOST));
      raw_read(s, SLICE_STATUS, value);
      if (!value[STATUS_OUTLIER_LOST]) fail($sformatf("slice %0d did not set OUTLIER_LOST", s));
      raw_write(s, SLICE_STATUS, 32'd1 << STATUS_OUTLIER_LOST);
      slice_read(s, SLICE_STATUS);
    end

    // read back, first the 512 held records
    trace_lossy = 1'b1;
    for (int s = 0; s < 4; s++) trace_read_from[s] = 0;
    trace_read_total = 0;
    while (trace_read_total < 512) begin
      if (irq[IRQ_WINDOW]) service_window();
      else read_records(16);
    end
    for (int s = 0; s < 4; s++) begin
      first_share[s] = trace_read_from[s];
      if (first_share[s] < 112 || first_share[s] > 144)
        fail($sformatf("slice %0d holds %0d of the first 512 records; round-robin gives each slice about 128", s, first_share[s]));
    end
    drain_trace(1'b0);
    if (trace_read_total > 512 + 4 * 24)
      fail($sformatf("%0d records read after a full trace buffer; the links and queues hold at most %0d more", trace_read_total,
                     4 * 24));
    raw_write(TARGET_TOP, TOP_IRQ_STATUS, 32'h1);
    raw_read(TARGET_TOP, TOP_IRQ_STATUS, value);
    if (value[IRQ_TRACE]) fail("TRACE interrupt stays set with an empty trace buffer");
    for (int s = 0; s < 4; s++) expected_records[s].delete();

    // Bursts that stall every link but fit the queue and the receive
    // buffer: 10 records per slice in 5 cycles against a merge that takes
    // one record per cycle. Nothing may be lost. Records are read back while
    // the bursts are written, so that some fetches meet a write to the same
    // macro.
    trace_lossy = 1'b0;
    for (int round = 0; round < 6; round++) begin
      for (int s = 0; s < 4; s++) begin
        schedule_clear(s);
        for (int i = 0; i < 5; i++) begin
          schedule_pair(s, DIR_READ, i, i, 40 + i, 44'(round));
          schedule_pair(s, DIR_WRITE, i, i, 40 + i, 44'(round));
        end
      end
      fork
        wait_directed_done();
        repeat (2) service_trace(1);
      join
      wait_cycles(60);
    end
    for (int s = 0; s < 4; s++) slice_read(s, SLICE_STATUS);
    drain_trace(1'b1);

    // refill past entry 512 at a rate the merge keeps up with
    trace_lossy = 1'b0;
    for (int s = 0; s < 4; s++) begin
      traffic[s].clear();
      traffic[s].request_percent    = 3;
      traffic[s].completion_percent = 60;
      traffic[s].force_complete     = 1'b0;
      traffic[s].latency_min        = 1;
      traffic[s].latency_max        = 30;
    end
    @(negedge clk);
    for (int s = 0; s < 4; s++) stream_on[s] = 1'b1;
    stop = cycle + 800;
    while (cycle < stop) begin
      if (irq[IRQ_WINDOW]) service_window();
      else service_trace(2);
    end
    stream_drain();
    wait_cycles(100);
    raw_read(TARGET_TOP, TOP_TRACE_COUNT, value);
    if (value < 40) fail($sformatf("refill left only %0d records", value));
    drain_trace(1'b1);
    for (int s = 0; s < 4; s++) slice_read(s, SLICE_STATUS);
    wait_next_window();
    timebase_stop();
    if (windows_checked < 2) fail($sformatf("only %0d windows were checked", windows_checked));
    check_latency_counters();
  endtask

  task automatic wait_next_window();
    int     checked  = windows_checked;
    longint deadline = cycle + 3 * window_period + 2000;
    while (windows_checked == checked) begin
      if (cycle > deadline) begin
        fail("no window completed");
        return;
      end
      if (irq[IRQ_WINDOW]) service_window();
      else wait_cycles(8);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test: ring
  // ---------------------------------------------------------------------------

  task automatic test_ring();
    bit [31:0] value;
    bit [1:0]  status;
    bit        discarded;
    boot();

    // every target
    for (int t = 0; t < 4; t++) slice_read(t, SLICE_ID);
    expect_access(OPCODE_READ, TARGET_TOP, TOP_ID);
    for (int t = 5; t < 8; t++) begin
      expect_status(OPCODE_READ, t, TOP_ID, STATUS_ERROR, "target above 4");
      expect_status(OPCODE_WRITE, t, TOP_CONTROL, STATUS_ERROR, "target above 4");
      expect_status(OPCODE_READ_CLEAR, t, 16'h0000, STATUS_ERROR, "target above 4");
    end
    expect_access(OPCODE_READ, TARGET_TOP, TOP_CONTROL);
    malformed_packets();

    // register maps
    for (int s = 0; s < 4; s++) check_slice_map(s);
    check_top_map();

    // a stray packet while ring_out_ready is low is dropped
    stray_packet_check();

    // ring reset alone in the middle of an access
    for (int offset = 0; offset < 28; offset += 2) ring_reset_mid_access(offset + offset / 8);

    // core reset alone with an access waiting in a bank
    core_reset_in_flight();

    // both resets at their minimum length from a random state
    for (int round = 0; round < 3; round++) both_resets_random();
    if (busy_seen == 0) fail("no counter access was answered BUSY during a reset sweep");
  endtask

  // Headers whose opcode is not an access, each followed by one flit, and
  // accesses with an idle cycle between two of their flits. The root answers
  // each ERROR with the target of the header, and no register changes.
  task automatic malformed_packets();
    int opcodes [$] = '{0, int'(OPCODE_RESPONSE), int'(OPCODE_MARKER), 6, 9, 15};
    int gaps    [$] = '{1, 2, 3, 1, 3};
    int targets [$] = '{TARGET_TOP, TARGET_TOP, TARGET_TOP, 1, 2};
    int kinds   [$] = '{int'(OPCODE_READ), int'(OPCODE_WRITE), int'(OPCODE_WRITE), int'(OPCODE_READ_CLEAR),
                        int'(OPCODE_WRITE)};
    foreach (opcodes[i]) begin
      expect_status(opcodes[i], i % 5, TOP_TRACE_LEVEL, STATUS_ERROR, "header that is not an access");
      if (host_header[11:9] != 3'(i % 5))
        fail($sformatf("ERROR answer to opcode %0d carries target %0d, expected %0d", opcodes[i], host_header[11:9], i % 5));
    end
    foreach (gaps[i]) begin
      bit [15:0] address = (targets[i] == TARGET_TOP) ? TOP_TRACE_LEVEL : SLICE_CONTROL;
      host_gap_after[gaps[i] - 1] = 1;
      expect_status(kinds[i], targets[i], address, STATUS_ERROR, "packet with a gap");
      clear_host_gaps();
      if (host_header[11:9] != 3'(targets[i]))
        fail($sformatf("ERROR answer to a packet with a gap carries target %0d, expected %0d", host_header[11:9],
                       targets[i]));
    end
    expect_access(OPCODE_READ, TARGET_TOP, TOP_TRACE_LEVEL);
    slice_read(1, SLICE_CONTROL);
    slice_read(2, SLICE_CONTROL);
  endtask

  task automatic check_slice_map(int s);
    bit [15:0] unmapped [$];
    unmapped = '{16'h0405, 16'h0406, 16'h04FF, 16'h0508, 16'h050F, 16'h05FF, 16'h0600, 16'h1000, 16'hFFFF, 16'h0800};
    unmapped.push_back(SLICE_CLASS + 16'(16 * classes));
    unmapped.push_back(SLICE_CLASS + 16'(16 * classes + 7));
    unmapped.push_back(SLICE_CLASS + 16'(16 * (classes - 1) + 8));
    foreach (unmapped[i]) begin
      expect_access(OPCODE_READ, s, unmapped[i]);
      expect_access(OPCODE_WRITE, s, unmapped[i], $urandom);
    end
    expect_access(OPCODE_READ_CLEAR, s, unmapped[0]);
    // counters take no write, ID takes no write
    expect_access(OPCODE_WRITE, s, 16'(256 * $urandom_range(3) + $urandom_range(255)), $urandom);
    expect_access(OPCODE_WRITE, s, 16'h03FF, $urandom);
    expect_access(OPCODE_WRITE, s, SLICE_ID, $urandom);
    slice_read(s, SLICE_ID);
    // every register field
    slice_write(s, SLICE_CONTROL, $urandom);
    slice_write(s, SLICE_BW_SHIFT, $urandom);
    slice_write(s, SLICE_OCC_SHIFT, $urandom);
    slice_read(s, SLICE_CONTROL);
    slice_read(s, SLICE_BW_SHIFT);
    slice_read(s, SLICE_OCC_SHIFT);
    expect_access(OPCODE_READ_CLEAR, s, SLICE_CONTROL);
    slice_read(s, SLICE_CONTROL);
    for (int c = 0; c < classes; c++) begin
      if (s == 0 || c == s || c == classes - 1)
        for (int offset = 0; offset < 8; offset++) class_write(s, c, offset, $urandom);
    end
    for (int c = 0; c < classes; c++) begin
      if (s == 0 || c == s || c == classes - 1)
        for (int offset = 0; offset < 8; offset++) begin
          slice_read(s, SLICE_CLASS + 16'(16 * c + offset));
          if (offset == CLASS_QOS) expect_access(OPCODE_READ_CLEAR, s, SLICE_CLASS + 16'(16 * c + offset));
        end
    end
    slice_write(s, SLICE_CONTROL, 32'd0);
    slice_read(s, SLICE_STATUS);
  endtask

  task automatic check_top_map();
    bit [15:0] unmapped [$];
    bit [31:0] value;
    unmapped = '{16'h000C, 16'h000F, 16'h00FF, 16'h01FF, 16'h0300, 16'h0400, 16'hFFFF, 16'h8000};
    unmapped.push_back(TOP_WINDOW_TOTAL + 16'(4 * classes));
    unmapped.push_back(TOP_THRESHOLD + 16'(2 * classes));
    foreach (unmapped[i]) begin
      expect_access(OPCODE_READ, TARGET_TOP, unmapped[i]);
      expect_access(OPCODE_WRITE, TARGET_TOP, unmapped[i], $urandom);
    end
    expect_access(OPCODE_READ_CLEAR, TARGET_TOP, unmapped[0]);
    // read-only registers ignore writes
    raw_write(TARGET_TOP, TOP_ID, $urandom);
    expect_access(OPCODE_READ, TARGET_TOP, TOP_ID);
    raw_write(TARGET_TOP, TOP_TRACE_COUNT, $urandom);
    raw_read(TARGET_TOP, TOP_TRACE_COUNT, value);
    if (value != 0) fail($sformatf("TRACE_COUNT reads %0d after a write to it", value));
    raw_write(TARGET_TOP, TOP_WINDOW_COUNT, $urandom);
    raw_read(TARGET_TOP, TOP_WINDOW_COUNT, value);
    if (value != 0) fail($sformatf("WINDOW_COUNT reads %0d after a write to it", value));
    raw_write(TARGET_TOP, TOP_WINDOW_TOTAL + 16'(4 * (classes - 1) + 3), $urandom);
    raw_read(TARGET_TOP, TOP_WINDOW_TOTAL + 16'(4 * (classes - 1) + 3), value);
    if (value != 0) fail($sformatf("WINDOW_TOTAL reads %h after a write to it", value));
    // reset values, then every writable field
    expect_access(OPCODE_READ, TARGET_TOP, TOP_WINDOW_CYCLES);
    expect_access(OPCODE_READ, TARGET_TOP, TOP_SAMPLE_CYCLES);
    top_write(TOP_WINDOW_CYCLES, $urandom);
    top_write(TOP_SAMPLE_CYCLES, $urandom);
    top_write(TOP_TRACE_LEVEL, $urandom);
    expect_access(OPCODE_READ, TARGET_TOP, TOP_WINDOW_CYCLES);
    expect_access(OPCODE_READ, TARGET_TOP, TOP_SAMPLE_CYCLES);
    expect_access(OPCODE_READ, TARGET_TOP, TOP_TRACE_LEVEL);
    expect_access(OPCODE_READ_CLEAR, TARGET_TOP, TOP_TRACE_LEVEL);
    for (int c = 0; c < classes; c++) begin
      top_write(TOP_THRESHOLD + 16'(2 * c), $urandom);
      top_write(TOP_THRESHOLD + 16'(2 * c + 1), $urandom);
    end
    for (int c = 0; c < classes; c++) begin
      expect_access(OPCODE_READ, TARGET_TOP, TOP_THRESHOLD + 16'(2 * c));
      expect_access(OPCODE_READ, TARGET_TOP, TOP_THRESHOLD + 16'(2 * c + 1));
    end
    for (int index = 0; index < 2 * classes; index++) begin
      top_write(TOP_THRESHOLD + 16'(index), 32'hFFFF_FFFF);
      expect_access(OPCODE_READ, TARGET_TOP, TOP_THRESHOLD + 16'(index));
    end
    set_irq_enable(4'h0);
    expect_access(OPCODE_READ, TARGET_TOP, TOP_IRQ_ENABLE);
    top_write(TOP_TRACE_LEVEL, 32'd0);
    top_write(TOP_WINDOW_CYCLES, 32'd65536);
    top_write(TOP_SAMPLE_CYCLES, 32'd1024);
    for (int c = 0; c < classes; c++) begin
      top_write(TOP_THRESHOLD + 16'(2 * c), 32'd0);
      top_write(TOP_THRESHOLD + 16'(2 * c + 1), 32'd0);
    end
  endtask

  bit [15:0] stray_flits [4] = '{{4'(OPCODE_WRITE), 3'(TARGET_TOP), 9'd0}, TOP_TRACE_LEVEL, 16'h0155, 16'h0000};

  // A header sent while ring_out_ready is low, during another access,
  // must have no effect and no answer.
  task automatic stray_packet_check();
    bit [31:0] level;
    raw_read(TARGET_TOP, TOP_TRACE_LEVEL, level);
    fork
      slice_read(3, SLICE_ID);
      begin
        wait (access_open);
        repeat (3) @(negedge ring_clk);
        if (ring_out_ready) fail("ring_out_ready is high three cycles after a header");
        foreach (stray_flits[i]) begin
          ring_in_valid = 1'b1;
          ring_in_data  = stray_flits[i];
          @(negedge ring_clk);
        end
        ring_in_valid = 1'b0;
      end
    join
    wait_cycles(200);
    expect_access(OPCODE_READ, TARGET_TOP, TOP_TRACE_LEVEL);
  endtask

  // Ring reset alone, offset ring cycles after a header. A slice register
  // with a known value is read before and after.
  task automatic ring_reset_mid_access(int offset);
    int        s = offset % 4;
    bit [15:0] address = SLICE_CLASS + 16'(16 * (offset % classes) + CLASS_OUTLIER);
    bit [31:0] value;
    bit [1:0]  status;
    bit        discarded;
    bit [31:0] written = $urandom;
    slice_write(s, address, written);
    fork
      ring_access(OPCODE_READ, s, address, 32'd0, status, value, discarded);
      begin
        wait (access_open);
        repeat (offset) @(negedge ring_clk);
        #($urandom_range(4000) / 1000.0);
        ring_reset(8);
      end
    join
    if (!discarded && (status != STATUS_OK || value != written))
      fail($sformatf("access cut by a ring reset answered %s %h", status_name(status), value));
    // A READ of a top register while the root waits for its marker, which
    // must not be answered. Otherwise the first access that ring_out_ready
    // allows.
    if (offset % 2 == 1) begin
      repeat (5) @(negedge ring_clk);
      if (ring_out_ready) fail("ring_out_ready is high five cycles after a ring reset");
      ring_in_valid = 1'b1;
      ring_in_data  = {4'(OPCODE_READ), 3'(TARGET_TOP), 9'd0};
      @(negedge ring_clk);
      ring_in_data  = TOP_TRACE_LEVEL;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
    end
    ring_access(OPCODE_READ, s, address, 32'd0, status, value, discarded);
    if (offset % 2 == 0 && access_header_ring != ring_first_ready_ring)
      fail("the access after a ring reset did not go out in the first cycle of ring_out_ready");
    if (discarded || status != STATUS_OK || value != written)
      fail($sformatf("slice %0d register %h read %s %h after a ring reset, expected OK %h", s, address,
                     discarded ? "nothing" : status_name(status), value, written));
    slice_read(s, SLICE_STATUS);
  endtask

  // A read-and-clear waits behind sustained increments of its bank when
  // rst_n falls. The node must answer NOT_READY at once.
  task automatic core_reset_in_flight();
    bit [31:0] value;
    bit [1:0]  status;
    bit        discarded;
    longint    answer_cycle;
    slice_write(1, SLICE_CONTROL, 32'h1);
    class_write(1, 0, CLASS_LIMIT_LO, 32'hFFFF_FFFF);
    class_write(1, 0, CLASS_LIMIT_HI, 32'hFFF);
    class_write(1, 0, CLASS_QOS, 32'h1F0);
    traffic[1].clear();
    traffic[1].latency_min = 10;
    traffic[1].latency_max = 10;
    @(negedge clk);
    stream_on[1] = 1'b1;
    wait_cycles(40);
    fork
      begin
        ring_access(OPCODE_READ_CLEAR, 1, 16'(256 * BANK_RDLAT + 10), 32'd0, status, value, discarded);
        answer_cycle = cycle;
      end
      begin
        wait_cycles(300);
        #($urandom_range(1000) / 1000.0);
        stop_streams_after_release();
        core_reset(32);
      end
    join
    if (discarded || status != STATUS_NOT_READY)
      fail($sformatf("read-and-clear in flight at a core reset answered %s, expected NOT_READY",
                     discarded ? "nothing" : status_name(status)));
    if (answer_cycle > core_fall_cycle + 120)
      fail($sformatf("NOT_READY came %0d cycles after rst_n fell", answer_cycle - core_fall_cycle));
    after_core_reset(1);
  endtask

  // The accesses in the first cycles after rst_n rises, then READY and the
  // reset values.
  // Taps keep running into the reset and stop 80 cycles after rst_n rises,
  // well before the sweep can end.
  task automatic stop_streams_after_release();
    fork
      begin
        wait (rst_n === 1'b1);
        wait_until(core_release_cycle + 80);
        for (int t = 0; t < 4; t++) stream_on[t] = 1'b0;
        for (int t = 0; t < 4; t++) directed[t].delete();
      end
    join_none
  endtask

  // The accesses in the first cycles after rst_n rises, then READY and the
  // reset values.
  task automatic after_core_reset(int s, bit full = 1'b1);
    bit [31:0] value;
    bit [1:0]  status;
    bit        discarded;
    ring_access(OPCODE_READ, s, 16'h0005, 32'd0, status, value, discarded);
    if (discarded || !(status inside {STATUS_BUSY, STATUS_NOT_READY, STATUS_OK}) || value != 0)
      fail($sformatf("counter read right after a core reset answered %s %h", status_name(status), value));
    ring_access(OPCODE_READ, s, SLICE_STATUS, 32'd0, status, value, discarded);
    if (discarded || !(status inside {STATUS_OK, STATUS_NOT_READY}) || value[31:1] != 0)
      fail($sformatf("STATUS read right after a core reset answered %s %h", status_name(status), value));
    ring_access(OPCODE_READ, TARGET_TOP, TOP_WINDOW_CYCLES, 32'd0, status, value, discarded);
    if (discarded || !((status == STATUS_OK && value == 32'd65536) || status == STATUS_NOT_READY))
      fail($sformatf("top WINDOW_CYCLES read right after a core reset answered %s %h", status_name(status), value));
    wait_until(core_release_cycle + 81);
    wait_slices_ready();
    if (full) check_reset_state();
  endtask

  task automatic wait_until(longint when);
    while (cycle < when) @(negedge clk);
  endtask

  task automatic check_reset_state();
    bit [31:0] value;
    for (int s = 0; s < 4; s++) begin
      slice_read(s, SLICE_CONTROL);
      slice_read(s, SLICE_STATUS);
      slice_read(s, SLICE_BW_SHIFT);
      slice_read(s, SLICE_CLASS + 16'(16 * $urandom_range(classes - 1) + $urandom_range(7)));
      for (int i = 0; i < 3; i++) counter_read(s, $urandom_range(3), $urandom_range(255), 1'b0);
    end
    expect_access(OPCODE_READ, TARGET_TOP, TOP_CONTROL);
    expect_access(OPCODE_READ, TARGET_TOP, TOP_WINDOW_CYCLES);
    expect_access(OPCODE_READ, TARGET_TOP, TOP_SAMPLE_CYCLES);
    expect_access(OPCODE_READ, TARGET_TOP, TOP_IRQ_ENABLE);
    expect_access(OPCODE_READ, TARGET_TOP, TOP_TRACE_LEVEL);
    expect_access(OPCODE_READ, TARGET_TOP, TOP_THRESHOLD + 16'(2 * $urandom_range(classes - 1)));
    raw_read(TARGET_TOP, TOP_IRQ_STATUS, value);
    if (value != 0) fail($sformatf("IRQ_STATUS is %h after a core reset", value));
    raw_read(TARGET_TOP, TOP_TRACE_COUNT, value);
    if (value != 0) fail($sformatf("TRACE_COUNT is %0d after a core reset", value));
    raw_read(TARGET_TOP, TOP_WINDOW_COUNT, value);
    if (value != 0) fail($sformatf("WINDOW_COUNT is %0d after a core reset", value));
    raw_read(TARGET_TOP, TOP_WINDOW_TOTAL + 16'(4 * $urandom_range(classes - 1) + $urandom_range(3)), value);
    if (value != 0) fail($sformatf("WINDOW_TOTAL is %h after a core reset", value));
    raw_read(TARGET_TOP, TOP_TIMESTAMP, value);
    if (longint'(value) > cycle - core_release_cycle || longint'(value) + 60 < access_header_cycle - core_release_cycle)
      fail($sformatf("TIMESTAMP is %0d, %0d cycles after the core reset ended", value, cycle - core_release_cycle));
  endtask

  // Traffic, timebase and an access in flight, then rst_n for 32 clk
  // cycles and ring_rst_n for 8 ring cycles with a random overlap.
  task automatic both_resets_random();
    bit [31:0] value;
    bit [1:0]  status;
    bit        discarded;
    int        lead;
    for (int s = 0; s < 4; s++) begin
      slice_write(s, SLICE_CONTROL, 32'h3);
      slice_write(s, SLICE_OCC_SHIFT, $urandom);
      class_write(s, 0, CLASS_LIMIT_LO, 32'hFFFF_FFFF);
      class_write(s, 0, CLASS_LIMIT_HI, 32'hFFF);
      class_write(s, 0, CLASS_QOS, 32'h1F0);
      class_write(s, 0, CLASS_OUTLIER, $urandom_range(40));
      traffic[s].clear();
      traffic[s].request_percent = $urandom_range(100, 20);
      traffic[s].latency_max     = $urandom_range(60, 2);
    end
    top_write(TOP_WINDOW_CYCLES, 32'd256);
    top_write(TOP_SAMPLE_CYCLES, 32'd16);
    top_write(TOP_TRACE_LEVEL, 32'd1);
    set_irq_enable(4'(($urandom)));
    top_write(TOP_CONTROL, 32'd1);
    @(negedge clk);
    for (int s = 0; s < 4; s++) stream_on[s] = 1'b1;
    for (int s = 0; s < 4; s++) tap_ignored[s] = 1'b1;
    wait_cycles($urandom_range(600, 50));
    lead = $urandom_range(40) - 20;
    fork
      ring_access(OPCODE_READ, $urandom_range(4), SLICE_STATUS, 32'd0, status, value, discarded);
      begin
        wait (access_open);
        repeat ($urandom_range(20)) @(negedge ring_clk);
        #($urandom_range(5000) / 1000.0);
        stop_streams_after_release();
        fork
          begin
            if (lead > 0) #(lead * 1.0);
            core_reset(32);
          end
          begin
            if (lead < 0) #(-lead * 1.0);
            ring_reset(8);
          end
        join
      end
    join
    if (!discarded && !(status inside {STATUS_OK, STATUS_NOT_READY, STATUS_ERROR}))
      fail($sformatf("access across both resets answered %s", status_name(status)));
    // first access after both resets, in the first cycle of ring_out_ready
    ring_access(OPCODE_READ, 2, SLICE_ID, 32'd0, status, value, discarded);
    if (access_header_ring != ring_first_ready_ring)
      fail("the access after both resets did not go out in the first cycle of ring_out_ready");
    if (discarded || !((status == STATUS_OK && value == model.slices[2].id_value()) || status == STATUS_NOT_READY))
      fail($sformatf("slice 2 ID read after both resets answered %s %h", status_name(status), value));
    wait_until(core_release_cycle + 81);
    wait_slices_ready();
    irq_enable_settle = cycle;
    check_reset_state();
    short_traffic_check();
  endtask

  // A few hundred cycles of traffic on every slice with class 0 taking all,
  // then the latency counters.
  task automatic short_traffic_check();
    for (int s = 0; s < 4; s++) begin
      slice_write(s, SLICE_CONTROL, 32'h1);
      class_write(s, 0, CLASS_LIMIT_LO, 32'hFFFF_FFFF);
      class_write(s, 0, CLASS_LIMIT_HI, 32'hFFF);
      class_write(s, 0, CLASS_QOS, 32'h1F0);
      class_write(s, 0, CLASS_SHIFT, 32'd2);
      traffic[s].clear();
      traffic[s].request_percent = 50;
      traffic[s].latency_max     = 30;
    end
    @(negedge clk);
    for (int s = 0; s < 4; s++) stream_on[s] = 1'b1;
    wait_cycles(300);
    stream_drain();
    wait_cycles(20);
    check_latency_counters(2);
  endtask

  // ---------------------------------------------------------------------------
  // Test: framing
  // ---------------------------------------------------------------------------
  // Host packets of every opcode with idle cycles between their flits, and
  // flits that look like headers. Each must get one ERROR RESPONSE after its
  // last flit and change nothing, which the model checks on the counters and
  // registers read back at the end.

  int        framing_gaps;
  bit [31:0] framing_outlier [4];

  task automatic test_framing();
    boot();
    ready_exact  = 1'b1;
    framing_gaps = $urandom_range(10);
    framing_setup();
    gapped_packets();
    lookalike_writes();
    framing_state_check();
    short_packets();
    framing_state_check();
  endtask

  // 2 to 12 idle cycles, each length in turn
  function automatic int next_gap();
    return 2 + framing_gaps++ % 11;
  endfunction

  // A packet that the root must answer ERROR, with the gaps set in
  // host_gap_after. quiet is the number of ring cycles after the answer in
  // which nothing may come out and ring_out_ready must stay high.
  task automatic expect_framing_error(int opcode, int target, bit [15:0] address, bit [31:0] wdata, int quiet,
                                      string what);
    bit [15:0] want = {OPCODE_RESPONSE, 3'(target), 7'd0, STATUS_ERROR};
    string     gaps = $sformatf("gaps %0d %0d %0d", host_gap_after[0], host_gap_after[1], host_gap_after[2]);
    plain_access(opcode, target, address, wdata);
    clear_host_gaps();
    if (host_discarded) begin
      fail($sformatf("%s: opcode %0d target %0d (%s) got no answer", what, opcode, target, gaps));
      return;
    end
    if (host_header != want || host_rdata != 32'd0)
      fail($sformatf("%s: opcode %0d target %0d (%s) answered %h %h %h, expected %h 0000 0000", what, opcode, target,
                     gaps, host_header, host_rdata[15:0], host_rdata[31:16], want));
    if (response_first_ring <= host_last_flit_ring)
      fail($sformatf("%s: opcode %0d target %0d (%s) answered in ring cycle %0d, before its last flit (ring cycle %0d)",
                     what, opcode, target, gaps, response_first_ring, host_last_flit_ring));
    repeat (quiet) begin
      @(negedge ring_clk);
      if (!ring_out_ready) begin
        fail($sformatf("%s: ring_out_ready fell after the answer to opcode %0d target %0d (%s) with no header sent",
                       what, opcode, target, gaps));
        return;
      end
    end
  endtask

  // Known counts in latency counters 5 of every slice, and registers with
  // known values that the gapped writes aim at.
  task automatic framing_setup();
    for (int s = 0; s < 4; s++) begin
      slice_write(s, SLICE_CONTROL, 32'h1);
      class_write(s, 0, CLASS_LIMIT_LO, 32'hFFFF_FFFF);
      class_write(s, 0, CLASS_QOS, 32'h1F0);
      framing_outlier[s] = $urandom;
      class_write(s, 1, CLASS_OUTLIER, framing_outlier[s]);
      schedule_clear(s);
      for (int i = 0; i < 3 + s; i++) begin
        void'(schedule(s, DIR_READ, i, 2 * i, 5, 44'h000_0012_3456));
        void'(schedule(s, DIR_WRITE, i, 2 * i, 5, 44'h000_0012_3456));
      end
    end
    wait_directed_done();
    wait_cycles(20);
    for (int s = 0; s < 4; s++)
      for (int bank = BANK_RDLAT; bank <= BANK_WRLAT; bank++)
        if (model.slices[s].counter(bank, 5) == 0)
          fail($sformatf("bench left counter 5 of bank %0d in slice %0d at 0", bank, s));
    top_write(TOP_TRACE_LEVEL, 32'h0000_0203);
    top_write(TOP_THRESHOLD, 32'h0001_2345);
  endtask

  // Access opcodes to every target with the gap after each flit in turn,
  // then after every flit. The other opcodes take two flits.
  task automatic gapped_packets();
    for (int target = 0; target < 8; target++) begin
      bit [15:0] register = (target == TARGET_TOP) ? TOP_TRACE_LEVEL : SLICE_CLASS + 16'(16 + CLASS_OUTLIER);
      bit [15:0] counter  = (target == TARGET_TOP) ? TOP_TRACE_LEVEL : 16'(256 * BANK_RDLAT + 5);
      host_gap_after[0] = next_gap();
      expect_framing_error(OPCODE_READ, target, register, 32'd0, 32, "READ with a gap");
      host_gap_after[0] = next_gap();
      expect_framing_error(OPCODE_READ_CLEAR, target, counter, 32'd0, 32, "READ_CLEAR with a gap");
      for (int position = 0; position < 4; position++) begin
        if (position < 3) host_gap_after[position] = next_gap();
        else for (int i = 0; i < 3; i++) host_gap_after[i] = next_gap();
        expect_framing_error(OPCODE_WRITE, target, register, $urandom, 32, "WRITE with a gap");
      end
    end
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode inside {OPCODE_READ, OPCODE_WRITE, OPCODE_READ_CLEAR}) continue;
      for (int round = 0; round < 2; round++) begin
        int target = (2 * opcode + round) % 8;
        host_gap_after[0] = next_gap();
        expect_framing_error(opcode, target, round ? 16'h0005 : {OPCODE_READ_CLEAR, 3'(target % 4), 9'd0}, 32'd0, 32,
                             "header that is not an access, with a gap");
      end
    end
  endtask

  // WRITEs whose later flits read as READ_CLEAR and WRITE headers, for
  // instance a READ_CLEAR of counter 5 of slice 0 after the header's gap.
  task automatic lookalike_writes();
    host_gap_after[0] = 9;
    expect_framing_error(OPCODE_WRITE, TARGET_TOP, 16'h3000, 32'h0000_0005, 48, "WRITE with header flits");
    host_gap_after[1] = next_gap();
    expect_framing_error(OPCODE_WRITE, TARGET_TOP, 16'h3000, 32'h3200_2800, 48, "WRITE with header flits");
    host_gap_after[0] = next_gap();
    expect_framing_error(OPCODE_WRITE, 2, 16'h3000, 32'h3200_2800, 48, "WRITE with header flits");
    host_gap_after[1] = next_gap();
    expect_framing_error(OPCODE_WRITE, 1, 16'h3000, 32'h0005_3200, 48, "WRITE with header flits");
    host_gap_after[2] = next_gap();
    expect_framing_error(OPCODE_WRITE, 3, 16'h3000, 32'h3200_2800, 48, "WRITE with header flits");
    host_gap_after[0] = next_gap();
    expect_framing_error(OPCODE_WRITE, TARGET_TOP, 16'h2800, {16'h0155, TOP_TRACE_LEVEL}, 48,
                         "WRITE with header flits");
    for (int i = 0; i < 3; i++) host_gap_after[i] = next_gap();
    expect_framing_error(OPCODE_WRITE, TARGET_TOP, 16'h3000, 32'h0005_3000, 48, "WRITE with header flits");
  endtask

  // Opcodes 0, RESPONSE and MARKER in two flits without a gap, each followed
  // at once by an access that the model answers.
  task automatic short_packets();
    expect_framing_error(0, TARGET_TOP, 16'h3000, 32'd0, 0, "opcode 0 in two flits");
    expect_access(OPCODE_READ, TARGET_TOP, TOP_TRACE_LEVEL);
    expect_framing_error(OPCODE_RESPONSE, 1, 16'h2800, 32'd0, 0, "RESPONSE in two flits");
    class_write(1, 1, CLASS_OUTLIER, ~framing_outlier[1]);
    expect_framing_error(OPCODE_MARKER, 0, 16'h3000, 32'd0, 0, "MARKER in two flits");
    counter_read(0, BANK_RDLAT, 5, 1'b1);
    expect_framing_error(OPCODE_RESPONSE, 6, 16'h0000, 32'd0, 0, "RESPONSE in two flits");
    counter_read(3, BANK_WRLAT, 5, 1'b1);
  endtask

  // Every counter and register that a packet above could have reached
  task automatic framing_state_check();
    for (int s = 0; s < 4; s++) begin
      counter_read(s, BANK_RDLAT, 5, 1'b0);
      counter_read(s, BANK_WRLAT, 5, 1'b0);
      slice_read(s, SLICE_CLASS + 16'(16 + CLASS_OUTLIER));
      slice_read(s, SLICE_CONTROL);
      slice_read(s, SLICE_STATUS);
    end
    expect_access(OPCODE_READ, TARGET_TOP, TOP_TRACE_LEVEL);
    expect_access(OPCODE_READ, TARGET_TOP, TOP_THRESHOLD);
  endtask

  // ---------------------------------------------------------------------------
  // Test: irq
  // ---------------------------------------------------------------------------

  task automatic test_irq();
    bit [31:0] value;
    longint    rise [$];
    boot();
    for (int s = 0; s < 4; s++) begin
      slice_write(s, SLICE_CONTROL, 32'h3);
      configure_class_regions(s, 0, 32'd0);
    end

    // TRACE: one outlier record per directed read on slice 0
    top_write(TOP_TRACE_LEVEL, 32'd5);
    produce_outliers(0, 4);
    raw_read(TARGET_TOP, TOP_IRQ_STATUS, value);
    if (value[IRQ_TRACE]) fail("TRACE interrupt set with 4 records and TRACE_LEVEL 5");
    if (irq != 0) fail($sformatf("irq is %b with no enable", irq));
    produce_outliers(1, 1);
    raw_read(TARGET_TOP, TOP_IRQ_STATUS, value);
    if (!value[IRQ_TRACE]) fail("TRACE interrupt not set with TRACE_COUNT equal to TRACE_LEVEL");
    if (irq != 0) fail($sformatf("irq is %b with IRQ_ENABLE 0", irq));
    set_irq_enable(4'h1);
    wait_cycles(4);
    if (irq != 4'h1) fail($sformatf("irq is %b with TRACE set and enabled", irq));

    // clearing while the level still holds: set wins in every cycle
    irq_hold = 4'h1;
    raw_write(TARGET_TOP, TOP_IRQ_STATUS, 32'h1);
    raw_read(TARGET_TOP, TOP_IRQ_STATUS, value);
    if (!value[IRQ_TRACE]) fail("TRACE interrupt cleared by W1C while TRACE_COUNT is at TRACE_LEVEL");
    wait_cycles(8);
    irq_hold = 4'h0;

    // below the level the clear works
    read_records(1);
    raw_write(TARGET_TOP, TOP_IRQ_STATUS, 32'h1);
    raw_read(TARGET_TOP, TOP_IRQ_STATUS, value);
    if (value[IRQ_TRACE]) fail("TRACE interrupt stays set below TRACE_LEVEL after W1C");
    wait_cycles(4);
    if (irq[IRQ_TRACE]) fail("irq[0] high after TRACE was cleared");
    top_write(TOP_TRACE_LEVEL, 32'd0);
    raw_read(TARGET_TOP, TOP_IRQ_STATUS, value);
    if (value[IRQ_TRACE]) fail("TRACE interrupt set with TRACE_LEVEL 0");
    top_write(TOP_TRACE_LEVEL, 32'd4);
    raw_read(TARGET_TOP, TOP_IRQ_STATUS, value);
    if (!value[IRQ_TRACE]) fail("TRACE interrupt not set after TRACE_LEVEL was lowered to TRACE_COUNT");
    raw_write(TARGET_TOP, TOP_IRQ_STATUS, 32'h0);
    raw_read(TARGET_TOP, TOP_IRQ_STATUS, value);
    if (!value[IRQ_TRACE]) fail("a write of 0 cleared the TRACE interrupt");
    top_write(TOP_TRACE_LEVEL, 32'd0);
    drain_trace(1'b1);
    raw_write(TARGET_TOP, TOP_IRQ_STATUS, 32'h1);
    set_irq_enable(4'h0);

    // WINDOW, and the 256-cycle floor of WINDOW_CYCLES
    set_irq_enable(4'h2);
    timebase_start(300, 1024, -1_000_000);
    window_rises(3, rise);
    check_period(rise, 300, "WINDOW_CYCLES 300");
    timebase_stop();
    wait_cycles(400);
    if (irq[IRQ_WINDOW]) service_window();
    timebase_start(100, 1024, cycle - 200);
    window_rises(3, rise);
    check_period(rise, 256, "WINDOW_CYCLES 100");
    timebase_stop();
    wait_cycles(400);
    if (irq[IRQ_WINDOW]) service_window();

    // BANDWIDTH and TRANSACTIONS at, below and without a threshold
    set_irq_enable(4'hE);
    timebase_start(1024, 1024, cycle - 200);
    threshold_case(2, 1'b0, 0);
    threshold_case(2, 1'b0, 1);
    threshold_case(2, 1'b0, -1);
    threshold_case(5, 1'b1, 0);
    threshold_case(5, 1'b1, 1);
    threshold_case(classes - 1, 1'b1, -1);

    // every enable against every status bit
    all_sources_set();
    for (int enable = 0; enable < 16; enable++) begin
      set_irq_enable(4'(enable));
      wait_cycles(4);
      if (irq != (4'hF & 4'(enable)))
        fail($sformatf("irq is %b with all sources set and IRQ_ENABLE %b", irq, 4'(enable)));
    end
    for (int bit_index = 3; bit_index >= 1; bit_index--) begin
      raw_write(TARGET_TOP, TOP_IRQ_STATUS, 32'(1 << bit_index));
      wait_cycles(4);
      if (irq[bit_index]) fail($sformatf("irq[%0d] high after its status bit was cleared", bit_index));
    end
    timebase_stop();
    top_write(TOP_TRACE_LEVEL, 32'd0);
    drain_trace(1'b1);
    raw_write(TARGET_TOP, TOP_IRQ_STATUS, 32'hF);
    raw_read(TARGET_TOP, TOP_IRQ_STATUS, value);
    if (value != 0) fail($sformatf("IRQ_STATUS is %h after clearing every source", value));
    saturated_totals();
    check_latency_counters(1);
  endtask

  // Every slice requests a 32 KiB read and a 32 KiB write of one class in
  // every cycle of a 33,500-cycle window, so the byte totals of the four
  // slices pass 2^32 and WINDOW_TOTAL saturates. A BW_THRESHOLD of
  // 2^32 - 1 is then reached.
  task automatic saturated_totals();
    int        c = classes - 2;
    bit [31:0] value;
    for (int s = 0; s < 4; s++) begin
      slice_write(s, SLICE_CONTROL, 32'h1);
      class_write(s, c, CLASS_SHIFT, 32'd31);
      traffic[s].clear();
      traffic[s].add_region(44'(c) << 40, (44'd1 << 40) - 1);
      traffic[s].len_min       = 255;
      traffic[s].write_len_max = 255;
      traffic[s].size_min      = 7;
      traffic[s].size_max      = 7;
      traffic[s].latency_max   = 20;
    end
    top_write(TOP_THRESHOLD + 16'(2 * c), 32'hFFFF_FFFF);
    set_irq_enable(4'h6);
    @(negedge clk);
    for (int s = 0; s < 4; s++) stream_on[s] = 1'b1;
    timebase_start(33_500, 1024, cycle - 200);
    wait_next_window();
    for (int f = 2; f < 4; f++) begin
      raw_read(TARGET_TOP, TOP_WINDOW_TOTAL + 16'(4 * c + f), value);
      if (value != 32'hFFFF_FFFF) fail($sformatf("WINDOW_TOTAL field %0d of class %0d is %h, expected saturation", f, c, value));
    end
    stream_drain();
    timebase_stop();
    top_write(TOP_THRESHOLD + 16'(2 * c), 32'd0);
    set_irq_enable(4'h0);
    raw_write(TARGET_TOP, TOP_IRQ_STATUS, 32'hF);
  endtask

  // count directed reads of class 0 on slice s, latency 3 each, all outliers
  task automatic produce_outliers(int s, int count);
    for (int i = 0; i < count; i++) schedule_pair(s, DIR_READ, 10 + i, 2 * i, 2 * i + 3, 44'h100 + 44'(i));
    wait_directed_done();
    wait_cycles(80);
  endtask

  task automatic window_rises(int count, ref longint rise [$]);
    longint deadline = cycle + 200_000;
    rise.delete();
    while (rise.size() < count) begin
      if (cycle > deadline) begin
        fail("no WINDOW interrupt");
        return;
      end
      if (irq[IRQ_WINDOW]) begin
        rise.push_back(cycle);
        raw_write(TARGET_TOP, TOP_IRQ_STATUS, 32'h2);
      end else @(negedge clk);
    end
  endtask

  function automatic void check_period(const ref longint rise [$], input int period, input string what);
    for (int i = 1; i < rise.size(); i++)
      if (rise[i] - rise[i - 1] != period)
        fail($sformatf("%s: window interrupts %0d cycles apart, expected %0d", what, rise[i] - rise[i - 1], period));
  endfunction

  // Traffic of class c on slice 3 inside one window, with the threshold set
  // to the window's total plus delta, or 0 for delta -1.
  task automatic threshold_case(int c, bit transactions, int delta);
    longint total;
    bit [31:0] status;
    longint deadline;
    // start right after a window has been merged
    deadline = cycle + 10_000;
    while (!irq[IRQ_WINDOW] && cycle < deadline) @(negedge clk);
    service_window(c);
    total = 0;
    for (int i = 0; i < 6; i++) begin
      int len  = $urandom_range(7);
      int size = $urandom_range(4);
      int dir  = i % 2;
      total += transactions ? 1 : (len + 1) << size;
      schedule_pair(3, dir, 40 + i, 3 * i, 3 * i + 5, (44'(c) << 40) + 44'($urandom), len, size);
    end
    if (transactions) top_write(TOP_THRESHOLD + 16'(2 * c + 1), delta < 0 ? 32'd0 : 32'(total + delta));
    else              top_write(TOP_THRESHOLD + 16'(2 * c), delta < 0 ? 32'd0 : 32'(total + delta));
    wait_directed_done();
    deadline = cycle + 10_000;
    while (!irq[IRQ_WINDOW] && cycle < deadline) @(negedge clk);
    service_window(c);
    top_write(TOP_THRESHOLD + 16'(2 * c + (transactions ? 1 : 0)), 32'd0);
  endtask

  // TRACE by level, WINDOW, BANDWIDTH and TRANSACTIONS all set at once
  task automatic all_sources_set();
    bit [31:0] value;
    longint deadline;
    top_write(TOP_THRESHOLD + 16'(2 * 1), 32'd1);
    top_write(TOP_THRESHOLD + 16'(2 * 1 + 1), 32'd1);
    top_write(TOP_TRACE_LEVEL, 32'd1);
    deadline = cycle + 10_000;
    while (!irq[IRQ_WINDOW] && cycle < deadline) @(negedge clk);
    service_window();
    produce_outliers(2, 1);
    schedule_pair(2, DIR_WRITE, 60, 0, 4, (44'd1 << 40) + 44'h40, 3, 2);
    wait_directed_done();
    deadline = cycle + 10_000;
    set_irq_enable(4'h0);
    while (cycle < deadline) begin
      raw_read(TARGET_TOP, TOP_IRQ_STATUS, value);
      if (value[3:0] == 4'hF) break;
      wait_cycles(50);
    end
    if (value[3:0] != 4'hF) fail($sformatf("IRQ_STATUS is %h, expected every source set", value));
    top_write(TOP_THRESHOLD + 16'(2 * 1), 32'd0);
    top_write(TOP_THRESHOLD + 16'(2 * 1 + 1), 32'd0);
    timebase_stop();
    wait_cycles(200);
  endtask

  // ---------------------------------------------------------------------------
  // Test dispatch
  // ---------------------------------------------------------------------------

  // Each test runs in a process of its own, which keeps the code generated
  // for each process to a size the compiler handles quickly.
  bit test_started = 1'b0;
  bit test_ended   = 1'b0;

  initial begin
    wait (test_started);
    case (test_name)
      "workload": test_workload();
      "links":    test_links();
      default:    ;
    endcase
    if (test_name inside {"workload", "links"}) test_ended = 1'b1;
  end

  initial begin
    wait (test_started);
    case (test_name)
      "ring": test_ring();
      "irq":  test_irq();
      default: ;
    endcase
    if (test_name inside {"ring", "irq"}) test_ended = 1'b1;
  end

  initial begin
    wait (test_started);
    case (test_name)
      "hazards": test_hazards();
      "classes": test_classes();
      default:   ;
    endcase
    if (test_name inside {"hazards", "classes"}) test_ended = 1'b1;
  end

  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "framing") begin
      test_framing();
      test_ended = 1'b1;
    end
  end

  task automatic run_test();
    for (int s = 0; s < 4; s++) begin
      stream_on[s]    = 1'b0;
      tap_counting[s] = 1'b0;
      tap_ignored[s]  = 1'b0;
      trace_read_from[s] = 0;
    end
    for (int c = 0; c < MAX_CLASSES; c++) begin
      bw_threshold[c]  = 0;
      txn_threshold[c] = 0;
    end
    measure_start    = 0;
    measure_end      = 0;
    windows_checked  = 0;
    trace_read_total = 0;
    trace_lossy      = 1'b0;
    window_tracking  = 1'b0;
    case (test_name)
      "workload": watchdog_ns = 250_000.0;
      "links":    watchdog_ns = 350_000.0;
      "ring":     watchdog_ns = 250_000.0;
      "irq":      watchdog_ns = 220_000.0;
      "hazards":  watchdog_ns = 100_000.0;
      "classes":  watchdog_ns = 200_000.0;
      "resets":   watchdog_ns = 250_000.0;
      "framing":  watchdog_ns = 60_000.0;
      default:    ;
    endcase
    if (!(test_name inside {"workload", "links", "ring", "irq", "hazards", "classes", "resets", "framing"}))
      fail($sformatf("unknown test %s", test_name));
    test_started = 1'b1;
    wait (test_ended);
    wait_cycles(50);
    note($sformatf("%0d slice accesses of %0.1f ring cycles, %0d top accesses of %0.1f ring cycles, %0d clk cycles",
                   access_kinds[0], real'(access_ring_cycles[0]) / (access_kinds[0] + 0.001),
                   access_kinds[1], real'(access_ring_cycles[1]) / (access_kinds[1] + 0.001), cycle));
    verdict.finish();
  endtask

  // ---------------------------------------------------------------------------
  // Test: hazards
  // ---------------------------------------------------------------------------
  // Directed cases on slices 0 and 2. Class 0 takes address bits 43:32 up to
  // 0x0FF at bin shift 1, class 1 takes 0x100 to 0x1FF at shift 5, and
  // anything above is not classified.

  localparam bit [43:0] CLASS0_ADDR = 44'h000_1234_5678;
  localparam bit [43:0] CLASS1_ADDR = 44'h100_0000_0040;
  localparam bit [43:0] NO_CLASS    = 44'h300_0000_0000;

  task automatic test_hazards();
    boot();
    for (int s = 0; s < 4; s += 2) begin
      slice_write(s, SLICE_CONTROL, 32'h3);
      class_write(s, 0, CLASS_LIMIT_LO, 32'hFFFF_FFFF);
      class_write(s, 0, CLASS_LIMIT_HI, 32'h0FF);
      class_write(s, 0, CLASS_QOS, 32'h1F0);
      class_write(s, 0, CLASS_SHIFT, 32'd1);
      class_write(s, 0, CLASS_OUTLIER, 32'd60);
      class_write(s, 1, CLASS_BASE_HI, 32'h100);
      class_write(s, 1, CLASS_LIMIT_LO, 32'hFFFF_FFFF);
      class_write(s, 1, CLASS_LIMIT_HI, 32'h1FF);
      class_write(s, 1, CLASS_QOS, 32'h1F0);
      class_write(s, 1, CLASS_SHIFT, 32'd5);
      class_write(s, 1, CLASS_OUTLIER, 32'd60);
    end
    matcher_cases();
    forwarding_cases();
    clear_between_increments(1);
    clear_between_increments(2);
    busy_after_timeout();
    ring_reset_waiting_clear();
    check_latency_counters();
    drain_trace(1'b1);
    for (int s = 0; s < 4; s++) slice_read(s, SLICE_STATUS);
  endtask

  task automatic matcher_cases();
    schedule_clear(0);
    // completion one cycle after its request
    void'(schedule(0, DIR_READ, 5, 0, 1, CLASS0_ADDR));
    void'(schedule(0, DIR_WRITE, 6, 0, 1, CLASS1_ADDR, 2, 2));
    // request and completion of one tag in one cycle
    void'(schedule(0, DIR_READ, 7, 2, 7, CLASS0_ADDR));
    void'(schedule(0, DIR_READ, 7, 9, 11, CLASS1_ADDR));
    void'(schedule(0, DIR_WRITE, 8, 2, 7, CLASS0_ADDR));
    void'(schedule(0, DIR_WRITE, 8, 9, 11, CLASS0_ADDR, 7, 1));
    // tag reused in the cycle after its completion
    void'(schedule(0, DIR_READ, 9, 3, 3, CLASS0_ADDR));
    void'(schedule(0, DIR_READ, 9, 7, 3, CLASS0_ADDR));
    // completions that find the valid bit clear
    schedule_orphan(0, DIR_READ, 100, 25);
    schedule_orphan(0, DIR_WRITE, 101, 26);
    // requests that no class takes
    void'(schedule(0, DIR_READ, 11, 27, 4, NO_CLASS));
    void'(schedule(0, DIR_WRITE, 12, 27, 4, NO_CLASS));
    // a read burst whose earlier beats are not completions
    void'(schedule(0, DIR_READ, 13, 30, 8, CLASS0_ADDR, 3, 2, 0, 3));
    void'(schedule(0, DIR_READ, 14, 31, 12, CLASS0_ADDR, 5, 0, 0, 5));
    // the same on slice 2 at once, so both slices see traffic together
    schedule_clear(2);
    void'(schedule(2, DIR_READ, 5, 0, 1, CLASS1_ADDR));
    void'(schedule(2, DIR_WRITE, 5, 0, 1, CLASS1_ADDR));
    void'(schedule(2, DIR_WRITE, 5, 1, 1, CLASS0_ADDR));
    schedule_orphan(2, DIR_WRITE, 99, 8);
    wait_directed_done();
    wait_cycles(20);
    slice_read(0, SLICE_STATUS);
    slice_read(2, SLICE_STATUS);
    slice_write(0, SLICE_STATUS, 32'h0);
    slice_read(0, SLICE_STATUS);
    slice_write(0, SLICE_STATUS, 32'h2);
    slice_read(0, SLICE_STATUS);
    slice_write(0, SLICE_STATUS, 32'hFFFF_FFFF);
    slice_read(0, SLICE_STATUS);
    slice_write(2, SLICE_STATUS, 32'h4);
    slice_read(2, SLICE_STATUS);
  endtask

  // Consecutive completions into counters that share a word (class 0 bins
  // 10 and 11), then alternately into the last bin of class 0 and the first
  // of class 1, which sit in neighbouring words.
  task automatic forwarding_cases();
    bit used [2][512];
    schedule_clear(0);
    foreach (used[dir, k]) used[dir][k] = 1'b0;
    for (int dir = 0; dir < 2; dir++) begin
      for (int i = 0; i < 96; i++) begin
        int        at = (i < 64) ? 200 + i : 400 + i;
        int        low;
        int        high;
        int        latency = -1;
        bit [43:0] addr;
        if (i < 64) begin
          low  = 20;
          high = 23;
          addr = CLASS0_ADDR;
        end else if (i % 2 == 0) begin
          low  = 64;
          high = 79;
          addr = CLASS0_ADDR;
        end else begin
          low  = 2;
          high = 30;
          addr = CLASS1_ADDR;
        end
        for (int step = 0, first = $urandom_range(high, low); step <= high - low; step++) begin
          int candidate = low + (first - low + step) % (high - low + 1);
          if (!used[dir][at - candidate]) begin
            latency = candidate;
            break;
          end
        end
        if (latency < 0) begin
          fail("bench found no free request slot for a forwarding case");
          return;
        end
        used[dir][at - latency] = 1'b1;
        schedule_pair(0, dir, i, at - latency, at, addr, $urandom_range(3), $urandom_range(3));
      end
    end
    wait_directed_done();
    wait_cycles(20);
  endtask

  // Increments of one counter in every cycle except gap cycles, with a
  // read-and-clear waiting for the free slot. It must return the count
  // before the gap and leave the count after it.
  task automatic clear_between_increments(int gap);
    bit [31:0] value;
    bit [1:0]  status;
    bit        discarded;
    int        first  = 240;
    int        second = 40;
    bit [15:0] address = 16'(256 * BANK_RDLAT + 10);
    counter_read(2, BANK_RDLAT, 10, 1'b1);
    schedule_clear(2);
    for (int i = 0; i < first + second; i++) begin
      int at = (i < first) ? i : i + gap;
      schedule_pair(2, DIR_READ, i % 128, at, at + 20, CLASS0_ADDR);
    end
    fork
      wait_directed_done();
      begin
        wait_cycles(40);
        ring_access(OPCODE_READ_CLEAR, 2, address, 32'd0, status, value, discarded);
      end
    join
    wait_cycles(30);
    if (discarded || status != STATUS_OK || value != 32'(first))
      fail($sformatf("read-and-clear between increments (gap %0d) answered %s %0d, expected OK %0d", gap,
                     discarded ? "nothing" : status_name(status), value, first));
    model.slices[2].counter_cleared(address, value);
    counter_read(2, BANK_RDLAT, 10, 1'b1);
  endtask

  // A read-and-clear behind 4,096 cycles of increments answers BUSY and
  // clears nothing.
  task automatic busy_after_timeout();
    bit [31:0] value;
    bit [1:0]  status;
    bit        discarded;
    longint    waited;
    schedule_clear(2);
    for (int i = 0; i < 4096 + 600; i++) schedule_pair(2, DIR_READ, i % 128, i, i + 20, CLASS0_ADDR);
    fork
      wait_directed_done();
      begin
        wait_cycles(60);
        counter_read(2, BANK_WRLAT, 3, 1'b0);
        ring_access(OPCODE_READ_CLEAR, 2, 16'(256 * BANK_RDLAT + 10), 32'd0, status, value, discarded);
        waited = access_done_cycle - access_header_cycle;
      end
    join
    wait_cycles(30);
    if (discarded || status != STATUS_BUSY)
      fail($sformatf("read-and-clear under sustained increments answered %s, expected BUSY",
                     discarded ? "nothing" : status_name(status)));
    if (waited < 4096 || waited > 4096 + 400)
      fail($sformatf("BUSY came %0d cycles after the header, expected 4,096 cycles in the bank", waited));
    counter_read(2, BANK_RDLAT, 10, 1'b1);
  endtask

  // A ring reset while a read-and-clear waits for a slot removes it with no
  // clear, and the next access gets its own answer.
  task automatic ring_reset_waiting_clear();
    bit [31:0] value;
    bit [1:0]  status;
    bit        discarded;
    schedule_clear(2);
    for (int i = 0; i < 900; i++) schedule_pair(2, DIR_READ, i % 128, i, i + 20, CLASS0_ADDR);
    fork
      begin
        wait_cycles(60);
        fork
          ring_access(OPCODE_READ_CLEAR, 2, 16'(256 * BANK_RDLAT + 10), 32'd0, status, value, discarded);
          begin
            wait_cycles(300);
            ring_reset(8);
          end
        join
        if (!discarded) fail($sformatf("read-and-clear waiting at a ring reset answered %s", status_name(status)));
        counter_read(2, BANK_WRLAT, 3, 1'b0);
        counter_read(2, BANK_RDLAT, 12, 1'b0);
      end
      wait_directed_done();
    join
    wait_cycles(30);
    counter_read(2, BANK_RDLAT, 10, 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Test: classes
  // ---------------------------------------------------------------------------

  typedef struct {
    bit [43:0] base;
    bit [43:0] limit;
    bit [6:0]  match;
    bit [6:0]  mask;
    int        qos_min;
    int        qos_max;
    bit        enable;
  } filter_t;

  filter_t filters [4][MAX_CLASSES];

  function automatic bit [43:0] anchor();
    case ($urandom_range(3))
      0: return 44'h000_0000_0000 + 44'($urandom_range(1 << 20));
      1: return 44'h000_1000_0000 + 44'($urandom);
      2: return 44'h7FF_FFF0_0000 + 44'($urandom_range(1 << 24));
      default: return {12'($urandom), 32'($urandom)};
    endcase
  endfunction

  task automatic random_filters(int s);
    for (int c = 0; c < classes; c++) begin
      filter_t f;
      f.base  = anchor();
      case ($urandom_range(5))
        0: f.limit = 44'hFFF_FFFF_FFFF;
        1: f.limit = f.base - 44'($urandom_range(1000));
        default: f.limit = f.base + (44'd1 << $urandom_range(36, 4)) + 44'($urandom_range(255));
      endcase
      f.mask    = ($urandom_range(3) == 0) ? 7'd0 : 7'($urandom);
      f.match   = 7'($urandom);
      f.qos_min = $urandom_range(8);
      f.qos_max = ($urandom_range(9) == 0) ? $urandom_range(f.qos_min) : $urandom_range(15, f.qos_min);
      f.enable  = ($urandom_range(6) != 0);
      filters[s][c] = f;
      class_write(s, c, CLASS_BASE_LO, f.base[31:0]);
      class_write(s, c, CLASS_BASE_HI, {20'($urandom), f.base[43:32]});
      class_write(s, c, CLASS_LIMIT_LO, f.limit[31:0]);
      class_write(s, c, CLASS_LIMIT_HI, {20'd0, f.limit[43:32]});
      class_write(s, c, CLASS_ID, {17'($urandom), f.mask, 1'($urandom), f.match});
      class_write(s, c, CLASS_QOS, {23'($urandom), f.enable, 4'(f.qos_max), 4'(f.qos_min)});
      class_write(s, c, CLASS_SHIFT, 32'd31);
    end
  endtask

  // Requests aimed at the edges of a class: either side of base and limit,
  // the ID with one masked bit flipped, QoS either side of its range.
  function automatic void filter_traffic(int s, int count);
    schedule_clear(s);
    for (int i = 0; i < count; i++) begin
      filter_t   f = filters[s][$urandom_range(classes - 1)];
      bit [43:0] addr;
      bit [6:0]  id;
      int        qos;
      case ($urandom_range(7))
        0: addr = f.base - 1;
        1: addr = f.base;
        2: addr = f.base + 1;
        3: addr = f.limit - 1;
        4: addr = f.limit;
        5: addr = f.limit + 1;
        6: addr = {12'($urandom), 32'($urandom)};
        default: addr = f.base + ((f.limit - f.base) >> 1);
      endcase
      id = (f.match & f.mask) | (7'($urandom) & ~f.mask);
      if ($urandom_range(4) == 0) id = id ^ (7'd1 << $urandom_range(6));
      case ($urandom_range(4))
        0: qos = f.qos_min - 1;
        1: qos = f.qos_min;
        2: qos = f.qos_max;
        3: qos = f.qos_max + 1;
        default: qos = $urandom_range(15);
      endcase
      void'(schedule(s, i % 2, int'(id), i / 2, $urandom_range(30, 2), addr, $urandom_range(255), $urandom_range(7),
                     qos & 15, $urandom_range(2)));
    end
  endfunction

  // classes 0 and 1 back to the plain address split of the hazards test
  task automatic plain_classes(int s, int shift0, int shift1, bit [31:0] outlier);
    for (int c = 0; c < 2; c++) begin
      class_write(s, c, CLASS_BASE_LO, 32'd0);
      class_write(s, c, CLASS_BASE_HI, 32'(c << 8));
      class_write(s, c, CLASS_LIMIT_LO, 32'hFFFF_FFFF);
      class_write(s, c, CLASS_LIMIT_HI, 32'((c << 8) | 8'hFF));
      class_write(s, c, CLASS_ID, 32'd0);
      class_write(s, c, CLASS_QOS, 32'h1F0);
      class_write(s, c, CLASS_SHIFT, 32'((c == 0) ? shift0 : shift1));
      class_write(s, c, CLASS_OUTLIER, outlier);
    end
  endtask

  task automatic test_classes();
    longint stop;
    boot();

    // random filters, two slices at a time
    for (int round = 0; round < 2; round++) begin
      for (int s = round; s < 4; s += 2) begin
        random_filters(s);
        slice_write(s, SLICE_CONTROL, 32'h1);
        filter_traffic(s, 400);
      end
      wait_directed_done();
      wait_cycles(20);
      check_latency_counters(2);
    end
    slice_write(1, SLICE_CONTROL, 32'h0);
    filter_traffic(1, 60);
    wait_directed_done();
    wait_cycles(20);
    check_latency_counters(2);

    // bin shift, clamp and outlier threshold on slice 3
    slice_write(3, SLICE_CONTROL, 32'h3);
    plain_classes(3, 0, 0, 32'hFFFF_FFFF);
    class_write(3, 0, CLASS_SHIFT, 32'd3);
    class_write(3, 0, CLASS_OUTLIER, 32'd40);
    schedule_clear(3);
    foreach (shift_latencies[i]) void'(schedule(3, i % 2, 20 + i, 4 * i, shift_latencies[i], CLASS0_ADDR));
    foreach (clamp_latencies[i]) void'(schedule(3, i % 2, 60 + i, 4 * i + 1, clamp_latencies[i], CLASS1_ADDR));
    wait_directed_done();
    wait_cycles(20);
    slice_write(3, SLICE_CONTROL, 32'h1);
    schedule_clear(3);
    void'(schedule(3, DIR_READ, 3, 0, 90, CLASS0_ADDR));
    wait_directed_done();
    wait_cycles(20);
    drain_trace(1'b1);
    check_latency_counters(2);

    // Samples at the 16-cycle floor of SAMPLE_CYCLES on every slice. The
    // last class's bin 0 is read and cleared while the sequences run, so
    // that the read often takes the slot right after that class's increment.
    // A random wait before each read moves it through every cycle of the
    // sample period.
    for (int s = 0; s < 4; s++) begin
      slice_write(s, SLICE_CONTROL, 32'h1);
      slice_write(s, SLICE_BW_SHIFT, 32'(5 + s % 2));
      slice_write(s, SLICE_OCC_SHIFT, 32'(1 + s % 2));
      plain_classes(s, s % 2, 1 + s % 2, 32'd0);
      traffic[s].clear();
      traffic[s].add_region(CLASS0_ADDR, 44'hFFFF);
      traffic[s].add_region(CLASS1_ADDR, 44'hFFFF);
      traffic[s].request_percent = 20 + 15 * s;
      traffic[s].force_complete  = 1'b0;
      traffic[s].latency_max     = 9;
      traffic[s].write_len_max   = 3;
      traffic[s].size_max        = 4;
      traffic[s].stall_percent   = 5;
    end
    set_irq_enable(4'h2);
    timebase_start(4096, 5, -1_000_000);
    @(negedge clk);
    for (int s = 0; s < 4; s++) stream_on[s] = 1'b1;
    stop = cycle + 2600;
    while (cycle < stop) begin
      for (int s = 0; s < 4; s++)
        for (int kind = 0; kind < 2; kind++) begin
          bit [31:0] value;
          wait_cycles($urandom_range(15));
          raw_read_clear(s, 16'(256 * (BANK_BW + kind) + (classes - 1) * bin_count), value);
          sample_cleared[s][kind][classes - 1][0] += value;
        end
    end
    stream_drain();
    wait_next_window();
    timebase_stop();
    check_sample_counters();
    check_latency_counters(1);
  endtask

  int shift_latencies [] = '{7, 8, 15, 16, 40, 41, 247, 248, 255, 256, 300, 1};
  int clamp_latencies [] = '{30, 31, 32, 33, 5};

  // ---------------------------------------------------------------------------
  // Test: resets
  // ---------------------------------------------------------------------------
  // One domain at a time is reset at its minimum length, started in every
  // cycle of an access between the clocks, while the taps run.

  task automatic test_resets();
    boot();
    for (int s = 0; s < 4; s++) begin
      slice_write(s, SLICE_CONTROL, 32'h3);
      class_write(s, 0, CLASS_LIMIT_LO, 32'hFFFF_FFFF);
      class_write(s, 0, CLASS_LIMIT_HI, 32'hFFF);
      class_write(s, 0, CLASS_QOS, 32'h1F0);
      class_write(s, 0, CLASS_SHIFT, 32'd2);
      class_write(s, 0, CLASS_OUTLIER, 32'd100);
      traffic[s].clear();
      traffic[s].request_percent = 40;
      traffic[s].latency_max     = 30;
      traffic[s].long_permille   = 1;
      traffic[s].long_min        = 101;
      traffic[s].long_max        = 140;
      traffic[s].force_complete  = 1'b0;
    end
    top_write(TOP_TRACE_LEVEL, 32'd0);
    set_irq_enable(4'h2);
    timebase_start(6144, 2048, -1_000_000);
    @(negedge clk);
    for (int s = 0; s < 4; s++) stream_on[s] = 1'b1;

    // ring domain alone: counting, windows and records must not notice
    for (int offset = 0; offset < 26; offset++) begin
      if (irq[IRQ_WINDOW]) service_window();
      reset_during_access(1'b0, offset % 5, offset);
      if (offset % 6 == 5) service_trace(64);
    end
    stream_drain();
    timebase_stop();
    if (windows_checked < 1) fail("no window was checked across the ring resets");
    drain_trace(1'b1);
    check_latency_counters(1);

    // core domain alone, in mid-traffic
    for (int offset = 0; offset < 26; offset++) begin
      for (int s = 0; s < 4; s++) begin
        traffic[s].clear();
        traffic[s].request_percent = 20;
        traffic[s].latency_max     = 30;
        traffic[s].force_complete  = 1'b0;
        tap_ignored[s] = 1'b1;
      end
      @(negedge clk);
      for (int s = 0; s < 4; s++) stream_on[s] = 1'b1;
      reset_during_access(1'b1, offset % 5, 4 * offset);
    end
    short_traffic_check();
  endtask

  // The access reads a register holding a value written just before. For a
  // ring reset the offset counts ring cycles after the header, for a core
  // reset clk cycles.
  task automatic reset_during_access(bit core, int target, int offset);
    bit [15:0] address;
    bit [31:0] written;
    bit [31:0] value;
    bit [1:0]  status;
    bit        discarded;
    if (target == TARGET_TOP) begin
      address = TOP_TRACE_LEVEL;
      written = 32'($urandom_range(1023, 600));
      top_write(address, written);
    end else begin
      address = SLICE_CLASS + 16'(16 * ($urandom_range(classes - 1)) + CLASS_OUTLIER);
      if (address == SLICE_CLASS + 16'(CLASS_OUTLIER)) address = SLICE_CLASS + 16'(16 + CLASS_OUTLIER);
      written = $urandom;
      slice_write(target, address, written);
    end
    fork
      ring_access(OPCODE_READ, target, address, 32'd0, status, value, discarded);
      begin
        wait (access_open);
        if (core) begin
          wait_cycles(offset);
          #($urandom_range(1200) / 1000.0);
          stop_streams_after_release();
          core_reset(32);
        end else begin
          repeat (offset) @(negedge ring_clk);
          #($urandom_range(4900) / 1000.0);
          ring_reset(8);
        end
      end
    join
    if (core) begin
      if (discarded || !((status == STATUS_OK && (value == written || value == 0)) || status == STATUS_NOT_READY))
        fail($sformatf("read in flight at a core reset (offset %0d) answered %s %h; expected %h, 0 or NOT_READY",
                       offset, discarded ? "nothing" : status_name(status), value, written));
      after_core_reset($urandom_range(3), offset % 8 == 0);
    end else begin
      if (!discarded && (status != STATUS_OK || value != written))
        fail($sformatf("read cut by a ring reset (offset %0d) answered %s %h, expected %h", offset, status_name(status),
                       value, written));
      ring_access(OPCODE_READ, target, address, 32'd0, status, value, discarded);
      if (access_header_ring != ring_first_ready_ring)
        fail("the access after a ring reset did not go out in the first cycle of ring_out_ready");
      if (discarded || status != STATUS_OK || value != written)
        fail($sformatf("register read after a ring reset answered %s %h, expected %h",
                       discarded ? "nothing" : status_name(status), value, written));
    end
  endtask

endmodule
