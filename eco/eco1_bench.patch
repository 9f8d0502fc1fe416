# Release 1.1, ECO 1: the bench and design description of the patched design. The bench
# expects ID 0x454A4102 and checks TE_CLIPPED, and design.json names the patched copies under
# build/eco1/src and the cases of tests/cases/release_1_1. Applied by make (flow/eco1.mk) to a
# copy of the repository under build/eco1/src with patch -p1.
diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-22 20:57:58.951229618 +0000
+++ b/design.json	2026-12-22 20:58:39.706653692 +0000
@@ -1,30 +1,30 @@
 {
   "top": "eja",
   "files": [
-    "rtl/eja_pkg.sv",
-    "rtl/eja_sync.sv",
-    "rtl/eja_clock_gate.sv",
-    "rtl/eja_sram.sv",
-    "rtl/eja_full_adder.sv",
-    "rtl/eja_compressor_4to2.sv",
-    "rtl/eja_booth_recoder.sv",
-    "rtl/eja_sop_carry_save.sv",
-    "rtl/eja_round_saturate.sv",
-    "rtl/eja_window.sv",
-    "rtl/eja_resampler.sv",
-    "rtl/eja_ctle.sv",
-    "rtl/eja_front_end.sv",
-    "rtl/eja_ffe.sv",
-    "rtl/eja_lms.sv",
-    "rtl/eja_dfe.sv",
-    "rtl/eja_timing.sv",
-    "rtl/eja_output.sv",
-    "rtl/eja_back_end.sv",
-    "rtl/eja_apb_bridge.sv",
-    "rtl/eja_registers.sv",
-    "rtl/eja_averager_bank.sv",
-    "rtl/eja_averager.sv",
-    "rtl/eja.sv"
+    "build/eco1/src/rtl/eja_pkg.sv",
+    "build/eco1/src/rtl/eja_sync.sv",
+    "build/eco1/src/rtl/eja_clock_gate.sv",
+    "build/eco1/src/rtl/eja_sram.sv",
+    "build/eco1/src/rtl/eja_full_adder.sv",
+    "build/eco1/src/rtl/eja_compressor_4to2.sv",
+    "build/eco1/src/rtl/eja_booth_recoder.sv",
+    "build/eco1/src/rtl/eja_sop_carry_save.sv",
+    "build/eco1/src/rtl/eja_round_saturate.sv",
+    "build/eco1/src/rtl/eja_window.sv",
+    "build/eco1/src/rtl/eja_resampler.sv",
+    "build/eco1/src/rtl/eja_ctle.sv",
+    "build/eco1/src/rtl/eja_front_end.sv",
+    "build/eco1/src/rtl/eja_ffe.sv",
+    "build/eco1/src/rtl/eja_lms.sv",
+    "build/eco1/src/rtl/eja_dfe.sv",
+    "build/eco1/src/rtl/eja_timing.sv",
+    "build/eco1/src/rtl/eja_output.sv",
+    "build/eco1/src/rtl/eja_back_end.sv",
+    "build/eco1/src/rtl/eja_apb_bridge.sv",
+    "build/eco1/src/rtl/eja_registers.sv",
+    "build/eco1/src/rtl/eja_averager_bank.sv",
+    "build/eco1/src/rtl/eja_averager.sv",
+    "build/eco1/src/rtl/eja.sv"
   ],
   "inc": [],
   "clocks": [
@@ -35,21 +35,21 @@
   "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
   "bench": {
     "top": "eja_tb",
-    "files": ["tb/eja_tb.sv"],
+    "files": ["build/eco1/src/tb/eja_tb.sv"],
     "inc": [],
-    "data": ["tests/cases"],
+    "data": ["tests/cases/release_1_1"],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=lms",
-      "+test=lms +stall=1 +seed=3",
-      "+test=patterns +stall=1 +seed=5",
-      "+test=short_pattern",
-      "+test=record_end",
-      "+test=rounding",
-      "+test=apb",
-      "+test=core_reset",
-      "+test=apb_reset"
+      "+test=workload +cases=tests/cases/release_1_1",
+      "+test=lms +cases=tests/cases/release_1_1",
+      "+test=lms +stall=1 +seed=3 +cases=tests/cases/release_1_1",
+      "+test=patterns +stall=1 +seed=5 +cases=tests/cases/release_1_1",
+      "+test=short_pattern +cases=tests/cases/release_1_1",
+      "+test=record_end +cases=tests/cases/release_1_1",
+      "+test=rounding +cases=tests/cases/release_1_1",
+      "+test=apb +cases=tests/cases/release_1_1",
+      "+test=core_reset +cases=tests/cases/release_1_1",
+      "+test=apb_reset +cases=tests/cases/release_1_1"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/eja_tb.sv b/tb/eja_tb.sv
--- a/tb/eja_tb.sv	2026-12-22 20:57:58.948425509 +0000
+++ b/tb/eja_tb.sv	2026-12-22 22:01:44.201035974 +0000
@@ -70,10 +70,11 @@
   localparam logic [15:0] CONTROL_ADDRESS = 16'h0008;
   localparam logic [15:0] APPLY_ADDRESS = 16'h000c;
   localparam logic [15:0] AVG_COUNT_ADDRESS = 16'h0010;
+  localparam logic [15:0] TE_CLIPPED_ADDRESS = 16'h0014;
   localparam logic [15:0] PATTERN_ADDRESS = 16'h0020;
   localparam logic [15:0] CTLE_TABLE_ADDRESS = 16'h0100;
   localparam logic [15:0] SUMS_ADDRESS = 16'h8000;
-  localparam logic [31:0] ID_VALUE = 32'h454a4101;
+  localparam logic [31:0] ID_VALUE = 32'h454a4102;
   localparam logic [31:0] PATTERN_RESET = 32'h00001fff;
 
   // STATUS fields
@@ -181,6 +182,15 @@
   int apb_crossed = 0;
   logic [31:0] apb_random = 32'h1;
 
+  // Averager counts over APB, since the last arm or core reset
+  int script_position = 0;
+  bit done_unread = 1'b0;
+  bit counts_done = 1'b0;
+  bit clipped_final = 1'b0;
+  bit count_final = 1'b0;
+  logic [31:0] clipped_seen = '0;
+  logic [31:0] count_seen = '0;
+
   // Register table
   string register_name [$];
   logic [15:0] register_address [$];
@@ -443,6 +453,16 @@
     end
   endtask
 
+  // Every AVG_COUNT read of a release 1.1 case is followed by a TE_CLIPPED read
+  task automatic check_count_reads(input string folder);
+    for (int index = 0; index < command_kind.size(); index++)
+      if (command_kind[index] == "R" && command_address[index] == AVG_COUNT_ADDRESS
+          && (index + 1 == command_kind.size() || command_kind[index + 1] != "R"
+              || command_address[index + 1] != TE_CLIPPED_ADDRESS))
+        fail($sformatf("%s/script.txt line %0d reads AVG_COUNT without TE_CLIPPED, not a release 1.1 case", folder,
+                       command_line[index]));
+  endtask
+
   task automatic load_case();
     string folder;
     folder = {case_root, "/", case_name};
@@ -450,6 +470,7 @@
     load_hex({folder, "/output.hex"}, 1'b0);
     load_script({folder, "/script.txt"});
     find_records();
+    check_count_reads(folder);
     if (test_name == "workload") load_latency({folder, "/latency.txt"});
     $display("case %s: %0d beats, %0d groups, %0d records, %0d commands", case_name, beat_line.size(),
              group_line.size(), record_last_beat.size(), command_kind.size());
@@ -473,6 +494,7 @@
     add_register("CONTROL", CONTROL_ADDRESS, WRITE_ONLY, 32'h0, '0);
     add_register("APPLY", APPLY_ADDRESS, COMMAND, 32'h0, 32'h600f_ffff);
     add_register("AVG_COUNT", AVG_COUNT_ADDRESS, READ_ONLY, 32'h0, '0);
+    add_register("TE_CLIPPED", TE_CLIPPED_ADDRESS, READ_ONLY, 32'h0, '0);
     add_register("PATTERN", PATTERN_ADDRESS, READ_WRITE, PATTERN_RESET, 32'h00ff_1fff);
     add_register("PHASE_INIT", 16'h0024, READ_WRITE, 32'h0, 32'h00ff_ffff);
     add_register("FREQ_INIT", 16'h0028, READ_WRITE, 32'h0, 32'h00ff_ffff);
@@ -818,11 +840,80 @@
       apb_accesses++;
       if (!error) apb_crossed++;
       if (!error && write && address == PATTERN_ADDRESS) pattern_length = int'(data[12:0]);
+      if (!error) check_counts(write, address, data, read_data);
     end
     apb_active = 1'b0;
     last_progress_edge = core_edge;
   endtask
 
+  // Both counts only grow between an arm and DONE, and neither moves once a
+  // STATUS read has shown DONE. A TE_CLIPPED read never passes an AVG_COUNT
+  // read that follows it.
+  task automatic clear_counts();
+    done_unread = 1'b0;
+    counts_done = 1'b0;
+    clipped_final = 1'b0;
+    count_final = 1'b0;
+    clipped_seen = '0;
+    count_seen = '0;
+  endtask
+
+  task automatic check_counts(input bit write, input logic [15:0] address, input logic [31:0] data,
+                              input logic [31:0] value);
+    if (write) begin
+      if (address == CONTROL_ADDRESS && data[0]) clear_counts();
+      return;
+    end
+    if (address == STATUS_ADDRESS && value[DONE]) begin
+      done_unread = !counts_done;
+      counts_done = 1'b1;
+    end
+    if (address == TE_CLIPPED_ADDRESS) begin
+      if (value < clipped_seen)
+        fail($sformatf("TE_CLIPPED read %0d after %0d, with no arm or core reset between", value, clipped_seen));
+      if (clipped_final && value != clipped_seen)
+        fail($sformatf("TE_CLIPPED changed from %0d to %0d after STATUS.DONE read 1", clipped_seen, value));
+      clipped_final = counts_done;
+      clipped_seen = value;
+    end
+    if (address == AVG_COUNT_ADDRESS) begin
+      if (value < count_seen)
+        fail($sformatf("AVG_COUNT read %0d after %0d, with no arm or core reset between", value, count_seen));
+      if (value < clipped_seen)
+        fail($sformatf("AVG_COUNT read %0d after TE_CLIPPED read %0d", value, clipped_seen));
+      if (count_final && value != count_seen)
+        fail($sformatf("AVG_COUNT changed from %0d to %0d after STATUS.DONE read 1", count_seen, value));
+      count_final = counts_done;
+      count_seen = value;
+    end
+  endtask
+
+  // TE_CLIPPED that the script reads after command index for the same accumulation, or -1
+  function automatic longint script_clipped_after(input int index);
+    for (int other = index + 1; other < command_kind.size(); other++) begin
+      if (command_kind[other] == "B") break;
+      if (command_kind[other] == "W" && command_address[other] == CONTROL_ADDRESS) break;
+      if (command_kind[other] == "R" && command_address[other] == TE_CLIPPED_ADDRESS) return command_data[other];
+    end
+    return -1;
+  endfunction
+
+  // TE_CLIPPED read in the access right after the first STATUS read that shows DONE
+  task automatic clipped_at_done(input string where);
+    bit error;
+    logic [31:0] clipped;
+    int waits;
+    bit abandoned;
+    longint expected;
+    done_unread = 1'b0;
+    apb_transfer(1'b0, TE_CLIPPED_ADDRESS, '0, error, clipped, waits, abandoned);
+    if (error || abandoned) fail($sformatf("%s: TE_CLIPPED read after DONE ended %s", where, outcome(error)));
+    expected = script_clipped_after(script_position);
+    if (expected >= 0 && clipped != expected[31:0])
+      fail($sformatf("%s: TE_CLIPPED read %0d as soon as STATUS.DONE read 1, the model gives %0d", where, clipped,
+                     expected));
+  endtask
+
   // One access with its expected outcome; mask selects the read bits compared
   task automatic apb_check(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input bit expect_error, input logic [31:0] expected, input logic [31:0] mask,
@@ -840,6 +931,7 @@
     if (!write && !error && (read_data & mask) != (expected & mask))
       fail($sformatf("%s: read %04h gave %08h, expected %08h (mask %08h)", where, address, read_data, expected,
                      mask));
+    if (done_unread) clipped_at_done(where);
   endtask
 
   task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error,
@@ -924,6 +1016,7 @@
   task automatic run_command(input int index);
     string where;
     int first;
+    script_position = index;
     where = $sformatf("%s line %0d '%s'", case_name, command_line[index], command_text[index]);
     case (command_kind[index])
       "W": begin
@@ -985,6 +1078,7 @@
     #(period_ns / 4.0);
     core_rst_n = 1'b0;
     stream_reset();
+    clear_counts();
     pattern_length = 8191;
   endtask
 
@@ -1093,9 +1187,10 @@
   task automatic refused_accesses(input string where);
     logic [15:0] unmapped [$];
     logic [15:0] read_only [$];
-    unmapped = '{16'h0014, 16'h0018, 16'h001c, 16'h0068, 16'h007c, 16'h00a0, 16'h00bc, 16'h00e8, 16'h00fc,
+    unmapped = '{16'h0018, 16'h001c, 16'h0068, 16'h007c, 16'h00a0, 16'h00bc, 16'h00e8, 16'h00fc,
                  16'h0140, 16'h01fc, 16'h0400, 16'h4000, 16'h7ffc};
-    read_only = '{ID_ADDRESS, STATUS_ADDRESS, AVG_COUNT_ADDRESS, 16'h00c0, 16'h00e4, SUMS_ADDRESS, 16'hfffc};
+    read_only = '{ID_ADDRESS, STATUS_ADDRESS, AVG_COUNT_ADDRESS, TE_CLIPPED_ADDRESS, 16'h00c0, 16'h00e4, SUMS_ADDRESS,
+                  16'hfffc};
     foreach (unmapped[i]) begin
       apb_write(unmapped[i], 32'hffff_ffff, 1'b1, $sformatf("%s, unmapped write", where));
       apb_read(unmapped[i], '0, '0, 1'b1, $sformatf("%s, unmapped read", where));
@@ -1110,6 +1205,7 @@
 
   task automatic test_apb();
     logic [31:0] status;
+    logic [31:0] value;
     int stream;
 
     // Reset values, and the sums readable while idle
@@ -1181,6 +1277,10 @@
         fail($sformatf("STATUS %08h during an averaged record", status));
       apb_read(SUMS_ADDRESS, '0, '0, 1'b1, "sums read while armed or accumulating");
       apb_write(CONTROL_ADDRESS, 32'h0000_0001, 1'b1, "ARM while accumulating");
+      apb_read_value(TE_CLIPPED_ADDRESS, "TE_CLIPPED during an averaged record", value);
+      apb_read_value(AVG_COUNT_ADDRESS, "AVG_COUNT during an averaged record", value);
+      apb_write(TE_CLIPPED_ADDRESS, 32'h0000_0001, 1'b1, "TE_CLIPPED write during an averaged record");
+      apb_read_value(TE_CLIPPED_ADDRESS, "TE_CLIPPED after a refused write", value);
     end else begin
       apb_read(STATUS_ADDRESS, 32'h10, 32'h10, 1'b0, "STATUS during the record");
     end
@@ -1208,14 +1308,31 @@
     run_script(stream, command_kind.size());
     finish_stream("case small with an immediate apply");
 
-    // A new arm clears DONE
+    // A new arm clears DONE and both counts
     apb_read(STATUS_ADDRESS, script_arms() ? 32'h04 : 32'h00, '1, 1'b0, "STATUS after the second record");
+    value = last_script_read(TE_CLIPPED_ADDRESS);
+    if (script_arms() && value == 0) fail("the case clips no timing error, so the arm clears nothing");
+    apb_read(TE_CLIPPED_ADDRESS, value, '1, 1'b0, "TE_CLIPPED before the arm");
+    apb_read(AVG_COUNT_ADDRESS, last_script_read(AVG_COUNT_ADDRESS), '1, 1'b0, "AVG_COUNT before the arm");
     apb_write(CONTROL_ADDRESS, 32'h0000_0001, 1'b0, "ARM after the record");
     apb_read(STATUS_ADDRESS, 32'h01, '1, 1'b0, "STATUS armed again");
+    apb_read(TE_CLIPPED_ADDRESS, 32'h0, '1, 1'b0, "TE_CLIPPED after the arm");
+    apb_read(AVG_COUNT_ADDRESS, 32'h0, '1, 1'b0, "AVG_COUNT after the arm");
+    apb_write(TE_CLIPPED_ADDRESS, 32'hffff_ffff, 1'b1, "TE_CLIPPED write while armed");
+    apb_read(TE_CLIPPED_ADDRESS, 32'h0, '1, 1'b0, "TE_CLIPPED after a refused write");
     apb_write(CONTROL_ADDRESS, 32'h0000_0001, 1'b1, "ARM while armed again");
     apb_read(16'hfffc, '0, '0, 1'b1, "sums read while armed again");
   endtask
 
+  // Data of the last read of address in the script
+  function automatic logic [31:0] last_script_read(input logic [15:0] address);
+    logic [31:0] data;
+    data = '0;
+    for (int index = 0; index < command_kind.size(); index++)
+      if (command_kind[index] == "R" && command_address[index] == address) data = command_data[index];
+    return data;
+  endfunction
+
   function automatic bit script_arms();
     for (int index = 0; index < first_stream_command(); index++)
       if (command_kind[index] == "W" && command_address[index] == CONTROL_ADDRESS && command_data[index][0])
@@ -1255,6 +1372,8 @@
   task automatic core_reset_mid_traffic(input int parity, input string where);
     int stream;
     longint start;
+    logic [31:0] status;
+    logic [31:0] value;
     stream_reset();
     stream = first_stream_command();
     bp_force = 1'b1;
@@ -1264,6 +1383,12 @@
       @(negedge core_clk);
       if (core_edge - start > 2000) fail($sformatf("%s: no group on m_axis", where));
     end
+    if (script_arms()) begin
+      apb_read_value(STATUS_ADDRESS, where, status);
+      if (!status[ACCUMULATING]) fail($sformatf("%s: STATUS %08h, the averager is not accumulating", where, status));
+      apb_read_value(TE_CLIPPED_ADDRESS, {where, ", TE_CLIPPED during accumulation"}, value);
+      apb_read_value(AVG_COUNT_ADDRESS, {where, ", AVG_COUNT during accumulation"}, value);
+    end
     access_parity(1 - parity, where);
     apb_write(PATTERN_ADDRESS, 32'h0002_0045, 1'b0, {where, ", last write before the reset"});
     if ((apb_crossed % 2) != parity) fail($sformatf("%s: access count parity", where));
@@ -1273,9 +1398,13 @@
     repeat (8) @(posedge pclk);
     refused_in_core_reset(1'b1, PATTERN_ADDRESS, 32'h0001_0033, where);
     refused_in_core_reset(1'b0, ID_ADDRESS, '0, where);
+    refused_in_core_reset(1'b0, TE_CLIPPED_ADDRESS, '0, where);
     core_reset_end_for_apb();
-    apb_read(ID_ADDRESS, '0, '0, 1'b1, {where, ", access in the first pclk cycle after the reset"});
+    apb_read(parity ? TE_CLIPPED_ADDRESS : ID_ADDRESS, '0, '0, 1'b1,
+             {where, ", access in the first pclk cycle after the reset"});
     wait_bridge_ready(where);
+    apb_read(TE_CLIPPED_ADDRESS, 32'h0, '1, 1'b0, {where, ", TE_CLIPPED after the reset"});
+    apb_read(AVG_COUNT_ADDRESS, 32'h0, '1, 1'b0, {where, ", AVG_COUNT after the reset"});
     apb_read(PATTERN_ADDRESS, PATTERN_RESET, '1, 1'b0, {where, ", PATTERN not replayed"});
     apb_read(STATUS_ADDRESS, 32'h0, '1, 1'b0, {where, ", STATUS"});
   endtask
@@ -1342,8 +1471,11 @@
     stream = first_stream_command();
     in_gap = 15;
     run_script(0, stream + 1);
+    if (script_arms()) wait_accumulating(where);
+    apb_read_value(TE_CLIPPED_ADDRESS, {where, ", TE_CLIPPED during accumulation"}, value);
     apb_read_value(PATTERN_ADDRESS, where, pattern);
     apb_read_value(CTLE_TABLE_ADDRESS + 16'h3c, where, table_entry);
+    if (script_arms()) wait_accumulating(where);
     access_parity(parity, where);
 
     // A write left pending takes effect or not, as the table allows
@@ -1364,8 +1496,15 @@
     end
     if (in_next >= in_queued) fail($sformatf("%s: the stream ended before the APB reset did", where));
 
-    // First pclk cycle after the reset
-    apb_read(PATTERN_ADDRESS, pattern, '1, 1'b0, {where, ", access in the first pclk cycle after the reset"});
+    // First pclk cycle after the reset: TE_CLIPPED after an odd access count, ID after an even one
+    if (parity) begin
+      apb_read_value(TE_CLIPPED_ADDRESS, {where, ", access in the first pclk cycle after the reset"}, value);
+      apb_read(ID_ADDRESS, ID_VALUE, '1, 1'b0, {where, ", ID after the reset"});
+    end else begin
+      apb_read(ID_ADDRESS, ID_VALUE, '1, 1'b0, {where, ", access in the first pclk cycle after the reset"});
+      apb_read_value(TE_CLIPPED_ADDRESS, {where, ", TE_CLIPPED after the reset"}, value);
+    end
+    apb_read(PATTERN_ADDRESS, pattern, '1, 1'b0, {where, ", PATTERN after the reset"});
     apb_read_value(CTLE_TABLE_ADDRESS + 16'h3c, where, value);
     if (value != table_entry && value != ~table_entry)
       fail($sformatf("%s: CTLE_TABLE[15] reads %08h, neither %08h nor %08h", where, value, table_entry,
@@ -1377,6 +1516,16 @@
     in_gap = 0;
   endtask
 
+  // Poll STATUS until the averager has left ARMED for ACCUMULATING
+  task automatic wait_accumulating(input string where);
+    logic [31:0] status;
+    for (int polls = 0; polls < 20; polls++) begin
+      apb_read_value(STATUS_ADDRESS, {where, ", STATUS poll for ACCUMULATING"}, status);
+      if (status[ACCUMULATING]) return;
+    end
+    fail($sformatf("%s: the averager did not start accumulating", where));
+  endtask
+
   task automatic test_apb_reset();
     bridge_reset_mid_traffic(1, 1'b0, "APB reset after an odd access count");
     bridge_reset_mid_traffic(0, 1'b1, "APB reset after an even access count, write pending");
