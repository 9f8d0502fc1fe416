# Release 1.3, ECO 3: the window takes a beat at the edge at which a group is sure to advance,
# which keeps the CDR loop latency within 16 cycles, and group 0 of a record reads PHASE_INIT
# from the settings shadow. Applied by make (flow/eco3.mk) after the patches of ECO 1 to a copy
# of the repository under build/eco3/src with patch -p1.
diff -ruN a/rtl/eja.sv b/rtl/eja.sv
--- a/rtl/eja.sv
+++ b/rtl/eja.sv
@@ -150,6 +150,7 @@
   // Stall pipeline enable
   logic window_ready;
   logic out_room;
+  logic out_room_next;
   logic advance;
 
   assign advance = window_ready & out_room;
@@ -172,6 +173,7 @@
     .s_axis_tready   (s_axis_tready),
     .advance         (advance),
     .window_ready    (window_ready),
+    .out_room_next   (out_room_next),
     .loop_phase      (loop_phase),
     .loop_carry      (loop_carry),
     .settings        (settings),
@@ -207,6 +209,7 @@
     .loop_phase     (loop_phase),
     .loop_carry     (loop_carry),
     .out_room       (out_room),
+    .out_room_next  (out_room_next),
     .m_axis_tdata   (result_data),
     .m_axis_tuser   (result_mask),
     .m_axis_tvalid  (m_axis_tvalid),
diff -ruN a/rtl/eja_back_end.sv b/rtl/eja_back_end.sv
--- a/rtl/eja_back_end.sv
+++ b/rtl/eja_back_end.sv
@@ -19,6 +19,7 @@
   output logic [5:0]             loop_phase,
   output logic signed [1:0]      loop_carry,
   output logic                   out_room,
+  output logic                   out_room_next,
   output logic [79:0]            m_axis_tdata,
   output logic [7:0]             m_axis_tuser,
   output logic                   m_axis_tvalid,
@@ -186,7 +187,8 @@
     .m_axis_tuser  (m_axis_tuser),
     .m_axis_tvalid (m_axis_tvalid),
     .m_axis_tlast  (m_axis_tlast),
-    .out_room      (out_room)
+    .out_room      (out_room),
+    .out_room_next (out_room_next)
   );
 
 endmodule
diff -ruN a/rtl/eja_front_end.sv b/rtl/eja_front_end.sv
--- a/rtl/eja_front_end.sv
+++ b/rtl/eja_front_end.sv
@@ -15,6 +15,7 @@
 
   input  logic                  advance,
   output logic                  window_ready,
+  input  logic                  out_room_next,
   input  logic [5:0]            loop_phase,
   input  logic signed [1:0]     loop_carry,
   input  settings_t             settings,
@@ -49,6 +50,7 @@
     .s_axis_tready  (s_axis_tready),
     .advance        (advance),
     .window_ready   (window_ready),
+    .out_room_next  (out_room_next),
     .offset         (loop_phase[5]),
     .loop_carry     (loop_carry),
     .apply_pending  (apply_pending),
diff -ruN a/rtl/eja_output.sv b/rtl/eja_output.sv
--- a/rtl/eja_output.sv
+++ b/rtl/eja_output.sv
@@ -22,7 +22,8 @@
   output logic [7:0]             m_axis_tuser,
   output logic                   m_axis_tvalid,
   output logic                   m_axis_tlast,
-  output logic                   out_room
+  output logic                   out_room,
+  output logic                   out_room_next
 );
 
   // Incoming group, lanes without a symbol set to 0
@@ -141,5 +142,6 @@
   assign m_axis_tvalid = output_valid_q;
   assign m_axis_tlast = output_last_q;
   assign out_room = out_room_q;
+  assign out_room_next = ~reset & ~skid_valid_next;
 
 endmodule
diff -ruN a/rtl/eja_timing.sv b/rtl/eja_timing.sv
--- a/rtl/eja_timing.sv
+++ b/rtl/eja_timing.sv
@@ -464,7 +464,10 @@
     end
   end
 
-  assign loop_phase = phase_q[23:18];
+  // Group 0 of a record enters P1 at the edge at which phase_q takes PHASE_INIT,
+  // so while the block is idle the window and resampler read the shadow that
+  // phase_q is about to take.
+  assign loop_phase = record_idle ? settings.phase_init[23:18] : phase_q[23:18];
   assign loop_carry = (advance & record_p10) ? carry : 2'sd0;
 
 endmodule
diff -ruN a/rtl/eja_window.sv b/rtl/eja_window.sv
--- a/rtl/eja_window.sv
+++ b/rtl/eja_window.sv
@@ -2,7 +2,8 @@
 // The window holds three beats, the newest being the port register, and the
 // last two samples of the beat that left it. The port register takes the pins
 // at every edge where tready is high, and tready is high only when the oldest
-// beat can then leave whether or not a group advances. After the last group
+// beat can then leave. Whether a group advances at that edge is known a cycle
+// ahead from window_ready and the output room. After the last group
 // of a record, drain groups flush the pipeline until that group has entered
 // P11, and the window then starts the next record from zeros.
 module eja_window
@@ -21,6 +22,7 @@
 
   input  logic                    advance,
   output logic                    window_ready,
+  input  logic                    out_room_next,
   input  logic                    offset,
   input  logic signed [1:0]       loop_carry,
 
@@ -48,9 +50,18 @@
   // alone it is 14, and a pointer that steps across it after a bubble can
   // alternate between a stalled input and a short window, which halves the
   // rate of full-rate input.
+  //
+  // A beat can also be taken while the oldest beat is still read, when a
+  // group is sure to advance at the same edge, since even a step of 14 then
+  // moves the pointer past it. STEP_ROOM_LIMIT keeps the next group in the
+  // oldest beat after such an edge. Taking beats only by ROOM_LIMIT makes the
+  // input stall after a step of 14 at the bottom of the range and the window
+  // run short after the step of 18 that can follow, and the two bubbles
+  // together delay a beat's phase update beyond the CDR loop bound.
   localparam int READY_LIMIT = 47 - 2 * LANES;
   localparam int NEWEST_FROM = 32 - 2 * LANES;
   localparam int ROOM_LIMIT = 16;
+  localparam int STEP_ROOM_LIMIT = 20 - 2 * LANES;
   localparam int START = 33;
   localparam int SELECT_BITS = $clog2(READY_LIMIT + 1);
 
@@ -119,6 +130,7 @@
   logic [5:0] shifted;
   logic [5:0] candidate [4];
   logic       room [4];
+  logic       room_step [4];
   logic       fits [4];
   logic       below_newest [4];
 
@@ -130,6 +142,7 @@
 
     assign candidate[c] = shifted + 6'(ADJUST);
     assign room[c] = candidate[c] >= 6'(ROOM_LIMIT);
+    assign room_step[c] = candidate[c] >= 6'(STEP_ROOM_LIMIT);
     assign fits[c] = candidate[c] <= 6'(READY_LIMIT);
     assign below_newest[c] = candidate[c] < 6'(NEWEST_FROM);
   end
@@ -137,6 +150,7 @@
   logic [1:0] step_index;
   logic [5:0] pointer_next;
   logic       room_next;
+  logic       room_step_next;
   logic       fits_next;
   logic       below_newest_next;
 
@@ -154,6 +168,7 @@
 
   assign pointer_next = candidate[step_index];
   assign room_next = room[step_index];
+  assign room_step_next = room_step[step_index];
   assign fits_next = fits[step_index];
   assign below_newest_next = below_newest[step_index];
 
@@ -161,6 +176,7 @@
   logic new_valid_next;
   logic last_mid_next;
   logic draining_next;
+  logic step_next;
 
   // At the end of the drain, a beat still in the newest slot from the old
   // record is dropped, and one taken after it starts the next record.
@@ -177,6 +193,9 @@
   assign last_mid_next = ~drain_end & (last_mid_q | (last_new & shift));
   assign draining_next = ~drain_end & (draining_q | last_entering);
 
+  // A group steps the pointer at the next edge
+  assign step_next = out_room_next & ~draining_next & fits_next & (new_valid_next | below_newest_next);
+
   always_ff @(posedge clk) begin
     if (reset) begin
       pointer_q <= 6'(START);
@@ -204,7 +223,7 @@
       end else begin
         pointer_q <= pointer_next;
         record_idle_q <= record_idle_q & ~record_step;
-        ready_q <= ~new_valid_next | (~last_mid_next & room_next);
+        ready_q <= ~new_valid_next | (~last_mid_next & (room_next | (step_next & room_step_next)));
         window_ready_q <= draining_next | last_mid_next | (fits_next & (new_valid_next | below_newest_next));
       end
 
