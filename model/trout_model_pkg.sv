// -----------------------------------------------------------------------------
// trout_model_pkg.sv : transaction-level reference model of Trout-PMU
// -----------------------------------------------------------------------------

package trout_model_pkg;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int TAGS          = 128;
  localparam int COUNTERS      = 256;
  localparam int BANKS         = 4;
  localparam int OUTLIER_DEPTH = 8;
  localparam int TRACE_DEPTH   = 512;
  localparam int BUSY_CYCLES   = 4096;
  localparam int SWEEP_CYCLES  = 128;

  localparam int DIR_READ  = 0;
  localparam int DIR_WRITE = 1;

  localparam int BANK_RDLAT = 0;
  localparam int BANK_WRLAT = 1;
  localparam int BANK_BW    = 2;
  localparam int BANK_OCC   = 3;

  localparam bit [1:0] STATUS_OK        = 2'd0;
  localparam bit [1:0] STATUS_BUSY      = 2'd1;
  localparam bit [1:0] STATUS_NOT_READY = 2'd2;
  localparam bit [1:0] STATUS_ERROR     = 2'd3;

  localparam bit [3:0] OPCODE_READ       = 4'd1;
  localparam bit [3:0] OPCODE_WRITE      = 4'd2;
  localparam bit [3:0] OPCODE_READ_CLEAR = 4'd3;
  localparam bit [3:0] OPCODE_RESPONSE   = 4'd4;
  localparam bit [3:0] OPCODE_MARKER     = 4'd5;

  localparam int TARGET_TOP = 4;

  localparam int ACCESS_READ       = 0;
  localparam int ACCESS_WRITE      = 1;
  localparam int ACCESS_READ_CLEAR = 2;

  // slice registers
  localparam bit [15:0] SLICE_ID        = 16'h0400;
  localparam bit [15:0] SLICE_CONTROL   = 16'h0401;
  localparam bit [15:0] SLICE_STATUS    = 16'h0402;
  localparam bit [15:0] SLICE_BW_SHIFT  = 16'h0403;
  localparam bit [15:0] SLICE_OCC_SHIFT = 16'h0404;
  localparam bit [15:0] SLICE_CLASS     = 16'h0500;

  localparam int CLASS_BASE_LO  = 0;
  localparam int CLASS_BASE_HI  = 1;
  localparam int CLASS_LIMIT_LO = 2;
  localparam int CLASS_LIMIT_HI = 3;
  localparam int CLASS_ID       = 4;
  localparam int CLASS_QOS      = 5;
  localparam int CLASS_SHIFT    = 6;
  localparam int CLASS_OUTLIER  = 7;

  // slice status bits
  localparam int STATUS_READY        = 0;
  localparam int STATUS_UNMATCHED_RD = 1;
  localparam int STATUS_UNMATCHED_WR = 2;
  localparam int STATUS_OUTLIER_LOST = 3;
  localparam int STATUS_SUMMARY_LOST = 4;
  localparam int STATUS_OVERFLOW     = 8;
  localparam int STATUS_SATURATED    = 12;
  localparam bit [31:0] STATUS_W1C_MASK      = 32'h0000_0F1E;
  localparam bit [31:0] STATUS_W1C_MASK_LATE = 32'h0000_FF1E;

  // top registers
  localparam bit [15:0] TOP_ID            = 16'h0000;
  localparam bit [15:0] TOP_CONTROL       = 16'h0001;
  localparam bit [15:0] TOP_WINDOW_CYCLES = 16'h0002;
  localparam bit [15:0] TOP_SAMPLE_CYCLES = 16'h0003;
  localparam bit [15:0] TOP_IRQ_STATUS    = 16'h0004;
  localparam bit [15:0] TOP_IRQ_ENABLE    = 16'h0005;
  localparam bit [15:0] TOP_TRACE_LEVEL   = 16'h0006;
  localparam bit [15:0] TOP_TRACE_COUNT   = 16'h0007;
  localparam bit [15:0] TOP_TRACE_DATA_LO = 16'h0008;
  localparam bit [15:0] TOP_TRACE_DATA_HI = 16'h0009;
  localparam bit [15:0] TOP_WINDOW_COUNT  = 16'h000A;
  localparam bit [15:0] TOP_TIMESTAMP     = 16'h000B;
  localparam bit [15:0] TOP_WINDOW_TOTAL  = 16'h0100;
  localparam bit [15:0] TOP_THRESHOLD     = 16'h0200;

  localparam int IRQ_TRACE        = 0;
  localparam int IRQ_WINDOW       = 1;
  localparam int IRQ_BANDWIDTH    = 2;
  localparam int IRQ_TRANSACTIONS = 3;

  typedef struct packed {
    logic [1:0]  status;
    logic [31:0] data;
  } response_t;

  // ---------------------------------------------------------------------------
  // Packet and arithmetic functions
  // ---------------------------------------------------------------------------

  function automatic bit [15:0] ring_header(bit [3:0] opcode, int target, bit [1:0] status = 2'd0);
    return {opcode, 3'(target), 7'd0, status};
  endfunction

  function automatic bit [31:0] add_saturate(bit [31:0] a, bit [31:0] b);
    bit [32:0] sum = {1'b0, a} + {1'b0, b};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  function automatic response_t make_response(bit [1:0] status, bit [31:0] data = 32'd0);
    response_t r;
    r.status = status;
    r.data   = (status == STATUS_OK) ? data : 32'd0;
    return r;
  endfunction

  // ---------------------------------------------------------------------------
  // Latency bins of the late-change configuration
  // ---------------------------------------------------------------------------

  // floor(log2(value)), 0 for 0 and 1
  function automatic int leading_one(bit [31:0] value);
    for (int i = 31; i > 0; i--)
      if (value[i]) return i;
    return 0;
  endfunction

  function automatic int first_upper_bin(int bin_count);
    return bin_count / 2;
  endfunction

  // Linear below BINS / 2, then one bin per octave of the scaled value, then
  // the clamp to the last bin.
  function automatic int power_of_two_bin(int bin_count, bit [31:0] scaled);
    int first = first_upper_bin(bin_count);
    int bin;
    if (scaled < 32'(first)) return int'(scaled);
    bin = first + leading_one(scaled) - leading_one(32'(first));
    return (bin > bin_count - 1) ? bin_count - 1 : bin;
  endfunction

  // Lowest scaled value that lands in a bin
  function automatic longint power_of_two_edge(int bin_count, int bin);
    int first = first_upper_bin(bin_count);
    if (bin <= first) return longint'(bin);
    return longint'(1) << (leading_one(32'(first)) + bin - first);
  endfunction

  function automatic string status_name(bit [1:0] status);
    case (status)
      STATUS_OK:        return "OK";
      STATUS_BUSY:      return "BUSY";
      STATUS_NOT_READY: return "NOT_READY";
      default:          return "ERROR";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Class registers of one request class
  // ---------------------------------------------------------------------------

  class trout_class_model;
    bit [43:0] base;
    bit [43:0] limit;
    bit [6:0]  id_match;
    bit [6:0]  id_mask;
    bit [3:0]  qos_min;
    bit [3:0]  qos_max;
    bit        enable;
    bit [4:0]  shift;
    bit [31:0] outlier;

    function new();
      reset();
    endfunction

    function void reset();
      base     = '0;
      limit    = '0;
      id_match = '0;
      id_mask  = '0;
      qos_min  = '0;
      qos_max  = '0;
      enable   = 1'b0;
      shift    = '0;
      outlier  = '0;
    endfunction

    function bit hit(bit [6:0] id, bit [43:0] addr, bit [3:0] qos);
      return enable
          && base <= addr && addr <= limit
          && (id & id_mask) == (id_match & id_mask)
          && qos_min <= qos && qos <= qos_max;
    endfunction

    function bit [31:0] read(int offset);
      case (offset)
        CLASS_BASE_LO:  return base[31:0];
        CLASS_BASE_HI:  return {20'd0, base[43:32]};
        CLASS_LIMIT_LO: return limit[31:0];
        CLASS_LIMIT_HI: return {20'd0, limit[43:32]};
        CLASS_ID:       return {17'd0, id_mask, 1'b0, id_match};
        CLASS_QOS:      return {23'd0, enable, qos_max, qos_min};
        CLASS_SHIFT:    return {27'd0, shift};
        default:        return outlier;
      endcase
    endfunction

    function void write(int offset, bit [31:0] data);
      case (offset)
        CLASS_BASE_LO:  base[31:0]   = data;
        CLASS_BASE_HI:  base[43:32]  = data[11:0];
        CLASS_LIMIT_LO: limit[31:0]  = data;
        CLASS_LIMIT_HI: limit[43:32] = data[11:0];
        CLASS_ID: begin
          id_match = data[6:0];
          id_mask  = data[14:8];
        end
        CLASS_QOS: begin
          qos_min = data[3:0];
          qos_max = data[7:4];
          enable  = data[8];
        end
        CLASS_SHIFT:    shift   = data[4:0];
        default:        outlier = data;
      endcase
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Matcher of one direction
  // ---------------------------------------------------------------------------

  class trout_matcher_model;
    bit        valid      [TAGS];
    bit [31:0] start      [TAGS];
    bit [3:0]  class_id   [TAGS];
    bit        classified [TAGS];
    bit [15:0] bytes      [TAGS];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (valid[tag]) valid[tag] = 1'b0;
    endfunction

    function void write(int tag, bit [31:0] time_stamp, int class_index, bit is_classified, bit [15:0] byte_count);
      valid[tag]      = 1'b1;
      start[tag]      = time_stamp;
      class_id[tag]   = 4'(class_index);
      classified[tag] = is_classified;
      bytes[tag]      = byte_count;
    endfunction

    // returns the valid bit and clears it
    function bit take(int tag);
      bit was_valid = valid[tag];
      valid[tag] = 1'b0;
      return was_valid;
    endfunction

    function int outstanding();
      int count = 0;
      foreach (valid[tag]) count += valid[tag];
      return count;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Histogram bank of 256 counters
  // ---------------------------------------------------------------------------

  class trout_hist_model;
    bit [31:0] counter [COUNTERS];
    int        increments;
    bit        saturate;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (counter[i]) counter[i] = 32'd0;
      increments = 0;
    endfunction

    // Returns 1 when the increment finds the counter at all ones, which
    // wraps it to 0, or leaves it there when the bank saturates.
    function bit increment(int index);
      bit full = &counter[index];
      increments++;
      if (!(full && saturate)) counter[index] += 32'd1;
      return full;
    endfunction

    function void preload(int index, bit [31:0] value);
      counter[index] = value;
    endfunction

    function bit [31:0] read(int index);
      return counter[index];
    endfunction

    function bit [31:0] read_clear(int index);
      bit [31:0] value = counter[index];
      counter[index] = 32'd0;
      return value;
    endfunction

    function bit [31:0] total(int first, int count);
      bit [31:0] sum = 0;
      for (int i = first; i < first + count; i++) sum += counter[i];
      return sum;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Slice
  // ---------------------------------------------------------------------------
  // The bench calls the methods in the order of the clock edges at which the
  // slice registers the events. Within one edge the order is: completions
  // (read first), requests, window strobe, sample strobe.

  class trout_slice_model;
    int num_classes;
    int bins_per_class;
    int slice_id;

    // 0 the frozen slice, 1 the late change: power-of-two upper latency bins,
    // saturating counters and SATURATED
    bit late_change;

    // core state flags, set by the bench
    bit in_reset;
    bit ready;

    // registers
    bit [1:0]  control;
    bit [31:0] status;
    bit [4:0]  bw_shift;
    bit [4:0]  occ_shift;
    trout_class_model class_cfg [];

    // units
    trout_matcher_model matcher [2];
    trout_hist_model    hist    [BANKS];

    // per-class counts
    int        outstanding   [];
    bit [31:0] window_txn    [][2];
    bit [31:0] window_bytes  [][2];
    longint    sample_bytes  [];

    // spine links
    bit [63:0] outlier_queue [$];
    bit [63:0] summary_queue [$];
    int        outliers_dropped;
    int        summaries_lost;

    // sample sequence
    longint    last_sample_cycle;
    int        samples_taken;
    int        samples_ignored;

    // completion statistics
    int        counted     [2];
    int        unmatched   [2];
    int        unclassified[2];

    function new(int classes = 8, int id = 0, bit late = 1'b0);
      num_classes = classes;
      bins_per_class        = 256 / classes;
      slice_id    = id;
      late_change = late;
      class_cfg   = new[classes];
      foreach (class_cfg[c]) class_cfg[c] = new();
      outstanding  = new[classes];
      window_txn   = new[classes];
      window_bytes = new[classes];
      sample_bytes = new[classes];
      foreach (matcher[d]) matcher[d] = new();
      foreach (hist[b]) begin
        hist[b] = new();
        hist[b].saturate = late;
      end
      core_reset();
      in_reset = 1'b0;
      ready    = 1'b1;
    endfunction

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    // Core domain reset: every core register returns to 0 and the sweep
    // clears the banks. The bench sets ready again once STATUS.READY is seen.
    function void core_reset();
      control   = '0;
      status    = '0;
      bw_shift  = '0;
      occ_shift = '0;
      foreach (class_cfg[c]) class_cfg[c].reset();
      foreach (matcher[d]) matcher[d].reset();
      foreach (hist[b]) hist[b].clear();
      foreach (outstanding[c]) begin
        outstanding[c]     = 0;
        window_txn[c][0]   = 0;
        window_txn[c][1]   = 0;
        window_bytes[c][0] = 0;
        window_bytes[c][1] = 0;
        sample_bytes[c]    = 0;
      end
      outlier_queue.delete();
      summary_queue.delete();
      last_sample_cycle = -1_000_000;
      ready = 1'b0;
    endfunction

    // -------------------------------------------------------------------------
    // Request path
    // -------------------------------------------------------------------------

    // lowest matching class, or -1
    function int classify(bit [6:0] id, bit [43:0] addr, bit [3:0] qos);
      foreach (class_cfg[c])
        if (class_cfg[c].hit(id, addr, qos)) return c;
      return -1;
    endfunction

    function bit [15:0] request_bytes(bit [7:0] len, bit [2:0] size);
      return 16'((17'(len) + 17'd1) << size);
    endfunction

    // returns the class, or -1 when the request is not classified
    function int request(int dir, int tag, bit [43:0] addr, bit [6:0] id, bit [3:0] qos,
                         bit [7:0] len, bit [2:0] size, bit [31:0] time_stamp);
      int        class_index;
      bit [15:0] byte_count;
      if (!ready || in_reset) return -1;
      class_index = control[0] ? classify(id, addr, qos) : -1;
      byte_count  = request_bytes(len, size);
      matcher[dir].write(tag, time_stamp, class_index < 0 ? 0 : class_index, class_index >= 0, byte_count);
      if (class_index >= 0) begin
        outstanding[class_index]++;
        window_txn[class_index][dir]   = add_saturate(window_txn[class_index][dir], 32'd1);
        window_bytes[class_index][dir] = add_saturate(window_bytes[class_index][dir], 32'(byte_count));
        sample_bytes[class_index]     += longint'(byte_count);
      end
      return class_index;
    endfunction

    // -------------------------------------------------------------------------
    // Completion path
    // -------------------------------------------------------------------------

    function bit [31:0] latency_bin(int class_index, bit [31:0] latency);
      bit [31:0] scaled = latency >> class_cfg[class_index].shift;
      if (late_change) return 32'(power_of_two_bin(bins_per_class, scaled));
      return (scaled > 32'(bins_per_class - 1)) ? 32'(bins_per_class - 1) : scaled;
    endfunction

    function bit [63:0] outlier_record(int dir, int class_index, int tag, bit [31:0] time_stamp, bit [31:0] latency);
      bit [17:0] short_latency = (latency > 32'h3FFFF) ? 18'h3FFFF : latency[17:0];
      return {time_stamp, 2'(slice_id), 1'(dir), 4'(class_index), 7'(tag), short_latency};
    endfunction

    // Returns the counter index incremented in the latency bank of the
    // direction, or -1 when nothing is counted.
    function int completion(int dir, int tag, bit [31:0] time_stamp);
      int        class_index;
      bit [31:0] latency;
      int        index;
      if (!ready || in_reset) return -1;
      if (!matcher[dir].take(tag)) begin
        status[dir == DIR_READ ? STATUS_UNMATCHED_RD : STATUS_UNMATCHED_WR] = 1'b1;
        unmatched[dir]++;
        return -1;
      end
      if (!matcher[dir].classified[tag]) begin
        unclassified[dir]++;
        return -1;
      end
      class_index = matcher[dir].class_id[tag];
      latency     = time_stamp - matcher[dir].start[tag];
      index       = class_index * bins_per_class + int'(latency_bin(class_index, latency));
      outstanding[class_index]--;
      counted[dir]++;
      count(dir == DIR_READ ? BANK_RDLAT : BANK_WRLAT, index);
      if (control[1] && latency > class_cfg[class_index].outlier)
        push_outlier(outlier_record(dir, class_index, tag, time_stamp, latency));
      return index;
    endfunction

    // In the late change an increment that finds the counter at all ones is
    // dropped and sets SATURATED as well as OVERFLOW.
    function void count(int bank, int index);
      if (hist[bank].increment(index)) begin
        status[STATUS_OVERFLOW + bank] = 1'b1;
        if (late_change) status[STATUS_SATURATED + bank] = 1'b1;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Outlier queue
    // -------------------------------------------------------------------------
    // The queue holds the records that the bench has not yet received. The
    // slice may have launched one of them already, so the bench uses this
    // occupancy only where the link has been stalled long enough to settle.

    function void push_outlier(bit [63:0] record);
      if (outlier_queue.size() >= OUTLIER_DEPTH) begin
        status[STATUS_OUTLIER_LOST] = 1'b1;
        outliers_dropped++;
      end else begin
        outlier_queue.push_back(record);
      end
    endfunction

    // Checks a received record. A read and a write record of one completion
    // edge carry the same time field and may leave in either order.
    function bit outlier_beat(bit [63:0] data, output string message);
      if (outlier_queue.size() == 0) begin
        message = $sformatf("unexpected outlier record %016h", data);
        return 1'b0;
      end
      if (outlier_queue[0] == data) begin
        void'(outlier_queue.pop_front());
        return 1'b1;
      end
      if (outlier_queue.size() > 1 && outlier_queue[1] == data
          && outlier_queue[0][63:32] == data[63:32]) begin
        outlier_queue.delete(1);
        return 1'b1;
      end
      message = $sformatf("outlier record %016h, expected %016h", data, outlier_queue[0]);
      return 1'b0;
    endfunction

    // -------------------------------------------------------------------------
    // Sample path
    // -------------------------------------------------------------------------
    // A strobe within num_classes cycles of the last accepted one is ignored.
    // The slice may start its sequence a few cycles after the strobe, so the
    // next 8 cycles are undefined and the model rejects a strobe there.

    function bit sample_is_ambiguous(longint cycle);
      longint distance = cycle - last_sample_cycle;
      return distance >= longint'(num_classes) && distance < longint'(num_classes + 8);
    endfunction

    // returns 1 when the strobe was taken
    function bit sample(longint cycle);
      int bytes_bin;
      int occupancy_bin;
      if (cycle - last_sample_cycle < longint'(num_classes)) begin
        samples_ignored++;
        return 1'b0;
      end
      last_sample_cycle = cycle;
      samples_taken++;
      foreach (sample_bytes[c]) begin
        if (control[0]) begin
          bytes_bin     = clamp_bin(sample_bytes[c] >> bw_shift);
          occupancy_bin = clamp_bin(longint'(outstanding[c]) >> occ_shift);
          count(BANK_BW, c * bins_per_class + bytes_bin);
          count(BANK_OCC, c * bins_per_class + occupancy_bin);
        end
        sample_bytes[c] = 0;
      end
      return 1'b1;
    endfunction

    function int clamp_bin(longint value);
      return (value > longint'(bins_per_class - 1)) ? bins_per_class - 1 : int'(value);
    endfunction

    // -------------------------------------------------------------------------
    // Window summaries
    // -------------------------------------------------------------------------

    // returns 1 when a summary is sent, 0 when SUMMARY_LOST is set
    function bit window_end();
      if (summary_queue.size() != 0) begin
        status[STATUS_SUMMARY_LOST] = 1'b1;
        summaries_lost++;
        return 1'b0;
      end
      foreach (window_txn[c]) begin
        summary_queue.push_back({window_txn[c][1], window_txn[c][0]});
        summary_queue.push_back({window_bytes[c][1], window_bytes[c][0]});
        window_txn[c][0]   = 0;
        window_txn[c][1]   = 0;
        window_bytes[c][0] = 0;
        window_bytes[c][1] = 0;
      end
      return 1'b1;
    endfunction

    function bit summary_beat(bit [63:0] data, output string message);
      int beat;
      if (summary_queue.size() == 0) begin
        message = $sformatf("unexpected summary beat %016h", data);
        return 1'b0;
      end
      beat = 2 * num_classes - summary_queue.size();
      if (summary_queue[0] != data) begin
        message = $sformatf("summary beat %0d is %016h, expected %016h", beat, data, summary_queue[0]);
        void'(summary_queue.pop_front());
        return 1'b0;
      end
      void'(summary_queue.pop_front());
      return 1'b1;
    endfunction

    // -------------------------------------------------------------------------
    // Register access
    // -------------------------------------------------------------------------

    function bit is_counter(bit [15:0] address);
      return address < 16'h0400;
    endfunction

    // 1 for every address that the map gives the slice
    function bit is_mapped(bit [15:0] address);
      int class_index;
      if (address < 16'h0405) return 1'b1;
      if (address >= SLICE_CLASS && address < SLICE_CLASS + 16'(16 * num_classes)) begin
        class_index = (address - SLICE_CLASS) / 16;
        return (address - SLICE_CLASS - 16'(16 * class_index)) < 8;
      end
      return 1'b0;
    endfunction

    function bit [31:0] id_value();
      return {8'd0, 8'(bins_per_class), 4'd0, 4'(num_classes), 6'd0, 2'(slice_id)};
    endfunction

    function bit [31:0] status_mask();
      return late_change ? STATUS_W1C_MASK_LATE : STATUS_W1C_MASK;
    endfunction

    function bit [31:0] register_value(bit [15:0] address);
      int class_index;
      case (address)
        SLICE_ID:        return id_value();
        SLICE_CONTROL:   return {30'd0, control};
        SLICE_STATUS:    return (status & status_mask()) | 32'(ready);
        SLICE_BW_SHIFT:  return {27'd0, bw_shift};
        SLICE_OCC_SHIFT: return {27'd0, occ_shift};
        default: begin
          class_index = (address - SLICE_CLASS) / 16;
          return class_cfg[class_index].read(int'(address[3:0]));
        end
      endcase
    endfunction

    // The answer of the slice to one access in steady state. The bench
    // handles the cycles around resets and a bank held by increments.
    function response_t access(int op, bit [15:0] address, bit [31:0] wdata = 32'd0);
      int bank;
      int index;
      int class_index;
      if (in_reset) return make_response(STATUS_NOT_READY);
      if (!is_mapped(address)) return make_response(STATUS_ERROR);
      if (is_counter(address)) begin
        if (op == ACCESS_WRITE) return make_response(STATUS_ERROR);
        if (!ready) return make_response(STATUS_BUSY);
        bank  = address[9:8];
        index = address[7:0];
        if (op == ACCESS_READ_CLEAR) return make_response(STATUS_OK, hist[bank].read_clear(index));
        return make_response(STATUS_OK, hist[bank].read(index));
      end
      if (op != ACCESS_WRITE) return make_response(STATUS_OK, register_value(address));
      case (address)
        SLICE_ID:        ;
        SLICE_CONTROL:   control = wdata[1:0];
        SLICE_STATUS:    status &= ~(wdata & status_mask());
        SLICE_BW_SHIFT:  bw_shift = wdata[4:0];
        SLICE_OCC_SHIFT: occ_shift = wdata[4:0];
        default: begin
          class_index = (address - SLICE_CLASS) / 16;
          class_cfg[class_index].write(int'(address[3:0]), wdata);
        end
      endcase
      return make_response(STATUS_OK);
    endfunction

    function response_t read(bit [15:0] address);
      return access(ACCESS_READ, address);
    endfunction

    function response_t read_clear(bit [15:0] address);
      return access(ACCESS_READ_CLEAR, address);
    endfunction

    function response_t write(bit [15:0] address, bit [31:0] data);
      return access(ACCESS_WRITE, address, data);
    endfunction

    // A read-and-clear that met increments in flight: the bench gives the
    // value it received and the counter keeps the increments not included.
    // Under saturation this is exact only for a counter that stayed below
    // all ones.
    function void counter_cleared(bit [15:0] address, bit [31:0] value);
      int bank  = address[9:8];
      int index = address[7:0];
      hist[bank].counter[index] -= value;
    endfunction

    // A counter value that the bench has written into the bank's SRAM model
    function void preload(int bank, int index, bit [31:0] value);
      hist[bank].preload(index, value);
    endfunction

    function bit [31:0] counter(int bank, int index);
      return hist[bank].counter[index];
    endfunction

    function int outstanding_total();
      int sum = 0;
      foreach (outstanding[c]) sum += outstanding[c];
      return sum;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Top: merge, trace buffer, window totals, interrupts and root
  // ---------------------------------------------------------------------------
  // The top bench calls summary_add() once per merged beat position, when
  // all four slice models have a summary beat, and trace_take() for every
  // record that it reads out of the trace buffer.

  class trout_top_model;
    int num_classes;
    int bins_per_class;
    trout_slice_model slices [4];

    // top core domain in reset, set by the bench
    bit in_reset;

    bit        timebase_enable;
    bit [23:0] window_cycles;
    bit [15:0] sample_cycles;
    bit [3:0]  irq_status;
    bit [3:0]  irq_enable;
    bit [9:0]  trace_level;
    bit [31:0] window_count;
    bit [31:0] window_total [][4];
    bit [31:0] bw_threshold  [];
    bit [31:0] txn_threshold [];

    bit [63:0] trace_buffer [$];
    bit [63:0] slice_records [4][$];
    int        merge_beat;

    function new(int classes = 8, bit late = 1'b0);
      num_classes   = classes;
      bins_per_class          = 256 / classes;
      window_total  = new[classes];
      bw_threshold  = new[classes];
      txn_threshold = new[classes];
      foreach (slices[s]) slices[s] = new(classes, s, late);
      core_reset();
    endfunction

    function void core_reset();
      timebase_enable = 1'b0;
      window_cycles   = 24'd65536;
      sample_cycles   = 16'd1024;
      irq_status      = '0;
      irq_enable      = '0;
      trace_level     = '0;
      window_count    = '0;
      foreach (window_total[c]) begin
        foreach (window_total[c][f]) window_total[c][f] = 0;
        bw_threshold[c]  = 0;
        txn_threshold[c] = 0;
      end
      trace_buffer.delete();
      foreach (slice_records[s]) slice_records[s].delete();
      merge_beat = 0;
      foreach (slices[s]) slices[s].core_reset();
    endfunction

    // periods below the minimum act as the minimum
    function int window_period();
      return (window_cycles < 24'd256) ? 256 : int'(window_cycles);
    endfunction

    function int sample_period();
      return (sample_cycles < 16'd16) ? 16 : int'(sample_cycles);
    endfunction

    // -------------------------------------------------------------------------
    // Trace buffer
    // -------------------------------------------------------------------------

    // A record written by the merge. Returns 0 when the trace buffer is full
    // and the merge would not take it.
    function bit trace_push(bit [63:0] record);
      if (trace_buffer.size() >= TRACE_DEPTH) return 1'b0;
      trace_buffer.push_back(record);
      update_trace_irq();
      return 1'b1;
    endfunction

    // TRACE is set in every cycle in which its condition holds, so the bench
    // calls this after every change of the count, the level or the status.
    function void update_trace_irq();
      if (trace_level != 0 && trace_buffer.size() >= int'(trace_level)) irq_status[IRQ_TRACE] = 1'b1;
    endfunction

    // The merge order between the four links depends on timing. A record read
    // from the trace buffer must be the oldest one not yet read of its slice.
    function bit trace_take(bit [63:0] record, output string message);
      int source = int'(record[31:30]);
      if (slice_records[source].size() == 0) begin
        message = $sformatf("trace record %016h from slice %0d, none expected", record, source);
        return 1'b0;
      end
      if (slice_records[source][0] != record) begin
        message = $sformatf("trace record %016h, expected %016h from slice %0d",
                            record, slice_records[source][0], source);
        return 1'b0;
      end
      void'(slice_records[source].pop_front());
      return 1'b1;
    endfunction

    // -------------------------------------------------------------------------
    // Window merge
    // -------------------------------------------------------------------------

    // Adds one beat position: beats[s] is the beat of slice s.
    // Thresholds compare the unsaturated sum of the eight fields.
    function void summary_add(bit [63:0] beats [4]);
      int        class_index = merge_beat / 2;
      bit [31:0] low  = 0;
      bit [31:0] high = 0;
      bit [34:0] both = 0;
      foreach (beats[s]) begin
        low  = add_saturate(low, beats[s][31:0]);
        high = add_saturate(high, beats[s][63:32]);
        both += 35'(beats[s][31:0]) + 35'(beats[s][63:32]);
      end
      if (merge_beat % 2 == 0) begin
        window_total[class_index][0] = low;
        window_total[class_index][1] = high;
        if (txn_threshold[class_index] != 0 && both >= 35'(txn_threshold[class_index]))
          irq_status[IRQ_TRANSACTIONS] = 1'b1;
      end else begin
        window_total[class_index][2] = low;
        window_total[class_index][3] = high;
        if (bw_threshold[class_index] != 0 && both >= 35'(bw_threshold[class_index]))
          irq_status[IRQ_BANDWIDTH] = 1'b1;
      end
      merge_beat++;
      if (merge_beat == 2 * num_classes) begin
        merge_beat = 0;
        window_count++;
        irq_status[IRQ_WINDOW] = 1'b1;
      end
    endfunction

    // Pulls one beat position out of the four slice models. Returns 0 when
    // a slice has no beat waiting.
    function bit merge_from_slices();
      bit [63:0] beats [4];
      foreach (slices[s]) if (slices[s].summary_queue.size() == 0) return 1'b0;
      foreach (slices[s]) beats[s] = slices[s].summary_queue.pop_front();
      summary_add(beats);
      return 1'b1;
    endfunction

    // Moves the slice models' outlier records to the per-slice lists that
    // trace_take() checks against.
    function void collect_outliers();
      foreach (slices[s]) begin
        while (slices[s].outlier_queue.size() != 0) begin
          slice_records[s].push_back(slices[s].outlier_queue.pop_front());
        end
      end
    endfunction

    function bit [3:0] irq();
      return irq_status & irq_enable;
    endfunction

    // -------------------------------------------------------------------------
    // Register access at the root
    // -------------------------------------------------------------------------

    function bit is_mapped(bit [15:0] address);
      if (address <= TOP_TIMESTAMP) return 1'b1;
      if (address >= TOP_WINDOW_TOTAL && address < TOP_WINDOW_TOTAL + 16'(4 * num_classes)) return 1'b1;
      if (address >= TOP_THRESHOLD && address < TOP_THRESHOLD + 16'(2 * num_classes)) return 1'b1;
      return 1'b0;
    endfunction

    // TIMESTAMP follows ts_time and is not predicted.
    function bit is_volatile(bit [15:0] address);
      return address == TOP_TIMESTAMP;
    endfunction

    function response_t top_access(int op, bit [15:0] address, bit [31:0] wdata);
      bit [31:0] data = 0;
      int        class_index;
      if (!is_mapped(address)) return make_response(STATUS_ERROR);
      if (op == ACCESS_WRITE) begin
        case (address)
          TOP_CONTROL:       timebase_enable = wdata[0];
          TOP_WINDOW_CYCLES: window_cycles   = wdata[23:0];
          TOP_SAMPLE_CYCLES: sample_cycles   = wdata[15:0];
          TOP_IRQ_STATUS:    irq_status     &= ~wdata[3:0];
          TOP_IRQ_ENABLE:    irq_enable      = wdata[3:0];
          TOP_TRACE_LEVEL:   trace_level     = wdata[9:0];
          default: begin
            if (address >= TOP_THRESHOLD) begin
              class_index = (address - TOP_THRESHOLD) / 2;
              if (address[0]) txn_threshold[class_index] = wdata;
              else            bw_threshold[class_index]  = wdata;
            end
          end
        endcase
        update_trace_irq();
        return make_response(STATUS_OK);
      end
      case (address)
        TOP_ID:            data = {16'd0, 8'(bins_per_class), 4'd0, 4'(num_classes)};
        TOP_CONTROL:       data = {31'd0, timebase_enable};
        TOP_WINDOW_CYCLES: data = {8'd0, window_cycles};
        TOP_SAMPLE_CYCLES: data = {16'd0, sample_cycles};
        TOP_IRQ_STATUS:    data = {28'd0, irq_status};
        TOP_IRQ_ENABLE:    data = {28'd0, irq_enable};
        TOP_TRACE_LEVEL:   data = {22'd0, trace_level};
        TOP_TRACE_COUNT:   data = 32'(trace_buffer.size());
        TOP_TRACE_DATA_LO: data = (trace_buffer.size() != 0) ? trace_buffer[0][31:0] : 32'd0;
        TOP_TRACE_DATA_HI: begin
          if (trace_buffer.size() != 0) data = trace_buffer.pop_front() >> 32;
        end
        TOP_WINDOW_COUNT:  data = window_count;
        TOP_TIMESTAMP:     data = 0;
        default: begin
          if (address >= TOP_THRESHOLD) begin
            class_index = (address - TOP_THRESHOLD) / 2;
            data = address[0] ? txn_threshold[class_index] : bw_threshold[class_index];
          end else begin
            class_index = (address - TOP_WINDOW_TOTAL) / 4;
            data = window_total[class_index][address[1:0]];
          end
        end
      endcase
      return make_response(STATUS_OK, data);
    endfunction

    // One access from the host: target 4 is the top, 0 to 3 the slices.
    function response_t access(int op, int target, bit [15:0] address, bit [31:0] wdata = 32'd0);
      if (target == TARGET_TOP && in_reset) return make_response(STATUS_NOT_READY);
      if (target == TARGET_TOP) return top_access(op, address, wdata);
      if (target < TARGET_TOP) return slices[target].access(op, address, wdata);
      return make_response(STATUS_ERROR);
    endfunction
  endclass

endpackage
