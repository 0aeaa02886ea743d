Receive ports take a preamble only after an idle word since their clear (release 1.1)

--- a/rtl/port_rx.sv
+++ b/rtl/port_rx.sv
@@ -107,6 +107,7 @@
   logic        nib_valid_q;
   logic [5:0]  nib_q;
   logic [4:0]  idle_q;
+  logic        idle_seen_q;
 
   logic        high_q;
   logic [3:0]  low_q;
@@ -210,6 +211,20 @@
     end
   end
 
+  // Idle seen since the clear
+  // After a clear the FIFO can deliver the middle of a frame that began while the port was in
+  // reset, preamble nibbles included. A preamble therefore counts only after the port has read a
+  // word with RX_DV low since the clear ended, and a frame seen earlier is drained whole.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      idle_seen_q <= 1'b0;
+    end else if (clear) begin
+      idle_seen_q <= 1'b0;
+    end else if (nib_valid_q && !nib_dv && !fifo_fault) begin
+      idle_seen_q <= 1'b1;
+    end
+  end
+
   // Frame events
   assign nib_dv = nib_q[4];
   assign nib_er = nib_q[5];
@@ -236,7 +251,7 @@
       case (state_q)
         HUNT: begin
           if (nib_valid_q && nib_dv) begin
-            if (nib == 4'h5 && !nib_er) begin
+            if (nib == 4'h5 && !nib_er && idle_seen_q) begin
               state_q <= PREAMBLE;
             end else begin
               state_q <= DRAIN;
