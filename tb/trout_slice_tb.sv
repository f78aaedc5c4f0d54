// -----------------------------------------------------------------------------
// trout_slice_tb.sv : self-checking testbench of the monitor slice
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

// -----------------------------------------------------------------------------
// Slice pins and cycle counts
// -----------------------------------------------------------------------------

interface trout_slice_tb_if (input logic clk, input logic ring_clk);
  logic         rst_n;
  logic         ring_rst_n;
  logic [1:0]   slice_id;

  logic         tap_ar_valid,  tap_ar_ready;
  logic [6:0]   tap_ar_id;
  logic [43:0]  tap_ar_addr;
  logic [7:0]   tap_ar_len;
  logic [2:0]   tap_ar_size;
  logic [1:0]   tap_ar_burst;
  logic         tap_ar_lock;
  logic [3:0]   tap_ar_qos;
  logic [3:0]   tap_ar_snoop;
  logic [1:0]   tap_ar_domain;

  logic         tap_aw_valid,  tap_aw_ready;
  logic [6:0]   tap_aw_id;
  logic [43:0]  tap_aw_addr;
  logic [7:0]   tap_aw_len;
  logic [2:0]   tap_aw_size;
  logic [1:0]   tap_aw_burst;
  logic         tap_aw_lock;
  logic [3:0]   tap_aw_qos;
  logic [2:0]   tap_aw_snoop;
  logic [1:0]   tap_aw_domain;

  logic         tap_r_valid, tap_r_ready, tap_r_last;
  logic [6:0]   tap_r_id;
  logic [1:0]   tap_r_resp;

  logic         tap_b_valid, tap_b_ready;
  logic [6:0]   tap_b_id;
  logic [1:0]   tap_b_resp;

  logic [256:0] bus_in, bus_out;

  logic [31:0]  ts_time;
  logic         ts_window, ts_sample;

  logic         outlier_valid, outlier_ready;
  logic [63:0]  outlier_data;
  logic         summary_valid, summary_ready;
  logic [63:0]  summary_data;

  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;

  logic         scan_en, scan_mode;
  logic [7:0]   scan_in, scan_out;

  longint       cycle;
  int           core_low_cycles;
  int           core_high_cycles;
  longint       ring_cycle;
  int           ring_low_cycles;
  int           ring_high_cycles;
  int           bus_samples;
endinterface

// -----------------------------------------------------------------------------
// Stimulus, checks and tests
// -----------------------------------------------------------------------------
// The tests are methods of a class because Verilator compiles each method
// once, where a module task is copied into every place that calls it.

package trout_slice_tb_pkg;

import trout_model_pkg::*;

class trout_slice_env;

  localparam int CLASSES = trout_pkg::NUM_CLASSES;
  localparam int BINS    = 256 / CLASSES;

  virtual trout_slice_tb_if vif;
  trout_slice_model         model;

  function new(virtual trout_slice_tb_if tb_if);
    vif = tb_if;
  endfunction

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  string  test_name = "workload";
  int     seed      = 1;
  real    clk_period_ns = 1.25;

  real    ring_half_ns  = 2.503;
  real    ring_phase_ns = 0.37;

  bit     failed;
  longint checks;

  function void configure();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($urandom(seed));
    ring_phase_ns = 0.11 + 0.37 * (seed % 7);
  endfunction

  function automatic void fail(string message);
    if (!failed) $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, message, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Tap plans
  // ---------------------------------------------------------------------------

  typedef struct {
    bit        valid;
    bit [6:0]  tag;
    bit [43:0] addr;
    bit [3:0]  qos;
    bit [7:0]  len;
    bit [2:0]  size;
  } request_t;

  typedef struct {
    request_t  ar;
    request_t  aw;
    bit        r_valid;
    bit [6:0]  r_tag;
    bit        b_valid;
    bit [6:0]  b_tag;
    bit        window;
    bit        sample;
    bit        ts_load;
    bit [31:0] ts_value;
  } cycle_t;

  cycle_t plan_queue [$];
  bit     tap_noise = 1'b1;

  function automatic cycle_t idle_plan();
    cycle_t plan;
    plan = '{default: '0};
    return plan;
  endfunction

  // timestamp that the next queued plan will carry
  function automatic bit [31:0] next_ts();
    return vif.ts_time + 32'(plan_queue.size()) + 32'd1;
  endfunction

  task automatic wait_plans_done();
    while (plan_queue.size() != 0) @(posedge vif.clk);
    repeat (2) @(posedge vif.clk);
  endtask

  task automatic idle_cycles(int count);
    repeat (count) @(posedge vif.clk);
  endtask

  // ---------------------------------------------------------------------------
  // Tap monitor state
  // ---------------------------------------------------------------------------

  bit     model_active;
  longint completions_seen;
  longint first_completion_cycle = -1;
  longint last_completion_cycle  = -1;
  longint last_sample_cycle      = -1_000_000;
  longint last_window_cycle      = -1_000_000;

  // ---------------------------------------------------------------------------
  // Spine link state
  // ---------------------------------------------------------------------------

  int  outlier_stall_percent;
  int  summary_stall_percent;
  bit  outlier_hold_low;
  bit  summary_hold_low;
  bit  links_checked;
  bit  outlier_exact;
  int  outlier_beats;
  int  summary_beats;
  longint last_summary_beat_cycle = -1_000_000;

  // ---------------------------------------------------------------------------
  // Ring monitor state
  // ---------------------------------------------------------------------------

  typedef struct {
    longint    due;
    bit [15:0] flit;
  } pass_t;

  typedef struct {
    bit [15:0] header;
    bit [31:0] data;
    longint    ring_cycle;
    realtime   arrival;
  } ring_response_t;

  pass_t          pass_queue [$];
  ring_response_t response_queue [$];
  bit             ring_checked;
  int             parse_remaining;
  bit             parse_taken;
  int             response_state;
  ring_response_t response_building;
  bit [15:0]      last_ring_out;
  bit             last_ring_out_valid;

  function automatic int packet_flits(bit [3:0] opcode);
    case (opcode)
      OPCODE_READ, OPCODE_READ_CLEAR: return 2;
      OPCODE_WRITE:                   return 4;
      OPCODE_RESPONSE:                return 3;
      default:                        return 1;
    endcase
  endfunction

  function automatic void ring_monitor_clear();
    pass_queue.delete();
    response_queue.delete();
    parse_remaining = 0;
    parse_taken     = 1'b0;
    response_state  = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Ring host
  // ---------------------------------------------------------------------------

  realtime last_send_time;

  // The module drives the flits from this queue at ring_clk edges, one per
  // cycle, so the slice sees them like any registered input.
  bit [15:0] ring_transmit [$];

  task automatic ring_send(bit [15:0] flits [$]);
    @(negedge vif.ring_clk);
    last_send_time = $realtime + ring_half_ns;
    foreach (flits[i]) ring_transmit.push_back(flits[i]);
    while (ring_transmit.size() != 0) @(posedge vif.ring_clk);
    @(posedge vif.ring_clk);
  endtask

  function automatic void packet_flits_for(int op, int target, bit [15:0] address, bit [31:0] wdata,
                                           ref bit [15:0] flits [$]);
    bit [3:0] opcode;
    opcode = (op == ACCESS_WRITE) ? OPCODE_WRITE : (op == ACCESS_READ_CLEAR) ? OPCODE_READ_CLEAR : OPCODE_READ;
    flits.delete();
    flits.push_back(ring_header(opcode, target));
    flits.push_back(address);
    if (op == ACCESS_WRITE) begin
      flits.push_back(wdata[15:0]);
      flits.push_back(wdata[31:16]);
    end
  endfunction

  // Sends one access and waits for its response. got is 0 when none came
  // within the time-out.
  task automatic ring_access(input int op, input bit [15:0] address, input bit [31:0] wdata,
                             output response_t response, output bit got, output realtime waited,
                             input realtime timeout_ns = 2000.0);
    bit [15:0] flits [$];
    realtime   start;
    packet_flits_for(op, int'(vif.slice_id), address, wdata, flits);
    if (response_queue.size() != 0)
      fail($sformatf("stray response %04h %08h on the ring", response_queue[0].header, response_queue[0].data));
    ring_send(flits);
    start = last_send_time;
    got   = 1'b0;
    while (!got && ($realtime - start) < timeout_ns) begin
      @(posedge vif.ring_clk);
      if (response_queue.size() != 0) got = 1'b1;
    end
    response = '0;
    waited   = 0;
    if (got) begin
      ring_response_t answer = response_queue.pop_front();
      response.status = answer.header[1:0];
      response.data   = answer.data;
      waited          = answer.arrival - start;
      if (answer.header[15:12] != OPCODE_RESPONSE) fail("response opcode");
      if (response.status != STATUS_OK && response.data != 0)
        fail($sformatf("%s response to %04h carries data %08h", status_name(response.status), address, response.data));
    end
  endtask

  // An access whose answer the model gives exactly.
  task automatic csr_access(input int op, input bit [15:0] address, input bit [31:0] wdata = 0,
                            input realtime timeout_ns = 8000.0);
    response_t expected;
    response_t actual;
    bit        got;
    realtime   waited;
    ring_access(op, address, wdata, actual, got, waited, timeout_ns);
    if (!got) fail($sformatf("no response to access %0d at %04h", op, address));
    expected = model.access(op, address, wdata);
    if (actual !== expected)
      fail($sformatf("access %0d at %04h: %s %08h, expected %s %08h", op, address,
                     status_name(actual.status), actual.data, status_name(expected.status), expected.data));
    checks++;
  endtask

  task automatic csr_write(bit [15:0] address, bit [31:0] data);
    csr_access(ACCESS_WRITE, address, data);
  endtask

  task automatic csr_read(bit [15:0] address);
    csr_access(ACCESS_READ, address);
  endtask

  // Reads a register and returns the value without a model check.
  task automatic csr_peek(input bit [15:0] address, output response_t actual);
    bit      got;
    realtime waited;
    ring_access(ACCESS_READ, address, 0, actual, got, waited);
    if (!got) fail($sformatf("no response to a read of %04h", address));
  endtask

  function automatic bit [15:0] counter_address(int bank, int index);
    return 16'(256 * bank + index);
  endfunction

  function automatic bit [15:0] class_address(int class_index, int offset);
    return SLICE_CLASS + 16'(16 * class_index + offset);
  endfunction

  // Read-and-clear while increments may be in flight. The value must lie
  // between the count at the send and the count at the response.
  task automatic counter_clear_bounded(int bank, int index, realtime timeout_ns = 8000.0,
                                       bit busy_allowed = 1'b0);
    bit [31:0] low;
    bit [31:0] high;
    response_t actual;
    bit        got;
    realtime   waited;
    low = model.counter(bank, index);
    ring_access(ACCESS_READ_CLEAR, counter_address(bank, index), 0, actual, got, waited, timeout_ns);
    if (!got) fail($sformatf("no response to a read-and-clear of counter %0d.%0d", bank, index));
    high = model.counter(bank, index);
    if (actual.status == STATUS_BUSY && busy_allowed) return;
    if (actual.status != STATUS_OK)
      fail($sformatf("read-and-clear of counter %0d.%0d answered %s", bank, index, status_name(actual.status)));
    if (actual.data < low || actual.data > high)
      fail($sformatf("read-and-clear of counter %0d.%0d returned %0d, outside %0d to %0d",
                     bank, index, actual.data, low, high));
    model.counter_cleared(counter_address(bank, index), actual.data);
    checks++;
  endtask

  // Every counter whose model value is nonzero, plus a random sample of the
  // others. Read-and-clear leaves the banks empty for the next phase.
  task automatic check_counters(int extra_zero = 16, bit clear = 1'b1);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < 256; index++) begin
        if (model.counter(bank, index) != 0)
          csr_access(clear ? ACCESS_READ_CLEAR : ACCESS_READ, counter_address(bank, index));
      end
    end
    repeat (extra_zero) begin
      int bank  = $urandom_range(BANKS - 1);
      int index = $urandom_range(255);
      csr_access(clear ? ACCESS_READ_CLEAR : ACCESS_READ, counter_address(bank, index));
    end
  endtask

  // Sums the bins of one class of one bank through the ring.
  task automatic class_total(input int bank, input int class_index, output longint total);
    response_t actual;
    total = 0;
    for (int bin = 0; bin < BINS; bin++) begin
      csr_peek(counter_address(bank, class_index * BINS + bin), actual);
      if (actual.status != STATUS_OK) fail("counter read not OK");
      total += longint'(actual.data);
    end
  endtask

  // Checks the status register against the model.
  task automatic check_status();
    csr_read(SLICE_STATUS);
  endtask

  // ---------------------------------------------------------------------------
  // Reset control
  // ---------------------------------------------------------------------------

  // Polls STATUS until READY, then marks the model ready.
  task automatic wait_ready(int limit_cycles = 600);
    response_t actual;
    bit        got;
    realtime   waited;
    longint    start = vif.cycle;
    forever begin
      ring_access(ACCESS_READ, SLICE_STATUS, 0, actual, got, waited);
      if (!got) fail("no response while waiting for READY");
      if (actual.status == STATUS_OK && actual.data[STATUS_READY]) begin
        // the sweep takes 128 cycles after the core has left its reset
        if (vif.cycle < core_release_cycle + 4 + SWEEP_CYCLES)
          fail($sformatf("READY %0d cycles after the core reset, before the sweep can end",
                         vif.cycle - core_release_cycle));
        break;
      end
      if (actual.status == STATUS_OK && actual.data != 0)
        fail($sformatf("STATUS %08h during the reset sweep", actual.data));
      if (vif.cycle - start > limit_cycles) fail("READY not set after the reset sweep");
    end
    model.in_reset = 1'b0;
    model.ready    = 1'b1;
  endtask

  // Core reset of the minimum length, starting at a random point of a clk
  // cycle. The model is reset and stays out of step until wait_ready.
  // Counters that held a count at the reset, read again after the sweep.
  int     swept_bank  [$];
  int     swept_index [$];
  longint core_release_cycle;

  task automatic pulse_core_reset(int low_cycles = 32);
    #(($urandom_range(999) / 1000.0) * clk_period_ns);
    model_active = 1'b0;
    links_checked = 1'b0;
    vif.rst_n = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      int taken = 0;
      for (int index = 0; index < 256; index++)
        if (model.counter(bank, index) != 0 && taken < 12) begin
          swept_bank.push_back(bank);
          swept_index.push_back(index);
          taken++;
        end
    end
    model.core_reset();
    model.in_reset = 1'b1;
    #(low_cycles * clk_period_ns);
    vif.rst_n = 1'b1;
    core_release_cycle = vif.cycle;
  endtask

  task automatic check_swept();
    while (swept_bank.size() != 0) begin
      csr_access(ACCESS_READ, counter_address(swept_bank.pop_front(), swept_index.pop_front()));
    end
  endtask

  task automatic pulse_ring_reset(int low_cycles = 8);
    #(($urandom_range(999) / 1000.0) * 2.0 * ring_half_ns);
    ring_checked = 1'b0;
    vif.ring_rst_n = 1'b0;
    #(low_cycles * 2.0 * ring_half_ns);
    vif.ring_rst_n = 1'b1;
  endtask

  // Emulates the root after a ring reset: a marker goes round until it
  // returns, then the monitor is armed again.
  task automatic marker_seen(output bit returned);
    returned = 1'b0;
    repeat (6) begin
      @(posedge vif.ring_clk);
      if (last_ring_out_valid && last_ring_out == ring_header(OPCODE_MARKER, 0)) returned = 1'b1;
    end
  endtask

  // The 5.046 simulator reads a local back as its initial constant after a loop
  // nested in a loop that waits, so the retry loop here is a single loop.
  task automatic ring_restart();
    bit        returned;
    int        attempt;
    bit [15:0] marker [$];
    ring_checked = 1'b0;
    returned     = 1'b0;
    attempt      = 0;
    while (!returned && attempt < 20) begin
      marker.delete();
      marker.push_back(ring_header(OPCODE_MARKER, 0));
      ring_send(marker);
      marker_seen(returned);
      if (!returned) repeat (8) @(posedge vif.ring_clk);
      attempt++;
    end
    if (!returned) fail("marker never returned through the slice");
    ring_monitor_clear();
    ring_checked = 1'b1;
  endtask

  // Both resets from power-up.
  task automatic power_up();
    vif.rst_n         = 1'b0;
    vif.ring_rst_n    = 1'b0;
    vif.scan_en       = 1'b0;
    vif.scan_mode     = 1'b0;
    // ring first, so that STATUS is polled from the first cycles of the sweep
    repeat (40) @(posedge vif.clk);
    vif.ring_rst_n = 1'b1;
    repeat (12) @(posedge vif.ring_clk);
    ring_restart();
    model.core_reset();
    model.in_reset = 1'b1;
    #(1.7);
    vif.rst_n = 1'b1;
    core_release_cycle = vif.cycle;
    wait_ready();
    links_checked = 1'b1;
    model_active  = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Class set-ups
  // ---------------------------------------------------------------------------

  task automatic write_class(int c, bit [43:0] base, bit [43:0] limit, bit [6:0] id_match,
                             bit [6:0] id_mask, bit [3:0] qos_min, bit [3:0] qos_max,
                             bit enable, bit [4:0] shift, bit [31:0] outlier);
    csr_write(class_address(c, CLASS_BASE_LO),  base[31:0]);
    csr_write(class_address(c, CLASS_BASE_HI),  {20'd0, base[43:32]});
    csr_write(class_address(c, CLASS_LIMIT_LO), limit[31:0]);
    csr_write(class_address(c, CLASS_LIMIT_HI), {20'd0, limit[43:32]});
    csr_write(class_address(c, CLASS_ID),       {17'd0, id_mask, 1'b0, id_match});
    csr_write(class_address(c, CLASS_QOS),      {23'd0, enable, qos_max, qos_min});
    csr_write(class_address(c, CLASS_SHIFT),    {27'd0, shift});
    csr_write(class_address(c, CLASS_OUTLIER),  outlier);
  endtask

  // Class c owns the addresses whose top nibble is c. Every ID and QoS
  // matches. Top nibble 15 is never classified.
  task automatic setup_nibble_classes(bit [4:0] shift, bit [31:0] outlier = 32'hFFFF_FFFF);
    for (int c = 0; c < CLASSES; c++)
      write_class(c, {4'(c), 40'h0}, {4'(c), 40'hFF_FFFF_FFFF}, 7'd0, 7'd0, 4'd0, 4'd15, 1'b1,
                  shift, outlier);
  endtask

  function automatic bit [43:0] class_addr(int c);
    return {4'(c), 8'($urandom), 32'($urandom)};
  endfunction

  localparam bit [43:0] UNCLASSIFIED_ADDR = 44'hF00_0000_0000;

  // ---------------------------------------------------------------------------
  // Scheduled traffic
  // ---------------------------------------------------------------------------
  // Directed cases build a list of plans, one per cycle, and play it.

  cycle_t schedule [$];
  int     tag_free_step [2][TAGS];
  int     tag_next      [2];

  function automatic void schedule_reset(int length);
    schedule.delete();
    for (int i = 0; i < length; i++) schedule.push_back(idle_plan());
    foreach (tag_free_step[dir, tag]) tag_free_step[dir][tag] = 0;
  endfunction

  function automatic request_t make_request(int tag, bit [43:0] addr);
    request_t request;
    request.valid = 1'b1;
    request.tag   = 7'(tag);
    request.addr  = addr;
    request.qos   = 4'($urandom);
    request.len   = 8'($urandom_range(15));
    request.size  = 3'($urandom_range(6));
    return request;
  endfunction

  function automatic void schedule_request(int dir, int step, int tag, bit [43:0] addr);
    if (step >= schedule.size()) fail("schedule too short");
    if (dir == DIR_READ) begin
      if (schedule[step].ar.valid) fail("bench: two read requests in one cycle");
      schedule[step].ar = make_request(tag, addr);
    end else begin
      if (schedule[step].aw.valid) fail("bench: two write requests in one cycle");
      schedule[step].aw = make_request(tag, addr);
    end
  endfunction

  function automatic void schedule_completion(int dir, int step, int tag);
    if (step >= schedule.size()) fail("schedule too short");
    if (dir == DIR_READ) begin
      if (schedule[step].r_valid) fail("bench: two read completions in one cycle");
      schedule[step].r_valid = 1'b1;
      schedule[step].r_tag   = 7'(tag);
    end else begin
      if (schedule[step].b_valid) fail("bench: two write completions in one cycle");
      schedule[step].b_valid = 1'b1;
      schedule[step].b_tag   = 7'(tag);
    end
  endfunction

  function automatic void schedule_transaction(int dir, int request_step, int completion_step,
                                               int tag, bit [43:0] addr);
    schedule_request(dir, request_step, tag, addr);
    schedule_completion(dir, completion_step, tag);
  endfunction

  // Hits on given bins, one completion per cycle from first_step on (a bin
  // of -1 leaves the cycle empty). The class must use bin exponent 2, so a
  // bin takes any of four latencies and the requests fit one per cycle.
  typedef struct {
    int class_index;
    int bin;
  } hit_t;

  function automatic void schedule_hits(int dir, int first_step, hit_t hits [$]);
    int step = first_step - 1;
    foreach (hits[j]) begin
      int request_step = -1;
      int tag = -1;
      step++;
      if (hits[j].bin < 0) continue;
      // where the bin moves up, the request window moves back onto slots
      // already taken, and the hit waits a cycle
      for (int delay = 0; delay < 64 && request_step < 0; delay++) begin
        for (int latency = 4 * hits[j].bin + 3; latency >= 4 * hits[j].bin && latency >= 1; latency--) begin
          int candidate = step + delay - latency;
          if (candidate < 0 || request_step >= 0) continue;
          if (dir == DIR_READ ? schedule[candidate].ar.valid : schedule[candidate].aw.valid) continue;
          request_step = candidate;
          step += delay;
        end
      end
      if (request_step < 0)
        fail($sformatf("bench: no request slot for hit %0d (bin %0d) at step %0d", j, hits[j].bin, step));
      while (step >= schedule.size()) schedule.push_back(idle_plan());
      for (int t = 0; t < TAGS && tag < 0; t++) begin
        int candidate = (tag_next[dir] + t) % TAGS;
        if (tag_free_step[dir][candidate] <= request_step) tag = candidate;
      end
      if (tag < 0) fail("bench: no free tag for a scheduled hit");
      tag_next[dir] = (tag + 1) % TAGS;
      tag_free_step[dir][tag] = step + 1;
      schedule_transaction(dir, request_step, step, tag, class_addr(hits[j].class_index));
    end
  endfunction

  function automatic void hit_pattern(ref hit_t hits [$], input int class_index, input int bin,
                                      input int count, input int spacing);
    for (int k = 0; k < count; k++) begin
      hits.push_back('{class_index, bin});
      for (int gap = 1; gap < spacing; gap++) hits.push_back('{class_index, -1});
    end
  endfunction

  task automatic play_schedule();
    foreach (schedule[i]) plan_queue.push_back(schedule[i]);
    wait_plans_done();
    idle_cycles(12);
  endtask

  // ---------------------------------------------------------------------------
  // Sustained traffic generator
  // ---------------------------------------------------------------------------
  // Per direction it keeps a pool of outstanding tags and completes one tag
  // per cycle, preferring the bin or the word partner of the previous
  // completion so that the banks see back-to-back hits on one word.

  bit        pool_busy  [2][TAGS];
  bit [31:0] pool_start [2][TAGS];
  int        pool_class [2][TAGS];
  longint    pool_step [2][TAGS];
  int        pool_size  [2];
  int        last_index [2];
  int        outlier_budget;
  bit [31:0] nibble_mask = 32'hFFFF_FFFF;

  function automatic int pool_counter(int dir, int tag, bit [31:0] now);
    int c = pool_class[dir][tag];
    if (c < 0) return -1;
    return c * BINS + int'(model.latency_bin(c, now - pool_start[dir][tag]));
  endfunction

  function automatic bit pool_outlier(int dir, int tag, bit [31:0] now);
    int c = pool_class[dir][tag];
    if (c < 0 || !model.control[1]) return 1'b0;
    return (now - pool_start[dir][tag]) > model.class_cfg[c].outlier;
  endfunction

  function automatic request_t random_request(int dir, longint step, bit [31:0] now);
    request_t request;
    int       tag;
    int       tries = 0;
    do begin
      tag = $urandom_range(TAGS - 1);
      tries++;
    end while (pool_busy[dir][tag] && tries < 400);
    if (pool_busy[dir][tag]) begin
      request.valid = 1'b0;
      return request;
    end
    request = make_request(tag, 44'({$urandom, $urandom}));
    request.addr[43:40] = 4'($urandom_range(CLASSES));
    request.len  = 8'($urandom);
    request.size = 3'($urandom);
    pool_busy[dir][tag]  = 1'b1;
    pool_start[dir][tag] = now;
    pool_step[dir][tag] = step;
    pool_class[dir][tag] = model.control[0] ? model.classify(7'(tag), request.addr, request.qos) : -1;
    pool_size[dir]++;
    return request;
  endfunction

  // Returns a tag to complete, or -1. Hits on the bin or the word partner
  // of the previous completion may take any tag. Other picks come from the
  // oldest tags, which keeps latencies near the pool size.
  function automatic int pick_completion(int dir, longint step, bit [31:0] now);
    int same    [$];
    int partner [$];
    int waiting [$];
    int others  [$];
    int index;
    int choice;
    for (int tag = 0; tag < TAGS; tag++)
      if (pool_busy[dir][tag] && pool_step[dir][tag] < step) waiting.push_back(tag);
    if (waiting.size() == 0) return -1;
    waiting.sort() with (pool_step[dir][item]);
    foreach (waiting[i]) begin
      int tag = waiting[i];
      if (pool_outlier(dir, tag, now) && outlier_budget <= 0) continue;
      index = pool_counter(dir, tag, now);
      if (index >= 0 && index == last_index[dir]) same.push_back(tag);
      else if (index >= 0 && index == (last_index[dir] ^ 1)) partner.push_back(tag);
      else if (i < 24) others.push_back(tag);
    end
    choice = $urandom_range(99);
    if (choice < 35 && same.size() != 0) return same[$urandom_range(same.size() - 1)];
    if (choice < 60 && partner.size() != 0) return partner[$urandom_range(partner.size() - 1)];
    if (others.size() != 0) return others[$urandom_range(others.size() - 1)];
    if (same.size() != 0) return same[0];
    if (partner.size() != 0) return partner[0];
    return waiting[0];
  endfunction

  function automatic void pool_clear();
    foreach (pool_busy[dir, tag]) pool_busy[dir][tag] = 1'b0;
    pool_size[0]  = 0;
    pool_size[1]  = 0;
    last_index[0] = -1;
    last_index[1] = -1;
  endfunction

  longint traffic_step;
  longint last_outlier_step;

  // One cycle of traffic. request and complete select the channels used.
  function automatic cycle_t traffic_cycle(bit request [2], bit complete [2]);
    cycle_t    plan = idle_plan();
    bit [31:0] now  = next_ts();
    int        tag;
    traffic_step++;
    outlier_budget = (traffic_step - last_outlier_step >= 4 && model.outlier_queue.size() < 4) ? 1 : 0;
    for (int dir = 0; dir < 2; dir++) begin
      if (complete[dir] && pool_size[dir] != 0) begin
        tag = pick_completion(dir, traffic_step, now);
        if (tag >= 0) begin
          if (pool_outlier(dir, tag, now)) begin
            outlier_budget--;
            last_outlier_step = traffic_step;
          end
          last_index[dir]     = pool_counter(dir, tag, now);
          pool_busy[dir][tag] = 1'b0;
          pool_size[dir]--;
          if (dir == DIR_READ) begin
            plan.r_valid = 1'b1;
            plan.r_tag   = 7'(tag);
          end else begin
            plan.b_valid = 1'b1;
            plan.b_tag   = 7'(tag);
          end
        end
      end
    end
    for (int dir = 0; dir < 2; dir++) begin
      if (request[dir]) begin
        if (dir == DIR_READ) plan.ar = random_request(dir, traffic_step, now);
        else                 plan.aw = random_request(dir, traffic_step, now);
      end
    end
    return plan;
  endfunction

  // Pushes one plan per cycle, a cycle ahead of the driver.
  task automatic push_traffic(bit request [2], bit complete [2], bit window = 0, bit sample = 0);
    cycle_t plan;
    @(negedge vif.clk);
    plan        = traffic_cycle(request, complete);
    plan.window = window;
    plan.sample = sample;
    plan_queue.push_back(plan);
  endtask

  bit traffic_stop;

  // Random traffic at the given rates, with strobes, for a number of cycles
  // or until traffic_stop.
  task automatic random_traffic(int cycles, int request_percent, int complete_percent,
                                int window_every = 0, int sample_every = 0);
    bit request  [2];
    bit complete [2];
    bit window;
    bit sample;
    for (int i = 0; i < cycles && !traffic_stop; i++) begin
      foreach (request[dir]) begin
        request[dir]  = $urandom_range(99) < request_percent;
        complete[dir] = $urandom_range(99) < complete_percent;
      end
      window = window_every != 0 && (i % window_every) == window_every - 1
               && model.summary_queue.size() == 0 && (vif.cycle - last_summary_beat_cycle) > 12;
      sample = sample_every != 0 && (i % sample_every) == sample_every - 1;
      push_traffic(request, complete, window, sample);
    end
  endtask

  // Completes every outstanding tag, one per direction and cycle.
  task automatic drain_traffic();
    bit request  [2] = '{1'b0, 1'b0};
    bit complete [2] = '{1'b1, 1'b1};
    while (pool_size[0] != 0 || pool_size[1] != 0) push_traffic(request, complete);
    wait_plans_done();
    idle_cycles(12);
  endtask

  // Waits until the outlier and summary links have delivered what the
  // model expects.
  task automatic drain_links(int limit_cycles = 2000);
    longint start = vif.cycle;
    while (model.outlier_queue.size() != 0 || model.summary_queue.size() != 0) begin
      @(posedge vif.clk);
      if (vif.cycle - start > limit_cycles)
        fail($sformatf("links did not drain: %0d outlier records and %0d summary beats missing",
                       model.outlier_queue.size(), model.summary_queue.size()));
    end
    idle_cycles(8);
  endtask

  // ---------------------------------------------------------------------------
  // Test: workload
  // ---------------------------------------------------------------------------
  // Classes overlap, filter on ID and QoS, and the last class takes every
  // request, so each completion is counted.

  task automatic setup_workload_classes();
    for (int c = 0; c < CLASSES; c++) begin
      bit [43:0] base  = {4'(c), 8'($urandom), 32'h0};
      bit [43:0] limit = base + 44'({$urandom_range(255), 32'hFFFF_FFFF});
      bit [3:0]  qos_low  = 4'($urandom_range(4));
      bit [3:0]  qos_high = 4'($urandom_range(10, 15));
      bit [6:0]  mask     = 7'(1 << $urandom_range(6));
      // class 1 alone has a threshold near the typical latency
      if (c == CLASSES - 1)
        write_class(c, 44'h0, {44{1'b1}}, 7'd0, 7'd0, 4'd0, 4'd15, 1'b1, 5'($urandom_range(1, 3)),
                    32'($urandom_range(200, 300)));
      else
        write_class(c, base, limit, 7'($urandom), mask, qos_low, qos_high, 1'b1,
                    5'($urandom_range(0, 3)), (c == 1) ? 32'd60 : 32'($urandom_range(200, 400)));
    end
  endtask

  bit ring_background_stop;

  task automatic ring_background();
    while (!ring_background_stop) begin
      case ($urandom_range(3))
        0: csr_read(SLICE_STATUS);
        1: csr_read(SLICE_CONTROL);
        2: csr_read(class_address($urandom_range(CLASSES - 1), $urandom_range(7)));
        default: csr_read(SLICE_ID);
      endcase
    end
  endtask

  task automatic test_workload();
    bit        request  [2];
    bit        complete [2];
    longint    counted;
    longint    interval;
    longint    sample_total;
    real       figure;
    int        steady = 2400;
    int        warm   = 72;

    setup_workload_classes();
    csr_write(SLICE_BW_SHIFT, 5'd9);
    csr_write(SLICE_OCC_SHIFT, 5'd2);
    csr_write(SLICE_CONTROL, 32'h3);
    outlier_stall_percent = 25;
    summary_stall_percent = 30;
    pool_clear();

    ring_background_stop = 1'b0;
    fork
      ring_background();
    join_none

    // warm-up: requests only
    request  = '{1'b1, 1'b1};
    complete = '{1'b0, 1'b0};
    repeat (warm) push_traffic(request, complete);

    // two requests and two completions every cycle
    complete = '{1'b1, 1'b1};
    for (int i = 0; i < steady; i++)
      push_traffic(request, complete, (i % 400) == 399, (i % 97) == 96);

    // drain at two completions per cycle
    request = '{1'b0, 1'b0};
    while (pool_size[0] != 0 || pool_size[1] != 0) push_traffic(request, complete);
    wait_plans_done();
    idle_cycles(20);
    ring_background_stop = 1'b1;
    wait_plans_done();
    repeat (80) @(posedge vif.ring_clk);

    plan_queue.push_back(idle_plan());
    plan_queue[$].window = 1'b1;
    wait_plans_done();
    drain_links();

    // every latency counter, exactly
    counted = longint'(model.hist[BANK_RDLAT].total(0, 256)) + longint'(model.hist[BANK_WRLAT].total(0, 256));
    for (int bank = BANK_RDLAT; bank <= BANK_WRLAT; bank++)
      for (int index = 0; index < 256; index++)
        csr_access(ACCESS_READ_CLEAR, counter_address(bank, index));

    // sample banks: one increment per class and accepted strobe
    for (int bank = BANK_BW; bank <= BANK_OCC; bank++)
      for (int c = 0; c < CLASSES; c++) begin
        class_total(bank, c, sample_total);
        if (sample_total != longint'(model.samples_taken))
          fail($sformatf("bank %0d class %0d holds %0d sample increments, expected %0d",
                         bank, c, sample_total, model.samples_taken));
      end

    check_status();
    interval = last_completion_cycle - first_completion_cycle + 1;
    if (completions_seen != counted)
      fail($sformatf("%0d completions driven, %0d counted by the model", completions_seen, counted));
    figure = real'(counted) / real'(interval);
    $display("FIGURE completions_per_cycle %0.3f", figure);
    $display("workload: %0d completions counted over %0d cycles, %0d outlier records, %0d summary beats, %0d samples",
             counted, interval, outlier_beats, summary_beats, model.samples_taken);
    if (figure < 2.0) fail($sformatf("completions per cycle %0.3f below 2.0", figure));
  endtask

  // ---------------------------------------------------------------------------
  // Test: hazards
  // ---------------------------------------------------------------------------

  // A repeating pattern of hits on one counter (0), its word partner (1)
  // and free slots (-1), while the ring clears the counter as often as it
  // can. Each clear takes a free slot next to the increments, and nothing may
  // be lost or counted twice.
  task automatic clear_against_stream(int dir, int c, int bin, int pattern [$], int repeats);
    hit_t hits [$];
    int   bank  = (dir == DIR_READ) ? BANK_RDLAT : BANK_WRLAT;
    int   index = c * BINS + bin;
    int   clears = 0;
    for (int r = 0; r < repeats; r++)
      foreach (pattern[i]) hits.push_back('{c, pattern[i] < 0 ? -1 : (bin ^ pattern[i])});
    schedule_reset(hits.size() + 4 * bin + 8);
    schedule_hits(dir, 4 * bin + 4, hits);
    fork
      play_schedule();
      begin
        while (plan_queue.size() > 40) begin
          counter_clear_bounded(bank, index);
          clears++;
        end
      end
    join
    csr_access(ACCESS_READ_CLEAR, counter_address(bank, index));
    csr_access(ACCESS_READ_CLEAR, counter_address(bank, index ^ 1));
    if (clears < 3) fail($sformatf("only %0d clears met the stream", clears));
  endtask

  task automatic test_hazards();
    response_t actual;
    setup_nibble_classes(5'd2);
    csr_write(SLICE_CONTROL, 32'h1);

    // completion one cycle after its request, tag reused the next cycle
    schedule_reset(40);
    for (int dir = 0; dir < 2; dir++) begin
      schedule_transaction(dir, 0, 1, 5, class_addr(1));
      schedule_transaction(dir, 2, 9, 5, class_addr(1));
      schedule_transaction(dir, 3, 4, 6, class_addr(2));
      schedule_transaction(dir, 5, 6, 6, class_addr(3));
      schedule_transaction(dir, 7, 30, 6, class_addr(0));
    end
    play_schedule();
    check_counters();
    check_status();

    // request and completion of one tag in the same cycle
    schedule_reset(60);
    for (int dir = 0; dir < 2; dir++) begin
      schedule_request(dir, 0, 9, class_addr(2));
      schedule_request(dir, 10, 9, class_addr(4));
      schedule_completion(dir, 10, 9);
      schedule_completion(dir, 14, 9);
      schedule_request(dir, 20, 11, class_addr(5));
      schedule_request(dir, 21, 11, class_addr(6));
      schedule_completion(dir, 21, 11);
      schedule_completion(dir, 22, 11);
      schedule_request(dir, 22, 11, class_addr(1));
      schedule_completion(dir, 40, 11);
    end
    play_schedule();
    check_counters();
    check_status();

    // completions with a clear valid bit, one direction at a time
    schedule_reset(30);
    schedule_completion(DIR_READ, 0, 20);
    play_schedule();
    check_status();
    check_counters(4);
    csr_write(SLICE_STATUS, 32'h0);
    check_status();
    schedule_reset(30);
    schedule_completion(DIR_WRITE, 0, 21);
    play_schedule();
    check_status();
    csr_write(SLICE_STATUS, 1 << STATUS_UNMATCHED_RD);
    check_status();
    csr_write(SLICE_STATUS, 1 << STATUS_UNMATCHED_WR);
    check_status();

    // unclassified requests free their tag and count nothing
    schedule_reset(60);
    for (int dir = 0; dir < 2; dir++) begin
      schedule_transaction(dir, 0, 6, 30, UNCLASSIFIED_ADDR);
      schedule_completion(dir, 12, 30);
      schedule_transaction(dir, 20, 26, 31, class_addr(3));
    end
    play_schedule();
    check_status();
    csr_write(SLICE_STATUS, 32'hFFFF_FFFF);
    check_counters();
    csr_write(SLICE_CONTROL, 32'h0);
    schedule_reset(30);
    for (int dir = 0; dir < 2; dir++) schedule_transaction(dir, 0, 8, 40, class_addr(2));
    play_schedule();
    check_status();
    check_counters();
    csr_write(SLICE_CONTROL, 32'h1);

    // one bin back to back, then the two counters of one word back to
    // back, in alternate cycles and two cycles apart
    for (int dir = 0; dir < 2; dir++) begin
      for (int spacing = 1; spacing <= 3; spacing++) begin
        hit_t hits [$];
        hit_pattern(hits, 3, 7, 12, spacing);
        for (int k = 0; k < 40; k++) begin
          hits.push_back('{3, 10 + (k % 2)});
          for (int gap = 1; gap < spacing; gap++) hits.push_back('{3, -1});
        end
        for (int k = 0; k < 30; k++) hits.push_back('{5, 20 + ((k / 2) % 2)});
        schedule_reset(hits.size() + 100);
        schedule_hits(dir, 90, hits);
        play_schedule();
      end
    end
    // both banks at once, on partner counters
    begin
      hit_t read_hits [$];
      hit_t write_hits [$];
      for (int k = 0; k < 60; k++) begin
        read_hits.push_back('{CLASSES - 1, 6 + (k % 2)});
        write_hits.push_back('{0, 7 - (k % 2)});
      end
      schedule_reset(200);
      schedule_hits(DIR_READ, 40, read_hits);
      schedule_hits(DIR_WRITE, 40, write_hits);
      play_schedule();
    end
    check_counters();

    // last bin of one class and first bin of the next, back to back
    begin
      hit_t hits [$];
      for (int k = 0; k < 40; k++) hits.push_back((k % 2) ? '{2, 0} : '{1, BINS - 1});
      schedule_reset(hits.size() + 4 * BINS + 20);
      schedule_hits(DIR_READ, 4 * BINS + 8, hits);
      play_schedule();
    end
    check_counters();

    // increment, read-and-clear, increment on one bin
    clear_against_stream(DIR_READ, 2, 6, '{0, -1}, 300);
    clear_against_stream(DIR_WRITE, 4, 3, '{0, -1}, 300);
    clear_against_stream(DIR_READ, 6, 12, '{0, 1, -1}, 200);
    clear_against_stream(DIR_WRITE, 1, 9, '{0, -1, 1}, 200);
    clear_against_stream(DIR_READ, 3, 17, '{0, -1, -1, -1}, 150);
    check_counters();

    // latency wraps modulo 2^32, clamps to the last bin and saturates in
    // the outlier record
    csr_write(class_address(1, CLASS_OUTLIER), 32'd100);
    csr_write(SLICE_CONTROL, 32'h3);
    schedule_reset(40);
    schedule[0].ts_load  = 1'b1;
    schedule[0].ts_value = 32'hFFFF_FFF0;
    schedule_request(DIR_READ, 2, 50, class_addr(1));
    schedule_completion(DIR_READ, 30, 50);
    schedule_request(DIR_WRITE, 3, 51, class_addr(1));
    schedule[10].ts_load  = 1'b1;
    schedule[10].ts_value = 32'h0004_0100;
    schedule_completion(DIR_WRITE, 12, 51);
    play_schedule();
    drain_links();
    check_counters();
    check_status();
  endtask

  // ---------------------------------------------------------------------------
  // Test: busy
  // ---------------------------------------------------------------------------

  bit stream_run;
  bit stream_done;

  // One read completion every cycle into bin 5 of class 1 (latency 21 or
  // 22), except for a free cycle every gap_every cycles (0 for none).
  task automatic read_stream(int gap_every);
    longint step      = 0;
    longint requested = 0;
    longint completed = 0;
    while (stream_run || completed < requested) begin
      cycle_t plan = idle_plan();
      @(negedge vif.clk);
      if (gap_every == 0 || (step % gap_every) != gap_every - 1) begin
        if (stream_run) begin
          plan.ar = make_request(int'(requested % 64), class_addr(1));
          requested++;
        end
        if (requested - completed > 21 || (!stream_run && completed < requested)) begin
          plan.r_valid = 1'b1;
          plan.r_tag   = 7'(completed % 64);
          completed++;
        end
      end
      plan_queue.push_back(plan);
      step++;
    end
  endtask

  // A read-and-clear waits behind the full stream while a WRITE to CONTROL
  // follows it. The WRITE must be answered BUSY before the read-and-clear
  // and change nothing. The read-and-clear then ends BUSY on its time-out.
  task automatic second_access_busy(int index);
    bit [15:0]      flits [$];
    realtime        first_sent;
    realtime        second_sent;
    ring_response_t answer;
    if (response_queue.size() != 0) fail("stray response before a second access");
    packet_flits_for(ACCESS_READ_CLEAR, int'(vif.slice_id), counter_address(BANK_RDLAT, index), 0, flits);
    ring_send(flits);
    first_sent = last_send_time;
    repeat (40) @(posedge vif.ring_clk);
    packet_flits_for(ACCESS_WRITE, int'(vif.slice_id), SLICE_CONTROL, 32'h3, flits);
    ring_send(flits);
    second_sent = last_send_time;

    while (response_queue.size() == 0 && $realtime - second_sent < 200.0) @(posedge vif.ring_clk);
    if (response_queue.size() == 0) fail("no answer to a second access while the first was outstanding");
    answer = response_queue.pop_front();
    if (answer.header[1:0] != STATUS_BUSY || answer.data != 0)
      fail($sformatf("second access while the first was outstanding answered %s %08h, expected BUSY",
                     status_name(answer.header[1:0]), answer.data));

    while (response_queue.size() == 0 && $realtime - first_sent < 9000.0) @(posedge vif.ring_clk);
    if (response_queue.size() == 0) fail("no answer to the first access after a second one was refused");
    answer = response_queue.pop_front();
    if (answer.header[1:0] != STATUS_BUSY || answer.data != 0)
      fail($sformatf("read-and-clear under a full stream answered %s %08h after a second access",
                     status_name(answer.header[1:0]), answer.data));
    if (answer.arrival - first_sent < real'(BUSY_CYCLES) * clk_period_ns)
      fail($sformatf("read-and-clear answered after %0.1f cycles, before its time-out",
                     (answer.arrival - first_sent) / clk_period_ns));
    checks++;
  endtask

  // ---------------------------------------------------------------------------
  // Test: second_access
  // ---------------------------------------------------------------------------
  // A READ of ID and then a WRITE of BW_SHIFT, the WRITE sent at every ring
  // cycle from the end of the READ to past its answer. The WRITE is answered
  // BUSY while the READ is outstanding, else OK, and each answer is a whole
  // RESPONSE. A BUSY WRITE leaves BW_SHIFT unchanged.

  task automatic test_second_access();
    bit [15:0]      first [$];
    bit [15:0]      second [$];
    ring_response_t answer;
    response_t      now;
    int             busy_count = 0;
    packet_flits_for(ACCESS_READ, int'(vif.slice_id), SLICE_ID, 0, first);
    for (int offset = 0; offset < 12; offset++) begin
      bit [31:0] written = 32'(offset + 1);
      bit        read_seen = 1'b0;
      bit        write_seen = 1'b0;
      bit        write_busy = 1'b0;
      realtime   start;
      packet_flits_for(ACCESS_WRITE, int'(vif.slice_id), SLICE_BW_SHIFT, written, second);
      @(negedge vif.ring_clk);
      foreach (first[i]) ring_transmit.push_back(first[i]);
      start = $realtime;
      while (ring_transmit.size() != 0) @(negedge vif.ring_clk);
      repeat (offset) @(negedge vif.ring_clk);
      foreach (second[i]) ring_transmit.push_back(second[i]);
      while (response_queue.size() < 2 && $realtime - start < 2000.0) @(posedge vif.ring_clk);
      if (response_queue.size() != 2)
        fail($sformatf("offset %0d: %0d answers to two accesses", offset, response_queue.size()));
      while (response_queue.size() != 0) begin
        answer = response_queue.pop_front();
        if (answer.header[1:0] == STATUS_OK && answer.data == model.id_value() && !read_seen) begin
          read_seen = 1'b1;
        end else if (answer.header[1:0] == STATUS_BUSY && answer.data == 0 && !write_seen) begin
          write_seen = 1'b1;
          write_busy = 1'b1;
        end else if (answer.header[1:0] == STATUS_OK && answer.data == 0 && !write_seen) begin
          write_seen = 1'b1;
        end else begin
          fail($sformatf("offset %0d: answer %s %08h", offset, status_name(answer.header[1:0]), answer.data));
        end
      end
      if (!read_seen || !write_seen) fail($sformatf("offset %0d: an access was not answered", offset));
      if (!write_busy) void'(model.write(SLICE_BW_SHIFT, written));
      busy_count += write_busy;
      csr_peek(SLICE_BW_SHIFT, now);
      if (now.status != STATUS_OK || now.data != model.register_value(SLICE_BW_SHIFT))
        fail($sformatf("offset %0d: BW_SHIFT is %0d after a %s WRITE of %0d", offset, now.data,
                       write_busy ? "BUSY" : "OK", written));
      checks++;
    end
    if (busy_count == 0 || busy_count == 12)
      fail($sformatf("%0d of 12 second accesses were answered BUSY, so the sweep missed the answer", busy_count));
  endtask

  task automatic test_busy();
    response_t actual;
    bit        got;
    realtime   waited;
    int        index = 1 * BINS + 5;
    real       cycles_waited;

    setup_nibble_classes(5'd2);
    csr_write(SLICE_CONTROL, 32'h1);

    // full rate: read-and-clear and read both end BUSY, nothing cleared
    stream_run = 1'b1;
    stream_done = 1'b0;
    fork
      begin
        read_stream(0);
        stream_done = 1'b1;
      end
    join_none
    idle_cycles(60);
    ring_access(ACCESS_READ_CLEAR, counter_address(BANK_RDLAT, index), 0, actual, got, waited, 9000.0);
    cycles_waited = waited / clk_period_ns;
    $display("busy: read-and-clear answered %s after %0.1f cycles", status_name(actual.status), cycles_waited);
    if (!got) fail("no response to a read-and-clear under a full increment stream");
    if (actual.status != STATUS_BUSY) fail($sformatf("read-and-clear under a full stream answered %s",
                                                     status_name(actual.status)));
    // The wait starts when the access reaches the bank, so the response
    // comes at least BUSY_CYCLES after the header, plus both crossings.
    if (cycles_waited < real'(BUSY_CYCLES) || cycles_waited > real'(BUSY_CYCLES) + 120.0)
      fail($sformatf("BUSY after %0.1f cycles, expected %0d plus the crossings", cycles_waited, BUSY_CYCLES));

    // another bank has free slots
    csr_access(ACCESS_READ_CLEAR, counter_address(BANK_WRLAT, 3));
    csr_access(ACCESS_READ, counter_address(BANK_BW, 7));

    ring_access(ACCESS_READ, counter_address(BANK_RDLAT, index), 0, actual, got, waited, 9000.0);
    if (!got || actual.status != STATUS_BUSY) fail("read under a full stream was not answered BUSY");

    // a second access while the first waits for its slot
    second_access_busy(index);
    csr_read(SLICE_CONTROL);

    // a ring reset removes a waiting access without a clear
    fork
      begin
        bit [15:0] flits [$];
        packet_flits_for(ACCESS_READ_CLEAR, int'(vif.slice_id), counter_address(BANK_RDLAT, index), 0, flits);
        ring_send(flits);
      end
    join
    repeat (200) @(posedge vif.ring_clk);
    pulse_ring_reset();
    repeat (10) @(posedge vif.ring_clk);
    ring_restart();
    check_status();

    stream_run = 1'b0;
    while (!stream_done) @(posedge vif.clk);
    wait_plans_done();
    idle_cycles(40);
    csr_access(ACCESS_READ_CLEAR, counter_address(BANK_RDLAT, index));

    // a stream with a free slot every 200 cycles: the access takes the slot
    stream_run = 1'b1;
    stream_done = 1'b0;
    fork
      begin
        read_stream(200);
        stream_done = 1'b1;
      end
    join_none
    idle_cycles(300);
    for (int i = 0; i < 4; i++) counter_clear_bounded(BANK_RDLAT, index, 9000.0);
    stream_run = 1'b0;
    while (!stream_done) @(posedge vif.clk);
    wait_plans_done();
    idle_cycles(40);
    check_counters();
    check_status();
  endtask

  // ---------------------------------------------------------------------------
  // Test: registers
  // ---------------------------------------------------------------------------

  task automatic test_registers();
    bit [15:0] unmapped [$];
    bit [15:0] flits [$];

    // reset values
    csr_read(SLICE_ID);
    csr_read(SLICE_CONTROL);
    csr_read(SLICE_STATUS);
    csr_read(SLICE_BW_SHIFT);
    csr_read(SLICE_OCC_SHIFT);
    for (int c = 0; c < CLASSES; c++)
      for (int offset = 0; offset < 8; offset++) csr_read(class_address(c, offset));

    // every field written with random data, then everything read back
    csr_write(SLICE_CONTROL, $urandom);
    csr_write(SLICE_BW_SHIFT, $urandom);
    csr_write(SLICE_OCC_SHIFT, $urandom);
    for (int c = 0; c < CLASSES; c++)
      for (int offset = 0; offset < 8; offset++) csr_write(class_address(c, offset), $urandom);
    csr_read(SLICE_CONTROL);
    csr_read(SLICE_BW_SHIFT);
    csr_read(SLICE_OCC_SHIFT);
    for (int c = 0; c < CLASSES; c++)
      for (int offset = 0; offset < 8; offset++) csr_read(class_address(c, offset));

    // all ones and all zeros
    for (int c = 0; c < CLASSES; c++)
      for (int offset = 0; offset < 8; offset++) begin
        csr_write(class_address(c, offset), 32'hFFFF_FFFF);
        csr_read(class_address(c, offset));
        csr_access(ACCESS_READ_CLEAR, class_address(c, offset));
        csr_read(class_address(c, offset));
      end
    csr_write(SLICE_CONTROL, 32'hFFFF_FFFF);
    csr_access(ACCESS_READ_CLEAR, SLICE_CONTROL);
    csr_write(SLICE_BW_SHIFT, 32'hFFFF_FFFF);
    csr_write(SLICE_OCC_SHIFT, 32'hFFFF_FFFF);
    for (int c = 0; c < CLASSES; c++)
      for (int offset = 0; offset < 8; offset++) csr_write(class_address(c, offset), 32'h0);
    csr_read(SLICE_BW_SHIFT);
    csr_read(SLICE_OCC_SHIFT);
    csr_write(SLICE_CONTROL, 32'h0);

    // read-only and write-one-to-clear registers
    csr_write(SLICE_ID, 32'hFFFF_FFFF);
    csr_read(SLICE_ID);
    csr_write(SLICE_STATUS, 32'hFFFF_FFFF);
    csr_read(SLICE_STATUS);
    csr_access(ACCESS_READ_CLEAR, SLICE_ID);

    // counters: writes refused, reads of an empty bank
    for (int bank = 0; bank < BANKS; bank++) begin
      csr_write(counter_address(bank, $urandom_range(255)), $urandom);
      csr_read(counter_address(bank, 0));
      csr_read(counter_address(bank, 255));
      csr_access(ACCESS_READ_CLEAR, counter_address(bank, $urandom_range(255)));
    end

    // unmapped addresses
    unmapped = '{16'h0405, 16'h04FF, 16'h0508, 16'h050F, 16'h0600, 16'h0800, 16'h1000, 16'hFFFF,
                 16'h8402, 16'h4401};
    unmapped.push_back(class_address(CLASSES, 0));
    unmapped.push_back(class_address(CLASSES - 1, 8));
    unmapped.push_back(class_address(0, 15));
    foreach (unmapped[i]) begin
      csr_read(unmapped[i]);
      csr_write(unmapped[i], $urandom);
      csr_access(ACCESS_READ_CLEAR, unmapped[i]);
    end
    csr_read(SLICE_CONTROL);
    csr_read(SLICE_STATUS);

    // packets for other targets pass unchanged, and do not touch this slice
    for (int target = 0; target < 8; target++) begin
      if (target == int'(vif.slice_id)) continue;
      packet_flits_for(ACCESS_WRITE, target, SLICE_CONTROL, 32'h3, flits);
      ring_send(flits);
      packet_flits_for(ACCESS_READ_CLEAR, target, counter_address(0, 1), 0, flits);
      ring_send(flits);
      packet_flits_for(ACCESS_READ, target, SLICE_ID, 0, flits);
      ring_send(flits);
    end
    // response and write data that look like headers for this slice
    flits = '{ring_header(OPCODE_RESPONSE, int'(vif.slice_id) ^ 1, STATUS_OK),
              ring_header(OPCODE_WRITE, int'(vif.slice_id)), ring_header(OPCODE_READ, int'(vif.slice_id))};
    ring_send(flits);
    flits = '{ring_header(OPCODE_WRITE, TARGET_TOP), SLICE_CONTROL,
              ring_header(OPCODE_READ_CLEAR, int'(vif.slice_id)), ring_header(OPCODE_READ, int'(vif.slice_id))};
    ring_send(flits);
    flits = '{ring_header(OPCODE_MARKER, 0)};
    ring_send(flits);
    // only READ, WRITE and READ_CLEAR are taken, even with this slice's target
    flits = '{ring_header(OPCODE_RESPONSE, int'(vif.slice_id), STATUS_BUSY),
              ring_header(OPCODE_READ, int'(vif.slice_id)), SLICE_STATUS};
    ring_send(flits);
    flits = '{ring_header(OPCODE_MARKER, int'(vif.slice_id))};
    ring_send(flits);
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode >= 1 && opcode <= 5) continue;
      flits = '{ring_header(4'(opcode), int'(vif.slice_id))};
      ring_send(flits);
    end
    // back-to-back packets without a gap
    begin
      bit [15:0] first [$];
      bit [15:0] second [$];
      packet_flits_for(ACCESS_READ, TARGET_TOP, 16'h0007, 0, first);
      packet_flits_for(ACCESS_WRITE, int'(vif.slice_id) ^ 2, SLICE_CONTROL, 32'h1, second);
      ring_send({first, second, first});
    end
    repeat (10) @(posedge vif.ring_clk);
    if (pass_queue.size() != 0) fail("passing flits were not forwarded");
    csr_read(SLICE_CONTROL);
    csr_read(SLICE_STATUS);

    // status bits: write 0 keeps, write 1 clears, each bit on its own
    setup_nibble_classes(5'd0);
    csr_write(SLICE_CONTROL, 32'h1);
    for (int pass = 0; pass < 2; pass++) begin
      schedule_reset(20);
      schedule_completion(DIR_READ, 0, 70);
      schedule_completion(DIR_WRITE, 2, 71);
      play_schedule();
      check_status();
      csr_write(SLICE_STATUS, 32'h0);
      check_status();
      csr_write(SLICE_STATUS, pass == 0 ? (1 << STATUS_UNMATCHED_RD) : (1 << STATUS_UNMATCHED_WR));
      check_status();
      csr_write(SLICE_STATUS, 32'h0000_0001);
      check_status();
      csr_write(SLICE_STATUS, 32'h0000_0006);
      check_status();
    end

    // status set by hardware through a clearing write: a completion with a
    // clear valid bit every cycle while the write lands
    schedule_reset(600);
    for (int k = 0; k < 600; k++) schedule_completion(DIR_READ, k, 100 + (k % 20));
    fork
      play_schedule();
      begin
        idle_cycles(100);
        csr_write(SLICE_STATUS, 1 << STATUS_UNMATCHED_RD);
        csr_write(SLICE_STATUS, 1 << STATUS_UNMATCHED_RD);
      end
    join
    model.status[STATUS_UNMATCHED_RD] = 1'b1;
    check_status();
    csr_write(SLICE_STATUS, 1 << STATUS_UNMATCHED_RD);
    check_status();

    // the W1C write meets a single hardware set at every offset around it
    for (int offset = 0; offset < 40; offset++) begin
      response_t actual;
      bit        got;
      realtime   waited;
      cycle_t    plan;
      fork
        begin
          bit [15:0] write_flits [$];
          packet_flits_for(ACCESS_WRITE, int'(vif.slice_id), SLICE_STATUS, 1 << STATUS_UNMATCHED_WR, write_flits);
          response_queue.delete();
          ring_send(write_flits);
        end
        begin
          plan = idle_plan();
          plan.b_valid = 1'b1;
          plan.b_tag   = 7'(90);
          @(negedge vif.clk);
          repeat (offset) plan_queue.push_back(idle_plan());
          plan_queue.push_back(plan);
        end
      join
      wait_plans_done();
      while (response_queue.size() == 0) @(posedge vif.ring_clk);
      void'(response_queue.pop_front());
      idle_cycles(10);
      // The write and the set may land in either order, so either value is
      // right here. The model follows what the slice reports.
      csr_peek(SLICE_STATUS, actual);
      if (actual.status != STATUS_OK) fail("STATUS read failed");
      if (actual.data[STATUS_UNMATCHED_RD] != model.status[STATUS_UNMATCHED_RD]
          || actual.data[STATUS_READY] != 1'b1)
        fail($sformatf("STATUS %08h, unexpected bits", actual.data));
      model.status[STATUS_UNMATCHED_WR] = actual.data[STATUS_UNMATCHED_WR];
      csr_write(SLICE_STATUS, 1 << STATUS_UNMATCHED_WR);
    end
    check_status();
  endtask

  // ---------------------------------------------------------------------------
  // Test: classes
  // ---------------------------------------------------------------------------
  // Filter boundaries, bin exponents, the sample path and windows.

  // One transaction per probe, placed at the first cycle where its request
  // slot and its tag (which is also its ID) are free.
  int probe_step;
  int probe_tag_free [2][TAGS];

  function automatic void schedule_probe(int dir, bit [43:0] addr, bit [6:0] id, bit [3:0] qos, int latency);
    request_t request;
    int       step = probe_step;
    while (step < probe_tag_free[dir][id]
           || (dir == DIR_READ ? schedule[step].ar.valid : schedule[step].aw.valid)) step++;
    while (dir == DIR_READ ? schedule[step + latency].r_valid : schedule[step + latency].b_valid) latency++;
    while (step + latency + 1 >= schedule.size()) schedule.push_back(idle_plan());
    request     = make_request(id, addr);
    request.qos = qos;
    if (dir == DIR_READ) schedule[step].ar = request;
    else                 schedule[step].aw = request;
    schedule_completion(dir, step + latency, id);
    probe_tag_free[dir][id] = step + latency + 1;
    probe_step = step + 1 - dir;
  endfunction

  // A random window inside the class's own top nibble, a random ID filter
  // and QoS range, and probes on both sides of every edge and with every
  // address and ID bit flipped.
  task automatic probe_class(int c);
    bit [43:0] base  = {4'(c), 8'($urandom), 32'($urandom)};
    bit [43:0] limit = base + 44'({8'($urandom_range(1, 255)), 32'($urandom)});
    bit [6:0]  match = 7'($urandom);
    bit [6:0]  mask  = 7'($urandom);
    bit [3:0]  qos_min = 4'($urandom_range(1, 7));
    bit [3:0]  qos_max = 4'($urandom_range(8, 14));
    bit [43:0] addresses [$];
    int        count = 0;
    write_class(c, base, limit, match, mask, qos_min, qos_max, 1'b1, 5'($urandom_range(0, 4)), 32'hFFFF_FFFF);
    addresses = '{base - 1, base, base + 1, limit - 1, limit, limit + 1};
    for (int i = 0; i < 44; i++) begin
      addresses.push_back(base ^ (44'd1 << i));
      addresses.push_back(limit ^ (44'd1 << i));
    end
    schedule_reset(40);
    probe_step = 0;
    foreach (probe_tag_free[dir, tag]) probe_tag_free[dir][tag] = 0;
    foreach (addresses[i]) begin
      bit [6:0] id = (match & mask) | (7'($urandom) & ~mask);
      schedule_probe(i % 2, addresses[i], id, 4'($urandom_range(qos_min, qos_max)), 1 + (count++ % 40));
    end
    for (int i = 0; i < 7; i++) begin
      bit [6:0] id = ((match & mask) | (7'($urandom) & ~mask)) ^ (7'd1 << i);
      schedule_probe(i % 2, base + 44'(i), id, qos_min, 1 + (count++ % 40));
    end
    foreach (addresses[i]) if (i < 4) begin
      bit [6:0] id = (match & mask) | (7'($urandom) & ~mask);
      bit [3:0] qos_values [4] = '{qos_min - 4'd1, qos_min, qos_max, qos_max + 4'd1};
      schedule_probe(i % 2, limit - 44'(i), id, qos_values[i], 1 + (count++ % 40));
    end
    play_schedule();
    // leave the window where no later request lands
    write_class(c, 44'hFFF_FFFF_FFFF, 44'h0, 7'd0, 7'd0, 4'd0, 4'd15, 1'b0, 5'd0, 32'hFFFF_FFFF);
  endtask

  task automatic test_classes();
    bit [43:0] base  = 44'h123_4567_8000;
    bit [43:0] limit = 44'h123_4567_8FFF;
    int        step;

    // class 0: address window, ID match, QoS window
    write_class(0, base, limit, 7'h05, 7'h0F, 4'd3, 4'd9, 1'b1, 5'd0, 32'd12);
    // class 1: IDs with bit 6 set, any address, QoS up to 15
    write_class(1, 44'h0, {44{1'b1}}, 7'h40, 7'h40, 4'd0, 4'd15, 1'b1, 5'd1, 32'd60);
    // class 2: high QoS, latency in units of 8
    write_class(2, 44'h0, {44{1'b1}}, 7'h00, 7'h00, 4'd12, 4'd15, 1'b1, 5'd3, 32'hFFFF_FFFF);
    // class 3: disabled catch-all
    write_class(3, 44'h0, {44{1'b1}}, 7'h00, 7'h00, 4'd0, 4'd15, 1'b0, 5'd0, 32'd0);
    // class 4: a window across a 4 GiB boundary
    write_class(4, 44'h0FF_FFFF_FFF0, 44'h100_0000_000F, 7'h00, 7'h00, 4'd0, 4'd15, 1'b1, 5'd31, 32'd0);
    for (int c = 5; c < CLASSES; c++)
      write_class(c, {4'(c), 40'h0}, {4'(c), 40'hFF_FFFF_FFFF}, 7'h00, 7'h00, 4'd0, 4'd15, 1'b1,
                  5'(c - 3), 32'd300);
    csr_write(SLICE_CONTROL, 32'h3);
    outlier_stall_percent = 10;

    // one transaction per filter edge, each with its own latency
    begin
      bit [43:0] addresses [$] = '{base - 1, base, base + 1, limit - 1, limit, limit + 1,
                                   base ^ 44'h800_0000_0000, limit ^ 44'h001_0000_0000,
                                   44'h0FF_FFFF_FFEF, 44'h0FF_FFFF_FFF0, 44'h100_0000_000F,
                                   44'h100_0000_0010, 44'h0FF_FFFF_FFFF, 44'h500_0000_0000};
      bit [6:0]  ids [$] = '{7'h05, 7'h15, 7'h45, 7'h04, 7'h0D, 7'h40, 7'h7F, 7'h25};
      bit [3:0]  qos_values [$] = '{4'd2, 4'd3, 4'd9, 4'd10, 4'd12, 4'd15, 4'd0, 4'd6};
      int        tag_used [2][TAGS];
      schedule_reset(900);
      step = 0;
      foreach (addresses[a])
        foreach (ids[i]) begin
          int dir     = (a + i) % 2;
          bit [6:0] tag = ids[i];
          int latency = 1 + ((a * 8 + i) % 70);
          request_t request;
          // a tag is reused only once its last transaction has completed
          while (tag_used[dir][tag] > step) step++;
          request      = make_request(tag, addresses[a]);
          request.qos  = qos_values[(a + i) % qos_values.size()];
          if (dir == DIR_READ) schedule[step].ar = request;
          else                 schedule[step].aw = request;
          while (dir == DIR_READ ? schedule[step + latency].r_valid : schedule[step + latency].b_valid) latency++;
          schedule_completion(dir, step + latency, tag);
          tag_used[dir][tag] = step + latency + 1;
          step += 2;
        end
      play_schedule();
    end
    drain_links();
    check_counters();
    check_status();

    // each compare of each class, bit by bit
    csr_write(SLICE_CONTROL, 32'h1);
    for (int c = 0; c < CLASSES; c++) probe_class(c);
    check_counters();
    check_status();
    csr_write(SLICE_CONTROL, 32'h3);

    // outlier threshold: equal is not an outlier, one above is
    schedule_reset(80);
    schedule_transaction(DIR_READ, 0, 12, 5, base);
    schedule_transaction(DIR_READ, 1, 14, 21, base);
    schedule_transaction(DIR_WRITE, 0, 40, 0, class_addr(5));
    schedule[0].ar.qos = 4'd5;
    schedule[1].ar.qos = 4'd5;
    play_schedule();
    drain_links();
    check_counters();

    // sample path: bytes and outstanding counts at quiet strobes
    csr_write(SLICE_BW_SHIFT, 5'd4);
    csr_write(SLICE_OCC_SHIFT, 5'd1);
    for (int round = 0; round < 4; round++) begin
      schedule_reset(120);
      for (int k = 0; k < 20; k++) begin
        int dir = k % 2;
        schedule_request(dir, k * 2, 60 + k, class_addr(5 + (k % (CLASSES - 5))));
        schedule[k * 2].ar.len = 8'($urandom_range(63));
        schedule[k * 2].aw.len = 8'($urandom_range(63));
        if (k % 3 != 0) schedule_completion(dir, k * 2 + 30, 60 + k);
      end
      schedule[100].sample = 1'b1;
      play_schedule();
      // complete what is still outstanding
      schedule_reset(60);
      for (int k = 0; k < 20; k++)
        if (k % 3 == 0) schedule_completion(k % 2, k, 60 + k);
      play_schedule();
      if (round == 1) csr_write(SLICE_BW_SHIFT, 5'd0);
      if (round == 2) csr_write(SLICE_OCC_SHIFT, 5'd0);
    end
    // a strobe two cycles after another is ignored, and its bytes go to the next
    schedule_reset(140);
    schedule_request(DIR_READ, 0, 3, class_addr(6 % CLASSES));
    schedule[10].sample = 1'b1;
    schedule_request(DIR_WRITE, 11, 4, class_addr(5));
    schedule[12].sample = 1'b1;
    schedule[100].sample = 1'b1;
    schedule_completion(DIR_READ, 120, 3);
    schedule_completion(DIR_WRITE, 121, 4);
    play_schedule();
    // samples without counting enabled leave the banks alone
    csr_write(SLICE_CONTROL, 32'h0);
    schedule_reset(40);
    schedule[5].sample = 1'b1;
    play_schedule();
    csr_write(SLICE_CONTROL, 32'h3);
    check_counters();

    // windows: a request at the strobe edge counts in the window that ends
    summary_stall_percent = 50;
    for (int round = 0; round < 3; round++) begin
      schedule_reset(150);
      for (int k = 0; k < 30; k++) begin
        schedule_transaction(k % 2, k * 2, k * 2 + 5, k, class_addr(5 + (k % (CLASSES - 5))));
      end
      schedule_request(DIR_READ, 80, 90, class_addr(5));
      schedule[80].window = 1'b1;
      schedule_completion(DIR_READ, 100, 90);
      schedule_request(DIR_WRITE, 81, 91, class_addr(6 % CLASSES));
      schedule_completion(DIR_WRITE, 101, 91);
      play_schedule();
      drain_links();
      if (round == 1) csr_write(SLICE_CONTROL, 32'h0);
    end
    // a summary is sent while counting is off
    schedule_reset(20);
    schedule[2].window = 1'b1;
    play_schedule();
    drain_links();
    csr_write(SLICE_CONTROL, 32'h3);
    check_counters();
    check_status();
  endtask

  // ---------------------------------------------------------------------------
  // Test: links
  // ---------------------------------------------------------------------------

  task automatic test_links();
    outlier_exact = 1'b1;
    setup_nibble_classes(5'd0, 32'd4);
    csr_write(SLICE_CONTROL, 32'h3);

    // queue full: eight records kept, the rest dropped
    outlier_hold_low = 1'b1;
    idle_cycles(10);
    schedule_reset(80);
    for (int k = 0; k < 12; k++) schedule_transaction(DIR_READ, 3 * k, 3 * k + 6 + k, k, class_addr(k % CLASSES));
    play_schedule();
    idle_cycles(10);
    check_status();
    csr_write(SLICE_STATUS, 1 << STATUS_OUTLIER_LOST);
    check_status();
    outlier_hold_low = 1'b0;
    outlier_stall_percent = 50;
    drain_links();

    // one entry free and a read and a write record in the same cycle
    outlier_hold_low = 1'b1;
    idle_cycles(10);
    schedule_reset(80);
    for (int k = 0; k < 7; k++) schedule_transaction(DIR_WRITE, 2 * k, 2 * k + 8, 20 + k, class_addr(1));
    schedule_transaction(DIR_READ, 20, 40, 30, class_addr(2));
    schedule_transaction(DIR_WRITE, 21, 40, 31, class_addr(3));
    schedule_transaction(DIR_READ, 50, 60, 32, class_addr(2));
    play_schedule();
    idle_cycles(10);
    check_status();
    outlier_hold_low = 1'b0;
    drain_links();
    csr_write(SLICE_STATUS, 1 << STATUS_OUTLIER_LOST);

    // two entries free and a same-cycle pair: both kept
    outlier_hold_low = 1'b1;
    idle_cycles(10);
    schedule_reset(60);
    for (int k = 0; k < 6; k++) schedule_transaction(DIR_READ, 2 * k, 2 * k + 8, 40 + k, class_addr(1));
    schedule_transaction(DIR_READ, 20, 40, 50, class_addr(2));
    schedule_transaction(DIR_WRITE, 21, 40, 51, class_addr(3));
    play_schedule();
    idle_cycles(10);
    check_status();
    outlier_hold_low = 1'b0;
    outlier_stall_percent = 0;
    drain_links();

    // outliers under random stalls, ready toggling every cycle
    outlier_stall_percent = 50;
    schedule_reset(400);
    for (int k = 0; k < 60; k++) schedule_transaction(k % 2, 5 * k, 5 * k + 7 + (k % 5), k, class_addr(k % CLASSES));
    play_schedule();
    drain_links();

    // summaries under stalls, with long latencies that are not outliers
    csr_write(SLICE_CONTROL, 32'h1);
    summary_stall_percent = 60;
    for (int round = 0; round < 3; round++) begin
      schedule_reset(100);
      for (int k = 0; k < 20; k++) schedule_request(k % 2, 2 * k, k, class_addr(k % CLASSES));
      schedule[60].window = 1'b1;
      play_schedule();
      drain_links();
      schedule_reset(40);
      for (int k = 0; k < 20; k++) schedule_completion(k % 2, k, k);
      play_schedule();
    end

    // a window ends before the previous summary has left
    summary_hold_low = 1'b1;
    idle_cycles(10);
    schedule_reset(120);
    for (int k = 0; k < 10; k++) schedule_request(DIR_READ, k, k, class_addr(k % CLASSES));
    schedule[20].window = 1'b1;
    for (int k = 0; k < 10; k++) schedule_request(DIR_WRITE, 30 + k, k, class_addr(k % CLASSES));
    schedule[60].window = 1'b1;
    schedule[90].window = 1'b1;
    play_schedule();
    check_status();
    summary_hold_low = 1'b0;
    summary_stall_percent = 20;
    drain_links();
    schedule_reset(60);
    for (int k = 0; k < 10; k++) schedule_request(DIR_READ, k, 20 + k, class_addr(0));
    schedule[30].window = 1'b1;
    for (int k = 0; k < 10; k++) begin
      schedule_completion(DIR_READ, 32 + k, k);
      schedule_completion(DIR_WRITE, 32 + k, k);
    end
    play_schedule();
    drain_links();
    csr_write(SLICE_STATUS, 1 << STATUS_SUMMARY_LOST);
    check_status();
    schedule_reset(40);
    for (int k = 0; k < 10; k++) schedule_completion(DIR_READ, k, 20 + k);
    play_schedule();
    drain_links();
    check_counters();
    check_status();
  endtask

  // ---------------------------------------------------------------------------
  // Test: resets
  // ---------------------------------------------------------------------------

  // An access sent while the core may be in reset or sweeping its banks.
  // Allowed: NOT_READY, BUSY for a counter, or the right answer from before
  // or after the reset.
  task automatic access_during_reset(int op, bit [15:0] address, bit counter_access);
    response_t earlier;
    response_t later;
    response_t actual;
    bit        got;
    realtime   waited;
    if (!counter_access) earlier = make_response(STATUS_OK, model.register_value(address));
    ring_access(op, address, 32'h3, actual, got, waited);
    if (!got) fail($sformatf("no response to access %04h around a core reset", address));
    if (actual.status == STATUS_NOT_READY) return;
    if (counter_access) begin
      if (actual.status != STATUS_BUSY && actual.status != STATUS_OK)
        fail($sformatf("counter access around a core reset answered %s", status_name(actual.status)));
      return;
    end
    later = make_response(STATUS_OK, model.register_value(address));
    if (address == SLICE_STATUS && actual.status == STATUS_OK && actual.data[STATUS_READY]
        && vif.cycle < core_release_cycle + 4 + SWEEP_CYCLES)
      fail("READY before the reset sweep can have ended");
    if (op == ACCESS_WRITE) begin
      // a write that landed after the reset holds its value
      if (actual.status != STATUS_OK || actual.data != 0) fail("write around a core reset answered wrongly");
      write_landed_after_reset = address;
      return;
    end
    if (address == SLICE_STATUS) begin
      earlier.data[STATUS_READY] = actual.data[STATUS_READY];
      later.data[STATUS_READY]  = actual.data[STATUS_READY];
    end
    if (actual !== earlier && actual !== later)
      fail($sformatf("access %04h around a core reset answered %s %08h", address,
                     status_name(actual.status), actual.data));
  endtask

  bit [15:0] write_landed_after_reset;
  int        stale_tags [2][$];

  // Core reset alone in the middle of traffic and ring accesses.
  task automatic core_reset_in_traffic(int pattern);
    bit released = 1'b0;
    setup_workload_classes();
    csr_write(SLICE_CONTROL, 32'h3);
    outlier_stall_percent = 30;
    summary_stall_percent = 30 + 30 * pattern;
    pool_clear();
    random_traffic(300, 60, 50, 150, 60);

    fork
      // traffic goes on until the reset ends
      begin
        bit request  [2] = '{1'b1, 1'b1};
        bit complete [2] = '{1'b1, 1'b1};
        int i = 0;
        while (!released) begin
          push_traffic(request, complete, i % 50 == 0 && model.summary_queue.size() == 0, i % 30 == 0);
          i++;
        end
      end
      begin
        idle_cycles(20 + pattern * 7);
        fork
          pulse_core_reset();
          begin
            // an access that the reset meets
            repeat (1 + pattern) @(posedge vif.ring_clk);
            access_during_reset(pattern == 1 ? ACCESS_READ_CLEAR : ACCESS_READ,
                                pattern == 1 ? counter_address(2, 9) : SLICE_CONTROL, pattern == 1);
          end
        join
        released = 1'b1;

        // tap traffic from the first cycle after the reset is ignored
        for (int i = 0; i < 24; i++) begin
          cycle_t plan = idle_plan();
          plan.r_valid = 1'b1;
          plan.r_tag   = 7'(i);
          plan.b_valid = 1'b1;
          plan.b_tag   = 7'(i + 1);
          plan.ar      = make_request(i, class_addr(1));
          plan.aw      = make_request(i, class_addr(2));
          plan.window  = (i == 3);
          plan.sample  = (i == 9);
          plan_queue.push_back(plan);
        end

        // and so is a ring access in the first ring cycle after it
        access_during_reset(ACCESS_READ, SLICE_ID, 1'b0);
        access_during_reset(ACCESS_READ_CLEAR, counter_address(1, 2), 1'b1);
        access_during_reset(ACCESS_WRITE, SLICE_BW_SHIFT, 1'b0);
        access_during_reset(ACCESS_READ, SLICE_STATUS, 1'b0);
      end
    join
    foreach (pool_busy[dir, tag]) if (pool_busy[dir][tag]) stale_tags[dir].push_back(tag);
    pool_clear();
    wait_plans_done();
    wait_ready();
    check_swept();

    // everything back at its reset value, except a write that was answered
    // OK after the reset
    check_status();
    csr_read(SLICE_CONTROL);
    if (write_landed_after_reset == SLICE_BW_SHIFT) void'(model.write(SLICE_BW_SHIFT, 32'h3));
    write_landed_after_reset = 16'hFFFF;
    csr_read(SLICE_BW_SHIFT);
    for (int c = 0; c < CLASSES; c++) csr_read(class_address(c, $urandom_range(7)));
    links_checked = 1'b1;
    model_active  = 1'b1;
    check_counters(24);

    // tags outstanding at the reset complete unmatched
    schedule_reset(40);
    for (int dir = 0; dir < 2; dir++)
      for (int i = 0; i < stale_tags[dir].size() && i < 30; i++) schedule_completion(dir, i, stale_tags[dir][i]);
    stale_tags[0].delete();
    stale_tags[1].delete();
    play_schedule();
    check_status();
    check_counters(0);
    csr_write(SLICE_STATUS, 32'hFFFF_FFFF);
  endtask

  task automatic test_resets_core();
    for (int pattern = 0; pattern < 3; pattern++) begin
      core_reset_in_traffic(pattern);
      // the slice works again
      setup_nibble_classes(5'd1, 32'd200);
      csr_write(SLICE_CONTROL, 32'h3);
      pool_clear();
      random_traffic(300, 50, 50, 120, 45);
      drain_traffic();
      drain_links();
      check_counters();
      check_status();
    end
  endtask

  // Ring reset alone in the middle of traffic: the core keeps counting.
  task automatic test_resets_ring();
    setup_workload_classes();
    csr_write(SLICE_CONTROL, 32'h3);
    csr_write(SLICE_BW_SHIFT, 5'd6);
    outlier_stall_percent = 20;
    summary_stall_percent = 20;
    pool_clear();
    for (int round = 0; round < 3; round++) begin
      fork
        random_traffic(600, 50, 50, 200, 50);
        begin
          response_t actual;
          bit        got;
          realtime   waited;
          bit [15:0] address;
          idle_cycles(40 + 20 * round);
          // the reset meets an access; its answer may be lost, never wrong
          fork
            begin
              address = (round == 1) ? counter_address(BANK_BW, 0) : class_address(round, 4);
              ring_access(ACCESS_READ, address, 0, actual, got, waited, 400.0);
            end
            begin
              repeat (1 + round) @(posedge vif.ring_clk);
              pulse_ring_reset();
            end
          join
          if (got && actual.status != STATUS_OK)
            fail($sformatf("access cut by a ring reset answered %s", status_name(actual.status)));
          if (got && round != 1 && actual.data != model.register_value(address))
            fail("access cut by a ring reset returned wrong data");
          // the first ring cycle after the reset: the flits may be dropped
          // while the node is still in reset, but nothing wrong may come back
          begin
            bit [15:0] flits [$];
            packet_flits_for(ACCESS_READ, int'(vif.slice_id), SLICE_ID, 0, flits);
            ring_send(flits);
            repeat (12) begin
              @(posedge vif.ring_clk);
              if (last_ring_out_valid && last_ring_out != SLICE_ID
                  && last_ring_out[15:12] != OPCODE_RESPONSE && last_ring_out != 16'(model.id_value())
                  && last_ring_out != 16'(model.id_value() >> 16))
                fail($sformatf("flit %04h after a ring reset", last_ring_out));
            end
          end
          ring_restart();
          csr_read(SLICE_ID);
          csr_read(SLICE_CONTROL);
          csr_read(class_address(round, 4));
        end
      join
      drain_traffic();
      drain_links();
      check_counters(8);
      check_status();
    end
  endtask

  // Resets at every phase of one access as it crosses between the clocks.
  task automatic test_reset_phases();
    setup_nibble_classes(5'd0);
    csr_write(SLICE_CONTROL, 32'h1);
    for (int phase = 0; phase < 24; phase++) begin
      int        op = phase % 3;
      bit [15:0] address;
      response_t actual;
      response_t expected;
      bit        got;
      realtime   waited;
      realtime   reset_time;
      bit        ring_domain = phase >= 12;

      // a value the access can return
      csr_write(SLICE_BW_SHIFT, 5'(phase + 1));
      schedule_reset(30);
      for (int k = 0; k < phase % 5 + 1; k++) schedule_transaction(DIR_READ, k, k + 9, k, class_addr(0));
      play_schedule();
      address = (op == ACCESS_READ_CLEAR) ? counter_address(BANK_RDLAT, 2) : SLICE_BW_SHIFT;
      expected = model.access(op, address, 32'(phase + 7));

      fork
        ring_access(op, address, 32'(phase + 7), actual, got, waited, 600.0);
        begin
          #(1.0 + phase % 12 * 5.3);
          reset_time = $realtime;
          if (ring_domain) pulse_ring_reset();
          else             pulse_core_reset();
        end
      join

      if (ring_domain) begin
        if (got && actual !== expected)
          fail($sformatf("phase %0d: access cut by a ring reset answered %s %08h", phase,
                         status_name(actual.status), actual.data));
        ring_restart();
        // the core was not reset: the value is old or new, never stale
        if (!got && op == ACCESS_WRITE) begin
          response_t now;
          csr_peek(SLICE_BW_SHIFT, now);
          if (now.data != 32'(phase + 1) && now.data != 32'((phase + 7) & 31))
            fail($sformatf("phase %0d: BW_SHIFT %0d after a cut write", phase, now.data));
          model.bw_shift = now.data[4:0];
        end
        if (!got && op == ACCESS_READ_CLEAR) begin
          response_t now;
          csr_peek(address, now);
          if (now.data != 0 && now.data != expected.data)
            fail($sformatf("phase %0d: counter %0d after a cut read-and-clear", phase, now.data));
          model.hist[BANK_RDLAT].counter[2] = now.data;
        end
        csr_read(SLICE_BW_SHIFT);
        csr_access(ACCESS_READ_CLEAR, address);
      end else begin
        if (!got) fail($sformatf("phase %0d: no answer to an access met by a core reset", phase));
        if (actual.status == STATUS_NOT_READY) begin
          if (waited > (reset_time - last_send_time) + 45.0 + 20.0)
            fail($sformatf("phase %0d: NOT_READY came %0.1f ns after the reset", phase,
                           waited - (reset_time - last_send_time)));
        end else if (actual !== expected) begin
          fail($sformatf("phase %0d: access met by a core reset answered %s %08h, expected %s %08h",
                         phase, status_name(actual.status), actual.data, status_name(expected.status),
                         expected.data));
        end
        wait_ready();
        check_swept();
        links_checked = 1'b1;
        model_active  = 1'b1;
        // no stale answer: the next reads get their own values
        csr_read(SLICE_BW_SHIFT);
        csr_read(SLICE_ID);
        csr_access(ACCESS_READ_CLEAR, address);
        write_class(0, 44'h0, 44'h0FF_FFFF_FFFF, 7'd0, 7'd0, 4'd0, 4'd15, 1'b1, 5'd0, 32'hFFFF_FFFF);
        csr_write(SLICE_CONTROL, 32'h1);
      end
    end
    check_counters();
    check_status();
  endtask

  // Both resets together from a random state.
  task automatic test_resets_both();
    for (int round = 0; round < 3; round++) begin
      realtime skew;
      setup_workload_classes();
      csr_write(SLICE_CONTROL, 32'h3);
      csr_write(SLICE_OCC_SHIFT, 5'd3);
      outlier_stall_percent = 60;
      summary_stall_percent = 60;
      pool_clear();
      traffic_stop = 1'b0;
      fork
        random_traffic(300 + 100 * round, 70, 60, 90, 40);
        begin
          response_t actual;
          bit        got;
          realtime   waited;
          idle_cycles(100 + $urandom_range(150));
          fork
            ring_access(ACCESS_READ_CLEAR, counter_address(BANK_WRLAT, 3), 0, actual, got, waited, 300.0);
            begin
              skew = $urandom_range(40) - 20.0;
              #(5.0 + $urandom_range(20));
              fork
                begin
                  if (skew > 0) #(skew);
                  pulse_core_reset(32 + $urandom_range(8));
                  // the taps go quiet before the sweep can end
                  traffic_stop = 1'b1;
                end
                begin
                  if (skew < 0) #(-skew);
                  pulse_ring_reset(8 + $urandom_range(3));
                end
              join
            end
          join
          if (got && actual.status != STATUS_OK && actual.status != STATUS_NOT_READY)
            fail("access met by both resets answered wrongly");
        end
      join
      traffic_stop = 1'b0;
      pool_clear();
      repeat (8) @(posedge vif.ring_clk);
      ring_restart();
      wait_ready();
      check_swept();
      links_checked = 1'b1;
      model_active  = 1'b1;
      check_status();
      csr_read(SLICE_CONTROL);
      csr_read(SLICE_OCC_SHIFT);
      for (int c = 0; c < CLASSES; c++) csr_read(class_address(c, $urandom_range(7)));
      check_counters(32);
      setup_nibble_classes(5'd2, 32'd120);
      csr_write(SLICE_CONTROL, 32'h3);
      random_traffic(200, 50, 50, 100, 40);
      drain_traffic();
      drain_links();
      check_counters();
      check_status();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  task automatic run();
    realtime limit_ns = 400_000.0;
    model = new(CLASSES, int'(vif.slice_id));
    ring_monitor_clear();
    fork
      begin
        #(limit_ns);
        fail("watchdog: the run did not finish");
      end
    join_none
    power_up();
    case (test_name)
      "workload":     test_workload();
      "hazards":      test_hazards();
      "busy":         test_busy();
      "second_access": test_second_access();
      "registers":    test_registers();
      "classes":      test_classes();
      "links":        test_links();
      "resets_core":  test_resets_core();
      "resets_ring":  test_resets_ring();
      "reset_phases": test_reset_phases();
      "resets_both":  test_resets_both();
      "resets": begin
        test_resets_core();
        test_resets_ring();
        test_resets_both();
      end
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    drain_links();
    repeat (20) @(posedge vif.ring_clk);
    if (pass_queue.size() != 0 || response_queue.size() != 0) fail("ring flits left over at the end");
    $display("%s: %0d checks, %0d core cycles", test_name, checks, vif.cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

endclass

endpackage

// -----------------------------------------------------------------------------
// Bench top
// -----------------------------------------------------------------------------

module trout_slice_tb;

  import trout_model_pkg::*;
  import trout_slice_tb_pkg::*;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  trout_slice_tb_if tb_if (.clk(clk), .ring_clk(ring_clk));

  trout_slice_env env;

  initial begin
    env = new(tb_if);
    env.configure();
    tb_if.slice_id = 2'(env.seed % 4);
    env.run();
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // The ring clock runs 0.12% slow, so its phase against clk drifts through
  // every value within about 1 us of simulated time.

  initial begin
    #(0.001);
    forever begin
      #(env.clk_period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(0.001 + env.ring_phase_ns);
    forever begin
      #(env.ring_half_ns) ring_clk = ~ring_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  trout_slice dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (tb_if.rst_n),
    .ring_rst_n     (tb_if.ring_rst_n),
    .slice_id       (tb_if.slice_id),
    .tap_ar_valid   (tb_if.tap_ar_valid),
    .tap_ar_ready   (tb_if.tap_ar_ready),
    .tap_ar_id      (tb_if.tap_ar_id),
    .tap_ar_addr    (tb_if.tap_ar_addr),
    .tap_ar_len     (tb_if.tap_ar_len),
    .tap_ar_size    (tb_if.tap_ar_size),
    .tap_ar_burst   (tb_if.tap_ar_burst),
    .tap_ar_lock    (tb_if.tap_ar_lock),
    .tap_ar_qos     (tb_if.tap_ar_qos),
    .tap_ar_snoop   (tb_if.tap_ar_snoop),
    .tap_ar_domain  (tb_if.tap_ar_domain),
    .tap_aw_valid   (tb_if.tap_aw_valid),
    .tap_aw_ready   (tb_if.tap_aw_ready),
    .tap_aw_id      (tb_if.tap_aw_id),
    .tap_aw_addr    (tb_if.tap_aw_addr),
    .tap_aw_len     (tb_if.tap_aw_len),
    .tap_aw_size    (tb_if.tap_aw_size),
    .tap_aw_burst   (tb_if.tap_aw_burst),
    .tap_aw_lock    (tb_if.tap_aw_lock),
    .tap_aw_qos     (tb_if.tap_aw_qos),
    .tap_aw_snoop   (tb_if.tap_aw_snoop),
    .tap_aw_domain  (tb_if.tap_aw_domain),
    .tap_r_valid    (tb_if.tap_r_valid),
    .tap_r_ready    (tb_if.tap_r_ready),
    .tap_r_id       (tb_if.tap_r_id),
    .tap_r_last     (tb_if.tap_r_last),
    .tap_r_resp     (tb_if.tap_r_resp),
    .tap_b_valid    (tb_if.tap_b_valid),
    .tap_b_ready    (tb_if.tap_b_ready),
    .tap_b_id       (tb_if.tap_b_id),
    .tap_b_resp     (tb_if.tap_b_resp),
    .bus_in         (tb_if.bus_in),
    .bus_out        (tb_if.bus_out),
    .ts_time        (tb_if.ts_time),
    .ts_window      (tb_if.ts_window),
    .ts_sample      (tb_if.ts_sample),
    .outlier_valid  (tb_if.outlier_valid),
    .outlier_ready  (tb_if.outlier_ready),
    .outlier_data   (tb_if.outlier_data),
    .summary_valid  (tb_if.summary_valid),
    .summary_ready  (tb_if.summary_ready),
    .summary_data   (tb_if.summary_data),
    .ring_in_valid  (tb_if.ring_in_valid),
    .ring_in_data   (tb_if.ring_in_data),
    .ring_out_valid (tb_if.ring_out_valid),
    .ring_out_data  (tb_if.ring_out_data),
    .scan_en        (tb_if.scan_en),
    .scan_mode      (tb_if.scan_mode),
    .scan_in        (tb_if.scan_in),
    .scan_out       (tb_if.scan_out)
  );

  // ---------------------------------------------------------------------------
  // Cycle counts and reset history
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    tb_if.cycle <= tb_if.cycle + 1;
    if (!tb_if.rst_n) begin
      tb_if.core_low_cycles  <= tb_if.core_low_cycles + 1;
      tb_if.core_high_cycles <= 0;
    end else begin
      tb_if.core_low_cycles  <= 0;
      tb_if.core_high_cycles <= tb_if.core_high_cycles + 1;
    end
  end

  always @(posedge ring_clk) begin
    tb_if.ring_cycle <= tb_if.ring_cycle + 1;
    if (!tb_if.ring_rst_n) begin
      tb_if.ring_low_cycles  <= tb_if.ring_low_cycles + 1;
      tb_if.ring_high_cycles <= 0;
    end else begin
      tb_if.ring_low_cycles  <= 0;
      tb_if.ring_high_cycles <= tb_if.ring_high_cycles + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // DMA bus stage
  // ---------------------------------------------------------------------------
  // Random data every cycle, through both resets. bus_out must equal bus_in
  // of the previous edge.

  logic [256:0] bus_previous;

  always @(posedge clk) begin
    logic [256:0] value;
    if (tb_if.bus_samples >= 2)
      assert (tb_if.bus_out === bus_previous)
        else env.fail($sformatf("bus_out %0h, expected %0h", tb_if.bus_out[31:0], bus_previous[31:0]));
    for (int i = 0; i < 9; i++) value[i*32 +: 32] = $urandom;
    bus_previous      <= tb_if.bus_in;
    tb_if.bus_samples <= tb_if.bus_samples + 1;
    tb_if.bus_in      <= value;
    tb_if.scan_in     <= 8'($urandom);
  end

  // ---------------------------------------------------------------------------
  // Tap and timestamp driver
  // ---------------------------------------------------------------------------
  // Handshake fields that are not a transfer carry random values, so a
  // valid without ready, or an R beat without last, must not count.

  always @(posedge clk) begin
    trout_slice_env::cycle_t plan;
    bit [2:0] noise;
    if (env.plan_queue.size() != 0) plan = env.plan_queue.pop_front();
    else                            plan = env.idle_plan();

    noise = env.tap_noise ? 3'($urandom) : 3'd0;
    tb_if.tap_ar_valid  <= plan.ar.valid | (noise[0] & noise[1]);
    tb_if.tap_ar_ready  <= plan.ar.valid | (noise[0] & ~noise[1]);
    tb_if.tap_ar_id     <= plan.ar.valid ? plan.ar.tag  : 7'($urandom);
    tb_if.tap_ar_addr   <= plan.ar.valid ? plan.ar.addr : {12'($urandom), 32'($urandom)};
    tb_if.tap_ar_len    <= plan.ar.valid ? plan.ar.len  : 8'($urandom);
    tb_if.tap_ar_size   <= plan.ar.valid ? plan.ar.size : 3'($urandom);
    tb_if.tap_ar_qos    <= plan.ar.valid ? plan.ar.qos  : 4'($urandom);
    tb_if.tap_ar_burst  <= 2'($urandom);
    tb_if.tap_ar_lock   <= 1'($urandom);
    tb_if.tap_ar_snoop  <= 4'($urandom);
    tb_if.tap_ar_domain <= 2'($urandom);

    noise = env.tap_noise ? 3'($urandom) : 3'd0;
    tb_if.tap_aw_valid  <= plan.aw.valid | (noise[0] & noise[1]);
    tb_if.tap_aw_ready  <= plan.aw.valid | (noise[0] & ~noise[1]);
    tb_if.tap_aw_id     <= plan.aw.valid ? plan.aw.tag  : 7'($urandom);
    tb_if.tap_aw_addr   <= plan.aw.valid ? plan.aw.addr : {12'($urandom), 32'($urandom)};
    tb_if.tap_aw_len    <= plan.aw.valid ? plan.aw.len  : 8'($urandom);
    tb_if.tap_aw_size   <= plan.aw.valid ? plan.aw.size : 3'($urandom);
    tb_if.tap_aw_qos    <= plan.aw.valid ? plan.aw.qos  : 4'($urandom);
    tb_if.tap_aw_burst  <= 2'($urandom);
    tb_if.tap_aw_lock   <= 1'($urandom);
    tb_if.tap_aw_snoop  <= 3'($urandom);
    tb_if.tap_aw_domain <= 2'($urandom);

    noise = env.tap_noise ? 3'($urandom) : 3'd0;
    tb_if.tap_r_valid <= plan.r_valid | noise[0];
    tb_if.tap_r_ready <= plan.r_valid | noise[1];
    tb_if.tap_r_last  <= plan.r_valid | (noise[2] & ~(noise[0] & noise[1]));
    tb_if.tap_r_id    <= plan.r_valid ? plan.r_tag : 7'($urandom);
    tb_if.tap_r_resp  <= 2'($urandom);

    noise = env.tap_noise ? 3'($urandom) : 3'd0;
    tb_if.tap_b_valid <= plan.b_valid | (noise[0] & noise[1]);
    tb_if.tap_b_ready <= plan.b_valid | (noise[0] & ~noise[1]);
    tb_if.tap_b_id    <= plan.b_valid ? plan.b_tag : 7'($urandom);
    tb_if.tap_b_resp  <= 2'($urandom);

    tb_if.ts_window <= plan.window;
    tb_if.ts_sample <= plan.sample;
    tb_if.ts_time   <= plan.ts_load ? plan.ts_value : tb_if.ts_time + 32'd1;
  end

  // ---------------------------------------------------------------------------
  // Tap monitor
  // ---------------------------------------------------------------------------
  // Feeds the model at the edge where the slice registers the tap.

  always @(posedge clk) begin
    bit r_done;
    bit b_done;
    r_done = tb_if.tap_r_valid && tb_if.tap_r_ready && tb_if.tap_r_last;
    b_done = tb_if.tap_b_valid && tb_if.tap_b_ready;
    if (env.model_active && tb_if.rst_n) begin
      if (r_done) void'(env.model.completion(DIR_READ, int'(tb_if.tap_r_id), tb_if.ts_time));
      if (b_done) void'(env.model.completion(DIR_WRITE, int'(tb_if.tap_b_id), tb_if.ts_time));
      if (tb_if.tap_ar_valid && tb_if.tap_ar_ready)
        void'(env.model.request(DIR_READ, int'(tb_if.tap_ar_id), tb_if.tap_ar_addr, tb_if.tap_ar_id,
                                tb_if.tap_ar_qos, tb_if.tap_ar_len, tb_if.tap_ar_size, tb_if.ts_time));
      if (tb_if.tap_aw_valid && tb_if.tap_aw_ready)
        void'(env.model.request(DIR_WRITE, int'(tb_if.tap_aw_id), tb_if.tap_aw_addr, tb_if.tap_aw_id,
                                tb_if.tap_aw_qos, tb_if.tap_aw_len, tb_if.tap_aw_size, tb_if.ts_time));
      if (tb_if.ts_window) begin
        void'(env.model.window_end());
        env.last_window_cycle = tb_if.cycle;
      end
      if (tb_if.ts_sample) begin
        if (env.model.sample_is_ambiguous(tb_if.cycle))
          env.fail("bench drove a sample strobe inside the undefined band");
        void'(env.model.sample(tb_if.cycle));
        env.last_sample_cycle = tb_if.cycle;
      end
      if (r_done || b_done) begin
        env.completions_seen += longint'(r_done) + longint'(b_done);
        if (env.first_completion_cycle < 0) env.first_completion_cycle = tb_if.cycle;
        env.last_completion_cycle = tb_if.cycle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Spine links
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    tb_if.outlier_ready <= !env.outlier_hold_low && ($urandom_range(99) >= env.outlier_stall_percent);
    tb_if.summary_ready <= !env.summary_hold_low && ($urandom_range(99) >= env.summary_stall_percent);
  end

  // A beat may leave at an edge only if ready was high at the previous edge,
  // which the bench samples two edges before the beat arrives.
  bit outlier_ready_history [2];
  bit summary_ready_history [2];
  bit reset_reached;

  // Netlist runs start from random state, so the link checks begin once the
  // power-up reset has acted.
  always @(posedge clk) begin
    string message;
    if (tb_if.bus_samples > 12) begin
      assert (!(tb_if.outlier_valid === 1'b1) || outlier_ready_history[1])
        else env.fail("outlier beat launched without ready at the previous edge");
      assert (!(tb_if.summary_valid === 1'b1) || summary_ready_history[1])
        else env.fail("summary beat launched without ready at the previous edge");
      assert (tb_if.outlier_valid !== 1'bx && tb_if.summary_valid !== 1'bx)
        else env.fail("link valid is unknown");
    end

    // The slice enters reset at most five cycles after rst_n falls and sends
    // nothing until the bench has seen READY again.
    if (tb_if.core_low_cycles >= 6) reset_reached = 1'b1;
    if (env.links_checked) reset_reached = 1'b0;
    if (reset_reached)
      assert (tb_if.outlier_valid !== 1'b1 && tb_if.summary_valid !== 1'b1)
        else env.fail("link beat while the slice is in reset or before READY");
    if (!env.outlier_exact && env.model != null && env.model.outlier_queue.size() >= 6)
      env.fail($sformatf("bench: outlier queue near full (%0d records waiting, %0d received) in a run where drops depend on timing",
                         env.model.outlier_queue.size(), env.outlier_beats));

    if (env.links_checked && tb_if.rst_n) begin
      if (tb_if.outlier_valid === 1'b1) begin
        env.outlier_beats++;
        if (!env.model.outlier_beat(tb_if.outlier_data, message)) env.fail(message);
      end
      if (tb_if.summary_valid === 1'b1) begin
        env.summary_beats++;
        env.last_summary_beat_cycle = tb_if.cycle;
        if (!env.model.summary_beat(tb_if.summary_data, message)) env.fail(message);
      end
    end
    outlier_ready_history[1] = outlier_ready_history[0];
    outlier_ready_history[0] = tb_if.outlier_ready;
    summary_ready_history[1] = summary_ready_history[0];
    summary_ready_history[0] = tb_if.summary_ready;
  end

  // ---------------------------------------------------------------------------
  // Ring host drive
  // ---------------------------------------------------------------------------

  always @(posedge ring_clk) begin
    if (env.ring_transmit.size() != 0) begin
      tb_if.ring_in_valid <= 1'b1;
      tb_if.ring_in_data  <= env.ring_transmit.pop_front();
    end else begin
      tb_if.ring_in_valid <= 1'b0;
      tb_if.ring_in_data  <= 16'($urandom);
    end
  end

  // ---------------------------------------------------------------------------
  // Ring monitor
  // ---------------------------------------------------------------------------
  // A reference parser follows the packets on ring_in. Flits that the node
  // must pass on are expected on ring_out one ring cycle later. Any other
  // flit on ring_out must belong to a RESPONSE of three consecutive flits.

  always @(posedge ring_clk) begin
    bit [15:0] flit;
    env.last_ring_out_valid = (tb_if.ring_out_valid === 1'b1);
    env.last_ring_out       = tb_if.ring_out_data;

    // The node sends nothing from five ring cycles after ring_rst_n falls
    // until it has left the reset, four to five cycles after the rise.
    if (tb_if.ring_low_cycles >= 6 || (tb_if.ring_rst_n && tb_if.ring_high_cycles < 3
                                       && tb_if.ring_low_cycles == 0 && tb_if.bus_samples > 40))
      assert (tb_if.ring_out_valid !== 1'b1) else env.fail("ring flit sent while the ring node is in reset");
    if (tb_if.bus_samples > 40)
      assert (tb_if.ring_out_valid !== 1'bx) else env.fail("ring_out_valid is unknown");

    if (env.ring_checked && tb_if.ring_rst_n) begin
      // input side
      if (tb_if.ring_in_valid) begin
        flit = tb_if.ring_in_data;
        if (env.parse_remaining == 0) begin
          env.parse_remaining = env.packet_flits(flit[15:12]) - 1;
          env.parse_taken     = (flit[15:12] == OPCODE_READ || flit[15:12] == OPCODE_WRITE
                                 || flit[15:12] == OPCODE_READ_CLEAR) && int'(flit[11:9]) == int'(tb_if.slice_id);
        end else begin
          env.parse_remaining--;
        end
        if (!env.parse_taken) env.pass_queue.push_back('{tb_if.ring_cycle + 1, flit});
      end

      // output side
      if (env.pass_queue.size() != 0 && env.pass_queue[0].due == tb_if.ring_cycle) begin
        if (tb_if.ring_out_valid !== 1'b1)
          env.fail($sformatf("passing flit %04h was not forwarded", env.pass_queue[0].flit));
        else if (tb_if.ring_out_data !== env.pass_queue[0].flit)
          env.fail($sformatf("passing flit %04h forwarded as %04h", env.pass_queue[0].flit, tb_if.ring_out_data));
        void'(env.pass_queue.pop_front());
        if (env.response_state != 0) env.fail("response interrupted by a passing flit");
      end else if (tb_if.ring_out_valid === 1'b1) begin
        case (env.response_state)
          0: begin
            if (tb_if.ring_out_data[15:12] != OPCODE_RESPONSE)
              env.fail($sformatf("unexpected flit %04h on ring_out", tb_if.ring_out_data));
            if (tb_if.ring_out_data[8:2] != 7'd0)
              env.fail($sformatf("response header %04h has reserved bits set", tb_if.ring_out_data));
            if (tb_if.ring_out_data[11:9] != {1'b0, tb_if.slice_id})
              env.fail($sformatf("response header %04h does not carry target %0d", tb_if.ring_out_data, tb_if.slice_id));
            env.response_building.header = tb_if.ring_out_data;
            env.response_state = 1;
          end
          1: begin
            env.response_building.data[15:0] = tb_if.ring_out_data;
            env.response_state = 2;
          end
          default: begin
            env.response_building.data[31:16] = tb_if.ring_out_data;
            env.response_building.ring_cycle  = tb_if.ring_cycle;
            env.response_building.arrival     = $realtime;
            env.response_queue.push_back(env.response_building);
            env.response_state = 0;
          end
        endcase
      end else if (env.response_state != 0) begin
        env.fail("response flits not in consecutive cycles");
      end
    end
  end

endmodule
