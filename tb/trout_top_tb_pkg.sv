// -----------------------------------------------------------------------------
// trout_top_tb_pkg.sv : tap traffic, event logs and strobe searches
// -----------------------------------------------------------------------------

package trout_top_tb_pkg;

  import trout_model_pkg::status_name;

  localparam int MAX_CLASSES = 12;
  localparam int TAG_COUNT   = 128;

  // ---------------------------------------------------------------------------
  // Verdict and answer checks
  // ---------------------------------------------------------------------------
  // These live in a class because class methods are compiled once, where
  // module functions would be copied into every caller.

  class trout_top_verdict;
    string test_name   = "";
    int    errors      = 0;
    int    max_errors  = 1;
    int    verbose     = 0;
    bit    finished    = 1'b0;
    string first_error = "";

    function void finish();
      if (finished) return;
      finished = 1'b1;
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %s", first_error);
      $finish;
    endfunction

    function void fail(string message);
      errors++;
      if (first_error == "") first_error = message;
      $display("ERROR [%s] at %0t: %s", test_name, $time, message);
      if (finished) $display("BENCH FAIL: %s", message);
      else if (errors >= max_errors) finish();
    endfunction

    function void note(string message);
      if (verbose > 0) $display("note [%s] at %0t: %s", test_name, $time, message);
    endfunction

    function void check_answer(int opcode, int target, bit [15:0] address, bit discarded, bit [1:0] status,
                               bit [31:0] data, bit [1:0] expected_status, bit [31:0] expected_data, bit [31:0] mask,
                               string what);
      if (discarded) begin
        fail($sformatf("access to target %0d address %h was discarded", target, address));
        return;
      end
      if (status != expected_status || (data & mask) != (expected_data & mask))
        fail($sformatf("%s opcode %0d target %0d address %h: %s %h, expected %s %h", what, opcode, target, address,
                       status_name(status), data, status_name(expected_status), expected_data & mask));
    endfunction

    function void check_status(int opcode, int target, bit [15:0] address, bit discarded, bit [1:0] status,
                               bit [1:0] want, string what);
      if (discarded || status != want)
        fail($sformatf("%s: opcode %0d target %0d address %h answered %s, expected %s", what, opcode, target, address,
                       discarded ? "nothing" : status_name(status), status_name(want)));
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Tap beats
  // ---------------------------------------------------------------------------

  typedef struct {
    logic        valid;
    logic        ready;
    logic [6:0]  id;
    logic [43:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic        lock;
    logic [3:0]  qos;
    logic [3:0]  snoop;
    logic [1:0]  domain;
  } request_beat_t;

  typedef struct {
    logic       valid;
    logic       ready;
    logic [6:0] id;
    logic       last;
    logic [1:0] resp;
  } response_beat_t;

  typedef struct {
    request_beat_t  ar;
    request_beat_t  aw;
    response_beat_t r;
    response_beat_t b;
  } tap_beat_t;

  // Idle channels carry random fields and a random ready, which the slice
  // must ignore because valid is low.
  function automatic request_beat_t idle_request();
    request_beat_t beat;
    beat.valid  = 1'b0;
    beat.ready  = 1'($urandom_range(1));
    beat.id     = 7'($urandom);
    beat.addr   = {12'($urandom), 32'($urandom)};
    beat.len    = 8'($urandom);
    beat.size   = 3'($urandom);
    beat.burst  = 2'($urandom);
    beat.lock   = 1'($urandom);
    beat.qos    = 4'($urandom);
    beat.snoop  = 4'($urandom);
    beat.domain = 2'($urandom);
    return beat;
  endfunction

  function automatic response_beat_t idle_response();
    response_beat_t beat;
    beat.valid = 1'b0;
    beat.ready = 1'($urandom_range(1));
    beat.id    = 7'($urandom);
    beat.last  = 1'($urandom);
    beat.resp  = 2'($urandom);
    return beat;
  endfunction

  function automatic tap_beat_t idle_beat();
    tap_beat_t beat;
    beat.ar = idle_request();
    beat.aw = idle_request();
    beat.r  = idle_response();
    beat.b  = idle_response();
    return beat;
  endfunction

  function automatic request_beat_t request_beat(int tag, bit [43:0] addr, int len, int size, int qos);
    request_beat_t beat = idle_request();
    beat.valid = 1'b1;
    beat.ready = 1'b1;
    beat.id    = 7'(tag);
    beat.addr  = addr;
    beat.len   = 8'(len);
    beat.size  = 3'(size);
    beat.qos   = 4'(qos);
    return beat;
  endfunction

  function automatic response_beat_t completion_beat(int tag, bit last = 1'b1);
    response_beat_t beat = idle_response();
    beat.valid = 1'b1;
    beat.ready = 1'b1;
    beat.id    = 7'(tag);
    beat.last  = last;
    return beat;
  endfunction

  // ---------------------------------------------------------------------------
  // Tap traffic of one slice
  // ---------------------------------------------------------------------------
  // Each cycle a tag becomes free, is requested and completed later. The
  // completion of a direction is the pending tag with the earliest due time.
  // With force_complete set, a cycle in which no tag is due still completes
  // the earliest one once force_pool tags are pending, which keeps one
  // completion per direction in every cycle after the pool has filled.

  class trout_top_traffic;
    int        request_percent    = 100;
    int        completion_percent = 100;
    int        latency_min        = 2;
    int        latency_max        = 40;
    int        long_permille      = 0;
    int        long_min           = 150;
    int        long_max           = 250;
    int        stall_percent      = 0;
    int        burst_percent      = 0;
    int        write_len_max      = 15;
    int        size_max           = 6;
    int        len_min            = 0;
    int        size_min           = 0;
    bit        requests_on        = 1'b1;
    bit        force_complete     = 1'b1;
    int        force_pool         = 16;
    bit        reuse_same_cycle   = 1'b0;
    int        qos_low            = 0;
    int        qos_high           = 15;
    bit [43:0] region_base [$];
    bit [43:0] region_span [$];

    bit     busy      [2][TAG_COUNT];
    longint issued    [2][TAG_COUNT];
    longint due       [2][TAG_COUNT];
    longint free_from [2][TAG_COUNT];
    int     beats_left[TAG_COUNT];
    int     burst_tag;
    int     completions [2];
    int     requests    [2];

    function new();
      clear();
    endfunction

    // back to an idle state and the default knobs
    function void clear();
      request_percent    = 100;
      completion_percent = 100;
      latency_min        = 2;
      latency_max        = 40;
      long_permille      = 0;
      long_min           = 150;
      long_max           = 250;
      stall_percent      = 0;
      burst_percent      = 0;
      write_len_max      = 15;
      size_max           = 6;
      len_min            = 0;
      size_min           = 0;
      requests_on        = 1'b1;
      force_complete     = 1'b1;
      force_pool         = 16;
      reuse_same_cycle   = 1'b0;
      qos_low            = 0;
      qos_high           = 15;
      region_base.delete();
      region_span.delete();
      for (int dir = 0; dir < 2; dir++) begin
        for (int tag = 0; tag < TAG_COUNT; tag++) begin
          busy[dir][tag]      = 1'b0;
          issued[dir][tag]    = 0;
          due[dir][tag]       = 0;
          free_from[dir][tag] = 0;
        end
        completions[dir] = 0;
        requests[dir]    = 0;
      end
      foreach (beats_left[tag]) beats_left[tag] = 0;
      burst_tag = -1;
    endfunction

    function void add_region(bit [43:0] base, bit [43:0] span);
      region_base.push_back(base);
      region_span.push_back(span);
    endfunction

    function int pending(int dir);
      int count = 0;
      for (int tag = 0; tag < TAG_COUNT; tag++) count += busy[dir][tag];
      return count;
    endfunction

    function int pending_total();
      return pending(0) + pending(1);
    endfunction

    function bit [43:0] pick_address();
      int        region;
      bit [63:0] offset;
      if (region_base.size() == 0) return {12'($urandom), 32'($urandom)};
      region = $urandom_range(region_base.size() - 1);
      offset = {32'($urandom), 32'($urandom)};
      if (region_span[region] == '1) return region_base[region] + 44'(offset);
      return region_base[region] + 44'(offset % (64'(region_span[region]) + 64'd1));
    endfunction

    function response_beat_t stall_response();
      response_beat_t beat = idle_response();
      beat.valid = 1'b1;
      beat.ready = 1'b0;
      return beat;
    endfunction

    function response_beat_t complete(int dir, longint now);
      int     pick = -1;
      longint best = 0;
      response_beat_t beat;
      if (dir == 0 && burst_tag >= 0) begin
        pick = burst_tag;
        if (beats_left[pick] > 0) begin
          beats_left[pick]--;
          return completion_beat(pick, 1'b0);
        end
        burst_tag = -1;
        return finish(dir, pick, now);
      end
      if ($urandom_range(99) < stall_percent) return stall_response();
      if ($urandom_range(99) >= completion_percent) return idle_response();
      for (int tag = 0; tag < TAG_COUNT; tag++) begin
        if (busy[dir][tag] && issued[dir][tag] < now && (pick < 0 || due[dir][tag] < best)) begin
          pick = tag;
          best = due[dir][tag];
        end
      end
      if (pick < 0) return idle_response();
      if (best > now && !(force_complete && pending(dir) >= force_pool)) return idle_response();
      if (dir == 0 && beats_left[pick] > 0) begin
        burst_tag = pick;
        beats_left[pick]--;
        return completion_beat(pick, 1'b0);
      end
      return finish(dir, pick, now);
    endfunction

    function response_beat_t finish(int dir, int tag, longint now);
      busy[dir][tag]      = 1'b0;
      free_from[dir][tag] = reuse_same_cycle ? now : now + 1;
      completions[dir]++;
      return completion_beat(tag, 1'b1);
    endfunction

    function request_beat_t request(int dir, longint now);
      int start;
      int tag = -1;
      int len;
      int latency;
      request_beat_t beat;
      if (!requests_on || $urandom_range(99) >= request_percent) begin
        if ($urandom_range(99) < stall_percent) begin
          beat = idle_request();
          beat.valid = 1'b1;
          beat.ready = 1'b0;
          return beat;
        end
        return idle_request();
      end
      start = $urandom_range(TAG_COUNT - 1);
      for (int step = 0; step < TAG_COUNT; step++) begin
        int candidate = (start + step) % TAG_COUNT;
        if (!busy[dir][candidate] && free_from[dir][candidate] <= now) begin
          tag = candidate;
          break;
        end
      end
      if (tag < 0) return idle_request();
      if (long_permille > 0 && $urandom_range(999) < long_permille) latency = $urandom_range(long_max, long_min);
      else latency = $urandom_range(latency_max, latency_min);
      busy[dir][tag]   = 1'b1;
      issued[dir][tag] = now;
      due[dir][tag]    = now + latency;
      // With len_min set, a read is completed by its last beat alone, since
      // beats without last have no effect.
      if (len_min > 0) begin
        len = $urandom_range(write_len_max, len_min);
        if (dir == 0) beats_left[tag] = 0;
      end else if (dir == 0) begin
        len = ($urandom_range(99) < burst_percent) ? $urandom_range(5, 1) : 0;
        beats_left[tag] = len;
      end else begin
        len = $urandom_range(write_len_max);
      end
      requests[dir]++;
      return request_beat(tag, pick_address(), len, $urandom_range(size_max, size_min), $urandom_range(qos_high, qos_low));
    endfunction

    function tap_beat_t step(longint now);
      tap_beat_t beat;
      beat.r  = complete(0, now);
      beat.b  = complete(1, now);
      beat.ar = request(0, now);
      beat.aw = request(1, now);
      return beat;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Event log of classified requests and counted completions
  // ---------------------------------------------------------------------------
  // Times are bench cycles at which the slice registers the tap. Sums up to
  // a time use a binary search over the time-ordered entries. Queue arrays
  // are indexed by a value exactly as wide as the array: Verilator 5.046
  // replaces the queue by a one-entry copy on push_back through an index
  // that it has to bound-check in a class method.

  class trout_top_event_log;
    longint request_time  [32][$];
    longint request_bytes [32][$];
    longint complete_time [16][$];

    function void clear();
      for (int c = 0; c < MAX_CLASSES; c++) begin
        for (int dir = 0; dir < 2; dir++) begin
          request_time[5'(2 * c + dir)].delete();
          request_bytes[5'(2 * c + dir)].delete();
        end
        complete_time[4'(c)].delete();
      end
    endfunction

    function void request(int c, int dir, longint now, int bytes);
      bit [4:0] queue = 5'(2 * c + dir);
      longint   sum   = (request_bytes[queue].size() == 0) ? 0 : request_bytes[queue][$];
      request_time[queue].push_back(now);
      request_bytes[queue].push_back(sum + bytes);
    endfunction

    function void completion(int c, longint now);
      complete_time[4'(c)].push_back(now);
    endfunction

    // number of requests of class c and direction dir at or before limit
    function int requests_upto(int c, int dir, longint limit);
      bit [4:0] queue = 5'(2 * c + dir);
      int       low   = 0;
      int high  = request_time[queue].size();
      while (low < high) begin
        int middle = (low + high) / 2;
        if (request_time[queue][middle] <= limit) low = middle + 1;
        else high = middle;
      end
      return low;
    endfunction

    function longint bytes_upto(int c, int dir, longint limit);
      int count = requests_upto(c, dir, limit);
      return (count == 0) ? 0 : request_bytes[2 * c + dir][count - 1];
    endfunction

    function int completions_upto(int c, longint limit);
      int low  = 0;
      int high = complete_time[c].size();
      while (low < high) begin
        int middle = (low + high) / 2;
        if (complete_time[c][middle] <= limit) low = middle + 1;
        else high = middle;
      end
      return low;
    endfunction

    // window field f of class c over (lower, upto]
    function longint window_field(int c, int f, longint lower, longint upto);
      case (f)
        0: return requests_upto(c, 0, upto) - requests_upto(c, 0, lower);
        1: return requests_upto(c, 1, upto) - requests_upto(c, 1, lower);
        2: return bytes_upto(c, 0, upto) - bytes_upto(c, 0, lower);
        default: return bytes_upto(c, 1, upto) - bytes_upto(c, 1, lower);
      endcase
    endfunction

    function longint outstanding(int c, longint request_limit, longint complete_limit);
      return longint'(requests_upto(c, 0, request_limit)) + longint'(requests_upto(c, 1, request_limit))
           - longint'(completions_upto(c, complete_limit));
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Window boundary search
  // ---------------------------------------------------------------------------
  // The window strobes of one timebase session fall at phase + k * period,
  // with the phase known only to lie within the enable access. Every set of
  // totals read back removes the phases that do not explain it.

  class trout_top_window_search;
    longint phase_low;
    int     period;
    int     first_count;
    longint origin;
    bit     feasible [$];
    int     observed;

    function void start(longint enable_low, longint enable_high, int window_period, int count_before, longint lower);
      int span;
      phase_low   = enable_low - 16;
      period      = window_period;
      first_count = count_before;
      origin      = lower;
      span        = int'(enable_high - enable_low) + window_period + 48;
      feasible.delete();
      for (int i = 0; i < span; i++) feasible.push_back(1'b1);
      observed = 0;
    endfunction

    // a window total as the merge gives it, saturated at 2^32 - 1
    function bit [31:0] saturated(longint value);
      return (value > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(value);
    endfunction

    function longint boundary(longint phase, int window);
      return (window <= 0) ? origin : phase + longint'(window - 1) * period;
    endfunction

    function int mismatches(trout_top_event_log log, int classes, longint phase, int window, bit [MAX_CLASSES-1:0] read,
                            const ref bit [31:0] totals [MAX_CLASSES][4]);
      int     count = 0;
      longint lower = boundary(phase, window - 1);
      longint upto  = boundary(phase, window);
      for (int c = 0; c < classes; c++)
        for (int f = 0; f < 4; f++)
          if (read[c] && saturated(log.window_field(c, f, lower, upto)) != totals[c][f]) count++;
      return count;
    endfunction

    // window_count is WINDOW_COUNT read with the totals of the classes in
    // read. Returns 0 and a message when no phase left explains the totals.
    function bit observe(trout_top_event_log log, int classes, int window_count, bit [MAX_CLASSES-1:0] read,
                         const ref bit [31:0] totals [MAX_CLASSES][4], output string message);
      int     window = window_count - first_count;
      int     left   = 0;
      int     best   = 1 << 30;
      longint best_phase = 0;
      message = "";
      if (window < 1) begin
        message = $sformatf("WINDOW_COUNT %0d does not follow the %0d windows before the timebase started",
                            window_count, first_count);
        return 1'b0;
      end
      foreach (feasible[i]) begin
        int wrong;
        if (!feasible[i]) continue;
        wrong = mismatches(log, classes, phase_low + i, window, read, totals);
        if (wrong != 0) feasible[i] = 1'b0;
        else left++;
        if (wrong < best) begin
          best       = wrong;
          best_phase = phase_low + i;
        end
      end
      observed++;
      if (left == 0) begin
        longint lower = boundary(best_phase, window - 1);
        longint upto  = boundary(best_phase, window);
        message = $sformatf("window %0d totals match no window boundary (closest boundary cycle %0d leaves %0d fields wrong:",
                            window_count, upto, best);
        for (int c = 0; c < classes; c++)
          for (int f = 0; f < 4; f++)
            if (read[c] && saturated(log.window_field(c, f, lower, upto)) != totals[c][f])
              message = {message, $sformatf(" class %0d field %0d read %0d expected %0d;", c, f, totals[c][f],
                                            saturated(log.window_field(c, f, lower, upto)))};
        message = {message, ")"};
        return 1'b0;
      end
      return 1'b1;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Sample strobe search
  // ---------------------------------------------------------------------------
  // One timebase session of sample strobes at phase + k * period, k >= 0.
  // The number of strobes follows from the disable access. The bandwidth
  // bins fix the phase, and the occupancy bins are then tried with the
  // request and completion counts taken a few cycles either side of it,
  // since where the slice samples its outstanding count is not visible.
  // Running sums per cycle over the session make every trial a lookup.

  class trout_top_sample_search;
    int     classes;
    int     bin_count;
    int     period;
    longint enable_low;
    longint enable_high;
    longint disable_low;
    longint disable_high;
    longint origin;
    int     bw_shift  [4];
    int     occ_shift [4];
    bit     sampling  [4];
    int     matched_phase;
    int     matched_strobes;

    longint first;
    longint span;
    longint bytes_sum    [];
    int     request_sum  [];
    int     complete_sum [];
    longint origin_bytes [4][MAX_CLASSES];

    function int clamp(longint value);
      return (value > longint'(bin_count - 1)) ? bin_count - 1 : int'(value);
    endfunction

    function int first_phase();
      return int'(enable_low) - 16;
    endfunction

    function int last_phase();
      return int'(enable_high) + period + 16;
    endfunction

    function void strobe_range(longint phase, output int lowest, output int highest);
      lowest  = (disable_low - 8 < phase) ? 0 : int'((disable_low - 8 - phase) / period) + 1;
      highest = (disable_high + 24 < phase) ? 0 : int'((disable_high + 24 - phase) / period) + 1;
    endfunction

    // running sums from first to disable_high + 40, per slice and class
    function void prepare(trout_top_event_log logs [4]);
      first = enable_low - 40;
      span  = disable_high + 40 - first + 1;
      bytes_sum    = new[4 * MAX_CLASSES * span];
      request_sum  = new[4 * MAX_CLASSES * span];
      complete_sum = new[4 * MAX_CLASSES * span];
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < classes; c++) begin
          longint base  = longint'(s * MAX_CLASSES + c) * span;
          int     read  = logs[s].requests_upto(c, 0, first - 1);
          int     write = logs[s].requests_upto(c, 1, first - 1);
          int     done  = logs[s].completions_upto(c, first - 1);
          longint bytes = logs[s].bytes_upto(c, 0, first - 1) + logs[s].bytes_upto(c, 1, first - 1);
          bit [4:0] read_queue  = 5'(2 * c);
          bit [4:0] write_queue = 5'(2 * c + 1);
          origin_bytes[s][c] = logs[s].bytes_upto(c, 0, origin) + logs[s].bytes_upto(c, 1, origin);
          for (longint t = first; t < first + span; t++) begin
            while (read < logs[s].request_time[read_queue].size() && logs[s].request_time[read_queue][read] <= t) begin
              bytes = logs[s].request_bytes[read_queue][read] + bytes - ((read == 0) ? 0 : logs[s].request_bytes[read_queue][read - 1]);
              read++;
            end
            while (write < logs[s].request_time[write_queue].size() && logs[s].request_time[write_queue][write] <= t) begin
              bytes = logs[s].request_bytes[write_queue][write] + bytes - ((write == 0) ? 0 : logs[s].request_bytes[write_queue][write - 1]);
              write++;
            end
            while (done < logs[s].complete_time[4'(c)].size() && logs[s].complete_time[4'(c)][done] <= t) done++;
            bytes_sum[base + t - first]    = bytes;
            request_sum[base + t - first]  = read + write;
            complete_sum[base + t - first] = done;
          end
        end
      end
    endfunction

    function longint at(int s, int c, longint t);
      if (t < first) t = first;
      if (t >= first + span) t = first + span - 1;
      return longint'(s * MAX_CLASSES + c) * span + t - first;
    endfunction

    function longint bytes_between(int s, int c, longint lower, longint upto);
      longint low_sum = (lower == origin && origin < first) ? origin_bytes[s][c] : bytes_sum[at(s, c, lower)];
      return bytes_sum[at(s, c, upto)] - low_sum;
    endfunction

    function void bandwidth(int slice, longint phase, int strobes, ref int unsigned result [MAX_CLASSES][256]);
      for (int c = 0; c < classes; c++) for (int b = 0; b < bin_count; b++) result[c][b] = 0;
      if (!sampling[slice]) return;
      for (int k = 0; k < strobes; k++) begin
        longint upto  = phase + longint'(k) * period;
        longint lower = (k == 0) ? origin : upto - period;
        for (int c = 0; c < classes; c++) result[c][clamp(bytes_between(slice, c, lower, upto) >> bw_shift[slice])]++;
      end
    endfunction

    function void occupancy(int slice, longint phase, int strobes, int request_offset, int complete_offset,
                            ref int unsigned result [MAX_CLASSES][256]);
      for (int c = 0; c < classes; c++) for (int b = 0; b < bin_count; b++) result[c][b] = 0;
      if (!sampling[slice]) return;
      for (int k = 0; k < strobes; k++) begin
        longint when = phase + longint'(k) * period;
        for (int c = 0; c < classes; c++) begin
          longint count = longint'(request_sum[at(slice, c, when + request_offset)])
                        - longint'(complete_sum[at(slice, c, when + complete_offset)]);
          if (count < 0) count = 0;
          result[c][clamp(count >> occ_shift[slice])]++;
        end
      end
    endfunction

    // bins that any phase can reach, to read before the search
    function void reachable(ref bit wanted [4][2][MAX_CLASSES][256]);
      int unsigned result [MAX_CLASSES][256];
      int lowest;
      int highest;
      foreach (wanted[s, kind, c, b]) wanted[s][kind][c][b] = 1'b0;
      for (int phase = first_phase(); phase <= last_phase(); phase++) begin
        strobe_range(phase, lowest, highest);
        for (int s = 0; s < 4; s++) begin
          bandwidth(s, phase, highest, result);
          for (int c = 0; c < classes; c++) for (int b = 0; b < bin_count; b++) if (result[c][b] != 0) wanted[s][0][c][b] = 1'b1;
          if (phase % 4 == 0) begin
            for (int offset = -2; offset <= 6; offset += 2) begin
              occupancy(s, phase, highest, offset, offset, result);
              for (int c = 0; c < classes; c++) for (int b = 0; b < bin_count; b++) if (result[c][b] != 0) wanted[s][1][c][b] = 1'b1;
            end
          end
        end
      end
      for (int s = 0; s < 4; s++) for (int c = 0; c < classes; c++) begin
        wanted[s][0][c][0] = 1'b1;
        wanted[s][1][c][0] = 1'b1;
      end
    endfunction

    // read holds the counters read back, 0 where not read
    function bit search(const ref int unsigned read [4][2][MAX_CLASSES][256], output string message);
      int unsigned result [MAX_CLASSES][256];
      int lowest;
      int highest;
      int best_wrong = 1 << 30;
      string best_text = "";
      message = "";
      for (int phase = first_phase(); phase <= last_phase(); phase++) begin
        strobe_range(phase, lowest, highest);
        for (int strobes = lowest; strobes <= highest; strobes++) begin
          bit bandwidth_ok = 1'b1;
          int wrong = 0;
          string text = "";
          for (int s = 0; s < 4; s++) begin
            bandwidth(s, phase, strobes, result);
            for (int c = 0; c < classes; c++) for (int b = 0; b < bin_count; b++)
              if (result[c][b] != read[s][0][c][b]) begin
                bandwidth_ok = 1'b0;
                wrong++;
                if (text.len() < 300)
                  text = {text, $sformatf(" slice %0d class %0d bin %0d read %0d expected %0d;", s, c, b, read[s][0][c][b], result[c][b])};
              end
          end
          if (wrong < best_wrong) begin
            best_wrong = wrong;
            best_text  = $sformatf("bandwidth bins, closest first strobe %0d with %0d strobes:%s", phase, strobes, text);
          end
          if (!bandwidth_ok) continue;
          for (int request_offset = -3; request_offset <= 8; request_offset++) begin
            for (int complete_offset = -3; complete_offset <= 8; complete_offset++) begin
              bit occupancy_ok = 1'b1;
              for (int s = 0; s < 4 && occupancy_ok; s++) begin
                occupancy(s, phase, strobes, request_offset, complete_offset, result);
                for (int c = 0; c < classes; c++) for (int b = 0; b < bin_count; b++)
                  if (result[c][b] != read[s][1][c][b]) occupancy_ok = 1'b0;
              end
              if (occupancy_ok) begin
                matched_phase   = phase;
                matched_strobes = strobes;
                return 1'b1;
              end
            end
          end
          best_text  = $sformatf("occupancy bins at first strobe %0d with %0d strobes match no sampling offset", phase, strobes);
          best_wrong = 0;
        end
      end
      message = best_text;
      return 1'b0;
    endfunction
  endclass

endpackage
