--- a/rtl/register_ring.sv
+++ b/rtl/register_ring.sv
@@ -2,7 +2,9 @@
 // the applied configuration and event counters on core_clk. An APPLY write
 // moves the shadows to the core and a SNAPSHOT write brings the counters back,
 // each through a four-phase request and acknowledge with holding registers
-// that have no functional reset. The two clock domains share no flop.
+// that have no functional reset. A SNAPSHOT write with CLEAR also zeroes the
+// counters in the cycle the core takes them. The two clock domains share no
+// flop.
 module register_ring (
   input  logic        ring_clk,
   input  logic        ring_rst_n,
@@ -27,7 +29,7 @@
 );
 
   localparam logic [7:0] NODE_ADDRESS = 8'h44;
-  localparam logic [31:0] IDENTIFIER = 32'h4453_4B01;
+  localparam logic [31:0] IDENTIFIER = 32'h4453_4B02;
   localparam logic [7:0] CONTROL = 8'h01;
   localparam logic [7:0] FIRST_SHADOW = 8'h02;
   localparam logic [7:0] TIMEOUT = 8'h0B;
@@ -45,6 +47,7 @@
   logic [16*SHADOWS+23:0] apply_hold;
   logic snapshot_request;
   logic snapshot_acknowledge;
+  logic snapshot_clear;
   logic [16*COUNTERS-1:0] snapshot_hold;
 
   // ---------------------------------------------------------------------------
@@ -156,6 +159,10 @@
   logic snapshot_start;
   logic snapshot_done;
   logic snapshot_busy;
+  logic snapshot_clear_write;
+  logic snapshot_active;
+  logic snapshot_pending_clear;
+  logic snapshot_clear_busy;
 
   sync_2ff u_apply_acknowledge_sync (
     .clk   (ring_clk),
@@ -173,6 +180,7 @@
 
   assign apply_write = register_write && (served_address == CONTROL) && ring_in_data[0];
   assign snapshot_write = register_write && (served_address == CONTROL) && ring_in_data[1];
+  assign snapshot_clear_write = snapshot_write && ring_in_data[2];
 
   // A new transfer starts only once both request and acknowledge are low
   assign apply_start = !apply_request && !apply_acknowledge_ring && (apply_pending || apply_write);
@@ -180,6 +188,8 @@
   assign snapshot_done = snapshot_request && snapshot_acknowledge_ring;
   assign apply_busy = apply_request || apply_acknowledge_ring || apply_pending;
   assign snapshot_busy = snapshot_request || snapshot_acknowledge_ring || snapshot_pending;
+  assign snapshot_active = snapshot_request || snapshot_acknowledge_ring;
+  assign snapshot_clear_busy = (snapshot_active && snapshot_clear) || (snapshot_pending && snapshot_pending_clear);
 
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
@@ -187,6 +197,7 @@
       apply_pending <= 1'b0;
       snapshot_request <= 1'b0;
       snapshot_pending <= 1'b0;
+      snapshot_pending_clear <= 1'b0;
     end else begin
       if (apply_start) begin
         apply_request <= 1'b1;
@@ -199,16 +210,23 @@
           apply_pending <= 1'b1;
         end
       end
+      // A SNAPSHOT written during a snapshot with clear is absorbed by it,
+      // because a second one would overwrite the result with the few events
+      // since the clear before software could read it.
       if (snapshot_start) begin
         snapshot_request <= 1'b1;
         snapshot_pending <= 1'b0;
+        snapshot_pending_clear <= 1'b0;
       end else begin
         if (snapshot_done) begin
           snapshot_request <= 1'b0;
         end
-        if (snapshot_write) begin
+        if (snapshot_write && !(snapshot_active && snapshot_clear)) begin
           snapshot_pending <= 1'b1;
         end
+        if (snapshot_clear_write && !(snapshot_active && snapshot_clear)) begin
+          snapshot_pending_clear <= 1'b1;
+        end
       end
     end
   end
@@ -223,6 +241,13 @@
     end
   end
 
+  // Clear flag, held with the request like the apply's shadows
+  always_ff @(posedge ring_clk) begin
+    if (snapshot_start) begin
+      snapshot_clear <= snapshot_pending_clear || snapshot_clear_write;
+    end
+  end
+
   // Snapshot registers, copied from the core's holding register
   logic [16*COUNTERS-1:0] snapshot;
   logic snapshot_gate;
@@ -248,7 +273,7 @@
     if (served_address == 8'h00) begin
       read_value = IDENTIFIER;
     end else if (served_address == CONTROL) begin
-      read_value = {30'b0, snapshot_busy, apply_busy};
+      read_value = {29'b0, snapshot_clear_busy, snapshot_busy, apply_busy};
     end else if (served_address == TIMEOUT) begin
       read_value = {8'b0, timeout_shadow};
     end
@@ -345,10 +370,12 @@
     end
   end
 
-  // Event counters, saturating at 0xFFFF
+  // Event counters, saturating at 0xFFFF. A clear opens the gate too, and an
+  // event in the clearing cycle counts into the cleared counter.
 
   logic [COUNTERS-1:0] event_pulse;
   logic [16*COUNTERS-1:0] counter;
+  logic counter_clear;
 
   assign event_pulse = {cnt_time_rebases, cnt_groups_extrapolated, cnt_groups_clamped, cnt_imu_gaps,
                         cnt_samples_dropped, cnt_points_dropped};
@@ -359,7 +386,7 @@
 
     clock_gate u_counter_gate (
       .clk         (core_clk),
-      .enable      (event_pulse[i] && (value != 16'hFFFF)),
+      .enable      ((event_pulse[i] && (value != 16'hFFFF)) || counter_clear),
       .test_enable (test_enable),
       .gclk        (counter_gate)
     );
@@ -367,6 +394,8 @@
     always_ff @(posedge counter_gate or negedge core_rst_n) begin
       if (!core_rst_n) begin
         value <= '0;
+      end else if (counter_clear) begin
+        value <= {15'd0, event_pulse[i]};
       end else begin
         value <= value + 16'd1;
       end
@@ -389,6 +418,7 @@
   );
 
   assign snapshot_take = snapshot_request_core && !snapshot_acknowledge;
+  assign counter_clear = snapshot_take && snapshot_clear;
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
