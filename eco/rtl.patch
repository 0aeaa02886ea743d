diff -ru a/rtl/host_regs.sv b/rtl/host_regs.sv
--- a/rtl/host_regs.sv
+++ b/rtl/host_regs.sv
@@ -23,6 +23,7 @@
 
   // control
   output logic [1:0]            port_enable,
+  output logic [1:0]            send_enable,
   output logic                  forward_nonrt,
   output logic [1:0][31:0]      line_delay,
 
@@ -148,7 +149,7 @@
 
   localparam logic [31:0] ID_VALUE = 32'h5649_5254;
   localparam logic [15:0] VERSION = 16'h0100;
-  localparam logic [5:0]  CONTROL_RESET = 6'h24;
+  localparam logic [7:0]  CONTROL_RESET = 8'h24;
   localparam logic [15:0] CYCLE_LENGTH_RESET = 16'd31250;
 
   // The time base needs 36 cycles for a step, so the ack of OFFSET_STEP waits that long and the next
@@ -304,7 +305,7 @@
   end
 
   // Local registers
-  logic [5:0]       control_q;
+  logic [7:0]       control_q;
   logic [7:0]       irq_status_q;
   logic [7:0]       irq_mask_q;
   logic [31:0]      set_sec_q;
@@ -370,7 +371,7 @@
       if (local_write) begin
         case (addr_q)
           ADDR_CONTROL: begin
-            control_q <= wdata_q[5:0];
+            control_q <= wdata_q[7:0];
           end
           ADDR_IRQ_MASK: begin
             irq_mask_q <= wdata_q[7:0];
@@ -489,7 +490,7 @@
       case (addr_q)
         ADDR_ID: misc_rdata = ID_VALUE;
         ADDR_CONFIG: misc_rdata = {16'(CONTEXT_ENTRIES), VERSION};
-        ADDR_CONTROL: misc_rdata = {26'd0, control_q};
+        ADDR_CONTROL: misc_rdata = {24'd0, control_q};
         ADDR_STATUS: misc_rdata = {27'd0, 1'b1, tx_ready, rx_clear};
         ADDR_IRQ_STATUS: misc_rdata = {24'd0, irq_status_q};
         ADDR_IRQ_MASK: misc_rdata = {24'd0, irq_mask_q};
@@ -695,6 +696,7 @@
   assign sync_auto = control_q[3];
   assign sync_port = control_q[4];
   assign forward_nonrt = control_q[5];
+  assign send_enable = control_q[7:6];
   assign set_sec = set_sec_q;
   assign set_ns = set_ns_q;
   assign rate = rate_q;
diff -ru a/rtl/send_list.sv b/rtl/send_list.sv
--- a/rtl/send_list.sv
+++ b/rtl/send_list.sv
@@ -1,13 +1,15 @@
 // Send lists and phase schedule over u_sched. In the last 1,000 ns of each bus cycle the phase schedule
 // (words 0 and 1) is read into a shadow and takes effect at the next cycle start, when both pointers
-// also restart at the first word of their list. The schedule SRAM serves the phase loader first, then
-// the two pointers in turn, then the host.
+// also restart at the first word of their list. A pointer whose send enable is clear at that edge
+// fetches nothing in the new cycle. The schedule SRAM serves the phase loader first, then the two
+// pointers in turn, then the host.
 
 module send_list (
   input  logic        clk,
   input  logic        rst_n,
   input  logic [1:0]  tx_clear,
   input  logic        cycle_start,
+  input  logic [1:0]  send_enable,
   input  logic [15:0] cycle_time,
   input  logic [15:0] cycle_counter,
   input  logic [15:0] cycle_length,
@@ -160,6 +162,7 @@
     .clk           (clk),
     .rst_n         (rst_n),
     .restart       (cycle_start),
+    .enable        (send_enable[0]),
     .hold          (tx_clear[0]),
     .cycle_time    (cycle_time),
     .cycle_counter (cycle_counter),
@@ -185,6 +188,7 @@
     .clk           (clk),
     .rst_n         (rst_n),
     .restart       (cycle_start),
+    .enable        (send_enable[1]),
     .hold          (tx_clear[1]),
     .cycle_time    (cycle_time),
     .cycle_counter (cycle_counter),
diff -ru a/rtl/send_pointer.sv b/rtl/send_pointer.sv
--- a/rtl/send_pointer.sv
+++ b/rtl/send_pointer.sv
@@ -1,7 +1,7 @@
-// One send-list pointer. From each cycle start it reads its list ahead of time, drops the words that are
-// not due in this cycle and queues the due ones, then searches each queued frame ID once the cycle time
-// reaches its send offset and hands every hit to port_tx. Reads stay within the queue's free places, so
-// a list of words not due is skipped at up to one word per cycle.
+// One send-list pointer. From each cycle start with its enable set it reads its list ahead of time,
+// drops the words that are not due in this cycle and queues the due ones, then searches each queued
+// frame ID once the cycle time reaches its send offset and hands every hit to port_tx. Reads stay
+// within the queue's free places, so a list of words not due is skipped at up to one word per cycle.
 
 module send_pointer #(
   parameter logic [9:0] FIRST = 10'd64,
@@ -10,6 +10,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        restart,
+  input  logic        enable,
   input  logic        hold,
   input  logic [15:0] cycle_time,
   input  logic [15:0] cycle_counter,
@@ -106,7 +107,7 @@
       fill_q <= '0;
     end else if (restart) begin
       fetch_addr_q <= FIRST;
-      fetching_q <= 1'b1;
+      fetching_q <= enable;
       read_pipe_q <= '0;
       head_q <= '0;
       tail_q <= '0;
diff -ru a/rtl/valance_irt.sv b/rtl/valance_irt.sv
--- a/rtl/valance_irt.sv
+++ b/rtl/valance_irt.sv
@@ -514,6 +514,7 @@
 
   // Receive ports
   logic [1:0] port_enable;
+  logic [1:0] send_enable;
   logic       forward_nonrt;
 
   port_rx #(
@@ -1117,6 +1118,7 @@
     .rst_n          (core_rst_n_q[9]),
     .tx_clear       (tx_clear),
     .cycle_start    (cycle_start),
+    .send_enable    (send_enable),
     .cycle_time     (cycle_time),
     .cycle_counter  (cycle_counter),
     .cycle_length   (cycle_length),
@@ -1244,6 +1246,7 @@
     .ack_level      (ack_level),
     .ack_rdata      (ack_rdata),
     .port_enable    (port_enable),
+    .send_enable    (send_enable),
     .forward_nonrt  (forward_nonrt),
     .line_delay     (line_delay),
     .run            (time_run),
