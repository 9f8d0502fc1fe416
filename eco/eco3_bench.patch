# Release 1.3, ECO 3: the bench and design description of the mended design. The workload run
# plays the case latency of tests/cases/release_1_3 after its own case, prints the end of its own
# activity and the worst CDR loop latency over both cases, and the new run phase_init sends
# records back to back, each with PHASE_INIT written during the record before. While the output
# is always ready, every run checks the edge at which each group enters P1 against the newest
# beat that it needs (newest_beat.txt), and the new run bubbles sends input bubbles at which a
# group can start from the older beats alone. design.json names the patched copies under
# build/eco3/src and both folders of cases. Applied by make (flow/eco3.mk) after the patches of
# ECO 1 to a copy of the repository under build/eco3/src with patch -p1.
diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-25 09:35:55.762395525 +0000
+++ b/design.json	2026-12-25 09:36:57.205297934 +0000
@@ -1,30 +1,30 @@
 {
   "top": "eja",
   "files": [
-    "build/eco1/src/rtl/eja_pkg.sv",
-    "build/eco1/src/rtl/eja_sync.sv",
-    "build/eco1/src/rtl/eja_clock_gate.sv",
-    "build/eco1/src/rtl/eja_sram.sv",
-    "build/eco1/src/rtl/eja_full_adder.sv",
-    "build/eco1/src/rtl/eja_compressor_4to2.sv",
-    "build/eco1/src/rtl/eja_booth_recoder.sv",
-    "build/eco1/src/rtl/eja_sop_carry_save.sv",
-    "build/eco1/src/rtl/eja_round_saturate.sv",
-    "build/eco1/src/rtl/eja_window.sv",
-    "build/eco1/src/rtl/eja_resampler.sv",
-    "build/eco1/src/rtl/eja_ctle.sv",
-    "build/eco1/src/rtl/eja_front_end.sv",
-    "build/eco1/src/rtl/eja_ffe.sv",
-    "build/eco1/src/rtl/eja_lms.sv",
-    "build/eco1/src/rtl/eja_dfe.sv",
-    "build/eco1/src/rtl/eja_timing.sv",
-    "build/eco1/src/rtl/eja_output.sv",
-    "build/eco1/src/rtl/eja_back_end.sv",
-    "build/eco1/src/rtl/eja_apb_bridge.sv",
-    "build/eco1/src/rtl/eja_registers.sv",
-    "build/eco1/src/rtl/eja_averager_bank.sv",
-    "build/eco1/src/rtl/eja_averager.sv",
-    "build/eco1/src/rtl/eja.sv"
+    "build/eco3/src/rtl/eja_pkg.sv",
+    "build/eco3/src/rtl/eja_sync.sv",
+    "build/eco3/src/rtl/eja_clock_gate.sv",
+    "build/eco3/src/rtl/eja_sram.sv",
+    "build/eco3/src/rtl/eja_full_adder.sv",
+    "build/eco3/src/rtl/eja_compressor_4to2.sv",
+    "build/eco3/src/rtl/eja_booth_recoder.sv",
+    "build/eco3/src/rtl/eja_sop_carry_save.sv",
+    "build/eco3/src/rtl/eja_round_saturate.sv",
+    "build/eco3/src/rtl/eja_window.sv",
+    "build/eco3/src/rtl/eja_resampler.sv",
+    "build/eco3/src/rtl/eja_ctle.sv",
+    "build/eco3/src/rtl/eja_front_end.sv",
+    "build/eco3/src/rtl/eja_ffe.sv",
+    "build/eco3/src/rtl/eja_lms.sv",
+    "build/eco3/src/rtl/eja_dfe.sv",
+    "build/eco3/src/rtl/eja_timing.sv",
+    "build/eco3/src/rtl/eja_output.sv",
+    "build/eco3/src/rtl/eja_back_end.sv",
+    "build/eco3/src/rtl/eja_apb_bridge.sv",
+    "build/eco3/src/rtl/eja_registers.sv",
+    "build/eco3/src/rtl/eja_averager_bank.sv",
+    "build/eco3/src/rtl/eja_averager.sv",
+    "build/eco3/src/rtl/eja.sv"
   ],
   "inc": [],
   "clocks": [
@@ -35,12 +35,12 @@
   "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
   "bench": {
     "top": "eja_tb",
-    "files": ["build/eco1/src/tb/eja_tb.sv"],
+    "files": ["build/eco3/src/tb/eja_tb.sv"],
     "inc": [],
-    "data": ["tests/cases/release_1_1"],
+    "data": ["tests/cases/release_1_1", "tests/cases/release_1_3"],
     "seconds": 40,
     "plusargs": [
-      "+test=workload +cases=tests/cases/release_1_1",
+      "+test=workload +cases=tests/cases/release_1_1 +latency_cases=tests/cases/release_1_3",
       "+test=lms +cases=tests/cases/release_1_1",
       "+test=lms +stall=1 +seed=3 +cases=tests/cases/release_1_1",
       "+test=patterns +stall=1 +seed=5 +cases=tests/cases/release_1_1",
@@ -49,7 +49,9 @@
       "+test=rounding +cases=tests/cases/release_1_1",
       "+test=apb +cases=tests/cases/release_1_1",
       "+test=core_reset +cases=tests/cases/release_1_1",
-      "+test=apb_reset +cases=tests/cases/release_1_1"
+      "+test=apb_reset +cases=tests/cases/release_1_1",
+      "+test=phase_init +cases=tests/cases/release_1_3",
+      "+test=bubbles +cases=tests/cases/release_1_3"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/eja_tb.sv b/tb/eja_tb.sv
--- a/tb/eja_tb.sv	2026-12-25 09:35:55.762763744 +0000
+++ b/tb/eja_tb.sv	2026-12-25 10:30:52.748923800 +0000
@@ -91,10 +91,14 @@
   localparam real THROUGHPUT_BOUND = 7.8;
   localparam int LATENCY_BOUND = 16;
 
+  // Advances from P1 to the output register (P2 to P4, P4A, P5 to P11)
+  localparam int STAGES_TO_OUTPUT = 11;
+
   // Run options
   string test_name = "";
   string run_name = "";
   string case_root = "tests/cases";
+  string latency_root = "";
   string case_name = "";
   int stall_forced = 0;
   int seed = 1;
@@ -113,6 +117,7 @@
   int record_last_group [$];
   int latency_beat [$];
   int latency_group [$];
+  int newest_beat [$];
 
   // Script
   string command_kind [$];
@@ -141,6 +146,7 @@
   int in_bubble = 0;
   int in_gap = 0;
   int beats_since_reset = 0;
+  bit in_dry = 1'b0;
   logic [31:0] in_random = 32'h1;
   longint beat_edge [$];
 
@@ -154,6 +160,7 @@
   logic [88:0] out_held = '0;
   longint group_first_edge [$];
   longint group_taken_edge [$];
+  int entry_checked = 0;
 
   // Record end rule of s_axis_tready
   int draining_record [$];
@@ -414,6 +421,41 @@
     if (latency_beat.size() == 0) fail($sformatf("%s holds no beat", path));
   endtask
 
+  // Newest beat of each group, -1 for a group without a line
+  task automatic load_newest_beats(input string path);
+    int fd;
+    int line_number;
+    string line;
+    string text;
+    int group;
+    int beat;
+    int lines;
+    fd = $fopen(path, "r");
+    if (fd == 0) fail($sformatf("cannot open %s", path));
+    foreach (group_line[i]) newest_beat.push_back(-1);
+    line_number = 0;
+    lines = 0;
+    line = "";
+    while ($fgets(line, fd) > 0) begin
+      line_number++;
+      text = trimmed(line);
+      line = "";
+      if (text.len() == 0 || is_comment(text)) continue;
+      split_words(text);
+      if (words.size() != 2 || !is_decimal(words[0]) || !is_decimal(words[1]))
+        fail($sformatf("%s line %0d is not 'group beat': '%s'", path, line_number, text));
+      group = words[0].atoi();
+      beat = words[1].atoi();
+      if (group >= group_line.size() || beat >= beat_line.size() || beat_record[beat] != group_record[group])
+        fail($sformatf("%s line %0d: beat %0d is not in the record of group %0d", path, line_number, beat,
+                       group));
+      newest_beat[group] = beat;
+      lines++;
+    end
+    $fclose(fd);
+    if (lines == 0) fail($sformatf("%s holds no group", path));
+  endtask
+
   // Records from the tlast bits of both files
   task automatic find_records();
     int record;
@@ -463,19 +505,52 @@
                        command_line[index]));
   endtask
 
-  task automatic load_case();
+  task automatic load_case(input string root);
     string folder;
-    folder = {case_root, "/", case_name};
+    folder = {root, "/", case_name};
     load_hex({folder, "/input.hex"}, 1'b1);
     load_hex({folder, "/output.hex"}, 1'b0);
     load_script({folder, "/script.txt"});
     find_records();
+    load_newest_beats({folder, "/newest_beat.txt"});
     check_count_reads(folder);
-    if (test_name == "workload") load_latency({folder, "/latency.txt"});
+    if (case_name == "workload" || case_name == "latency") load_latency({folder, "/latency.txt"});
     $display("case %s: %0d beats, %0d groups, %0d records, %0d commands", case_name, beat_line.size(),
              group_line.size(), record_last_beat.size(), command_kind.size());
   endtask
 
+  // The workload run plays a second case, which replaces every table of the first
+  task automatic clear_case();
+    beat_line.delete();
+    group_line.delete();
+    beat_record.delete();
+    group_record.delete();
+    record_first_beat.delete();
+    record_last_beat.delete();
+    record_first_group.delete();
+    record_last_group.delete();
+    latency_beat.delete();
+    latency_group.delete();
+    newest_beat.delete();
+    command_kind.delete();
+    command_address.delete();
+    command_data.delete();
+    command_count.delete();
+    command_line.delete();
+    command_text.delete();
+    beat_edge.delete();
+    group_first_edge.delete();
+    group_taken_edge.delete();
+    record_start_edge.delete();
+    record_end_edge.delete();
+    record_symbols.delete();
+    record_pattern.delete();
+  endtask
+
+  function automatic longint case_cycle_limit();
+    return 200000 + 30 * longint'(beat_line.size() + group_line.size()) + 300 * longint'(command_kind.size());
+  endfunction
+
   // -------------------------------------------------------------------------
   // Register table of the interface document
 
@@ -644,7 +719,10 @@
     // First appearance of a group at the port
     if (core_rst_n && m_axis_tvalid && !out_valid_seen) begin
       out_valid_seen = 1'b1;
-      if (out_index < group_line.size()) group_first_edge[out_index] = core_edge;
+      if (out_index < group_line.size()) begin
+        group_first_edge[out_index] = core_edge;
+        check_entry(out_index);
+      end
     end
     while (draining_record.size() > 0 && group_first_edge[record_last_group[draining_record[0]]] >= 0) begin
       void'(draining_record.pop_front());
@@ -675,6 +753,7 @@
         in_presenting = 1'b1;
       end else begin
         s_axis_tvalid = 1'b0;
+        in_dry = 1'b1;
       end
     end
     if (!s_axis_tvalid) begin
@@ -759,6 +838,40 @@
     out_held = got;
   end
 
+  // Edge at which a group enters P1
+  //
+  // Group line + STAGES_TO_OUTPUT enters P1 at the edge at which group line
+  // reaches the output register. While m_axis_tready stays high the output
+  // has room, so that group must enter at the first edge after its newest beat
+  // was taken and after the group before it entered. Groups 0 to 11 of a
+  // record are left out, since the entries of groups 0 to 10 show at no port,
+  // and so are drain groups, groups that reach into the padding past the
+  // record's end (no line in newest_beat.txt) and records with backpressure
+  // since their first beat.
+  task automatic check_entry(input int line);
+    int record;
+    int entering;
+    int beat;
+    longint expected;
+    string name;
+    record = group_record[line];
+    entering = line + STAGES_TO_OUTPUT;
+    if (line == record_first_group[record] || entering > record_last_group[record]) return;
+    if (record_start_edge[record] < 0 || backpressure_edge >= record_start_edge[record]) return;
+    beat = newest_beat[entering];
+    if (beat < 0) return;
+    name = $sformatf("group %0d (record %0d, group %0d of the record)", entering, record,
+                     entering - record_first_group[record]);
+    if (beat_edge[beat] < 0 || beat_edge[beat] >= core_edge)
+      fail($sformatf("%s entered P1 at edge %0d, before beat %0d was taken", name, core_edge, beat));
+    expected = beat_edge[beat] + 1;
+    if (group_first_edge[line - 1] + 1 > expected) expected = group_first_edge[line - 1] + 1;
+    if (core_edge != expected)
+      fail($sformatf("%s entered P1 at edge %0d, not %0d (beat %0d taken at edge %0d, group before at edge %0d)",
+                     name, core_edge, expected, beat, beat_edge[beat], group_first_edge[line - 1]));
+    entry_checked++;
+  endtask
+
   // Forget the stream at a core reset: the record in flight is lost
   task automatic stream_reset();
     in_queued = 0;
@@ -1031,6 +1144,10 @@
         // lands in the cycle in which the record starts (order free).
         if (in_queued + command_count[index] > beat_line.size())
           fail($sformatf("%s: only %0d beats left in input.hex", where, beat_line.size() - in_queued));
+        // The bubble case needs the input to run dry between the B commands of a record
+        if (case_name == "bubbles" && in_queued > 0 && !beat_line[in_queued - 1][128] && !in_dry)
+          fail($sformatf("%s: the beats before it were still being sent, so no input bubble", where));
+        in_dry = 1'b0;
         first = in_queued;
         in_queued += command_count[index];
         wait_beats_taken(first + ((command_count[index] < 4) ? command_count[index] : 4), where);
@@ -1551,32 +1668,81 @@
   endfunction
 
   // -------------------------------------------------------------------------
+  // Records back to back
+
+  // Each record must start right behind the one before, its first beat taken
+  // at the edge after the tlast beat and held through the drain. The settings
+  // of the new record then have only the few idle cycles between the records
+  // in which to load.
+  task automatic check_back_to_back();
+    longint gap;
+    for (int record = 1; record < record_last_beat.size(); record++) begin
+      gap = beat_edge[record_first_beat[record]] - beat_edge[record_last_beat[record - 1]];
+      if (gap != 1)
+        fail($sformatf("record %0d: first beat taken %0d cycles after the tlast beat of record %0d, not at once",
+                       record, gap, record - 1));
+    end
+  endtask
+
+  // -------------------------------------------------------------------------
   // Figures
 
-  task automatic report_workload();
+  // Worst latency over the case's beats, from the edge that takes beat A to the
+  // first edge at which its group gA is on m_axis
+  task automatic measure_latency(inout longint worst, inout string worst_beat);
+    longint latency;
+    foreach (latency_beat[i]) begin
+      if (beat_edge[latency_beat[i]] < 0 || group_first_edge[latency_group[i]] < 0)
+        fail($sformatf("latency of beat %0d: beat or group %0d not seen", latency_beat[i], latency_group[i]));
+      latency = group_first_edge[latency_group[i]] - beat_edge[latency_beat[i]];
+      if (latency > worst) begin
+        worst = latency;
+        worst_beat = $sformatf("beat %0d of case %s", latency_beat[i], case_name);
+      end
+    end
+  endtask
+
+  // The workload case alone gives the throughput, and the activity for power
+  // up to workload_end_ns. The latency case follows in the same run, because
+  // the latency figure is read from this run and the workload never steps the
+  // pointer by 14 and at once by 18.
+  task automatic test_workload();
     int symbols;
     longint cycles;
-    longint latency;
     longint worst;
+    string worst_beat;
     real rate;
+
+    // Workload case
+    run_script(0, command_kind.size());
+    finish_stream("end of script");
     symbols = 0;
     foreach (record_symbols[record]) symbols += record_symbols[record];
     cycles = group_taken_edge[group_line.size() - 1] - beat_edge[0];
     rate = real'(symbols) / real'(cycles);
     worst = 0;
-    foreach (latency_beat[i]) begin
-      if (beat_edge[latency_beat[i]] < 0 || group_first_edge[latency_group[i]] < 0)
-        fail($sformatf("latency of beat %0d: beat or group %0d not seen", latency_beat[i], latency_group[i]));
-      latency = group_first_edge[latency_group[i]] - beat_edge[latency_beat[i]];
-      if (latency > worst) worst = latency;
-    end
-    $display("workload: %0d symbols in %0d cycles, worst CDR latency over %0d beats", symbols, cycles,
-             latency_beat.size());
+    worst_beat = "";
+    measure_latency(worst, worst_beat);
+    $display("workload: %0d symbols in %0d cycles, worst CDR latency %0d cycles over %0d beats", symbols, cycles,
+             worst, latency_beat.size());
+    $display("FIGURE workload_end_ns %0d", $time);
+
+    // Latency case
+    clear_case();
+    case_name = "latency";
+    load_case(latency_root);
+    edge_limit = core_edge + case_cycle_limit();
+    play_case("case latency");
+    measure_latency(worst, worst_beat);
+    $display("latency: %0d beats, worst CDR latency of both cases %0d cycles, at %s", latency_beat.size(), worst,
+             worst_beat);
+
     if (stall_seen) return;
     $display("FIGURE symbols_per_cycle %0.4f", rate);
     $display("FIGURE cdr_latency_cycles %0d", worst);
     if (rate < THROUGHPUT_BOUND) fail($sformatf("%0.4f symbols per cycle, below %0.1f", rate, THROUGHPUT_BOUND));
-    if (worst > LATENCY_BOUND) fail($sformatf("CDR loop latency %0d cycles, over %0d", worst, LATENCY_BOUND));
+    if (worst > LATENCY_BOUND)
+      fail($sformatf("CDR loop latency %0d cycles at %s, over %0d", worst, worst_beat, LATENCY_BOUND));
   endtask
 
   task automatic report_records();
@@ -1596,6 +1762,7 @@
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     void'($value$plusargs("cases=%s", case_root));
+    if (!$value$plusargs("latency_cases=%s", latency_root)) latency_root = case_root;
     void'($value$plusargs("stall=%d", stall_forced));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -1609,27 +1776,33 @@
     apb_random = xorshift(32'h7f4a_7c15 ^ (seed << 16));
 
     case (test_name)
-      "workload", "lms", "patterns", "short_pattern", "record_end", "rounding": case_name = test_name;
+      "workload", "lms", "patterns", "short_pattern", "record_end", "rounding", "phase_init", "bubbles":
+        case_name = test_name;
       "apb", "core_reset", "apb_reset": case_name = "small";
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
-    load_case();
+    load_case(case_root);
     build_register_table();
-    edge_limit = 200000 + 30 * longint'(beat_line.size() + group_line.size()) + 300 * longint'(command_kind.size());
+    edge_limit = case_cycle_limit();
     initial_reset();
 
     case (test_name)
       "apb": test_apb();
       "core_reset": test_core_reset();
       "apb_reset": test_apb_reset();
+      "workload": test_workload();
       default: begin
         run_script(0, command_kind.size());
         finish_stream("end of script");
       end
     endcase
+    if (test_name == "phase_init") check_back_to_back();
+
+    // Backpressure in every record leaves nothing to check
+    $display("%s: %0d groups entered P1 at their edge", test_name, entry_checked);
+    if (entry_checked == 0 && !stall_seen) fail("no group was checked for its edge of entry into P1");
 
     // Throughput is a figure of the full-rate runs only
-    if (test_name == "workload") report_workload();
     if (test_name == "short_pattern" && !stall_seen) report_records();
     $display("%s: %0d beats, %0d groups, %0d APB accesses, %0d cycles", test_name, in_next, out_index,
              apb_accesses, core_edge);
