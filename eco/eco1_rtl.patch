# Release 1.1, ECO 1: the TE_CLIPPED count in the averager, its read leg at 0x0014 and the
# identification 0x454A4102 in the register block. Applied by make (flow/eco1.mk) to a copy
# of the repository under build/eco1/src with patch -p1.
diff -ruN a/rtl/eja.sv b/rtl/eja.sv
--- a/rtl/eja.sv
+++ b/rtl/eja.sv
@@ -105,6 +105,7 @@
   logic             averager_accumulating;
   logic             averager_done;
   logic [21:0]      averager_count;
+  logic [21:0]      averager_clipped;
   logic             sums_read;
   logic [12:0]      sums_position;
   logic [31:0]      sums_data;
@@ -139,6 +140,7 @@
     .averager_accumulating (averager_accumulating),
     .averager_done         (averager_done),
     .averager_count        (averager_count),
+    .averager_clipped      (averager_clipped),
     .sums_read             (sums_read),
     .sums_position         (sums_position),
     .sums_data             (sums_data),
@@ -248,6 +250,7 @@
     .accumulating    (averager_accumulating),
     .done            (averager_done),
     .symbol_count    (averager_count),
+    .clipped_count   (averager_clipped),
     .sums_read       (sums_read),
     .sums_position   (sums_position),
     .sums_data       (sums_data),
diff -ruN a/rtl/eja_averager.sv b/rtl/eja_averager.sv
--- a/rtl/eja_averager.sv
+++ b/rtl/eja_averager.sv
@@ -41,6 +41,7 @@
   output logic                   accumulating,
   output logic                   done,
   output logic [21:0]            symbol_count,
+  output logic [21:0]            clipped_count,
 
   input  logic                   sums_read,
   input  logic [12:0]            sums_position,
@@ -61,6 +62,7 @@
   logic [12:0] last_position_q;
   logic [12:0] wrap_threshold_q;
   logic [21:0] count_q;
+  logic [21:0] clipped_q;
 
   // Feed register
   logic                  start;
@@ -270,6 +272,21 @@
     end
   end
 
+  // Clipped symbols
+  // The take and clip bits are registered and summed a cycle later, which keeps the lane takes
+  // and the population count out of one cycle. The count is final one cycle after count_q.
+  logic [LANES-1:0] clipped_take;
+  logic [LANES-1:0] clipped_take_q;
+  logic [3:0]       clipped_taken;
+
+  always_comb begin
+    clipped_taken = 4'd0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      clipped_take[lane] = take[lane] & ((feed_te_q[lane] == 8'h7F) | (feed_te_q[lane] == 8'h80));
+      clipped_taken = clipped_taken + {3'd0, clipped_take_q[lane]};
+    end
+  end
+
   assign drained = finished_q & ~feed_valid_q & ~flush_q & ~|slot_valid_q & ~|bank_busy;
 
   always_ff @(posedge clk) begin
@@ -286,12 +303,16 @@
       last_position_q <= 13'd0;
       wrap_threshold_q <= 13'd0;
       count_q <= 22'd0;
+      clipped_q <= 22'd0;
+      clipped_take_q <= '0;
       feed_valid_q <= 1'b0;
       flush_q <= 1'b0;
       slot_valid_q <= 2'b00;
     end else begin
       feed_valid_q <= feed_load;
       record_idle_q <= record_idle;
+      clipped_take_q <= clipped_take;
+      clipped_q <= clipped_q + {18'd0, clipped_taken};
       if (feed_load) begin
         waiting_first_q <= 1'b0;
       end
@@ -309,6 +330,7 @@
         armed_q <= 1'b1;
         done_q <= 1'b0;
         count_q <= 22'd0;
+        clipped_q <= 22'd0;
       end
 
       if (start) begin
@@ -347,6 +369,7 @@
   assign accumulating = accumulating_q;
   assign done = done_q;
   assign symbol_count = count_q;
+  assign clipped_count = clipped_q;
 
   // Banks
   logic [3:0][255:0] bank_data;
diff -ruN a/rtl/eja_registers.sv b/rtl/eja_registers.sv
--- a/rtl/eja_registers.sv
+++ b/rtl/eja_registers.sv
@@ -40,13 +40,14 @@
   input  logic              averager_accumulating,
   input  logic              averager_done,
   input  logic [21:0]       averager_count,
+  input  logic [21:0]       averager_clipped,
   output logic              sums_read,
   output logic [12:0]       sums_position,
   input  logic [31:0]       sums_data,
   input  logic              sums_valid
 );
 
-  localparam logic [31:0] IDENTIFICATION = 32'h454A4101;
+  localparam logic [31:0] IDENTIFICATION = 32'h454A4102;
 
   // Unity gain (0x100) for every pair with a transition, 0 where a[k-1] = a[k]
   localparam logic [15:0][11:0] TE_WEIGHT_RESET =
@@ -121,6 +122,7 @@
   logic        is_control;
   logic        is_apply;
   logic        is_count;
+  logic        is_clipped;
   logic        is_pattern;
   logic        is_phase;
   logic        is_freq;
@@ -151,6 +153,7 @@
     is_control = low_page & (word_index == 6'h02);
     is_apply = low_page & (word_index == 6'h03);
     is_count = low_page & (word_index == 6'h04);
+    is_clipped = low_page & (word_index == 6'h05);
     is_pattern = low_page & (word_index == 6'h08);
     is_phase = low_page & (word_index == 6'h09);
     is_freq = low_page & (word_index == 6'h0A);
@@ -207,10 +210,10 @@
 
   assign decode = access_state_q == ACCESS_DECODE;
   assign averager_busy = averager_armed | averager_accumulating;
-  assign mapped = in_sums | is_id | is_status | is_control | is_apply | is_count | is_pattern | is_phase
+  assign mapped = in_sums | is_id | is_status | is_control | is_apply | is_count | is_clipped | is_pattern | is_phase
                 | is_freq | is_loop | is_dfe | is_thresholds | is_lms | is_ctle_select | is_ffe
                 | is_weight | is_lms_state | is_ctle_table;
-  assign read_only = in_sums | is_id | is_status | is_count | is_lms_state;
+  assign read_only = in_sums | is_id | is_status | is_count | is_clipped | is_lms_state;
 
   always_comb begin
     refused = 1'b0;
@@ -271,6 +274,9 @@
     if (is_count) begin
       read_value = {10'd0, averager_count};
     end
+    if (is_clipped) begin
+      read_value = {10'd0, averager_clipped};
+    end
     if (is_pattern) begin
       read_value = {8'd0, pattern_repeats_q, 3'd0, pattern_length_q};
     end
