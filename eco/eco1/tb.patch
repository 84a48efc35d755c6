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
@@ -119,6 +122,7 @@
   int           item_hold[$];
   bit           item_post[$];
   bit           item_unserved[$];
+  int           item_gap[$];
 
   logic [31:0]  raw_in[$];
   logic [31:0]  raw_out[$];
@@ -141,6 +145,20 @@
   bit  seg_at_abort[$];
   int  seg_at_line[$];
 
+  // stream beats timed against the data beat, the check's name, a choice
+  // kept from the segment before, and the sweep step that the choice records
+  bit    seg_event_at[$];
+  int    seg_event_cycles[$];
+  string seg_check[$];
+  bit    seg_same_choice[$];
+  string seg_sweep_name[$];
+  int    seg_sweep_step[$];
+
+  // recorded sweep steps
+  string sweep_names[$];
+  int    sweep_steps[$];
+  int    sweep_masks[$];
+
   // expected output, in elements that each hold one or more alternatives
   logic [95:0] beat_data[$];
   logic        beat_last[$];
@@ -238,6 +256,7 @@
 
   // items after an `after` line wait for the segment's timed reset to end
   bit parse_post = 1'b0;
+  string parse_check = "";
 
   function automatic void push_item(item_kind_t kind, int line, int seg);
     item_kind.push_back(kind);
@@ -252,6 +271,26 @@
     item_hold.push_back(0);
     item_post.push_back(parse_post);
     item_unserved.push_back(1'b0);
+    item_gap.push_back(1);
+  endfunction
+
+  // a `repeat N` line sends the stream beat that follows N times
+  function automatic void push_copies(int count);
+    for (int r = 1; r < count; r++) begin
+      item_kind.push_back(item_kind[$]);
+      item_data.push_back(item_data[$]);
+      item_last.push_back(item_last[$]);
+      item_addr.push_back(item_addr[$]);
+      item_count.push_back(item_count[$]);
+      item_ns.push_back(item_ns[$]);
+      item_line.push_back(item_line[$]);
+      item_seg.push_back(item_seg[$]);
+      item_raw.push_back(item_raw[$]);
+      item_hold.push_back(0);
+      item_post.push_back(item_post[$]);
+      item_unserved.push_back(item_unserved[$]);
+      item_gap.push_back(item_gap[$]);
+    end
   endfunction
 
   function automatic void new_segment();
@@ -267,6 +306,12 @@
     seg_at_cycles.push_back(0);
     seg_at_abort.push_back(1'b0);
     seg_at_line.push_back(0);
+    seg_event_at.push_back(1'b0);
+    seg_event_cycles.push_back(0);
+    seg_check.push_back(parse_check);
+    seg_same_choice.push_back(1'b0);
+    seg_sweep_name.push_back("");
+    seg_sweep_step.push_back(0);
   endfunction
 
   // Expect lines are kept as events first, because a later `free` can
@@ -295,6 +340,8 @@
     bit ended = 1'b0;
     int raw_open = -1;
     int hold = 0;
+    int copies = 1;
+    int gap = 1;
     string text;
     string words[$];
 
@@ -319,6 +366,9 @@
       target = traffic ? seg + 1 : seg;
       if (raw_open >= 0 && words[0] != "rawexp") case_error(line, "rawring without rawexp");
       if (hold > 0 && words[0] != "hdr" && words[0] != "pt") case_error(line, "held must precede hdr or pt");
+      if (copies > 1 && words[0] != "imu" && words[0] != "pt") case_error(line, "repeat must precede imu or pt");
+      if (gap > 1 && !(words[0] inside {"wr", "rd", "rdalt", "rawring", "unserved"}))
+        case_error(line, "gap must precede a ring frame");
 
       case (words[0])
         "cfg": begin
@@ -337,6 +387,8 @@
             case_error(line, "imu needs 32 hex digits");
           push_item(ITEM_IMU, line, seg);
           item_data[$] = value;
+          push_copies(copies);
+          copies = 1;
           traffic = 1'b1;
         end
 
@@ -349,9 +401,66 @@
           item_last[$] = flag;
           item_hold[$] = hold;
           hold = 0;
+          push_copies(copies);
+          copies = 1;
           traffic = 1'b1;
         end
 
+        "repeat": begin
+          if (words.size() != 2 || !parse_decimal(words[1], number) || number == 0 || number > 200000)
+            case_error(line, "repeat needs a count from 1 to 200000");
+          else
+            copies = number;
+        end
+
+        // idle ring cycles before the next frame, one when not given
+        "gap": begin
+          if (words.size() != 2 || !parse_decimal(words[1], number) || number == 0 || number > 1000)
+            case_error(line, "gap needs a ring cycle count from 1 to 1000");
+          else
+            gap = number;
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
+        // the stream beats of the segment start at core cycle C, counted as
+        // for resetat from the data beat of the segment's first frame
+        "eventat": begin
+          int at;
+          if (words.size() != 3 || words[1] != "data" || !parse_signed(words[2], at)) begin
+            case_error(line, "eventat needs data and a core cycle");
+          end else if (traffic) begin
+            case_error(line, "eventat must follow a sync");
+          end else begin
+            seg_event_at[seg] = 1'b1;
+            seg_event_cycles[seg] = at;
+          end
+        end
+
+        "samechoice": begin
+          if (traffic) case_error(line, "samechoice must follow a sync");
+          seg_same_choice[seg] = 1'b1;
+        end
+
+        // the rdalt choice of this segment is step S of a sweep
+        "sweepstep": begin
+          int step;
+          if (words.size() != 3 || !parse_signed(words[2], step)) begin
+            case_error(line, "sweepstep needs a name and a step");
+          end else begin
+            seg_sweep_name[seg] = words[1];
+            seg_sweep_step[seg] = step;
+          end
+        end
+
         // the next point-stream beat must wait this long for pt_tready
         "held": begin
           if (words.size() != 2 || !parse_decimal(words[1], number) || number == 0)
@@ -366,6 +475,8 @@
           push_item(words[0] == "wr" ? ITEM_WR : ITEM_RD, line, seg);
           item_addr[$] = int'(address[7:0]);
           item_data[$] = value;
+          item_gap[$] = gap;
+          gap = 1;
           traffic = 1'b1;
         end
 
@@ -387,6 +498,8 @@
             item_data[$] = values[0];
             item_raw[$] = read_choices.size();
             item_count[$] = values.size();
+            item_gap[$] = gap;
+            gap = 1;
             foreach (values[i]) read_choices.push_back(values[i]);
             traffic = 1'b1;
           end
@@ -408,6 +521,8 @@
             item_raw[$] = raw_in.size();
             item_count[$] = number;
             item_unserved[$] = 1'b1;
+            item_gap[$] = gap;
+            gap = 1;
             foreach (beats[i]) begin
               raw_in.push_back(beats[i]);
               raw_out.push_back(beats[i]);
@@ -417,6 +532,8 @@
             push_item(ITEM_RAW, line, seg);
             item_raw[$] = raw_in.size();
             item_count[$] = number;
+            item_gap[$] = gap;
+            gap = 1;
             foreach (beats[i]) begin
               raw_in.push_back(beats[i]);
               raw_out.push_back(32'h0);
@@ -960,6 +1077,8 @@
   // timed reset of the running segment
   bit  timed_released = 1'b0;
   bit  abort_drive = 1'b0;
+  bit  event_timed = 1'b0;
+  int  event_cycles = 0;
   bit  first_command_seen = 1'b0;
   real first_command_edge = 0.0;
   real last_core_edge = 0.0;
@@ -989,6 +1108,29 @@
     #5;
   endtask
 
+  // Core cycle C after the data beat of the segment's first frame: the
+  // command beat went in after first_command_edge, and its data beat is taken
+  // two ring edges later. Cycles count from the first core edge after that.
+  function automatic real data_cycle_time(int cycles, output real data_edge);
+    real first_edge;
+    data_edge = first_command_edge + 2.0 * ring_edge_period;
+    first_edge = last_core_edge + core_edge_period * $ceil((data_edge - last_core_edge) / core_edge_period);
+    return first_edge + cycles * core_edge_period + core_period * 0.15;
+  endfunction
+
+  // stream beats of an `eventat` segment wait for their core cycle
+  task automatic await_event_cycle();
+    real at;
+    real data_edge;
+    if (!event_timed) return;
+    wait (first_command_seen);
+    at = data_cycle_time(event_cycles, data_edge);
+    if (at <= $realtime)
+      fail($sformatf("eventat: core cycle %0d has already passed", event_cycles));
+    else
+      #(at - $realtime);
+  endtask
+
   task automatic await_handshake(ref bit fire, input int line, input bit abortable = 1'b0);
     longint start = cycle;
     do begin
@@ -1010,6 +1152,7 @@
   // reset ends. Items before it are dropped once an aborting reset starts.
   task automatic drive_imu();
     bit waited = 1'b0;
+    if (seg_imu.size() > 0) await_event_cycle();
     foreach (seg_imu[i]) begin
       int item = seg_imu[i];
       bit first = after_reset && i == 0;
@@ -1037,6 +1180,7 @@
 
   task automatic drive_points();
     bit waited = 1'b0;
+    if (seg_points.size() > 0) await_event_cycle();
     foreach (seg_points[i]) begin
       int item = seg_points[i];
       bit first = after_reset && i == 0;
@@ -1119,6 +1263,7 @@
       end else if (!item_post[item] && abort_drive) begin
         continue;
       end
+      repeat (item_gap[item] - 1) ring_idle();
       if (!first_command_seen) begin
         first_command_seen = 1'b1;
         first_command_edge = last_ring_edge;
@@ -1179,13 +1324,8 @@
     real at;
     real data_edge;
     if (seg_at_data[seg]) begin
-      real first_edge;
       wait (first_command_seen);
-      // the command beat went in after first_command_edge, and its data beat
-      // is taken two ring edges later
-      data_edge = first_command_edge + 2.0 * ring_edge_period;
-      first_edge = last_core_edge + core_edge_period * $ceil((data_edge - last_core_edge) / core_edge_period);
-      at = first_edge + seg_at_cycles[seg] * core_edge_period + core_period * 0.15;
+      at = data_cycle_time(seg_at_cycles[seg], data_edge);
       if (at <= $realtime) begin
         fail($sformatf("resetat of case line %0d: core cycle %0d has already passed", seg_at_line[seg],
                        seg_at_cycles[seg]));
@@ -1255,7 +1395,10 @@
     segment_points_taken = 0;
     segment_samples_taken = 0;
     current_abort = seg_at_abort[seg];
-    choice_mask = -1;
+    if (!seg_same_choice[seg]) choice_mask = -1;
+    check_context = seg_check[seg];
+    event_timed = seg_event_at[seg];
+    event_cycles = seg_event_cycles[seg];
     fork
       drive_imu();
       drive_points();
@@ -1274,8 +1417,48 @@
 
     barrier(seg, line);
     latency_limit = -1;
+    event_timed = 1'b0;
+
+    if (seg_sweep_name[seg] != "") begin
+      sweep_names.push_back(seg_sweep_name[seg]);
+      sweep_steps.push_back(seg_sweep_step[seg]);
+      sweep_masks.push_back(choice_mask);
+      if (verbose)
+        $display("[%0.3f ns] sweep %s step %0d: choice mask %0h", $realtime, seg_sweep_name[seg],
+                 seg_sweep_step[seg], choice_mask);
+    end
   endtask
 
+  // A sweep moves an event past a point that the ports do not show. The
+  // first alternative alone must hold at one step and the second alone at
+  // the next, so that the sweep is seen to cross that point.
+  function automatic void report_sweeps();
+    string names[$];
+    bit    listed[string];
+    foreach (sweep_names[i]) begin
+      if (!listed.exists(sweep_names[i])) names.push_back(sweep_names[i]);
+      listed[sweep_names[i]] = 1'b1;
+    end
+    foreach (names[n]) begin
+      int crossed = 0;
+      int first_step = 0;
+      foreach (sweep_names[i]) begin
+        if (sweep_names[i] != names[n] || sweep_masks[i] != 1) continue;
+        foreach (sweep_names[j]) begin
+          if (sweep_names[j] == names[n] && sweep_steps[j] == sweep_steps[i] + 1 && sweep_masks[j] == 2) begin
+            if (crossed == 0) first_step = sweep_steps[i];
+            crossed++;
+          end
+        end
+      end
+      if (crossed == 0)
+        fail($sformatf("sweep %s: no step with the first outcome is followed by one with the second", names[n]), 1'b1);
+      else
+        $display("sweep %s: the outcome changes between steps %0d and %0d%s", names[n], first_step, first_step + 1,
+                 crossed > 1 ? $sformatf(", and %0d more times", crossed - 1) : "");
+    end
+  endfunction
+
   // results
 
   bit reached_end = 1'b0;
@@ -1311,6 +1494,8 @@
 
   task automatic finish_run();
     if (reached_end && workload) report_workload();
+    check_context = "";
+    if (reached_end) report_sweeps();
     if (reached_end && !all_matched())
       fail("not every expected beat came out", 1'b1);
     $display("summary: %0d output beats, %0d compared, %0d failures, %0d core cycles, %0.1f us",
@@ -1358,8 +1543,13 @@
     void'($value$plusargs("barrier=%d", barrier_cycles));
     void'($value$plusargs("shown=%d", shown_limit));
     if (!$value$plusargs("case=%s", case_path)) begin
+      int fd;
       if (!$value$plusargs("test=%s", test)) test = "basic";
-      case_path = {"tests/cases/", test, ".txt"};
+      // release 1.2 has its own case where the run's expected values changed
+      case_path = {"tests/cases/eco1/", test, ".txt"};
+      fd = $fopen(case_path, "r");
+      if (fd == 0) case_path = {"tests/cases/", test, ".txt"};
+      else $fclose(fd);
     end
     $display("case %s, seed %0d, core period %0.3f ns, ROW_LANES %0d",
              case_path, seed, core_period, tridacna_pkg::ROW_LANES);
