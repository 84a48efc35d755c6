--- a/tb/tridacna_tb.sv
+++ b/tb/tridacna_tb.sv
@@ -89,11 +89,14 @@
   // the last timed reset, named in every failure after it
   string sweep_context = "";
   bit    current_abort = 1'b0;
+  // the check that the running segment belongs to
+  string check_context = "";
 
   // Failures that end the run are always shown.
   function automatic void fail(string what, bit always_show = 1'b0);
     failures++;
     if (sweep_context != "") what = {what, " (after the ", sweep_context, ")"};
+    if (check_context != "") what = {what, " [", check_context, "]"};
     if (failures <= shown_limit || always_show)
       $display("[%0.3f ns] FAIL %s", $realtime, what);
     else if (failures == shown_limit + 1)
@@ -119,6 +122,9 @@
   int           item_hold[$];
   bit           item_post[$];
   bit           item_unserved[$];
+  bit           item_first_beat[$];
+  bit           item_first_reference[$];
+  int           item_first_steps[$];
 
   logic [31:0]  raw_in[$];
   logic [31:0]  raw_out[$];
@@ -140,6 +146,7 @@
   int  seg_at_cycles[$];
   bit  seg_at_abort[$];
   int  seg_at_line[$];
+  string seg_check[$];
 
   // expected output, in elements that each hold one or more alternatives
   logic [95:0] beat_data[$];
@@ -238,6 +245,7 @@
 
   // items after an `after` line wait for the segment's timed reset to end
   bit parse_post = 1'b0;
+  string parse_check = "";
 
   function automatic void push_item(item_kind_t kind, int line, int seg);
     item_kind.push_back(kind);
@@ -252,6 +260,9 @@
     item_hold.push_back(0);
     item_post.push_back(parse_post);
     item_unserved.push_back(1'b0);
+    item_first_beat.push_back(1'b0);
+    item_first_reference.push_back(1'b0);
+    item_first_steps.push_back(0);
   endfunction
 
   function automatic void new_segment();
@@ -267,6 +278,7 @@
     seg_at_cycles.push_back(0);
     seg_at_abort.push_back(1'b0);
     seg_at_line.push_back(0);
+    seg_check.push_back(parse_check);
   endfunction
 
   // Expect lines are kept as events first, because a later `free` can
@@ -295,6 +307,9 @@
     bit ended = 1'b0;
     int raw_open = -1;
     int hold = 0;
+    bit first_beat = 1'b0;
+    bit first_reference = 1'b0;
+    int first_steps = 0;
     string text;
     string words[$];
 
@@ -319,6 +334,7 @@
       target = traffic ? seg + 1 : seg;
       if (raw_open >= 0 && words[0] != "rawexp") case_error(line, "rawring without rawexp");
       if (hold > 0 && words[0] != "hdr" && words[0] != "pt") case_error(line, "held must precede hdr or pt");
+      if (first_beat && words[0] != "hdr") case_error(line, "firstbeat must precede hdr");
 
       case (words[0])
         "cfg": begin
@@ -349,9 +365,36 @@
           item_last[$] = flag;
           item_hold[$] = hold;
           hold = 0;
+          if (first_beat && words[0] == "hdr" && flag) case_error(line, "firstbeat needs a header with points");
+          item_first_beat[$] = first_beat;
+          item_first_reference[$] = first_reference;
+          item_first_steps[$] = first_steps;
+          first_beat = 1'b0;
+          first_reference = 1'b0;
           traffic = 1'b1;
         end
 
+        // firstbeat reference: the next header's group steps one pose up, and
+        // its cycles from header to first beat are the reference.
+        // firstbeat S: the search steps S poses for the next header's group
+        // (down when negative), which bounds its first beat.
+        "firstbeat": begin
+          first_beat = 1'b1;
+          first_reference = words.size() == 2 && words[1] == "reference";
+          if (words.size() != 2 || !(first_reference || parse_signed(words[1], first_steps)))
+            case_error(line, "firstbeat needs reference or a signed count of poses");
+        end
+
+        // the name of the check made by the segments from here on
+        "check": begin
+          string name = "";
+          for (int i = 1; i < words.size(); i++) name = {name, i > 1 ? " " : "", words[i]};
+          if (name == "") case_error(line, "check needs a name");
+          parse_check = name;
+          if (target >= seg_free.size()) new_segment();
+          seg_check[target] = name;
+        end
+
         // the next point-stream beat must wait this long for pt_tready
         "held": begin
           if (words.size() != 2 || !parse_decimal(words[1], number) || number == 0)
@@ -728,10 +771,49 @@
   int  window_beats = 0;
   int  window_beats_at_last = 0;
 
+  // first beat of a group after its header, for a `firstbeat` line: the
+  // header being presented, and the group whose first beat is awaited
+  bit  first_beat_armed = 1'b0;
+  bit  armed_reference = 1'b0;
+  int  armed_steps = 0;
+  int  armed_line = 0;
+  bit  first_beat_reference = 1'b0;
+  int  first_beat_steps = 0;
+  int  first_beat_line = 0;
+  longint first_beat_header = -1;
+  longint reference_cycles = -1;
+
   function automatic bit group_pending();
     return (group_open && group_points == 0) || groups_with_points > groups_finished;
   endfunction
 
+  // The search moves one pose per cycle, after a window refill of up to 4
+  // cycles when it steps down, more than two poses up, or up after a step
+  // down. The rest of the way from header to first beat (header FIFO, alpha,
+  // transform, point read and array) is the same as for the reference group,
+  // which steps one pose up with the same points. A group whose search steps
+  // S poses therefore puts out its first beat at most |S| - 1 + refill cycles
+  // after the reference's.
+  function automatic void check_first_beat(longint cycles);
+    int poses = first_beat_steps < 0 ? -first_beat_steps : first_beat_steps;
+    int refill = first_beat_steps < 0 || first_beat_steps > 2 ? 4 : 0;
+    longint limit = reference_cycles + poses - 1 + refill;
+    if (first_beat_reference) begin
+      reference_cycles = cycles;
+      $display("first beat of the reference group of case line %0d: %0d cycles after its header",
+               first_beat_line, cycles);
+    end else if (reference_cycles < 0) begin
+      fail($sformatf("first beat of the group of case line %0d: no reference group came before it",
+                     first_beat_line));
+    end else begin
+      $display("first beat of the group of case line %0d: %0d cycles after its header, limit %0d, search steps %0d",
+               first_beat_line, cycles, limit, first_beat_steps);
+      if (cycles > limit)
+        fail($sformatf("first beat of the group of case line %0d came %0d cycles after its header, limit %0d (reference %0d, search steps %0d)",
+                       first_beat_line, cycles, limit, reference_cycles, first_beat_steps));
+    end
+  endfunction
+
   function automatic void take_beat(logic [95:0] data, logic last, longint at);
     beats_total++;
 
@@ -749,6 +831,11 @@
 
     if (pre_reset_free()) return;
 
+    if (first_beat_header >= 0) begin
+      if (!segment_free) check_first_beat(at - first_beat_header);
+      first_beat_header = -1;
+    end
+
     if (latency_limit >= 0 && !segment_free) begin
       if (latency_queue.size() == 0) begin
         fail($sformatf("output beat %0d has no accepted point to follow", beats_total - 1));
@@ -784,6 +871,7 @@
       imu_stall = 0;
       pc_waiting = 1'b0;
       latency_queue.delete();
+      first_beat_header = -1;
       if (in_reset && cycle >= 3) begin
         if (pt_tready !== 1'b0) fail($sformatf("pt_tready is %b during core reset", pt_tready));
         if (imu_ready !== 1'b0) fail($sformatf("imu_ready is %b during core reset", imu_ready));
@@ -818,6 +906,16 @@
 
       // accepted input beats
       if (pt_fire) begin
+        if (pt_tuser && first_beat_armed) begin
+          if (groups_with_points > groups_finished || first_beat_header >= 0)
+            fail($sformatf("firstbeat header of case line %0d taken before the groups ahead of it came out",
+                           armed_line));
+          first_beat_header = cycle + 1;
+          first_beat_reference = armed_reference;
+          first_beat_steps = armed_steps;
+          first_beat_line = armed_line;
+          first_beat_armed = 1'b0;
+        end
         // A point without pt_tlast may be read only once the next beat is in,
         // so its latency counts from that beat.
         if (latency_queue.size() > 0 && latency_queue[$] < 0) latency_queue[$] = cycle + 1;
@@ -1062,6 +1160,12 @@
           core_step();
         end
       end
+      if (item_first_beat[item]) begin
+        first_beat_armed = 1'b1;
+        armed_reference = item_first_reference[item];
+        armed_steps = item_first_steps[item];
+        armed_line = item_line[item];
+      end
       pt_tvalid <= 1'b1;
       pt_tuser <= item_kind[item] == ITEM_HDR;
       pt_tlast <= item_last[item];
@@ -1256,6 +1360,7 @@
     segment_samples_taken = 0;
     current_abort = seg_at_abort[seg];
     choice_mask = -1;
+    check_context = seg_check[seg];
     fork
       drive_imu();
       drive_points();
@@ -1358,8 +1463,13 @@
     void'($value$plusargs("barrier=%d", barrier_cycles));
     void'($value$plusargs("shown=%d", shown_limit));
     if (!$value$plusargs("case=%s", case_path)) begin
+      int fd;
       if (!$value$plusargs("test=%s", test)) test = "basic";
-      case_path = {"tests/cases/", test, ".txt"};
+      // the ECO 2 bench has its own case where a run gained checks
+      case_path = {"tests/cases/eco2/", test, ".txt"};
+      fd = $fopen(case_path, "r");
+      if (fd == 0) case_path = {"tests/cases/", test, ".txt"};
+      else $fclose(fd);
     end
     $display("case %s, seed %0d, core period %0.3f ns, ROW_LANES %0d",
              case_path, seed, core_period, tridacna_pkg::ROW_LANES);
