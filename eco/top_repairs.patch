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
 
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -72,12 +72,29 @@
                                              followed by a flush and a clean tensor;
                                              the prefill case with idle cycles
                                              between beats; a flush while the input
-                                             waits on credits
+                                             waits on credits; then streams built
+                                             from four tensors of random_short with
+                                             header 3 in slot 1, 2 or 3 of the beat
+                                             that ends tensor 0's data words, each
+                                             after a flush and decoded whole
 ``+test=core_reset``                         core reset in the middle of tensor 1 of
                                              the restart case; ``STATUS`` from the
-                                             first fabric cycle after it
+                                             first fabric cycle after it; then
+                                             ``CONTROL`` written 3 about 4 ns before
+                                             minimum core resets, and while the core
+                                             holds ENABLE 0 without a reset, with a
+                                             restart stream waiting: no beat before
+                                             the flush, and the stream decodes whole
 ``+test=fabric_reset``                       two fabric resets while the core decodes,
-                                             ``STATUS`` from the first ready cycle
+                                             ``STATUS`` from the first ready cycle;
+                                             then ``OUTPUT_WORDS`` age after fabric
+                                             resets of 200 and 16 cycles in the long
+                                             tensor; ``CONTROL`` written 0 or 3 about
+                                             30 ns into core resets of 40 to 100
+                                             cycles, and 3 at 1.5 ns before core
+                                             resets of 19 cycles, with a restart
+                                             stream offered from the first cycle
+                                             after each
 ``+test=reset_min +seed=5``                  minimum-length resets, core alone, fabric
                                              alone and both, from a random stop point
 ``+test=reset_min +seed=6``                  the same with other stop points
@@ -86,6 +103,10 @@
                                              ``STATUS`` reads
 ============================================ =========================================
 
+The rounds that follow in the framing, core_reset and fabric_reset runs also
+run alone, as ``+test=header_after_data``, ``+test=flush_enable`` and
+``+test=stale_transfer``. The sign-off takes twelve runs at most.
+
 3 Checks
 ========
 
diff -ruN a/tb/wdec_tb.sv b/tb/wdec_tb.sv
--- a/tb/wdec_tb.sv
+++ b/tb/wdec_tb.sv
@@ -2566,6 +2566,650 @@
     run_case("basic", 20, 10);
   endtask
 
+  // ---------------------------------------------------------------- tensors of a case
+  // A case is taken apart into tensors, so that new streams can be built from
+  // its headers, tables and data words. Data words carry no tensor number, so
+  // the words of each tensor are found by running the decode step over its
+  // substreams. Every decoded symbol must match the case's expected words,
+  // which also checks the split.
+  localparam int          MaxTensors     = 64;
+  localparam int          SubstreamDepth = 64;
+
+  logic [71:0]  tensor_header [MaxTensors];
+  int           tensor_data   [MaxTensors + 1];
+  int           tensor_word   [MaxTensors];
+  int           tensor_count  = 0;
+  logic [71:0]  table_pieces  [$];
+  logic [71:0]  data_pieces   [$];
+  logic [263:0] case_words    [MaxWords];
+
+  logic [63:0]  substream_words [SubstreamDepth];
+  int           substream_length;
+  int           substream_bits;
+
+  // Next bits of the substream, the first bit read as bit 0, or -1 past its
+  // last word
+  function automatic int next_bits(input int number);
+    int value;
+    value = 0;
+    for (int position = 0; position < number; position++) begin
+      if (substream_bits / 64 >= substream_length)
+        return -1;
+      value |= int'(substream_words[substream_bits / 64][substream_bits % 64]) << position;
+      substream_bits++;
+    end
+    return value;
+  endfunction
+
+  // Words that each substream of a tensor uses in its first steps
+  task automatic decode_tensor(input int tensor, input int steps, output int used [32], output logic ok);
+    logic [63:0] table_word;
+    logic [31:0] entry;
+    logic [7:0]  symbol;
+    int          state;
+    int          nbits;
+
+    ok = 1'b1;
+    for (int substream = 0; substream < 32; substream++) begin
+      substream_length = 0;
+      substream_bits   = 0;
+      for (int index = tensor_data[tensor]; index < data_pieces.size() && substream_length < SubstreamDepth;
+           index++)
+        if (int'(data_pieces[index][68:64]) == substream) begin
+          substream_words[substream_length] = data_pieces[index][63:0];
+          substream_length++;
+        end
+
+      state = next_bits(9);
+      for (int step = 0; step < steps && state >= 0; step++) begin
+        table_word = table_pieces[256 * tensor + state / 2][63:0];
+        entry      = state % 2 == 1 ? table_word[63:32] : table_word[31:0];
+        symbol     = case_words[tensor_word[tensor] + step][8 * substream +: 8];
+        if (entry[7:0] !== symbol) begin
+          fail($sformatf("tensor %0d, substream %0d, step %0d: the decode gives 0x%02h, the case 0x%02h", tensor,
+                         substream, step, entry[7:0], symbol));
+          ok = 1'b0;
+          return;
+        end
+        nbits = entry[11:8] > 4'd9 ? 9 : int'(entry[11:8]);
+        state = next_bits(nbits);
+        if (state >= 0)
+          state += int'(entry[20:12]);
+      end
+      if (state < 0) begin
+        fail($sformatf("tensor %0d, substream %0d: data words run out within %0d steps", tensor, substream, steps));
+        ok = 1'b0;
+        return;
+      end
+      used[substream] = (substream_bits + 63) / 64;
+    end
+  endtask
+
+  task automatic take_tensors(input string name);
+    string path;
+    int    words;
+    int    total;
+    int    used [32];
+    int    seen [32];
+    logic  ok;
+
+    pieces.delete();
+    table_pieces.delete();
+    data_pieces.delete();
+    tensor_count = 0;
+    add_pieces(name);
+
+    // headers, table words and data words
+    foreach (pieces[index])
+      case (pieces[index][71:70])
+        2'd3:
+          if (tensor_count < MaxTensors) begin
+            tensor_header[tensor_count] = pieces[index];
+            tensor_count++;
+          end
+        2'd2:    table_pieces.push_back(pieces[index]);
+        default: data_pieces.push_back(pieces[index]);
+      endcase
+
+    path  = {cases, "/", name, ".out.hex"};
+    words = count_lines(path);
+    if (words <= 0 || words > MaxWords || table_pieces.size() != 256 * tensor_count) begin
+      fail($sformatf("%s: %0d tensors with %0d table words, %s holds %0d words", name, tensor_count,
+                     table_pieces.size(), path, words));
+      tensor_count = 0;
+      return;
+    end
+    $readmemh(path, case_words);
+
+    // boundaries of the tensors among the data words
+    tensor_data[0] = 0;
+    total = 0;
+    for (int tensor = 0; tensor < tensor_count; tensor++) begin
+      tensor_word[tensor] = total;
+      total += int'(tensor_header[tensor][23:0]);
+      ok = total <= words;
+      if (ok)
+        decode_tensor(tensor, int'(tensor_header[tensor][23:0]), used, ok);
+      if (!ok) begin
+        fail($sformatf("%s: tensor %0d can't be taken apart", name, tensor));
+        tensor_count = 0;
+        return;
+      end
+      tensor_data[tensor + 1] = tensor_data[tensor];
+      foreach (used[substream]) begin
+        tensor_data[tensor + 1] += used[substream];
+        seen[substream] = 0;
+      end
+      for (int index = tensor_data[tensor]; index < tensor_data[tensor + 1] && index < data_pieces.size(); index++)
+        seen[data_pieces[index][68:64]]++;
+      foreach (used[substream])
+        if (seen[substream] != used[substream]) begin
+          fail($sformatf("%s: the data words of tensor %0d do not stand together", name, tensor));
+          tensor_count = 0;
+          return;
+        end
+    end
+    if (total != words || tensor_data[tensor_count] != data_pieces.size()) begin
+      fail($sformatf("%s: tensors give %0d words and %0d data words, the case %0d and %0d", name, total,
+                     tensor_data[tensor_count], words, data_pieces.size()));
+      tensor_count = 0;
+    end
+  endtask
+
+  // Header and table of a tensor, with its word count cut to a number of steps
+  function automatic void push_table(input int tensor, input int steps, input logic restart);
+    logic [71:0] header;
+    header       = tensor_header[tensor];
+    header[23:0] = 24'(steps);
+    header[33]   = restart;
+    pieces.push_back(header);
+    for (int index = 0; index < 256; index++)
+      pieces.push_back(table_pieces[256 * tensor + index]);
+  endfunction
+
+  // Data words of the first steps of a tensor, in stream order
+  task automatic push_data(input int tensor, input int steps);
+    int   used  [32];
+    int   taken [32];
+    int   substream;
+    logic ok;
+    decode_tensor(tensor, steps, used, ok);
+    foreach (taken[index])
+      taken[index] = 0;
+    for (int index = tensor_data[tensor]; index < tensor_data[tensor + 1] && ok; index++) begin
+      substream = int'(data_pieces[index][68:64]);
+      if (taken[substream] < used[substream]) begin
+        pieces.push_back(data_pieces[index]);
+        taken[substream]++;
+      end
+    end
+  endtask
+
+  // Expected words of the first steps of a tensor, from position on
+  function automatic void expect_steps(input int tensor, input int steps, inout int position);
+    for (int step = 0; step < steps; step++) begin
+      u_sink.expected[position] = {6'b0, tensor_header[tensor][32], step == steps - 1,
+                                   case_words[tensor_word[tensor] + step][255:0]};
+      position++;
+    end
+  endfunction
+
+  // ---------------------------------------------------------------- built streams
+  // Rounds of the header_after_data, stale_transfer and flush_enable runs.
+  // Every task call is expanded where it stands when the testbench is
+  // compiled, so all rounds run through one body, with the kind of round
+  // deciding the steps, and each register access and wait is written once.
+  // For the same reason the rounds run in a process of their own, since the
+  // main process alone is already slow to compile.
+  localparam int          RoundHeader       = 0;
+  localparam int          RoundStatusAge    = 1;
+  localparam int          RoundWriteInReset = 2;
+  localparam int          RoundWriteBefore  = 3;
+  localparam int          RoundWriteOnly    = 4;
+  localparam int          StreamQuiet       = 2000;
+  localparam int          WatchCycles       = 150;
+
+  int          round_kind   [$];
+  logic [31:0] round_value  [$];
+  int          round_length [$];
+  real         round_time   [$];
+  int          lost_streams = 0;
+
+  function automatic void add_round(input int kind, input logic [31:0] value, input int length, input real time_ns);
+    round_kind.push_back(kind);
+    round_value.push_back(value);
+    round_length.push_back(length);
+    round_time.push_back(time_ns);
+  endfunction
+
+  // Header 3 shares a beat with the last data words of tensor 0 and follows
+  // them, as ordering rule 5 allows. Headers 1 and 2 with their tables come
+  // before those words, so both staging macros hold complete tables when
+  // header 3 arrives, and one frees only after tensor 0 has ended. Four
+  // tensors of random_short are cut to 1 to 3, 2, 2 and 3 words, and empty
+  // slots after header 0 move header 3 into the given slot. The other rounds
+  // use a restart stream of two whole tensors. Returns the beat of header 3.
+  task automatic build_round_stream(input logic header_round, input int slot, output int total, output int target_beat);
+    int         usable [$];
+    int         tensors [4];
+    int         steps [4];
+    int         order [8];
+    int         parts;
+    int         tensor;
+    int         target;
+    int         empties;
+    int         error_beat;
+    int         dropped;
+    logic [7:0] tag;
+
+    for (int index = 0; index < tensor_count; index++)
+      if (tensor_header[index][23:0] >= 3)
+        usable.push_back(index);
+    if (header_round && usable.size() < slot + 3) begin
+      fail($sformatf("random_short: %0d tensors of 3 words or more, %0d needed", usable.size(), slot + 3));
+      return;
+    end
+
+    // parts in stream order, a table as the tensor number plus 4
+    if (header_round) begin
+      steps = '{slot, 2, 2, 3};
+      order = '{4, 5, 6, 0, 7, 1, 2, 3};
+      parts = 8;
+      for (int index = 0; index < 4; index++)
+        tensors[index] = usable[slot - 1 + index];
+    end else begin
+      tensors[0] = draw(tensor_count - 1);
+      tensors[1] = tensors[0] + 1;
+      for (int index = 0; index < 2; index++)
+        steps[index] = int'(tensor_header[tensors[index]][23:0]);
+      order = '{4, 0, 5, 1, 0, 0, 0, 0};
+      parts = 4;
+    end
+
+    pieces.delete();
+    target = -1;
+    for (int part = 0; part < parts; part++) begin
+      tensor = order[part] % 4;
+      if (header_round && order[part] == 7)
+        target = pieces.size();
+      if (order[part] >= 4)
+        push_table(tensors[tensor], steps[tensor], part == 0);
+      else
+        push_data(tensors[tensor], steps[tensor]);
+    end
+    empties = header_round ? (slot - target % 4 + 4) % 4 : 0;
+    repeat (empties)
+      pieces.insert(1, BadEmpty);
+    void'(pack_pieces(-1, 0));
+    target_beat = header_round ? (target + empties) / 4 : -1;
+
+    total = 0;
+    for (int index = 0; index < parts / 2; index++)
+      expect_steps(tensors[index], steps[index], total);
+
+    // header 3 behind data words in its beat, and a clean stream
+    if (header_round)
+      for (int index = 0; index <= slot; index++) begin
+        tag = u_source.beats[target_beat][256 + 8 * index +: 8];
+        if (tag[7:6] != (index < slot ? 2'd1 : 2'd3))
+          fail($sformatf("header after data stream: slot %0d of beat %0d holds tag 0x%02h", index, target_beat,
+                         tag));
+      end
+    scan_stream(0, beat_count, error_beat, dropped);
+    if (error_beat >= 0 || dropped != 0)
+      fail($sformatf("built stream: framing model finds an error in beat %0d and %0d dropped words", error_beat,
+                     dropped));
+    if (header_round)
+      $display("%t header 3 in slot %0d: tensors %0d %0d %0d %0d of random_short, %0d beats, header 3 in beat %0d",
+               $realtime, slot, tensors[0], tensors[1], tensors[2], tensors[3], beat_count, target_beat);
+  endtask
+
+  // A stopped decoder is the expected failure here, so the wait gives up
+  // after a shorter time without a word or a beat than wait_words does.
+  task automatic finish_stream(input int first, input int total, input int taken_start, input string what,
+                               output logic complete);
+    int          words_then;
+    int          beats_then;
+    int          idle;
+    logic [31:0] status;
+    logic [31:0] dropped;
+    logic        aborted;
+    string       input_state;
+
+    words_then = u_sink.accepted;
+    beats_then = u_source.taken;
+    idle       = 0;
+    while (u_sink.accepted < first + total && idle < StreamQuiet) begin
+      @(negedge core_clk);
+      if (u_sink.accepted != words_then || u_source.taken != beats_then) begin
+        words_then = u_sink.accepted;
+        beats_then = u_source.taken;
+        idle       = 0;
+      end else begin
+        idle++;
+      end
+    end
+    complete = u_sink.accepted >= first + total;
+
+    if (!complete) begin
+      lost_streams++;
+      u_ahb.read(RegStatus, status, aborted);
+      u_ahb.read(RegDroppedWords, dropped, aborted);
+      input_state = $sformatf("%0d of %0d beats taken, s_axis_tready %b, STATUS 0x%03h", u_source.taken - taken_start,
+                              beat_count, s_axis_tready, status & StatusFields);
+      fail($sformatf("%s: %0d of %0d words out and none for %0d cycles, %s", what, u_sink.accepted - first, total,
+                     StreamQuiet, input_state));
+
+      // the counter checks of later streams start from what the core counted
+      dropped_expected = int'(dropped);
+      return;
+    end
+    wait_sent(what);
+    core_cycles(300);
+    if (u_sink.accepted != first + total)
+      fail($sformatf("%s: %0d words accepted, %0d expected", what, u_sink.accepted - first, total));
+    check_counters(what);
+  endtask
+
+  // s_axis_tready over a window from now, counted in core edges: the cycles
+  // with it high, the first of them, and the beats taken before the first low
+  // stretch of 12 or more cycles that follows a taken beat, which is a flush
+  // while the DMA offers beats
+  int watch_high;
+  int watch_first_high;
+  int watch_beats;
+  int watch_flush_beats;
+  int watch_flush_edge;
+
+  task automatic watch_input(input int cycles, input int taken_start);
+    int low_run;
+    watch_high        = 0;
+    watch_first_high  = -1;
+    watch_flush_beats = 0;
+    watch_flush_edge  = -1;
+    low_run           = 0;
+    for (int edge_number = 1; edge_number <= cycles; edge_number++) begin
+      @(negedge core_clk);
+      if (s_axis_tready === 1'b1) begin
+        watch_high++;
+        if (watch_first_high < 0)
+          watch_first_high = edge_number;
+        low_run = 0;
+      end else begin
+        low_run++;
+        if (low_run == 12 && watch_flush_edge < 0 && u_source.taken != taken_start) begin
+          watch_flush_beats = u_source.taken - taken_start;
+          watch_flush_edge  = edge_number - 11;
+        end
+      end
+    end
+    watch_beats = u_source.taken - taken_start;
+  endtask
+
+  // ---------------------------------------------------------------- status age
+  // Case A of the stale transfers. OUTPUT_WORDS is read in every fabric cycle
+  // from the first one with ahb_hreadyout high after a fabric reset, while
+  // the long tensor decodes. A value v is the count from before word v + 1
+  // since the core reset was taken, so the snapshot is at least as old as the
+  // time from that word to the read's address phase.
+  task automatic status_age_round(input int length);
+    string      what;
+    logic [7:0] addresses [4];
+    logic       aborted;
+    int         count;
+    int         index;
+    int         first_read;
+    int         oldest_read;
+    realtime    taken;
+    real        age;
+    real        first_age;
+    real        oldest;
+
+    what = $sformatf("fabric reset of %0d cycles", length);
+    core_cycles(50 + draw(200));
+    fabric_reset(length);
+    addresses = '{RegOutputWords, RegOutputWords, RegOutputWords, RegOutputWords};
+    u_ahb.read_burst(addresses, 40, aborted);
+    first_read  = -1;
+    oldest_read = -1;
+    first_age   = 0.0;
+    oldest      = 0.0;
+    for (int read = 0; read < u_ahb.burst_reads; read++) begin
+      count = int'(u_ahb.burst_data[read]);
+      taken = u_ahb.burst_taken[read];
+      index = words_base + count;
+      if (count == 0)
+        continue;
+      if (index > u_sink.accepted || index >= MaxWords || u_sink.word_time[index - 1] > taken) begin
+        fail($sformatf("%s: OUTPUT_WORDS reads %0d on read %0d, more than were taken by then", what, count,
+                       read + 1));
+        continue;
+      end
+      age = 0.0;
+      if (index < u_sink.accepted && u_sink.word_time[index] < taken)
+        age = taken - u_sink.word_time[index];
+      if (first_read < 0) begin
+        first_read = read;
+        first_age  = age;
+      end
+      if (oldest_read < 0 || age > oldest) begin
+        oldest_read = read;
+        oldest      = age;
+      end
+    end
+    $display("%t %s: first OUTPUT_WORDS snapshot on read %0d, at least %0.1f ns old, the oldest %0.1f ns", $realtime,
+             what, first_read + 1, first_age, oldest);
+    if (aborted || first_read < 0)
+      fail($sformatf("%s: no OUTPUT_WORDS snapshot in %0d reads", what, u_ahb.burst_reads));
+    else if (oldest > StatusLatency)
+      fail($sformatf("%s: OUTPUT_WORDS reads %0d on read %0d, the count of at least %0.1f ns before, %0.1f ns allowed",
+                     what, u_ahb.burst_data[oldest_read], oldest_read + 1, oldest, StatusLatency));
+    poll_reg(RegStatus, StatusLink, StatusLink, {what, ", LINK"});
+  endtask
+
+  // ---------------------------------------------------------------- control writes
+  // CONTROL written about 30 ns into a core reset, shortly before a core
+  // reset that then starts off the core clock edge, or without a reset.
+  // Returns at the end of the reset, or of the write when there is none.
+  task automatic write_control(input int kind, input logic [31:0] value, input int length, input real time_ns,
+                               output string what);
+    realtime fall_time;
+    realtime write_time;
+    logic    written;
+
+    written = 1'b0;
+    fork
+      begin
+        if (kind == RoundWriteInReset) begin
+          wait (core_rst_n === 1'b0);
+          fall_time = $realtime;
+          #(time_ns);
+        end
+        reg_write(RegControl, value);
+        write_time = u_ahb.rise_time;
+        written    = 1'b1;
+      end
+      begin
+        if (kind == RoundWriteInReset) begin
+          core_reset(length, 1'b0);
+        end else if (kind == RoundWriteBefore) begin
+          wait (written);
+          #(write_time + time_ns - $realtime);
+          core_rst_n = 1'b0;
+          repeat (length) @(posedge core_clk);
+          #0.1;
+          core_rst_n = 1'b1;
+          note_core_reset();
+        end
+      end
+    join
+
+    if (kind == RoundWriteInReset) begin
+      what = $sformatf("CONTROL written %0d at %0.1f ns into a core reset of %0d cycles", value,
+                       write_time - fall_time, length);
+      if (write_time >= $realtime)
+        fail($sformatf("%s: the write ended after the reset", what));
+    end else if (kind == RoundWriteBefore) begin
+      what = $sformatf("CONTROL written %0d at %0.1f ns before a core reset of %0d cycles", value, time_ns, length);
+    end else begin
+      what = $sformatf("CONTROL written %0d while the core holds ENABLE 0", value);
+    end
+  endtask
+
+  // ---------------------------------------------------------------- rounds
+  // The header after data run puts header 3 in slot 1, 2 and 3, each stream
+  // after a flush. The stale transfer run reads the status age after fabric
+  // resets of 200 and 16 cycles (case A), writes CONTROL 0 or 3 about 30 ns
+  // into core resets of 40 to 100 cycles (cases B and C), and writes 3 at
+  // 1.5 ns before a core reset of 19 cycles. The flush with enable run writes
+  // CONTROL 3 about 4 ns before a minimum core reset, and 3 after 0 without a
+  // reset. The DMA offers each restart stream from the first cycle after the
+  // reset, or before the write when there is none.
+  task automatic test_built_streams();
+    string        what;
+    string        path;
+    logic [263:0] long_word [1];
+    logic         long_running;
+    int           kind;
+    logic [31:0]  value;
+    int           count;
+    int           total;
+    int           target_beat;
+    int           first;
+    int           taken_start;
+    logic         complete;
+
+    // schedule
+    if (stream_test == "header_after_data") begin
+      for (int slot = 1; slot < 4; slot++)
+        add_round(RoundHeader, ControlEnable, slot, 0.0);
+    end else if (stream_test == "stale_transfer") begin
+      add_round(RoundStatusAge, ControlEnable, 200, 0.0);
+      add_round(RoundStatusAge, ControlEnable, ResetMinimum, 0.0);
+      for (int round = 0; round < 6; round++)
+        add_round(RoundWriteInReset, round < 3 ? 32'h0 : ControlEnable | ControlFlush, 40 + draw(61),
+                  24.5 + 0.1 * real'(draw(21)));
+      for (int round = 0; round < 3; round++)
+        add_round(RoundWriteBefore, ControlEnable | ControlFlush, 19, 1.5);
+    end else begin
+      for (int round = 0; round < 3; round++)
+        add_round(RoundWriteBefore, ControlEnable | ControlFlush, ResetMinimum, 3.5 + 0.1 * real'(draw(11)));
+      for (int round = 0; round < 2; round++)
+        add_round(RoundWriteOnly, ControlEnable | ControlFlush, 0, 0.0);
+    end
+
+    take_tensors("random_short");
+    if (tensor_count < 2)
+      return;
+    u_sink.header_check   = 1'b0;
+    u_sink.stall_percent  = 0;
+    u_source.idle_percent = 0;
+    long_running          = 1'b0;
+
+    foreach (round_kind[round]) begin
+      kind  = round_kind[round];
+      value = round_value[round];
+
+      // the long tensor for case A, which a core reset ends before other rounds
+      if (kind == RoundStatusAge && !long_running) begin
+        load_beats("long", count);
+        collect_headers(count);
+        path = {cases, "/long.word.hex"};
+        if (count_lines(path) != 1 || header_count != 1) begin
+          fail($sformatf("%s missing or not one line, or the long case not one tensor", path));
+          return;
+        end
+        $readmemh(path, long_word);
+        u_sink.expect_repeated(long_word[0], header_words[0]);
+        u_source.start(0, count);
+        wait_words(u_sink.accepted + 64, "long tensor");
+        long_running = 1'b1;
+      end
+      if (kind != RoundStatusAge && long_running) begin
+        core_reset(ResetMinimum, 1'b1);
+        poll_reg(RegStatus, StatusFields, StatusDropping | StatusLink, "STATUS after the long tensor is cut");
+        long_running = 1'b0;
+      end
+      if (kind == RoundStatusAge) begin
+        status_age_round(round_length[round]);
+        continue;
+      end
+
+      // stream, offered at once after a flush or with ENABLE 0
+      if (kind != RoundHeader)
+        core_cycles(draw(40));
+      build_round_stream(kind == RoundHeader, round_length[round], total, target_beat);
+      if (kind == RoundHeader) begin
+        what = $sformatf("header 3 in slot %0d behind the last data words of tensor 0", round_length[round]);
+        flush_once({what, ", flush before the stream"});
+      end
+      if (kind == RoundWriteOnly) begin
+        reg_write(RegControl, 32'h0);
+        core_cycles(60);
+        if (s_axis_tready !== 1'b0)
+          fail($sformatf("CONTROL written 0: s_axis_tready %b after 60 cycles", s_axis_tready));
+      end
+      first       = u_sink.accepted;
+      taken_start = u_source.taken;
+      u_sink.expect_words(0, total, 1'b1);
+      if (kind == RoundHeader || kind == RoundWriteOnly)
+        u_source.start(0, beat_count);
+      if (kind == RoundWriteOnly) begin
+        core_cycles(20 + draw(20));
+        if (u_source.taken != taken_start)
+          fail($sformatf("CONTROL written 0: %0d beats taken", u_source.taken - taken_start));
+      end
+
+      // CONTROL write, the DMA offering the stream from the first cycle after a reset
+      if (kind != RoundHeader) begin
+        write_control(kind, value, round_length[round], round_time[round], what);
+        if (kind != RoundWriteOnly)
+          u_source.start(0, beat_count);
+        watch_input(WatchCycles, taken_start);
+        if (watch_high == 0)
+          $display("%t %s: s_axis_tready low for %0d cycles", $realtime, what, WatchCycles);
+        else
+          $display("%t %s: s_axis_tready high for %0d of %0d cycles from core edge %0d, %0d beats taken", $realtime,
+                   what, watch_high, WatchCycles, watch_first_high, watch_beats);
+      end
+
+      // ENABLE 0 keeps s_axis_tready low, and a flush comes before any beat
+      if (kind != RoundHeader && value == 32'h0) begin
+        if (watch_high != 0 || watch_beats != 0)
+          fail($sformatf("%s: s_axis_tready 1 for %0d cycles from core edge %0d after the reset, %0d beats taken",
+                         what, watch_high, watch_first_high, watch_beats));
+        expect_reg(RegControl, '1, value, {what, ", CONTROL"});
+        reg_write(RegControl, ControlEnable);
+      end else if (kind != RoundHeader && watch_flush_edge >= 0) begin
+        fail($sformatf("%s: %0d beats taken before a flush, which holds s_axis_tready low from core edge %0d",
+                       what, watch_flush_beats, watch_flush_edge));
+      end
+
+      // every word of the stream
+      finish_stream(first, total, taken_start, what, complete);
+      if (kind == RoundHeader && !complete) begin
+        u_source.drop();
+        core_cycles(2);
+        flush(what);
+        core_cycles(40);
+      end
+      if (kind != RoundHeader)
+        expect_reg(RegControl, '1, ControlEnable, {what, ", CONTROL afterwards"});
+    end
+    if (lost_streams == 0)
+      poll_reg(RegStatus, StatusFields, StatusLink, {stream_test, ": STATUS at the end"});
+  endtask
+
+  string stream_test        = "";
+  logic  built_streams_go   = 1'b0;
+  logic  built_streams_done = 1'b0;
+
+  initial begin
+    wait (built_streams_go);
+    test_built_streams();
+    built_streams_done = 1'b1;
+  end
+
   // ===========================================================================
   // Watchdog
   // ===========================================================================
@@ -2617,14 +3261,32 @@
         if (test == "framing")
           test_framing();
         test_table_bits();
+        if (test == "framing") begin
+          stream_test      = "header_after_data";
+          built_streams_go = 1'b1;
+          wait (built_streams_done);
+        end
+      end
+      "core_reset": begin
+        test_core_reset();
+        stream_test      = "flush_enable";
+        built_streams_go = 1'b1;
+        wait (built_streams_done);
       end
-      "core_reset":   test_core_reset();
       "fabric_reset": begin
         test_status_reset();
         test_fabric_reset();
+        stream_test      = "stale_transfer";
+        built_streams_go = 1'b1;
+        wait (built_streams_done);
       end
       "reset_min":    test_reset_min();
       "reset_sweep":  test_reset_sweep();
+      "header_after_data", "stale_transfer", "flush_enable": begin
+        stream_test      = test;
+        built_streams_go = 1'b1;
+        wait (built_streams_done);
+      end
       default:        fail($sformatf("unknown test %s", test));
     endcase
     finish_bench();
