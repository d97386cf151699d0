diff -ru a/rtl/wdec_registers.sv b/rtl/wdec_registers.sv
--- a/rtl/wdec_registers.sv
+++ b/rtl/wdec_registers.sv
@@ -5,6 +5,7 @@
 module wdec_registers (
   input  logic         clk,
   input  logic         fabric_rst_n,
+  input  logic         core_rst_n,
   input  logic         scan_en,
 
   input  logic         ahb_hsel,
@@ -73,6 +74,7 @@
   logic [5:0] write_word;
   logic       control_write;
   logic       irq_enable_write;
+  logic       status_write;
 
   assign address_phase = rst_n & ahb_hsel & ahb_htrans[1] & ahb_hready;
   assign misaligned    = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
@@ -93,6 +95,7 @@
 
   assign control_write    = write_pending & (write_word == ADDR_CONTROL);
   assign irq_enable_write = write_pending & (write_word == ADDR_IRQ_ENABLE);
+  assign status_write     = write_pending & (write_word == ADDR_STATUS);
 
   // Two-cycle error response
   always_ff @(posedge clk) begin
@@ -193,6 +196,52 @@
   );
 
   // --------------------------------------------------------------------------
+  // Core reset as the fabric side sees it
+  // --------------------------------------------------------------------------
+
+  logic core_reset_synced_n;
+  logic core_reset_seen;
+  logic show_reset_data;
+  logic core_reset_flag;
+  logic core_reset_flag_next;
+
+  wdec_sync #(
+    .WIDTH (1)
+  ) u_core_reset_sync (
+    .clk      (clk),
+    .async_in (core_rst_n),
+    .sync_out (core_reset_synced_n)
+  );
+
+  assign core_reset_seen = !core_reset_synced_n;
+
+  // The core reset wins over a write of 1 in the same cycle
+  always_comb begin
+    core_reset_flag_next = core_reset_flag;
+    if (core_reset_seen) begin
+      core_reset_flag_next = 1'b1;
+    end else if (status_write & ahb_hwdata[9]) begin
+      core_reset_flag_next = 1'b0;
+    end
+  end
+
+  // A capture while the reset is still seen can carry data from before it,
+  // so only a capture after the reset ends shows the snapshot again.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      show_reset_data <= 1'b0;
+      core_reset_flag <= 1'b0;
+    end else begin
+      core_reset_flag <= core_reset_flag_next;
+      if (core_reset_seen) begin
+        show_reset_data <= 1'b1;
+      end else if (status_capture) begin
+        show_reset_data <= 1'b0;
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Status snapshot
   // --------------------------------------------------------------------------
 
@@ -217,11 +266,15 @@
     end
   end
 
+  logic [100:0] shown_snapshot;
+
+  assign shown_snapshot = show_reset_data ? 101'd0 : snapshot;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ahb_irq <= 1'b0;
     end else begin
-      ahb_irq <= snapshot[0] & irq_enable;
+      ahb_irq <= shown_snapshot[0] & irq_enable;
     end
   end
 
@@ -238,11 +291,12 @@
     case (ahb_haddr[7:2])
       ADDR_ID:         read_value = ID_VALUE;
       ADDR_CONTROL:    read_value = {30'd0, flush_pending_next, control_enable_next};
-      ADDR_STATUS:     read_value = {23'd0, link, 2'b00, snapshot[4:3], 1'b0, snapshot[2:0]};
+      ADDR_STATUS:     read_value = {22'd0, core_reset_flag_next, link, 2'b00, shown_snapshot[4:3], 1'b0,
+                                     shown_snapshot[2:0]};
       ADDR_IRQ_ENABLE: read_value = {31'd0, irq_enable_next};
-      ADDR_DROPPED:    read_value = snapshot[36:5];
-      ADDR_OUTPUT:     read_value = snapshot[68:37];
-      ADDR_TENSORS:    read_value = snapshot[100:69];
+      ADDR_DROPPED:    read_value = shown_snapshot[36:5];
+      ADDR_OUTPUT:     read_value = shown_snapshot[68:37];
+      ADDR_TENSORS:    read_value = shown_snapshot[100:69];
       default:         read_value = 32'd0;
     endcase
   end
diff -ru a/rtl/wdec_top.sv b/rtl/wdec_top.sv
--- a/rtl/wdec_top.sv
+++ b/rtl/wdec_top.sv
@@ -75,6 +75,7 @@
   wdec_registers u_registers (
     .clk                (fabric_clk),
     .fabric_rst_n       (fabric_rst_n),
+    .core_rst_n         (core_rst_n),
     .scan_en            (scan_en),
     .ahb_hsel           (ahb_hsel),
     .ahb_haddr          (ahb_haddr),
