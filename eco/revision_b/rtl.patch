--- a/rtl/fdir_registers.sv
+++ b/rtl/fdir_registers.sv
@@ -67,6 +67,8 @@
   logic [2:0] status_result;
   logic status_frame_error;
   logic status_write_rejected;
+  logic insert_failed;
+  logic status_insert_failed;
   logic [7:0] status;
 
   always_ff @(posedge ring_clk) begin
@@ -90,14 +92,25 @@
       status_write_rejected <= 1'b1;
   end
 
-  // Bit 7 reads zero here. Revision B sets it from command_completed, held_result and command_code, and
-  // clears it with status_write, using spare cells only.
+  assign insert_failed = command_completed & (command_code == CMD_INSERT) & (held_result != RESULT_DONE);
+
+  // Unlike bits 5 and 6, the set wins over a STATUS write in the same cycle, because the insert result comes from
+  // the handshake and can meet a write.
+  always_ff @(posedge ring_clk) begin
+    if (ring_reset)
+      status_insert_failed <= 1'b0;
+    else if (insert_failed)
+      status_insert_failed <= 1'b1;
+    else if (status_write)
+      status_insert_failed <= 1'b0;
+  end
+
   assign status[STATUS_BUSY] = busy;
   assign status[STATUS_CORE_READY] = status_core_ready;
   assign status[STATUS_RESULT_LSB +: 3] = status_result;
   assign status[STATUS_FRAME_ERROR] = status_frame_error;
   assign status[STATUS_WRITE_REJECTED] = status_write_rejected;
-  assign status[STATUS_INSERT_FAILED] = 1'b0;
+  assign status[STATUS_INSERT_FAILED] = status_insert_failed;
 
   // COUNT
   logic [COUNT_BITS-1:0] entry_count;
--- a/rtl/fdir_top.sv
+++ b/rtl/fdir_top.sv
@@ -432,12 +432,18 @@
   end
 
   // S14 RESULT
-  // Keep this D path short. Revision B gates hit_select with the flags here
-  // from spare cells, without resizing anything.
+  // Keep this D path short. The forced miss is two spare gates from the
+  // cluster beside the hit select, and nothing is resized.
+  logic fragment_with_ports_n;                // low when flags bits 0 (fragment) and 1 (has ports) are set
+  logic gated_hit;
   logic hit_select;
   logic [QUEUE_BITS-1:0] miss_result_queue;
 
-  assign hit_select = merged_hit & side_valid[SIDE_STAGES];
+  // A fragment of a flow with ports would match a port filter as if its
+  // ports were zero, so it is answered as a miss.
+  assign fragment_with_ports_n = ~(side_flags[SIDE_STAGES][0] & side_flags[SIDE_STAGES][1]);
+  assign gated_hit = merged_hit & fragment_with_ports_n;
+  assign hit_select = gated_hit & side_valid[SIDE_STAGES];
   assign miss_result_queue = side_valid[SIDE_STAGES] ? miss_queue : '0;
 
   // The result registers take no reset of their own: the reset clears the
