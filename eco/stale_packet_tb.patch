--- a/tb/rxr_tb_pkg.sv
+++ b/tb/rxr_tb_pkg.sv
@@ -382,14 +382,15 @@
       opcode = int'(header[3:1]);
       lines_field = int'(header[40:34]);
       if (opcode == 0 && lines_field >= 1 && lines_field <= 64 && beat_data.size() == lines_field)
-        data_packet(int'(header[13:4]), int'(header[33:14]), lines_field);
+        data_packet(int'(header[13:4]), int'(header[33:14]), lines_field, int'(header[48:41]));
       else if (opcode == 1 && beat_data.size() == 1)
         config_packet();
       else
         count_drop(REASON_MALFORMED);
     endfunction
 
-    function int merge_verdict(int id, int offset, int count, output int new_start[$], output int new_end[$]);
+    function int merge_verdict(int id, int offset, int count, int generation, output int new_start[$],
+                               output int new_end[$]);
       int first;
       int last;
       bit placed;
@@ -399,6 +400,9 @@
       new_end.delete();
       if (!active[id])
         return REASON_IDLE;
+      // A header of another generation than the accepted post's is stale, and its range means nothing.
+      if (generation != context_generation[id])
+        return REASON_DUPLICATE;
       if (last > context_length[id])
         return REASON_RANGE;
       foreach (extent_start[id][i])
@@ -435,7 +439,7 @@
       return REASON_ACCEPT;
     endfunction
 
-    function void data_packet(int id, int offset, int count);
+    function void data_packet(int id, int offset, int count, int generation);
       int reason;
       int new_start[$];
       int new_end[$];
@@ -443,7 +447,7 @@
       message_info message;
       record_expect record;
 
-      reason = merge_verdict(id, offset, count, new_start, new_end);
+      reason = merge_verdict(id, offset, count, generation, new_start, new_end);
       count_drop(reason);
       if (reason != REASON_ACCEPT)
         return;
--- a/tb/tb.sv
+++ b/tb/tb.sv
@@ -696,12 +696,79 @@
     void'(send(7, 2, 1, 77, item));
     check_counters();
 
+    stale_headers();
     busy_slice_then_idle();
     command(COMMAND_CLEAR_COUNTERS);
     check_counters();
     drop_rates();
   endtask
 
+  // STALE HEADERS
+  // A header to an active message whose generation differs from its post's is dropped as a duplicate,
+  // ahead of the range and overlap checks, and leaves the message as it was.
+  task automatic stale_headers();
+    post_item item;
+    post_item again;
+    rx_packet first;
+    rx_packet second;
+    int id;
+    int duplicates;
+    int idle_drops;
+    longint host_beats;
+    int completed;
+
+    id = 8;
+    item = post(id, 8, 8, 88);
+    void'(send(id, 0, 2, 88, item));
+    wait_quiet(2000);
+    completed = model.completions[id];
+
+    // stale headers, one also out of range, one also overlapping, one that would complete the message
+    duplicates = model.verdicts[REASON_DUPLICATE];
+    host_beats = bridge.beats;
+    void'(send(id, 2, 2, 87, item));
+    void'(send(id, 6, 4, 89, item));
+    void'(send(id, 1, 2, 0, item));
+    void'(send(id, 2, 6, 188, item));
+    check_counters();
+    if (model.verdicts[REASON_DUPLICATE] != duplicates + 4)
+      bench_error($sformatf("stale headers: %0d duplicate verdicts, expected 4", model.verdicts[REASON_DUPLICATE] - duplicates));
+    if (bridge.beats != host_beats)
+      bench_error($sformatf("stale headers: %0d host beats written for them", bridge.beats - host_beats));
+    if (model.completions[id] != completed)
+      bench_error($sformatf("stale headers: message %0d completed by them", id));
+
+    // the good packets complete the message once
+    void'(send(id, 2, 6, 88, item));
+    wait_quiet(2000);
+    if (model.completions[id] != completed + 1)
+      bench_error($sformatf("stale headers: message %0d completed %0d times from its good packets", id,
+                            model.completions[id] - completed));
+
+    // an idle message keeps the idle reason, whatever the generation
+    idle_drops = model.verdicts[REASON_IDLE];
+    void'(send(id, 0, 1, 88, null));
+    check_counters();
+    if (model.verdicts[REASON_IDLE] != idle_drops + 1)
+      bench_error("stale headers: a header to the idle message was not an idle drop");
+
+    // A header of the new generation one cycle behind the post takes the post's context by forwarding,
+    // while the SRAM still holds generation 88.
+    again = post(id, 9, 2, 90);
+    wait_cycles(1);
+    first = send(id, 0, 1, 90, null);
+    second = send(id, 1, 1, 90, null);
+    while (!second.done || !again.accepted)
+      @(negedge clk);
+    if (first.done_cycle - again.accept_cycle != 1)
+      bench_error($sformatf("stale headers: post at cycle %0d and header at %0d", again.accept_cycle, first.done_cycle));
+    wait_quiet(2000);
+    if (model.completions[id] != completed + 2)
+      bench_error($sformatf("stale headers: message %0d reposted with generation 90 completed %0d times", id,
+                            model.completions[id] - completed - 1));
+    check_counters();
+  endtask
+
   // Slice 0 takes a run of distinct messages and idle packets, then slice 2 gets one header.
   // Writes and counters must still follow the stream.
   task automatic busy_slice_then_idle();
