diff -ruN a/rtl/slice/hist_bank.sv b/rtl/slice/hist_bank.sv
--- a/rtl/slice/hist_bank.sv	2026-12-26 18:16:19.777900195 +0000
+++ b/rtl/slice/hist_bank.sv	2026-12-26 18:16:33.612691974 +0000
@@ -192,6 +192,9 @@
 
   logic [COUNT_WIDTH-1:0] selected;
   logic [COUNT_WIDTH-1:0] low_ones;
+  logic [COUNT_WIDTH-1:0] high_ones;
+  logic [COUNT_WIDTH-1:0] carry_in;
+  logic [COUNT_WIDTH-1:0] above;
   logic [COUNT_WIDTH-1:0] incremented;
   logic [COUNT_WIDTH-1:0] new_lower;
   logic [COUNT_WIDTH-1:0] new_upper;
@@ -215,7 +218,28 @@
     end
   end
 
-  assign incremented     = selected ^ {low_ones[COUNT_WIDTH-2:0], 1'b1};
+  // Bit i of high_ones ends as the AND of bits 31 down to i
+  always_comb begin
+    high_ones = selected;
+    for (int level = 0; level < PREFIX_LEVELS; level++) begin
+      for (int i = 0; i < COUNT_WIDTH - 1; i++) begin
+        if (i + (1 << level) < COUNT_WIDTH)
+          high_ones[i] = high_ones[i] & high_ones[i + (1 << level)];
+      end
+    end
+  end
+
+  // Saturating increment, bit by bit
+  assign carry_in = {low_ones[COUNT_WIDTH-2:0], 1'b1};
+  assign above    = {1'b1, high_ones[COUNT_WIDTH-1:1]};
+
+  // A bit with a carry in stays set when every bit above it is set, so a
+  // counter at all ones is written back as all ones, as a dropped increment
+  // leaves it. The all-ones detect is kept out of the write enables, because
+  // it is the last node of the prefix tree and would drive the 32 selects of
+  // a half inside the one-cycle loop.
+  assign incremented = (carry_in & (~selected | above)) | (~carry_in & selected);
+
   assign increment_lower = slot_increment && !slot_half;
   assign increment_upper = slot_increment && slot_half;
 
diff -ruN a/rtl/slice/lat_bin.sv b/rtl/slice/lat_bin.sv
--- a/rtl/slice/lat_bin.sv	2026-12-26 12:22:31.759008416 +0000
+++ b/rtl/slice/lat_bin.sv	2026-12-26 12:34:43.519475790 +0000
@@ -137,7 +137,31 @@
   // ---------------------------------------------------------------------------
   // E3 to E4: bin and record
   // ---------------------------------------------------------------------------
-  assign increment_index = counter_index(scaled_class, scaled);
+  // Linear bins below BINS / 2, then one bin per octave
+  localparam int FIRST_UPPER_BIN = BINS / 2;
+  localparam int FIRST_OCTAVE    = $clog2(FIRST_UPPER_BIN + 1) - 1;
+  localparam int TOP_OCTAVE      = FIRST_OCTAVE + BINS - 1 - FIRST_UPPER_BIN;
+
+  logic [INDEX_WIDTH-1:0] bin;
+
+  // The top-bin detect is the clamp to BINS - 1. The leading one can stand
+  // above TOP_OCTAVE, and its bin would then reach the next class or wrap
+  // past index 255.
+  always_comb begin
+    if (|scaled[COUNT_WIDTH-1:TOP_OCTAVE])
+      bin = INDEX_WIDTH'(BINS - 1);
+    else if (scaled < COUNT_WIDTH'(FIRST_UPPER_BIN))
+      bin = scaled[INDEX_WIDTH-1:0];
+    else begin
+      bin = INDEX_WIDTH'(FIRST_UPPER_BIN);
+      for (int p = FIRST_OCTAVE + 1; p < TOP_OCTAVE; p++) begin
+        if (scaled[p])
+          bin = INDEX_WIDTH'(FIRST_UPPER_BIN + p - FIRST_OCTAVE);
+      end
+    end
+  end
+
+  assign increment_index = INDEX_WIDTH'(scaled_class) * INDEX_WIDTH'(BINS) + bin;
   assign outlier_record  = {record_time, slice_number, DIRECTION, scaled_class, record_tag, record_latency};
 
 endmodule
diff -ruN a/rtl/slice/slice_csr.sv b/rtl/slice/slice_csr.sv
--- a/rtl/slice/slice_csr.sv	2026-12-26 12:22:31.759219405 +0000
+++ b/rtl/slice/slice_csr.sv	2026-12-26 12:22:49.465044078 +0000
@@ -145,12 +145,13 @@
   logic [15:0] status_clear;
 
   always_comb begin
-    status_set                                   = '0;
-    status_set[STATUS_UNMATCHED_RD]              = unmatched_read;
-    status_set[STATUS_UNMATCHED_WR]              = unmatched_write;
-    status_set[STATUS_OUTLIER_LOST]              = outlier_lost;
-    status_set[STATUS_SUMMARY_LOST]              = summary_lost;
-    status_set[STATUS_OVERFLOW_LSB +: NUM_BANKS] = overflow;
+    status_set                                    = '0;
+    status_set[STATUS_UNMATCHED_RD]               = unmatched_read;
+    status_set[STATUS_UNMATCHED_WR]               = unmatched_write;
+    status_set[STATUS_OUTLIER_LOST]               = outlier_lost;
+    status_set[STATUS_SUMMARY_LOST]               = summary_lost;
+    status_set[STATUS_OVERFLOW_LSB +: NUM_BANKS]  = overflow;
+    status_set[STATUS_SATURATED_LSB +: NUM_BANKS] = overflow;
   end
 
   assign status_clear = (register_write && held_address == REGISTER_STATUS) ? held_wdata[15:0] : '0;
@@ -227,6 +228,7 @@
         register_value[1:0]   = slice_number;
         register_value[11:8]  = 4'(NUM_CLASSES);
         register_value[23:16] = 8'(BINS);
+        register_value[27:24] = SLICE_VERSION;
       end
       REGISTER_CONTROL: begin
         register_value[0] = counting_enable;
diff -ruN a/rtl/slice/trout_pkg.sv b/rtl/slice/trout_pkg.sv
--- a/rtl/slice/trout_pkg.sv	2026-12-26 12:22:31.759405166 +0000
+++ b/rtl/slice/trout_pkg.sv	2026-12-26 12:22:53.149042806 +0000
@@ -93,12 +93,16 @@
   localparam int          CLASS_REGISTERS = 8;
 
   // STATUS bits
-  localparam int STATUS_READY        = 0;
-  localparam int STATUS_UNMATCHED_RD = 1;
-  localparam int STATUS_UNMATCHED_WR = 2;
-  localparam int STATUS_OUTLIER_LOST = 3;
-  localparam int STATUS_SUMMARY_LOST = 4;
-  localparam int STATUS_OVERFLOW_LSB = 8;
+  localparam int STATUS_READY         = 0;
+  localparam int STATUS_UNMATCHED_RD  = 1;
+  localparam int STATUS_UNMATCHED_WR  = 2;
+  localparam int STATUS_OUTLIER_LOST  = 3;
+  localparam int STATUS_SUMMARY_LOST  = 4;
+  localparam int STATUS_OVERFLOW_LSB  = 8;
+  localparam int STATUS_SATURATED_LSB = 12;
+
+  // ID VERSION field, 1 for power-of-two latency bins and saturating counters
+  localparam logic [3:0] SLICE_VERSION = 4'd1;
 
   // ---------------------------------------------------------------------------
   // Counter index of a class and a scaled value, clamped to the last bin
