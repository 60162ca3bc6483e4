--- a/rtl/pku_cmd_unit.sv
+++ b/rtl/pku_cmd_unit.sv
@@ -107,10 +107,31 @@
     end
   end
 
+  // Count the CBn_CONF writes of each buffer
+  // A push can wait in the queue for its NoC beats until after a CBn_CONF
+  // write of its buffer. Every update carries the count of its buffer from
+  // its transfer and is dropped if a write came after it, because that
+  // write has already cleared the occupancy it was meant for.
+  logic [1:0] conf_count [4];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      for (int cb = 0; cb < 4; cb++) begin
+        conf_count[cb] <= '0;
+      end
+    end else begin
+      for (int cb = 0; cb < 4; cb++) begin
+        if (cb_conf_written[cb]) begin
+          conf_count[cb] <= conf_count[cb] + 2'd1;
+        end
+      end
+    end
+  end
+
   // Queue the pointer updates with the NoC write count they must wait for
   logic                         update_valid;
   logic                         update_apply;
-  logic [25:0]                  update_head;
+  logic [27:0]                  update_head;
   logic [UPDATE_COUNT_BITS-1:0] update_count;
   logic [1:0]                   update_cb;
   logic                         update_pop;
@@ -119,15 +140,21 @@
   logic                         update_after_beat;
   logic signed [15:0]           written_ahead;
   logic                         update_ready_now;
+  logic [1:0]                   update_conf;
+  logic [1:0]                   take_conf;
+  logic                         update_current;
+
+  // An update taken in the cycle of the clear belongs after it
+  assign take_conf = conf_count[ptr_in_upd_cb] + {1'b0, cb_conf_written[ptr_in_upd_cb]};
 
   pku_skid_fifo #(
-    .WIDTH(26),
+    .WIDTH(28),
     .DEPTH(UPDATE_QUEUE_DEPTH)
   ) u_updates (
     .clk      (clk),
     .rst_n    (rst_n),
     .push     (update_take),
-    .push_data({noc_accept_now, noc_accepted, ptr_in_upd_tiles, ptr_in_upd_pop, ptr_in_upd_cb}),
+    .push_data({take_conf, noc_accept_now, noc_accepted, ptr_in_upd_tiles, ptr_in_upd_pop, ptr_in_upd_cb}),
     .pop_valid(update_valid),
     .pop_ready(update_apply),
     .pop_data (update_head),
@@ -139,6 +166,8 @@
   assign update_tiles = update_head[8:3];
   assign update_stamp = update_head[24:9];
   assign update_after_beat = update_head[25];
+  assign update_conf = update_head[27:26];
+  assign update_current = update_conf == conf_count[update_cb];
 
   // A push waits until the NoC has written every beat accepted before it
   assign written_ahead = noc_written - update_stamp - {15'd0, update_after_beat};
@@ -407,7 +436,7 @@
         logic [5:0] change;
         logic [4:0] depth_slot;
         change = 6'd0;
-        if (update_apply && (update_cb == 2'(cb))) begin
+        if (update_apply && update_current && (update_cb == 2'(cb))) begin
           change = update_pop ? -update_tiles : update_tiles;
         end
         if (taken_valid && (taken_cb == 2'(cb))) begin
