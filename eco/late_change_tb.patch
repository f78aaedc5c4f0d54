diff -ruN a/model/trout_model_pkg.sv b/model/trout_model_pkg.sv
--- a/model/trout_model_pkg.sv
+++ b/model/trout_model_pkg.sv
@@ -635,7 +635,7 @@
     endfunction
 
     function bit [31:0] id_value();
-      return {8'd0, 8'(bins_per_class), 4'd0, 4'(num_classes), 6'd0, 2'(slice_id)};
+      return {4'd0, 4'(late_change), 8'(bins_per_class), 4'd0, 4'(num_classes), 6'd0, 2'(slice_id)};
     endfunction
 
     function bit [31:0] status_mask();
diff -ruN a/tb/fakeregfile_128x64_preload.sv b/tb/fakeregfile_128x64_preload.sv
--- a/tb/fakeregfile_128x64_preload.sv
+++ b/tb/fakeregfile_128x64_preload.sv
@@ -0,0 +1,65 @@
+// -----------------------------------------------------------------------------
+// fakeregfile_128x64_preload.sv : register file model with counter preload
+// -----------------------------------------------------------------------------
+module fakeregfile_128x64 (
+    input  logic        rclk,
+    input  logic        wclk,
+    input  logic        ren_in,
+    input  logic [6:0]  raddr_in,
+    output logic [63:0] rdata_out,
+    input  logic        wen_in,
+    input  logic [6:0]  waddr_in,
+    input  logic [63:0] wdata_in,
+    input  logic [63:0] wmask_in
+);
+
+    logic [63:0] memory [128];
+    string       path;
+
+    initial path = $sformatf("%m");
+
+    function automatic bit addressed(string unit);
+        if (unit.len() == 0 || unit.len() > path.len()) return 1'b0;
+        for (int i = 0; i + unit.len() <= path.len(); i++)
+            if (path.substr(i, i + unit.len() - 1) == unit) return 1'b1;
+        return 1'b0;
+    endfunction
+
+    // -------------------------------------------------------------------------
+    // Masked write
+    // -------------------------------------------------------------------------
+
+    // A preload is taken only at an edge without a functional write, and the
+    // testbench issues it while the bank is idle.
+    always @(posedge wclk) begin
+        if (wen_in) begin
+            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
+        end
+        else if (trout_preload_pkg::valid && !trout_preload_pkg::taken) begin
+            if (addressed(trout_preload_pkg::unit)) begin
+                memory[trout_preload_pkg::word] <= (memory[trout_preload_pkg::word] & ~trout_preload_pkg::mask)
+                                                 | (trout_preload_pkg::data & trout_preload_pkg::mask);
+                trout_preload_pkg::taken = 1'b1;
+            end
+        end
+    end
+
+    // -------------------------------------------------------------------------
+    // Registered read
+    // -------------------------------------------------------------------------
+
+    // The macro does not define the data of a read that meets a write to the
+    // same word. The model returns the inverted old word, so that any design
+    // relying on it fails in simulation. The read and write clocks are taken
+    // as one clock here.
+    always_ff @(posedge rclk) begin
+        if (ren_in) begin
+            if (wen_in && (waddr_in == raddr_in)) begin
+                rdata_out <= ~memory[raddr_in];
+            end else begin
+                rdata_out <= memory[raddr_in];
+            end
+        end
+    end
+
+endmodule
diff -ruN a/tb/trout_preload_pkg.sv b/tb/trout_preload_pkg.sv
--- a/tb/trout_preload_pkg.sv
+++ b/tb/trout_preload_pkg.sv
@@ -0,0 +1,16 @@
+// -----------------------------------------------------------------------------
+// trout_preload_pkg.sv : counter preload requests to the SRAM models
+// -----------------------------------------------------------------------------
+
+package trout_preload_pkg;
+
+  // One request at a time. The SRAM model whose instance path contains unit
+  // writes the word at its next write-clock edge and raises taken.
+  bit          valid;
+  bit          taken;
+  string       unit;
+  int          word;
+  logic [63:0] data;
+  logic [63:0] mask;
+
+endpackage
diff -ruN a/tb/trout_slice_tb.sv b/tb/trout_slice_tb.sv
--- a/tb/trout_slice_tb.sv
+++ b/tb/trout_slice_tb.sv
@@ -2181,11 +2181,833 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Late change: configuration and counter preload
+  // ---------------------------------------------------------------------------
+
+  // The model follows the configuration that ID reports, so the same bench
+  // runs on the frozen slice and on the late change. A run given +version
+  // also requires that value.
+  int version;
+
+  task automatic select_configuration();
+    response_t actual;
+    int        required;
+    csr_peek(SLICE_ID, actual);
+    if (actual.status != STATUS_OK) fail($sformatf("ID read answered %s", status_name(actual.status)));
+    version = int'(actual.data[27:24]);
+    if ($value$plusargs("version=%d", required) && version != required)
+      fail($sformatf("ID reads VERSION %0d, the run requires %0d", version, required));
+    if (version > 1)
+      fail($sformatf("ID reads VERSION %0d, neither the frozen slice (0) nor the late change (1)", version));
+    model = new(CLASSES, int'(vif.slice_id), version == 1);
+  endtask
+
+  function automatic string bank_unit(int bank);
+    case (bank)
+      BANK_RDLAT: return "u_hist_rdlat";
+      BANK_WRLAT: return "u_hist_wrlat";
+      BANK_BW:    return "u_hist_bw";
+      default:    return "u_hist_occ";
+    endcase
+  endfunction
+
+  // Writes one counter into the bank's SRAM model. The bank must be idle, so
+  // that no forwarding register holds the word.
+  task automatic preload_counter(int bank, int index, bit [31:0] value);
+    int waited = 0;
+    @(negedge vif.clk);
+    trout_preload_pkg::unit  = bank_unit(bank);
+    trout_preload_pkg::word  = index >> 1;
+    trout_preload_pkg::data  = index[0] ? {value, 32'd0} : {32'd0, value};
+    trout_preload_pkg::mask  = index[0] ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};
+    trout_preload_pkg::taken = 1'b0;
+    trout_preload_pkg::valid = 1'b1;
+    while (!trout_preload_pkg::taken && waited < 8) begin
+      @(negedge vif.clk);
+      waited++;
+    end
+    trout_preload_pkg::valid = 1'b0;
+    trout_preload_pkg::unit  = "";
+    if (!trout_preload_pkg::taken)
+      fail($sformatf("no SRAM model of %s took the preload of counter %0d", bank_unit(bank), index));
+    model.preload(bank, index, value);
+  endtask
+
+  // STATUS against the model, and in the late change also against the value
+  // that the specification gives for the case.
+  task automatic check_status_is(bit [31:0] late_value);
+    check_status();
+    if (model.late_change && model.register_value(SLICE_STATUS) != late_value)
+      fail($sformatf("model STATUS %08h where the specification gives %08h",
+                     model.register_value(SLICE_STATUS), late_value));
+  endtask
+
+  function automatic bit [31:0] drop_bits(int bank);
+    bit [31:0] bits = 32'(1) << (STATUS_OVERFLOW + bank);
+    if (model.late_change) bits |= 32'(1) << (STATUS_SATURATED + bank);
+    return bits;
+  endfunction
+
+  // A transaction with an exact latency wherever its steps lie: the request
+  // and the completion each load the timestamp.
+  function automatic void load_time(int step, bit [31:0] value);
+    while (step >= schedule.size()) schedule.push_back(idle_plan());
+    if (schedule[step].ts_load && schedule[step].ts_value != value) fail("bench: two timestamps in one step");
+    schedule[step].ts_load  = 1'b1;
+    schedule[step].ts_value = value;
+  endfunction
+
+  function automatic void schedule_exact(int dir, int request_step, int completion_step, int tag,
+                                         int class_index, bit [31:0] latency, bit [31:0] start);
+    load_time(request_step, start);
+    load_time(completion_step, start + latency);
+    schedule_transaction(dir, request_step, completion_step, tag, class_addr(class_index));
+  endfunction
+
+  // One counted completion of a latency, played to the end.
+  task automatic count_latency(int dir, int class_index, bit [31:0] latency);
+    schedule_reset(16);
+    schedule_exact(dir, 2, 5, 40 + dir, class_index, latency, $urandom);
+    play_schedule();
+  endtask
+
+  // One sample strobe. On a quiet slice that follows another strobe, every
+  // class adds bin 0 of both sample banks.
+  task automatic sample_once();
+    schedule_reset(CLASSES + 20);
+    schedule[2].sample = 1'b1;
+    play_schedule();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Test: late_bins
+  // ---------------------------------------------------------------------------
+
+  // The bin map of section 15.1 for every class count: BINS, the first upper
+  // bin's last scaled value, the top bin's exponent and the bin without the
+  // clamp of 2^32 - 1.
+  task automatic check_bin_map();
+    int rows [7][5] = '{'{6, 42, 31, 24, 48}, '{7, 36, 31, 21, 45}, '{8, 32, 31, 19, 43},
+                        '{9, 28, 15, 16, 42}, '{10, 25, 15, 15, 40}, '{11, 23, 15, 14, 39},
+                        '{12, 21, 15, 13, 38}};
+    foreach (rows[r]) begin
+      int        bin_count = rows[r][1];
+      int        first     = bin_count / 2;
+      bit [31:0] top       = 32'(1) << rows[r][3];
+      bit [31:0] scaled [7];
+      int        bin    [7];
+      scaled = '{32'(first - 1), 32'(first), 32'(rows[r][2]), 32'(rows[r][2] + 1),
+                 top - 32'd1, top, 32'hFFFF_FFFF};
+      bin    = '{first - 1, first, first, first + 1, bin_count - 2, bin_count - 1, bin_count - 1};
+      if (256 / rows[r][0] != bin_count) fail("bench: bin map row");
+      foreach (scaled[i])
+        if (power_of_two_bin(bin_count, scaled[i]) != bin[i])
+          fail($sformatf("model puts scaled value %0d in bin %0d at %0d classes, the specification in bin %0d",
+                         scaled[i], power_of_two_bin(bin_count, scaled[i]), rows[r][0], bin[i]));
+      if (first + 31 - leading_one(32'(first)) != rows[r][4])
+        fail($sformatf("model bin of 2^32 - 1 without the clamp differs from the specification at %0d classes",
+                       rows[r][0]));
+    end
+  endtask
+
+  // The bin of each scaled value at BINS 42, 32, 25 and 21, as tabled in
+  // section 15.1, or -1 for another BINS. Rows start at 10, 12, 16, 21 and
+  // then at each power of two from 2^5 to 2^25. Below 10 the bin is s.
+  function automatic int table_bin(int bin_count, bit [31:0] scaled);
+    int row_bins [25][4] = '{
+      '{-1, -1, -1, 10}, '{-1, -1, 12, 10}, '{-1, 16, 13, 11}, '{21, 16, 13, 11},
+      '{22, 17, 14, 12}, '{23, 18, 15, 13}, '{24, 19, 16, 14}, '{25, 20, 17, 15},
+      '{26, 21, 18, 16}, '{27, 22, 19, 17}, '{28, 23, 20, 18}, '{29, 24, 21, 19},
+      '{30, 25, 22, 20}, '{31, 26, 23, 20}, '{32, 27, 24, 20}, '{33, 28, 24, 20},
+      '{34, 29, 24, 20}, '{35, 30, 24, 20}, '{36, 31, 24, 20}, '{37, 31, 24, 20},
+      '{38, 31, 24, 20}, '{39, 31, 24, 20}, '{40, 31, 24, 20}, '{41, 31, 24, 20},
+      '{41, 31, 24, 20}};
+    int column;
+    int row;
+    case (bin_count)
+      42:      column = 0;
+      32:      column = 1;
+      25:      column = 2;
+      21:      column = 3;
+      default: return -1;
+    endcase
+    if (scaled < 10) return int'(scaled);
+    if (scaled < 12)      row = 0;
+    else if (scaled < 16) row = 1;
+    else if (scaled < 21) row = 2;
+    else if (scaled < 32) row = 3;
+    else                  row = (leading_one(scaled) > 25) ? 24 : leading_one(scaled) - 1;
+    return (row_bins[row][column] < 0) ? int'(scaled) : row_bins[row][column];
+  endfunction
+
+  // Latencies at every edge of the map: 0, the last linear bin, the first
+  // upper bin, each octave edge and one below it, and 2^32 - 1.
+  function automatic void edge_latencies(ref bit [31:0] latencies [$]);
+    int first = BINS / 2;
+    latencies = '{32'd0, 32'd1, 32'(first - 1), 32'(first), 32'(first + 1)};
+    for (int k = leading_one(32'(first)) + 1; k < 32; k++) begin
+      latencies.push_back((32'd1 << k) - 32'd1);
+      latencies.push_back(32'd1 << k);
+    end
+    latencies.push_back(32'hFFFF_FFFF);
+  endfunction
+
+  // Plays the latencies in class c as read and write completions, in
+  // batches whose counters are at least two apart, then reads back each
+  // counter, its neighbours, the counter that the bin would reach without
+  // the clamp and the first counter past the class.
+  task automatic bin_probes(int c, bit [31:0] latencies [$]);
+    bit [31:0] remaining [$] = latencies;
+    while (remaining.size() != 0) begin
+      bit [31:0] batch [$];
+      bit [31:0] later [$];
+      int        index [$];
+      foreach (remaining[i]) begin
+        int  candidate = c * BINS + int'(model.latency_bin(c, remaining[i]));
+        bit  apart     = 1'b1;
+        foreach (index[j]) if (candidate >= index[j] - 1 && candidate <= index[j] + 1) apart = 1'b0;
+        if (apart && batch.size() < 24) begin
+          batch.push_back(remaining[i]);
+          index.push_back(candidate);
+        end else begin
+          later.push_back(remaining[i]);
+        end
+      end
+      remaining = later;
+
+      // the read completion takes the matcher's bypass, the write its macro
+      schedule_reset(3 * batch.size() + 4);
+      foreach (batch[i]) begin
+        bit [31:0] start = $urandom;
+        schedule_exact(DIR_READ, 3 * i, 3 * i + 1, i, c, batch[i], start);
+        schedule_exact(DIR_WRITE, 3 * i, 3 * i + 2, i, c, batch[i], start);
+      end
+      play_schedule();
+
+      foreach (batch[i]) begin
+        bit [31:0] scaled   = batch[i] >> model.class_cfg[c].shift;
+        int        bin      = index[i] - c * BINS;
+        int        unclamped;
+        if (model.late_change) begin
+          if (table_bin(BINS, scaled) >= 0 && table_bin(BINS, scaled) != bin)
+            fail($sformatf("model puts scaled latency %0d in bin %0d, the table of section 15.1 in bin %0d",
+                           scaled, bin, table_bin(BINS, scaled)));
+          unclamped = (scaled < 32'(BINS / 2)) ? int'(scaled)
+                      : BINS / 2 + leading_one(scaled) - leading_one(32'(BINS / 2));
+        end else begin
+          unclamped = bin;
+        end
+        for (int bank = BANK_RDLAT; bank <= BANK_WRLAT; bank++) begin
+          if (model.counter(bank, index[i]) != 1)
+            fail($sformatf("bench: counter %0d.%0d expected at 1", bank, index[i]));
+          csr_access(ACCESS_READ_CLEAR, counter_address(bank, index[i]));
+        end
+        for (int bank = BANK_RDLAT; bank <= BANK_WRLAT; bank++) begin
+          if (index[i] > 0) csr_read(counter_address(bank, index[i] - 1));
+          if (index[i] < 255) csr_read(counter_address(bank, index[i] + 1));
+        end
+        if (unclamped != bin) csr_read(counter_address(BANK_RDLAT, (c * BINS + unclamped) % 256));
+        csr_read(counter_address(BANK_WRLAT, (c * BINS + BINS) % 256));
+      end
+    end
+  endtask
+
+  task automatic test_late_bins();
+    bit [31:0] latencies [$];
+    check_bin_map();
+    setup_nibble_classes(5'd0);
+    csr_write(SLICE_CONTROL, 32'h1);
+
+    // every edge in the first and the last class
+    edge_latencies(latencies);
+    bin_probes(0, latencies);
+    bin_probes(CLASSES - 1, latencies);
+
+    // The two readings of the edges part here: at BINS 42 latency 40 is
+    // counter 22, not 25, and 30 is counter 21. At BINS 25 latency 13 is
+    // counter 12. The counter where widths doubling from the linear edge
+    // would put latency 40 (25 at BINS 42) must stay at 0.
+    latencies = '{32'd13, 32'd30, 32'd40, 32'd1 << 25, 32'd1 << 31};
+    bin_probes(0, latencies);
+    csr_read(counter_address(BANK_RDLAT, BINS / 2 + leading_one(32'd40 - 32'(BINS / 2) + 32'd1)));
+    if (model.late_change && BINS == 42
+        && (model.latency_bin(0, 32'd40) != 22 || model.latency_bin(0, 32'd30) != 21))
+      fail("model bins of latencies 30 and 40 differ from the specification");
+    if (model.late_change && BINS == 25 && model.latency_bin(0, 32'd13) != 12)
+      fail("model bin of latency 13 differs from the specification");
+
+    // SHIFT comes before the leading-one detector
+    csr_write(class_address(0, CLASS_SHIFT), 32'd3);
+    latencies = '{32'(8 * (BINS / 2) - 1), 32'(8 * (BINS / 2)), 32'd255, 32'd256, 32'd320,
+                  (32'd1 << 23) - 32'd1, 32'd1 << 31, 32'hFFFF_FFFF};
+    bin_probes(0, latencies);
+    csr_write(class_address(0, CLASS_SHIFT), 32'd0);
+
+    // Sample banks keep the linear bins and their clamp: 40 bytes in class 0
+    // and 7 in class 1, then 30 outstanding one-byte requests, then 50
+    // outstanding requests and 230 bytes.
+    csr_write(SLICE_BW_SHIFT, 32'd0);
+    csr_write(SLICE_OCC_SHIFT, 32'd0);
+    schedule_reset(60);
+    schedule_request(DIR_READ, 0, 70, class_addr(0));
+    schedule[0].ar.len  = 8'd4;
+    schedule[0].ar.size = 3'd3;
+    schedule_request(DIR_WRITE, 0, 71, class_addr(1));
+    schedule[0].aw.len  = 8'd6;
+    schedule[0].aw.size = 3'd0;
+    schedule[20].sample = 1'b1;
+    schedule_completion(DIR_READ, 40, 70);
+    schedule_completion(DIR_WRITE, 40, 71);
+    play_schedule();
+    schedule_reset(180);
+    for (int k = 0; k < 50; k++) begin
+      schedule_request(DIR_READ, k < 30 ? k : k + 30, k, class_addr(0));
+      schedule[k < 30 ? k : k + 30].ar.len  = (k < 30) ? 8'd0 : 8'd9;
+      schedule[k < 30 ? k : k + 30].ar.size = 3'd0;
+      schedule_completion(DIR_READ, 120 + k, k);
+    end
+    schedule[50].sample  = 1'b1;
+    schedule[100].sample = 1'b1;
+    play_schedule();
+    csr_read(counter_address(BANK_BW, 40));
+    csr_read(counter_address(BANK_BW, 22));
+    csr_read(counter_address(BANK_BW, BINS + 7));
+    csr_read(counter_address(BANK_OCC, 30));
+    csr_read(counter_address(BANK_OCC, 21));
+    csr_read(counter_address(BANK_BW, BINS - 1));
+    csr_read(counter_address(BANK_OCC, BINS - 1));
+    csr_read(counter_address(BANK_OCC, BINS));
+    check_counters();
+    check_status();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Test: late_saturation
+  // ---------------------------------------------------------------------------
+
+  // A stream of read completions, one per slot, each of latency 21: 1 counts
+  // the target in class 0, 0 a counter of class 1, -1 leaves the slot free.
+  // A read-and-clear of the target is sent once the stream runs, so that it
+  // waits in the bank for the first free slot.
+  task automatic clear_between_increments(int pattern [$], bit [31:0] preload);
+    int        target = int'(model.latency_bin(0, 32'd21));
+    int        other  = BINS + int'(model.latency_bin(1, 32'd21));
+    int        slots [$];
+    bit [15:0] flits [$];
+    response_t actual;
+    bit        got;
+    realtime   waited;
+    bit [31:0] expected;
+    bit [31:0] after;
+    bit        dropped;
+    trout_hist_model one_bank = new();
+
+    csr_write(SLICE_STATUS, 32'hFF00);
+    preload_counter(BANK_RDLAT, target, preload);
+    repeat (200) slots.push_back(0);
+    foreach (pattern[i]) slots.push_back(pattern[i]);
+    repeat (40) slots.push_back(0);
+    schedule_reset(slots.size() + 24);
+    foreach (slots[j]) begin
+      if (slots[j] < 0) continue;
+      schedule_transaction(DIR_READ, j + 1, j + 22, j % 64, class_addr(slots[j] == 1 ? 0 : 1));
+    end
+
+    // the same order in a model of one bank
+    one_bank.saturate = model.late_change;
+    one_bank.preload(target, preload);
+    dropped  = one_bank.increment(target);
+    expected = one_bank.read_clear(target);
+    dropped |= one_bank.increment(target);
+    after    = one_bank.read(target);
+
+    fork
+      play_schedule();
+      begin
+        while (plan_queue.size() > slots.size() - 60) @(posedge vif.clk);
+        ring_access(ACCESS_READ_CLEAR, counter_address(BANK_RDLAT, target), 0, actual, got, waited);
+      end
+    join
+    if (!got || actual.status != STATUS_OK || actual.data != expected)
+      fail($sformatf("read-and-clear between two increments from %08h: %s %08h, expected OK %08h",
+                     preload, got ? status_name(actual.status) : "none", actual.data, expected));
+    model.preload(BANK_RDLAT, target, after);
+    model.status[STATUS_OVERFLOW]  = dropped;
+    model.status[STATUS_SATURATED] = dropped && model.late_change;
+    csr_read(counter_address(BANK_RDLAT, target));
+    check_status_is(preload == 32'hFFFF_FFFF ? 32'h1101 : 32'h0001);
+    csr_access(ACCESS_READ_CLEAR, counter_address(BANK_RDLAT, other));
+    checks++;
+  endtask
+
+  // Counters at 2^k - 1 for k from 1 to 31 end at 2^k after one increment,
+  // which walks the incrementer's prefix tree that also detects all ones.
+  // Each round takes counters 0 to 5 of class 0 in the latency banks and bin
+  // 0 of the first six classes in the sample banks.
+  task automatic carry_chain();
+    for (int first = 1; first < 32; first += 6) begin
+      int count = (32 - first < 6) ? 32 - first : 6;
+      sample_once();
+      for (int j = 0; j < count; j++) begin
+        bit [31:0] value = (32'd1 << (first + j)) - 32'd1;
+        preload_counter(BANK_RDLAT, j, value);
+        preload_counter(BANK_WRLAT, j, value);
+        preload_counter(BANK_BW, j * BINS, value);
+        preload_counter(BANK_OCC, j * BINS, value);
+      end
+      sample_once();
+      schedule_reset(3 * count + 4);
+      for (int j = 0; j < count; j++) begin
+        bit [31:0] start = $urandom;
+        schedule_exact(DIR_READ, 3 * j, 3 * j + 2, j, 0, 32'(j), start);
+        schedule_exact(DIR_WRITE, 3 * j, 3 * j + 2, j, 0, 32'(j), start);
+      end
+      play_schedule();
+      for (int j = 0; j < count; j++) begin
+        csr_access(ACCESS_READ_CLEAR, counter_address(BANK_RDLAT, j));
+        csr_access(ACCESS_READ_CLEAR, counter_address(BANK_WRLAT, j));
+        csr_access(ACCESS_READ_CLEAR, counter_address(BANK_BW, j * BINS));
+        csr_access(ACCESS_READ_CLEAR, counter_address(BANK_OCC, j * BINS));
+      end
+    end
+  endtask
+
+  // Class 0 at SHIFT 0 puts a latency below 10 in the counter of that number
+  // at every class count.
+  task automatic test_late_saturation();
+    setup_nibble_classes(5'd0);
+    csr_write(SLICE_CONTROL, 32'h1);
+
+    // the increment that reaches all ones sets nothing, the next is dropped
+    preload_counter(BANK_RDLAT, 6, 32'h1234_5678);
+    preload_counter(BANK_RDLAT, 7, 32'hFFFF_FFFE);
+    count_latency(DIR_READ, 0, 32'd7);
+    check_status_is(32'h0001);
+    csr_read(counter_address(BANK_RDLAT, 7));
+    count_latency(DIR_READ, 0, 32'd7);
+    check_status_is(32'h1101);
+    csr_read(counter_address(BANK_RDLAT, 7));
+    csr_read(counter_address(BANK_RDLAT, 6));
+    csr_write(SLICE_STATUS, 32'hFF00);
+    check_status_is(32'h0001);
+    carry_chain();
+    check_status_is(32'h0001);
+
+    // two increments from 0xFFFFFFFE one, two and four cycles apart: the
+    // second takes the word from the last write, the write before and the
+    // macro
+    for (int k = 0; k < 3; k++) begin
+      int distance = 1 << k;
+      bit [31:0] partner = $urandom;
+      preload_counter(BANK_RDLAT, 6, partner);
+      preload_counter(BANK_RDLAT, 7, 32'hFFFF_FFFE);
+      schedule_reset(30);
+      schedule_exact(DIR_READ, 1, 8, 50, 0, 32'd7, $urandom);
+      schedule_exact(DIR_READ, 2, 8 + distance, 51, 0, 32'd7, $urandom);
+      play_schedule();
+      check_status_is(32'h1101);
+      csr_read(counter_address(BANK_RDLAT, 7));
+      csr_read(counter_address(BANK_RDLAT, 6));
+      csr_write(SLICE_STATUS, 32'hFF00);
+    end
+
+    // every other bank: wrlat counter 7, then bin 0 of class 0 in bw and
+    // of class 1 in occ, each at a sample that follows a flushing one
+    preload_counter(BANK_WRLAT, 7, 32'hFFFF_FFFF);
+    count_latency(DIR_WRITE, 0, 32'd7);
+    check_status_is(32'h2201);
+    csr_read(counter_address(BANK_WRLAT, 7));
+    csr_write(SLICE_STATUS, 32'hFF00);
+    sample_once();
+    preload_counter(BANK_BW, 0, 32'hFFFF_FFFF);
+    sample_once();
+    check_status_is(32'h4401);
+    csr_read(counter_address(BANK_BW, 0));
+    csr_access(ACCESS_READ_CLEAR, counter_address(BANK_BW, 0));
+    csr_write(SLICE_STATUS, 32'hFF00);
+    preload_counter(BANK_OCC, BINS, 32'hFFFF_FFFF);
+    sample_once();
+    check_status_is(32'h8801);
+    csr_read(counter_address(BANK_OCC, BINS));
+    csr_write(SLICE_STATUS, 32'hFF00);
+    check_counters();
+
+    // One half at all ones and the other at a pattern, each way round, in
+    // every bank: rdlat and wrlat counters 8 and 9, and counters 0 and 1 of
+    // the sample banks, where one outstanding byte gives bin 1.
+    for (int round = 0; round < 4; round++) begin
+      int        half    = round % 2;
+      bit [31:0] pattern = (round < 2) ? 32'hFFFF_FFFE : 32'h0000_0001;
+      sample_once();
+      if (half == 1) begin
+        schedule_reset(8);
+        schedule_request(DIR_WRITE, 0, 90, class_addr(0));
+        schedule[0].aw.len  = 8'd0;
+        schedule[0].aw.size = 3'd0;
+        play_schedule();
+      end
+      for (int bank = 0; bank < BANKS; bank++) begin
+        int even = (bank < BANK_BW) ? 8 : 0;
+        preload_counter(bank, even + half, 32'hFFFF_FFFF);
+        preload_counter(bank, even + 1 - half, pattern);
+      end
+      sample_once();
+      count_latency(DIR_READ, 0, 32'(8 + half));
+      count_latency(DIR_WRITE, 0, 32'(8 + half));
+      check_status_is(32'hFF01);
+      for (int bank = 0; bank < BANKS; bank++) begin
+        int even = (bank < BANK_BW) ? 8 : 0;
+        csr_read(counter_address(bank, even));
+        csr_read(counter_address(bank, even + 1));
+      end
+      if (half == 1) begin
+        schedule_reset(8);
+        schedule_completion(DIR_WRITE, 0, 90);
+        play_schedule();
+      end
+      csr_write(SLICE_STATUS, 32'hFF00);
+    end
+    check_counters();
+
+    // 2k at all ones and 2k + 1 one below, in consecutive cycles, both orders
+    for (int order = 0; order < 2; order++) begin
+      preload_counter(BANK_RDLAT, 4, 32'hFFFF_FFFF);
+      preload_counter(BANK_RDLAT, 5, 32'hFFFF_FFFE);
+      schedule_reset(30);
+      schedule_exact(DIR_READ, 1, 12 + order, 52, 0, 32'd4, $urandom);
+      schedule_exact(DIR_READ, 2, 13 - order, 53, 0, 32'd5, $urandom);
+      play_schedule();
+      check_status_is(32'h1101);
+      csr_read(counter_address(BANK_RDLAT, 4));
+      csr_read(counter_address(BANK_RDLAT, 5));
+      csr_write(SLICE_STATUS, 32'hFF00);
+    end
+
+    // a counter at all ones hit in every cycle keeps all ones
+    preload_counter(BANK_RDLAT, 2, 32'h0000_0005);
+    preload_counter(BANK_RDLAT, 3, 32'hFFFF_FFFF);
+    schedule_reset(50);
+    for (int k = 0; k < 40; k++) schedule_transaction(DIR_READ, k, k + 3, k, class_addr(0));
+    play_schedule();
+    check_status_is(32'h1101);
+    csr_read(counter_address(BANK_RDLAT, 3));
+    csr_read(counter_address(BANK_RDLAT, 2));
+    csr_write(SLICE_STATUS, 32'hFF00);
+    check_status_is(32'h0001);
+
+    // increment, read-and-clear, increment, in consecutive slots and at
+    // two-slot distance
+    clear_between_increments('{1, -1, 1}, 32'hFFFF_FFFE);
+    clear_between_increments('{1, 0, -1, 0, 1}, 32'hFFFF_FFFE);
+    clear_between_increments('{1, -1, 1}, 32'hFFFF_FFFF);
+    clear_between_increments('{1, 0, -1, 0, 1}, 32'hFFFF_FFFF);
+    csr_write(SLICE_STATUS, 32'hFF00);
+    check_counters();
+    check_status();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Test: late_status
+  // ---------------------------------------------------------------------------
+
+  // The clearing order of section 15.3: read STATUS, write 1 to the bits read
+  // as 1, then in each bank whose SATURATED bit was set read every counter
+  // and read-and-clear those at all ones. A pair of increments of counter 7
+  // is played before the write (placement 0), between the write and the
+  // scan (1) or after the scan (2).
+  task automatic pair_of_increments();
+    schedule_reset(30);
+    schedule_exact(DIR_READ, 1, 9, 54, 0, 32'd7, $urandom);
+    schedule_exact(DIR_READ, 2, 12, 55, 0, 32'd7, $urandom);
+    play_schedule();
+  endtask
+
+  task automatic saturation_pass(int placement);
+    bit [31:0] read_status;
+    check_status();
+    read_status = model.register_value(SLICE_STATUS);
+    if (placement == 0) pair_of_increments();
+    csr_write(SLICE_STATUS, read_status & 32'hFF00);
+    if (placement == 1) pair_of_increments();
+    for (int bank = 0; bank < BANKS; bank++) begin
+      if (!read_status[STATUS_SATURATED + bank]) continue;
+      for (int index = 0; index < CLASSES * BINS; index++) begin
+        csr_read(counter_address(bank, index));
+        if (model.counter(bank, index) == 32'hFFFF_FFFF)
+          csr_access(ACCESS_READ_CLEAR, counter_address(bank, index));
+      end
+    end
+    if (placement == 2) pair_of_increments();
+  endtask
+
+  // Counter 7 of a latency bank has dropped an increment. Its read-and-clear
+  // is sent while completions of class 1 enter the bank in every cycle for
+  // 5,000 cycles, is answered BUSY and is issued again until it is answered
+  // OK with all ones.
+  task automatic clear_under_stream(int dir);
+    int        bank = (dir == DIR_READ) ? BANK_RDLAT : BANK_WRLAT;
+    response_t actual;
+    bit        got;
+    realtime   waited;
+    int        busy_answers = 0;
+    preload_counter(bank, 7, 32'hFFFF_FFFF);
+    count_latency(dir, 0, 32'd7);
+    check_status_is(32'h0001 | (32'h1100 << bank));
+    schedule_reset(5030);
+    for (int k = 0; k < 5000; k++) schedule_transaction(dir, k, k + 21, k % 64, class_addr(1));
+    fork
+      play_schedule();
+      begin
+        idle_cycles(60);
+        forever begin
+          ring_access(ACCESS_READ_CLEAR, counter_address(bank, 7), 0, actual, got, waited, 9000.0);
+          if (!got) fail("no answer to a read-and-clear under a full increment stream");
+          if (actual.status != STATUS_BUSY) break;
+          busy_answers++;
+        end
+      end
+    join
+    if (busy_answers == 0 || actual.status != STATUS_OK || actual.data != model.counter(bank, 7))
+      fail($sformatf("read-and-clear of bank %0d after %0d BUSY answers: %s %08h, expected OK %08h", bank,
+                     busy_answers, status_name(actual.status), actual.data, model.counter(bank, 7)));
+    void'(model.hist[bank].read_clear(7));
+    csr_read(counter_address(bank, 7));
+    csr_write(SLICE_STATUS, 32'hFF00);
+  endtask
+
+  // Returns at a clk falling edge 0.8 to 1.2 ns after a ring_clk falling
+  // edge. The ring clock drifts against clk, and without this the clk edge at
+  // which a ring access takes effect moves by up to four cycles.
+  task automatic align_to_ring_clk();
+    realtime ring_edge;
+    forever begin
+      @(negedge vif.ring_clk);
+      ring_edge = $realtime;
+      @(negedge vif.clk);
+      if ($realtime - ring_edge >= 0.8 && $realtime - ring_edge <= 1.2) break;
+    end
+  endtask
+
+  // Counted in clk rising edges from that falling edge, a STATUS write sent
+  // there enters the crossing FIFO at the sixth ring_clk rising edge, 0.14 ns
+  // or more from edges 21 and 22, meets the first synchronizer flop at edge
+  // 22 and clears STATUS at edge 26. A completion played at step offset + 7
+  // sets STATUS at its E6, edge offset + 15, so the two meet at offset 11.
+  localparam int COMMON_OFFSET = 11;
+
+  task automatic test_late_status();
+    response_t actual;
+
+    setup_nibble_classes(5'd0);
+    csr_write(SLICE_CONTROL, 32'h1);
+
+    // counter 5 dropped an increment, counter 7 is one below all ones
+    for (int placement = 0; placement < 3; placement++) begin
+      preload_counter(BANK_RDLAT, 5, 32'hFFFF_FFFF);
+      preload_counter(BANK_RDLAT, 7, 32'hFFFF_FFFE);
+      count_latency(DIR_READ, 0, 32'd5);
+      check_status_is(32'h1101);
+      saturation_pass(placement);
+      check_status_is(placement == 0 ? 32'h0001 : 32'h1101);
+      csr_read(counter_address(BANK_RDLAT, 5));
+      csr_read(counter_address(BANK_RDLAT, 7));
+      if (model.late_change && model.counter(BANK_RDLAT, 7) != (placement == 2 ? 32'hFFFF_FFFF : 32'd0))
+        fail($sformatf("placement %0d leaves counter 7 at %08h in the model", placement,
+                       model.counter(BANK_RDLAT, 7)));
+      csr_access(ACCESS_READ_CLEAR, counter_address(BANK_RDLAT, 7));
+      csr_write(SLICE_STATUS, 32'hFF00);
+    end
+
+    // a dropped increment against the clearing write, moved a cycle at a
+    // time: cleared while the drop comes first, set from the common cycle on
+    for (int offset = 0; offset < 24; offset++) begin
+      bit [15:0] write_flits [$];
+      bit [31:0] expected = (offset < COMMON_OFFSET) ? 32'h0001 : 32'h0001 | drop_bits(BANK_RDLAT);
+      preload_counter(BANK_RDLAT, 7, 32'hFFFF_FFFF);
+      packet_flits_for(ACCESS_WRITE, int'(vif.slice_id), SLICE_STATUS, 32'hFF00, write_flits);
+      schedule_reset(offset + 10);
+      schedule_transaction(DIR_READ, offset, offset + 7, 60, class_addr(0));
+      response_queue.delete();
+      align_to_ring_clk();
+      foreach (write_flits[i]) ring_transmit.push_back(write_flits[i]);
+      foreach (schedule[i]) plan_queue.push_back(schedule[i]);
+      wait_plans_done();
+      while (response_queue.size() == 0) @(posedge vif.ring_clk);
+      void'(response_queue.pop_front());
+      idle_cycles(10);
+      csr_peek(SLICE_STATUS, actual);
+      if (actual.status != STATUS_OK || actual.data != expected)
+        fail($sformatf("offset %0d: STATUS %08h after a dropped increment met a clearing write, expected %08h",
+                       offset, actual.data, expected));
+      model.status &= ~32'hFF00;
+      model.status |= expected & 32'hFF00;
+      if (offset >= COMMON_OFFSET) csr_write(SLICE_STATUS, 32'hFF00);
+      csr_read(counter_address(BANK_RDLAT, 7));
+    end
+
+    // a drop in every cycle outlasts two clearing writes
+    preload_counter(BANK_RDLAT, 7, 32'hFFFF_FFFF);
+    schedule_reset(420);
+    for (int k = 0; k < 400; k++) schedule_transaction(DIR_READ, k, k + 7, k % 64, class_addr(0));
+    fork
+      play_schedule();
+      begin
+        idle_cycles(60);
+        csr_write(SLICE_STATUS, 32'hFF00);
+        csr_write(SLICE_STATUS, 32'hFF00);
+      end
+    join
+    if (model.late_change) model.status |= drop_bits(BANK_RDLAT);
+    check_status_is(32'h1101);
+    csr_read(counter_address(BANK_RDLAT, 7));
+    csr_write(SLICE_STATUS, 32'hFF00);
+
+    // the scan's read-and-clear under an increment in every cycle
+    clear_under_stream(DIR_READ);
+    clear_under_stream(DIR_WRITE);
+    check_counters();
+    check_status_is(32'h0001);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Test: late_registers
+  // ---------------------------------------------------------------------------
+
+  // One dropped increment in each bank: rdlat and wrlat counter 7, and bin 0
+  // of class 0 in both sample banks.
+  task automatic drop_in_every_bank();
+    sample_once();
+    preload_counter(BANK_BW, 0, 32'hFFFF_FFFF);
+    preload_counter(BANK_OCC, 0, 32'hFFFF_FFFF);
+    sample_once();
+    preload_counter(BANK_RDLAT, 7, 32'hFFFF_FFFF);
+    preload_counter(BANK_WRLAT, 7, 32'hFFFF_FFFF);
+    count_latency(DIR_READ, 0, 32'd7);
+    count_latency(DIR_WRITE, 0, 32'd7);
+  endtask
+
+  task automatic test_late_registers();
+    bit [31:0] id_late = {8'h01, 8'(BINS), 4'd0, 4'(CLASSES), 6'd0, 2'(vif.slice_id)};
+
+    // ID carries VERSION and ignores writes
+    csr_read(SLICE_ID);
+    if (model.late_change && model.id_value() != id_late)
+      fail($sformatf("model ID %08h where the specification gives %08h", model.id_value(), id_late));
+    csr_write(SLICE_ID, 32'hFFFF_FFFF);
+    csr_access(ACCESS_READ_CLEAR, SLICE_ID);
+    csr_read(SLICE_ID);
+
+    // each SATURATED and OVERFLOW bit clears on its own
+    setup_nibble_classes(5'd0);
+    csr_write(SLICE_CONTROL, 32'h1);
+    drop_in_every_bank();
+    check_status_is(32'hFF01);
+    csr_write(SLICE_STATUS, 32'h0);
+    csr_write(SLICE_STATUS, 32'h1);
+    check_status_is(32'hFF01);
+    for (int bank = 0; bank < BANKS; bank++) begin
+      csr_write(SLICE_STATUS, 32'(1) << (STATUS_SATURATED + bank));
+      check_status();
+    end
+    for (int bank = BANKS - 1; bank >= 0; bank--) begin
+      csr_write(SLICE_STATUS, 32'(1) << (STATUS_OVERFLOW + bank));
+      check_status();
+    end
+    check_status_is(32'h0001);
+    drop_in_every_bank();
+    csr_write(SLICE_STATUS, 32'hFFFF_FFFF);
+    check_status_is(32'h0001);
+
+    // READ keeps a counter at all ones, READ_CLEAR returns it and clears it
+    preload_counter(BANK_RDLAT, 9, 32'hFFFF_FFFF);
+    csr_read(counter_address(BANK_RDLAT, 9));
+    csr_read(counter_address(BANK_RDLAT, 9));
+    check_status_is(32'h0001);
+    csr_access(ACCESS_READ_CLEAR, counter_address(BANK_RDLAT, 9));
+    count_latency(DIR_READ, 0, 32'd9);
+    csr_read(counter_address(BANK_RDLAT, 9));
+    check_status_is(32'h0001);
+    check_counters();
+
+    // a ring reset keeps the counters and STATUS, and removes a waiting
+    // read-and-clear without a clear
+    preload_counter(BANK_RDLAT, 7, 32'hFFFF_FFFF);
+    count_latency(DIR_READ, 0, 32'd7);
+    check_status_is(32'h1101);
+    stream_run  = 1'b1;
+    stream_done = 1'b0;
+    fork
+      begin
+        read_stream(0);
+        stream_done = 1'b1;
+      end
+    join_none
+    idle_cycles(60);
+    begin
+      bit [15:0] flits [$];
+      packet_flits_for(ACCESS_READ_CLEAR, int'(vif.slice_id), counter_address(BANK_RDLAT, 7), 0, flits);
+      ring_send(flits);
+    end
+    repeat (200) @(posedge vif.ring_clk);
+    pulse_ring_reset();
+    repeat (10) @(posedge vif.ring_clk);
+    ring_restart();
+    stream_run = 1'b0;
+    while (!stream_done) @(posedge vif.clk);
+    wait_plans_done();
+    idle_cycles(40);
+    check_status_is(32'h1101);
+    csr_read(counter_address(BANK_RDLAT, 7));
+
+    // a core reset clears the bits, and its sweep every counter, saturated
+    // ones included
+    drop_in_every_bank();
+    preload_counter(BANK_RDLAT, 100, 32'hFFFF_FFFE);
+    preload_counter(BANK_OCC, CLASSES * BINS - 1, 32'hFFFF_FFFF);
+    check_status_is(32'hFF01);
+    pulse_core_reset();
+    wait_ready();
+    check_status_is(32'h0001);
+    check_swept();
+    csr_read(counter_address(BANK_OCC, CLASSES * BINS - 1));
+    csr_read(SLICE_ID);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Sequencer
   // ---------------------------------------------------------------------------
 
+  task automatic run_test(string name);
+    case (name)
+      "workload":        test_workload();
+      "hazards":         test_hazards();
+      "busy":            test_busy();
+      "second_access":   test_second_access();
+      "registers":       test_registers();
+      "classes":         test_classes();
+      "links":           test_links();
+      "resets_core":     test_resets_core();
+      "resets_ring":     test_resets_ring();
+      "reset_phases":    test_reset_phases();
+      "resets_both":     test_resets_both();
+      "late_bins":       test_late_bins();
+      "late_saturation": test_late_saturation();
+      "late_status":     test_late_status();
+      "late_registers":  test_late_registers();
+      "resets": begin
+        test_resets_core();
+        test_resets_ring();
+        test_resets_both();
+      end
+      default:           fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // +test takes one name or several separated by commas, run in order.
   task automatic run();
     realtime limit_ns = 400_000.0;
+    string   names [$];
+    int      from = 0;
     model = new(CLASSES, int'(vif.slice_id));
     ring_monitor_clear();
     fork
@@ -2195,29 +3017,19 @@
       end
     join_none
     power_up();
-    case (test_name)
-      "workload":     test_workload();
-      "hazards":      test_hazards();
-      "busy":         test_busy();
-      "second_access": test_second_access();
-      "registers":    test_registers();
-      "classes":      test_classes();
-      "links":        test_links();
-      "resets_core":  test_resets_core();
-      "resets_ring":  test_resets_ring();
-      "reset_phases": test_reset_phases();
-      "resets_both":  test_resets_both();
-      "resets": begin
-        test_resets_core();
-        test_resets_ring();
-        test_resets_both();
+    select_configuration();
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        names.push_back(test_name.substr(from, i - 1));
+        from = i + 1;
       end
-      default:        fail($sformatf("unknown test %s", test_name));
-    endcase
+    end
+    foreach (names[i]) run_test(names[i]);
     drain_links();
     repeat (20) @(posedge vif.ring_clk);
     if (pass_queue.size() != 0 || response_queue.size() != 0) fail("ring flits left over at the end");
-    $display("%s: %0d checks, %0d core cycles", test_name, checks, vif.cycle);
+    if (model.late_change) $display("%s: %0d checks, %0d core cycles, late change", test_name, checks, vif.cycle);
+    else                   $display("%s: %0d checks, %0d core cycles, frozen slice", test_name, checks, vif.cycle);
     if (!failed) $display("BENCH PASS");
     $finish;
   endtask
diff -ruN a/tests/latency/latency_tb.sv b/tests/latency/latency_tb.sv
--- a/tests/latency/latency_tb.sv
+++ b/tests/latency/latency_tb.sv
@@ -244,6 +244,7 @@
 
     int    num_classes;
     int    bin_count;
+    bit    late_change;
 
     string case_names [MAX_CASES];
     int    case_total;
@@ -268,9 +269,18 @@
         return case_total - 1;
     endfunction
 
+    function automatic int leading_one(int value);
+        for (int k = 30; k >= 0; k--) if (value[k]) return k;
+        return -1;
+    endfunction
+
+    // With the late change (VERSION 1) the upper half of each class has one
+    // bin per octave of the scaled latency.
     function automatic int counter_index(int class_number, int latency);
         int bin_number;
         bin_number = latency >> class_shift(class_number);
+        if (late_change && bin_number >= bin_count / 2)
+            bin_number = bin_count / 2 + leading_one(bin_number) - leading_one(bin_count / 2);
         if (bin_number > bin_count - 1) bin_number = bin_count - 1;
         return class_number * bin_count + bin_number;
     endfunction
@@ -620,6 +630,7 @@
         register_read(REGISTER_ID, value);
         num_classes = value[11:8];
         bin_count        = value[23:16];
+        late_change      = value[27:24] == 4'd1;
         $display("LATENCY CLASSES %0d BINS %0d", num_classes, bin_count);
         if (num_classes < 6 || num_classes > 12 || bin_count == 0 || bin_count * num_classes > 256) begin
             error($sformatf("ID register reads %08h", value));
