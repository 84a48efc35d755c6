--- a/rtl/pose_ring.sv
+++ b/rtl/pose_ring.sv
@@ -2,6 +2,8 @@
 // Pose k lives at address k >> 1 of the bank given by k[0], so a bracket (k, k+1)
 // reads in one cycle. A pose write takes one cycle on its bank and wins over any
 // read, and once the ring is full it waits while the oldest pose is still in use.
+// A write that drops the pose at the search index restarts the search at the
+// new oldest pose, as a rebase does.
 module pose_ring (
   input  logic         clk,
   input  logic         rst_n,
@@ -31,7 +33,7 @@
   output logic         pose_new,
   output logic [8:0]   pose_new_index,
   output logic [47:0]  pose_new_word,
-  output logic         pose_rebase,
+  output logic         pose_rebase,     // also after a drop of the pose at use_index
 
   // bracket read for the transform
   input  logic         tq_req,          // rises by the cycle after br_ready, held until tq_grant
@@ -50,6 +52,7 @@
   logic        use_near;
   logic        read_near;
   logic        hold_write;
+  logic        drop_at_index;
   logic        write;
   logic        write_even;
   logic        write_odd;
@@ -107,6 +110,12 @@
   assign read_near = tq_req && (tq_lo_index == pose_oldest);
   assign hold_write = full && (use_near || read_near);
 
+  // Index behind the oldest pose
+  // With 512 poses every index passes the search's retention test, so the
+  // search cannot see that a write dropped the pose at its index. That write
+  // raises pose_rebase, which moves the index to the new oldest pose.
+  assign drop_at_index = full && (use_index == pose_oldest);
+
   // Write arbitration
   // pw_ready answers one cycle after the write, so no write follows it directly.
   assign write = pw_valid && !pw_ready && !hold_write;
@@ -128,7 +137,7 @@
     end else begin
       pw_ready <= write;
       pose_new <= write;
-      pose_rebase <= write && pw_rebase;
+      pose_rebase <= write && (pw_rebase || drop_at_index);
       if (write) begin
         write_pointer <= write_pointer + 9'd1;
         pose_newest <= write_pointer;
