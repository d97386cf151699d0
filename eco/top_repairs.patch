diff -ruN a/rtl/wdec_core_control.sv b/rtl/wdec_core_control.sv
--- a/rtl/wdec_core_control.sv
+++ b/rtl/wdec_core_control.sv
@@ -32,25 +32,45 @@
   // Configuration
   // --------------------------------------------------------------------------
 
-  logic config_capture;
+  logic       config_capture;
+  logic       config_stale;
+  logic       enable_with_flush;
+  logic [2:0] enable_wait;
 
   wdec_handshake_receive u_config (
-    .clk         (clk),
-    .rst_n       (rst_n),
-    .request     (config_request),
-    .acknowledge (config_acknowledge),
-    .capture     (config_capture)
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .request       (config_request),
+    .acknowledge   (config_acknowledge),
+    .capture       (config_capture),
+    .stale_capture (config_stale)
   );
 
-  // Nothing is taken after a core reset until the first transfer delivers ENABLE
+  // A transfer that waited through the core reset still carries its flush
+  // request, but its ENABLE can be older than a write made during the reset.
+  // Nothing is taken after a core reset until a transfer raised after it
+  // delivers ENABLE.
+  // ENABLE 1 that comes with a flush while ENABLE is 0 is applied three edges
+  // later, once the flush holds the input buffer in reset, so that no beat is
+  // taken ahead of the flush.
+  assign enable_with_flush = config_capture & config_data[1] & config_data[0] & !enable;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       enable      <= 1'b0;
+      enable_wait <= 3'd0;
       flush_start <= 1'b0;
     end else begin
-      flush_start <= config_capture & config_data[1];
+      flush_start <= (config_capture | config_stale) & config_data[1];
       if (config_capture) begin
+        enable_wait <= {2'b00, enable_with_flush};
+      end else begin
+        enable_wait <= {enable_wait[1:0], 1'b0};
+      end
+      if (config_capture & !enable_with_flush) begin
         enable <= config_data[0];
+      end else if (enable_wait[2]) begin
+        enable <= 1'b1;
       end
     end
   end
diff -ruN a/rtl/wdec_handshake_receive.sv b/rtl/wdec_handshake_receive.sv
--- a/rtl/wdec_handshake_receive.sv
+++ b/rtl/wdec_handshake_receive.sv
@@ -7,12 +7,14 @@
   input  logic rst_n,
   input  logic request,
   output logic acknowledge,
-  output logic capture
+  output logic capture,
+  output logic stale_capture
 );
 
   logic       request_sync;
   logic [1:0] settle;
   logic       settled;
+  logic       fresh;
 
   wdec_sync #(
     .WIDTH (1)
@@ -32,7 +34,20 @@
   end
 
   assign settled = settle == 2'd3;
-  assign capture = settled & request_sync & !acknowledge;
+
+  // A request that is high when the refill ends was raised before or during
+  // this side's reset, with data as old as the reset. It is acknowledged, so
+  // that the other side goes on, but taken only as a stale capture.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fresh <= 1'b0;
+    end else if (settled & !request_sync) begin
+      fresh <= 1'b1;
+    end
+  end
+
+  assign capture       = settled & request_sync & !acknowledge & fresh;
+  assign stale_capture = settled & request_sync & !acknowledge & !fresh;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/wdec_registers.sv b/rtl/wdec_registers.sv
--- a/rtl/wdec_registers.sv
+++ b/rtl/wdec_registers.sv
@@ -187,12 +187,16 @@
 
   logic status_capture;
 
+  // A status transfer that was waiting through the fabric reset is dropped
   wdec_handshake_receive u_status (
-    .clk         (clk),
-    .rst_n       (rst_n),
-    .request     (status_request),
-    .acknowledge (status_acknowledge),
-    .capture     (status_capture)
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .request       (status_request),
+    .acknowledge   (status_acknowledge),
+    .capture       (status_capture),
+    /* verilator lint_off PINCONNECTEMPTY */
+    .stale_capture ()
+    /* verilator lint_on PINCONNECTEMPTY */
   );
 
   // --------------------------------------------------------------------------
diff -ruN a/rtl/wdec_splitter.sv b/rtl/wdec_splitter.sv
--- a/rtl/wdec_splitter.sv
+++ b/rtl/wdec_splitter.sv
@@ -162,35 +162,88 @@
     end
   end
 
-  // Routing of data words
+  // A header behind other words waits for a staging macro that only those
+  // words can free, through the end of their tensor. Such a beat is taken in
+  // two parts: the words ahead of the header, then the header and the rest.
+  logic [3:0] ahead_of_header;
+  logic       split;
+  logic [3:0] front_data;
+  logic [3:0] front_table;
+  logic [3:0] rest_data;
+  logic [3:0] rest_table;
+
+  always_comb begin
+    logic header_seen;
+    header_seen = 1'b0;
+    for (int i = 0; i < 4; i++) begin
+      header_seen        = header_seen | slot_header[i];
+      ahead_of_header[i] = !header_seen;
+    end
+  end
+
+  assign split       = header_any & (|((slot_data | slot_table) & ahead_of_header));
+  assign front_data  = split ? slot_data & ahead_of_header : slot_data;
+  assign front_table = split ? slot_table & ahead_of_header : slot_table;
+  assign rest_data   = split ? slot_data & ~ahead_of_header : 4'd0;
+  assign rest_table  = split ? slot_table & ~ahead_of_header : 4'd0;
+
+  // Routing of data words, for each part
   logic [7:0]  part_rank;
   logic [11:0] push_count;
   logic [2:0]  credit_need [32];
+  logic [2:0]  front_table_count;
+  logic [7:0]  rest_part_rank;
+  logic [11:0] rest_push_count;
+  logic [2:0]  rest_credit_need [32];
+  logic [2:0]  rest_table_count;
+  logic [7:0]  rest_table_rank;
 
   always_comb begin
     for (int i = 0; i < 4; i++) begin
       logic [1:0] rank;
-      rank = 2'd0;
+      logic [1:0] later_rank;
+      logic [1:0] table_rank_rest;
+      rank            = 2'd0;
+      later_rank      = 2'd0;
+      table_rank_rest = 2'd0;
       for (int j = 0; j < i; j++) begin
-        rank = rank + {1'b0, slot_data[j] & (slot_substream[j][1:0] == slot_substream[i][1:0])};
-      end
-      part_rank[2*i +: 2] = rank;
+        rank            = rank + {1'b0, front_data[j] & (slot_substream[j][1:0] == slot_substream[i][1:0])};
+        later_rank      = later_rank + {1'b0, rest_data[j] & (slot_substream[j][1:0] == slot_substream[i][1:0])};
+        table_rank_rest = table_rank_rest + {1'b0, rest_table[j]};
+      end
+      part_rank[2*i +: 2]       = rank;
+      rest_part_rank[2*i +: 2]  = later_rank;
+      rest_table_rank[2*i +: 2] = table_rank_rest;
     end
     for (int p = 0; p < 4; p++) begin
       logic [2:0] amount;
-      amount = 3'd0;
+      logic [2:0] later_amount;
+      amount       = 3'd0;
+      later_amount = 3'd0;
       for (int i = 0; i < 4; i++) begin
-        amount = amount + {2'b00, slot_data[i] & (slot_substream[i][1:0] == 2'(p))};
+        amount       = amount + {2'b00, front_data[i] & (slot_substream[i][1:0] == 2'(p))};
+        later_amount = later_amount + {2'b00, rest_data[i] & (slot_substream[i][1:0] == 2'(p))};
       end
-      push_count[3*p +: 3] = amount;
+      push_count[3*p +: 3]      = amount;
+      rest_push_count[3*p +: 3] = later_amount;
     end
     for (int s = 0; s < 32; s++) begin
       logic [2:0] amount;
-      amount = 3'd0;
+      logic [2:0] later_amount;
+      amount       = 3'd0;
+      later_amount = 3'd0;
       for (int i = 0; i < 4; i++) begin
-        amount = amount + {2'b00, slot_data[i] & (slot_substream[i] == 5'(s))};
+        amount       = amount + {2'b00, front_data[i] & (slot_substream[i] == 5'(s))};
+        later_amount = later_amount + {2'b00, rest_data[i] & (slot_substream[i] == 5'(s))};
       end
-      credit_need[s] = amount;
+      credit_need[s]      = amount;
+      rest_credit_need[s] = later_amount;
+    end
+    front_table_count = 3'd0;
+    rest_table_count  = 3'd0;
+    for (int i = 0; i < 4; i++) begin
+      front_table_count = front_table_count + {2'b00, front_table[i]};
+      rest_table_count  = rest_table_count + {2'b00, rest_table[i]};
     end
   end
 
@@ -227,11 +280,22 @@
   logic [2:0]   decide_credit_need [32];
   logic [2:0]   decide_drop_count;
 
+  logic         decide_rest;
+  logic [3:0]   rest_word;
+  logic [3:0]   rest_table_slots;
+  logic [7:0]   rest_part_ranks;
+  logic [7:0]   rest_table_ranks;
+  logic [2:0]   rest_table_total;
+  logic [11:0]  rest_push_total;
+  logic [2:0]   rest_credit_total [32];
+
   logic         take;
   logic         decide_load;
+  logic         rest_load;
 
-  assign beat_ready  = !decide_valid | take;
+  assign beat_ready  = !decide_valid | (take & !decide_rest);
   assign decide_load = beat_valid & beat_ready;
+  assign rest_load   = take & decide_rest;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -262,14 +326,14 @@
     end else if (decide_load) begin
       decide_error         <= |slot_error;
       decide_data          <= beat_data;
-      decide_word          <= slot_data;
-      decide_table         <= slot_table;
-      decide_header        <= header_any;
+      decide_word          <= front_data;
+      decide_table         <= front_table;
+      decide_header        <= header_any & !split;
       decide_header_words  <= slot_header_words;
       decide_header_format <= slot_header_format;
       decide_part_rank     <= part_rank;
       decide_table_rank    <= table_rank;
-      decide_table_count   <= table_count;
+      decide_table_count   <= front_table_count;
       decide_push_count    <= push_count;
       decide_drop_count    <= drop_count;
       for (int i = 0; i < 4; i++) begin
@@ -278,6 +342,47 @@
       for (int s = 0; s < 32; s++) begin
         decide_credit_need[s] <= credit_need[s];
       end
+    end else if (rest_load) begin
+      decide_word        <= rest_word;
+      decide_table       <= rest_table_slots;
+      decide_header      <= 1'b1;
+      decide_part_rank   <= rest_part_ranks;
+      decide_table_rank  <= rest_table_ranks;
+      decide_table_count <= rest_table_total;
+      decide_push_count  <= rest_push_total;
+      decide_drop_count  <= 3'd0;
+      for (int s = 0; s < 32; s++) begin
+        decide_credit_need[s] <= rest_credit_total[s];
+      end
+    end
+  end
+
+  // Second part of a split beat, taken after the first
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      decide_rest      <= 1'b0;
+      rest_word        <= '0;
+      rest_table_slots <= '0;
+      rest_part_ranks  <= '0;
+      rest_table_ranks <= '0;
+      rest_table_total <= '0;
+      rest_push_total  <= '0;
+      for (int s = 0; s < 32; s++) begin
+        rest_credit_total[s] <= '0;
+      end
+    end else if (decide_load) begin
+      decide_rest      <= split;
+      rest_word        <= rest_data;
+      rest_table_slots <= rest_table;
+      rest_part_ranks  <= rest_part_rank;
+      rest_table_ranks <= rest_table_rank;
+      rest_table_total <= rest_table_count;
+      rest_push_total  <= rest_push_count;
+      for (int s = 0; s < 32; s++) begin
+        rest_credit_total[s] <= rest_credit_need[s];
+      end
+    end else if (rest_load) begin
+      decide_rest <= 1'b0;
     end
   end
 
