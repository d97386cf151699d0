diff -ruN a/rtl/wdec_registers.sv b/rtl/wdec_registers.sv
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
diff -ruN a/rtl/wdec_top.sv b/rtl/wdec_top.sv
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
diff -ruN a/tb/wdec_tb.sv b/tb/wdec_tb.sv
--- a/tb/wdec_tb.sv
+++ b/tb/wdec_tb.sv
@@ -24,12 +24,15 @@
   localparam logic [31:0] StatusBusy      = 32'h0000_0004;
   localparam logic [31:0] StatusStaged    = 32'h0000_0030;
   localparam logic [31:0] StatusLink      = 32'h0000_0100;
+  localparam logic [31:0] StatusCoreReset = 32'h0000_0200;
+  localparam logic [31:0] StatusDefined   = 32'h0000_0337;
   localparam logic [31:0] ControlEnable   = 32'h0000_0001;
   localparam logic [31:0] ControlFlush    = 32'h0000_0002;
 
   localparam real         FabricPeriod    = 1.876;
   localparam real         FabricPhase     = 0.4142;
   localparam real         StatusLatency   = 25.0;
+  localparam longint      FabricPs        = 1876;
   localparam int          ResetMinimum    = 16;
   localparam int          FlushCycles     = 16;
   localparam int          FlushLongest    = FlushCycles + 4;
@@ -515,6 +518,8 @@
     u_ahb.read(address, data, aborted);
     if (aborted)
       fail($sformatf("read of 0x%02h cut by a fabric reset", address));
+    else
+      judge_read(address, data, u_ahb.address_time);
   endtask
 
   task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
@@ -522,6 +527,15 @@
     u_ahb.write(address, data, aborted);
     if (aborted)
       fail($sformatf("write of 0x%02h cut by a fabric reset", address));
+    else if (address == RegStatus && data[9])
+      note_core_reset_clear(u_ahb.rise_time);
+  endtask
+
+  // Reads in consecutive cycles, each judged against the reset model
+  task automatic burst_judged(input logic [7:0] addresses [4], input int count, output logic aborted);
+    u_ahb.read_burst(addresses, count, aborted);
+    for (int read = 0; read < u_ahb.burst_reads; read++)
+      judge_read(u_ahb.burst_address[read], u_ahb.burst_data[read], u_ahb.burst_taken[read]);
   endtask
 
   task automatic expect_reg(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
@@ -575,6 +589,324 @@
   endtask
 
   // ===========================================================================
+  // Status registers around resets
+  // ===========================================================================
+  // The register file's reset state is followed edge by edge from the pins.
+  // core_reset_seen rises after fabric edge 2 or 3 after core_rst_n falls and
+  // falls after edge 2 or 3 after it rises. CORE_RESET and show_reset_data
+  // are set while it is 1. CORE_RESET is cleared by a write of 1,
+  // show_reset_data by the first status capture with it at 0, which arrives
+  // within the status latency of the pin rising. Each value is 0, 1 or
+  // Either, where the documents allow both.
+  localparam byte    Either     = 2;
+  localparam int     ModelDepth = 1024;
+
+  longint core_fall_ps     = 0;
+  longint core_rise_ps     = -1;
+  longint fabric_fall_ps   = 0;
+  longint fabric_up_ps     = -1;
+  logic   fabric_resetting = 1'b1;
+
+  byte    model_flag       = 0;
+  byte    model_show       = 0;
+  byte    model_link       = 0;
+  logic   model_late       = 1'b0;
+  logic   show_clear       = 1'b0;
+
+  longint model_edge [ModelDepth];
+  byte    model_flags [ModelDepth];
+  byte    model_shows [ModelDepth];
+  byte    model_links [ModelDepth];
+  logic   model_lates [ModelDepth];
+
+  // Through a real variable, since the simulator takes $realtime as whole
+  // units inside an integer cast
+  function automatic longint picoseconds(input realtime value);
+    return longint'(value * 1000.0);
+  endfunction
+
+  function automatic int model_slot(input longint edge_ps);
+    return int'(((edge_ps + FabricPs / 2) / FabricPs) % ModelDepth);
+  endfunction
+
+  // Fabric edges from a pin change up to the edge at edge_ps; an edge at the
+  // change itself counts only with 'at' set
+  function automatic longint edges_since(input longint change_ps, input longint edge_ps, input logic at);
+    if (change_ps < 0 || edge_ps < change_ps)
+      return 0;
+    return (edge_ps - change_ps) / FabricPs + (((edge_ps - change_ps) % FabricPs != 0 || at) ? 1 : 0);
+  endfunction
+
+  // An edge at the same time as a pin change may or may not see it, so the
+  // counts are taken both ways and only agreeing cases are certain.
+  function automatic byte seen_after(input longint edge_ps);
+    if (edges_since(core_fall_ps, edge_ps, 1'b1) <= 1)
+      return 0;
+    if (core_rise_ps >= 0) begin
+      if (edges_since(core_rise_ps, edge_ps, 1'b0) >= 3)
+        return 0;
+      if (edges_since(core_rise_ps, edge_ps, 1'b1) >= 2)
+        return Either;
+    end
+    return edges_since(core_fall_ps, edge_ps, 1'b0) >= 3 ? 1 : Either;
+  endfunction
+
+  function automatic string tri_name(input byte value);
+    return value == Either ? "0 or 1" : $sformatf("%0d", value);
+  endfunction
+
+  always @(negedge core_rst_n) begin
+    core_fall_ps = picoseconds($realtime);
+    core_rise_ps = -1;
+    model_late   = 1'b0;
+  end
+
+  always @(posedge core_rst_n)
+    core_rise_ps = picoseconds($realtime);
+
+  always @(negedge fabric_rst_n) begin
+    fabric_fall_ps   = picoseconds($realtime);
+    fabric_resetting = 1'b1;
+    forget_reads();
+  end
+
+  // The state after each edge, taken just after it so that hreadyout shows
+  // the first edge out of the fabric reset
+  always @(posedge fabric_clk) begin
+    longint edge_ps;
+    byte    seen;
+    int     slot;
+    edge_ps = picoseconds($realtime);
+    #0.02;
+    seen = seen_after(edge_ps - FabricPs);
+    if (fabric_resetting) begin
+      model_flag = Either;
+      model_show = Either;
+      model_link = 0;
+      if (fabric_rst_n && ahb_hreadyout === 1'b1) begin
+        fabric_resetting = 1'b0;
+        fabric_up_ps     = edge_ps;
+        model_flag       = seen;
+        model_show       = seen;
+      end
+    end else begin
+      if (seen == 1)
+        model_flag = 1;
+      else if (seen == Either && model_flag != 1)
+        model_flag = Either;
+      if (seen == 1)
+        model_show = 1;
+      else if (seen == Either || model_show == 1)
+        model_show = Either;
+      if (seen == 0 && show_clear)
+        model_show = 0;
+      if (model_link == 0 && edge_ps > fabric_up_ps)
+        model_link = Either;
+
+      // the first status transfer after the reset has arrived
+      if (seen == 0 && core_rise_ps >= 0 && fabric_up_ps < core_fall_ps &&
+          real'(edge_ps + FabricPs - core_rise_ps) > 1000.0 * status_latency())
+        model_show = 0;
+    end
+    if (seen != 1)
+      show_clear = 1'b0;
+    if (core_rise_ps >= 0 && core_rise_ps < edge_ps && seen != 1)
+      model_late = 1'b1;
+
+    slot = model_slot(edge_ps);
+    model_edge[slot]  = edge_ps;
+    model_flags[slot] = model_flag;
+    model_shows[slot] = model_show;
+    model_links[slot] = model_link;
+    model_lates[slot] = model_late;
+  end
+
+  // Latency of the first status transfer after a core reset, from the pin
+  function automatic real status_latency();
+    return StatusLatency + 3.0 * core_period;
+  endfunction
+
+  // A write of 1 to CORE_RESET ending its data phase on an edge, unless
+  // core_reset_seen was 1 in that cycle
+  function automatic void note_core_reset_clear(input realtime edge_time);
+    longint edge_ps;
+    byte    seen;
+    int     slot;
+    edge_ps = picoseconds(edge_time);
+    seen    = seen_after(edge_ps - FabricPs);
+    model_flag = seen;
+    slot = model_slot(edge_ps);
+    if (model_edge[slot] == edge_ps)
+      model_flags[slot] = seen;
+  endfunction
+
+  // ---------------------------------------------------------------- reads
+  // Reads are judged while a test sets status_judging. The snapshot shown
+  // before show_reset_data rises is the value read before the core reset,
+  // the reset data of the crossing, or with traffic any value. After the
+  // reset only the core's own status can arrive (own_status, with LINK and
+  // every counter 0).
+  logic        status_judging = 1'b0;
+  logic        snapshot_free  = 1'b0;
+  logic [31:0] own_status     = StatusDropping | StatusLink;
+  string       judge_label    = "";
+  int          reset_data_reads = 0;
+
+  logic [31:0] held_value [8];
+  longint      held_ps    [8] = '{default: -1};
+  longint      own_seen_ps  = -1;
+  longint      link_seen_ps = -1;
+  longint      own_first_ps = -1;
+
+  function automatic void forget_reads();
+    own_seen_ps  = -1;
+    link_seen_ps = -1;
+  endfunction
+
+  function automatic string register_name(input logic [7:0] address);
+    case (address)
+      RegStatus:       return "STATUS";
+      RegDroppedWords: return "DROPPED_WORDS";
+      RegOutputWords:  return "OUTPUT_WORDS";
+      RegTensors:      return "TENSORS";
+      default:         return $sformatf("0x%02h", address);
+    endcase
+  endfunction
+
+  function automatic void judge_read(input logic [7:0] address, input logic [31:0] value, input realtime taken);
+    longint taken_ps;
+    longint state_ps;
+    int     slot;
+    int     index;
+    byte    flag;
+    byte    show;
+    byte    link;
+    logic   late;
+    logic   pre_reset;
+    logic   ok;
+    logic   fields_zero;
+    logic   held;
+
+    if (address != RegStatus && address != RegDroppedWords && address != RegOutputWords &&
+        address != RegTensors)
+      return;
+    index    = int'(address >> 2);
+    taken_ps = picoseconds(taken);
+    state_ps = taken_ps - FabricPs;
+
+    slot = model_slot(state_ps);
+    if (model_edge[slot] != state_ps) begin
+      if (status_judging)
+        fail($sformatf("%s: no reset model state for the read of %s at %t", judge_label, register_name(address),
+                       taken));
+      return;
+    end
+    flag = model_flags[slot];
+    show = model_shows[slot];
+    link = model_links[slot];
+    late = model_lates[slot];
+
+    // Reads before the core reset and outside any reset give the snapshot
+    // that a later reset holds. The first access after a fabric reset is
+    // judged like the reads after a core reset.
+    // A snapshot held across a fabric reset is not kept.
+    pre_reset = state_ps < core_fall_ps && state_ps != fabric_up_ps;
+    held      = held_ps[index] >= 0 && held_ps[index] < state_ps &&
+                (held_ps[index] > fabric_fall_ps || state_ps < fabric_fall_ps);
+    if (pre_reset || show == 0) begin
+      held_value[index] = value;
+      held_ps[index]    = state_ps;
+    end
+    if (state_ps > fabric_fall_ps) begin
+      if (address == RegStatus && value[8] && (link_seen_ps < 0 || state_ps < link_seen_ps))
+        link_seen_ps = state_ps;
+    end
+    if (pre_reset || !status_judging)
+      return;
+
+    if (link_seen_ps >= 0 && state_ps > link_seen_ps)
+      link = 1;
+
+    // transfers taken on edges 1 to 4 after the fall may see either value
+    if (edges_since(core_fall_ps, taken_ps, 1'b0) <= 4 && (core_rise_ps < 0 || taken_ps <= core_rise_ps)) begin
+      if (show == 0)
+        show = Either;
+      if (flag == 0)
+        flag = Either;
+    end
+    if (own_seen_ps > core_fall_ps && state_ps > own_seen_ps && show == Either)
+      show = 0;
+    if (show == 1)
+      reset_data_reads++;
+
+    ok = 1'b0;
+    if (address == RegStatus) begin
+      fields_zero = (value & ~(StatusLink | StatusCoreReset)) == 0;
+      if ((value & ~StatusDefined) == 0 && (flag == Either || value[9] == flag[0]) &&
+          (link == Either || value[8] == link[0])) begin
+        // reset data
+        if (show != 0 && fields_zero)
+          ok = 1'b1;
+        // a snapshot
+        if (show != 1) begin
+          if (late && (value & StatusFields) == own_status)
+            ok = 1'b1;
+          if (!late && held && (value & StatusFields & ~StatusLink) ==
+              (held_value[index] & StatusFields & ~StatusLink))
+            ok = 1'b1;
+          if (fields_zero && (!late || !value[8]))
+            ok = 1'b1;
+          if (!late && snapshot_free && value[8])
+            ok = 1'b1;
+        end
+      end
+      if (ok && show != 1 && late && (value & StatusFields) == own_status && !fields_zero &&
+          state_ps > fabric_fall_ps) begin
+        if (own_seen_ps <= core_fall_ps || state_ps < own_seen_ps)
+          own_seen_ps = state_ps;
+        if (own_first_ps <= core_fall_ps)
+          own_first_ps = taken_ps;
+        show_clear = 1'b1;
+      end
+    end else begin
+      if (value == 0)
+        ok = 1'b1;
+      if (show != 1 && !late && held &&
+          (value == held_value[index] || snapshot_free && value > held_value[index]))
+        ok = 1'b1;
+    end
+
+    if (!ok)
+      fail($sformatf("%s: %s taken on fabric edge %0d after core_rst_n fell (%0d after it rose) reads 0x%08h; %s",
+                     judge_label, register_name(address), edges_since(core_fall_ps, taken_ps, 1'b0),
+                     edges_since(core_rise_ps, taken_ps, 1'b1), value,
+                     $sformatf("model: reset data %s, CORE_RESET %s, LINK %s, own status possible %b",
+                               tri_name(show), tri_name(flag), tri_name(link), late)));
+  endfunction
+
+  // STATUS and the counters from the first fabric cycle after a core reset,
+  // which must all give the reset data
+  task automatic reads_after_core_reset(input string what);
+    logic [7:0] addresses [4];
+    logic       aborted;
+    int         edge_number;
+    addresses = '{RegStatus, RegDroppedWords, RegOutputWords, RegTensors};
+    judge_label = what;
+    burst_judged(addresses, 4, aborted);
+    if (aborted || u_ahb.burst_reads != 4) begin
+      fail($sformatf("%s: reads after the core reset cut short", what));
+      return;
+    end
+    edge_number = int'(edges_since(core_rise_ps, picoseconds(u_ahb.burst_taken[0]), 1'b1));
+    $display("%t %s: STATUS 0x%08h on fabric edge %0d after core_rst_n rose, counters %0d %0d %0d", $realtime,
+             what, u_ahb.burst_data[0], edge_number, u_ahb.burst_data[1], u_ahb.burst_data[2],
+             u_ahb.burst_data[3]);
+    if (edge_number > 2 || u_ahb.burst_data[0] !== (StatusLink | StatusCoreReset))
+      fail($sformatf("%s: STATUS reads 0x%08h on fabric edge %0d after core_rst_n rose, 0x%08h expected", what,
+                     u_ahb.burst_data[0], edge_number, StatusLink | StatusCoreReset));
+  endtask
+
+  // ===========================================================================
   // Resets
   // ===========================================================================
   task automatic note_core_reset();
@@ -1309,41 +1641,29 @@
   endtask
 
   // ---------------------------------------------------------------- core reset
-  // STATUS from the first fabric cycle after a core reset alone. Until the
-  // first status transfer after the reset arrives, STATUS holds the snapshot
-  // from before the reset or the reset data of the crossing (every field 0
-  // and LINK 1). The next value must be the core's own status, within the
-  // latency of a status register counted from the core reset register.
-  task automatic status_after_core_reset(input realtime release_time, input logic [31:0] held,
-                                         input logic [31:0] own);
+  // STATUS and the counters from the first fabric cycle after a core reset
+  // alone must show the reset data (LINK and CORE_RESET, every other field
+  // and counter 0) until the first status transfer after the reset arrives.
+  // That transfer must carry the core's own status, within the latency of a
+  // status register counted from the core reset register.
+  task automatic status_after_core_reset(input realtime release_time);
     logic [31:0] first;
     logic [31:0] data;
-    logic [31:0] held_mask;
-    string       shown;
     realtime     limit;
 
-    held_mask = StatusFraming | StatusDropping | StatusBusy | StatusLink;
-    reg_read(RegStatus, first);
-    first &= StatusFields;
-    if (first !== StatusLink && (first & held_mask) !== (held | StatusLink))
-      fail($sformatf("STATUS reads 0x%03h first after a core reset, 0x%03h or 0x%03h under mask 0x%03h expected",
-                     first, StatusLink, held | StatusLink, held_mask));
-    data = first;
-    for (int attempt = 0; attempt < 40 && data === first; attempt++) begin
+    reads_after_core_reset("core reset in tensor 1");
+    first = u_ahb.burst_data[0];
+    data  = first;
+    for (int attempt = 0; attempt < 40 && data === first; attempt++)
       reg_read(RegStatus, data);
-      data &= StatusFields;
-    end
-    shown = "the held snapshot";
-    if (first === StatusLink)
-      shown = "the reset data";
-    $display("%t STATUS after a core reset: 0x%03h, %s, from the first cycle, then 0x%03h %0.3f ns after the pin",
-             $realtime, first, shown, data, $realtime - release_time);
-    if (data !== own)
-      fail($sformatf("STATUS reads 0x%03h after 0x%03h following a core reset, 0x%03h expected", data, first,
-                     own));
+    $display("%t STATUS after a core reset: 0x%08h from the first cycle, then 0x%08h %0.3f ns after the pin",
+             $realtime, first, data, $realtime - release_time);
+    if (data !== (own_status | StatusCoreReset))
+      fail($sformatf("STATUS reads 0x%08h after 0x%08h following a core reset, 0x%08h expected", data, first,
+                     own_status | StatusCoreReset));
 
     // the read that saw the change ended at most one read after it
-    limit = StatusLatency + 3.0 * core_period + 2.0 * FabricPeriod;
+    limit = status_latency() + 2.0 * FabricPeriod;
     if ($realtime - release_time > limit)
       fail($sformatf("core status reached STATUS %0.3f ns after a core reset, at most %0.3f ns allowed",
                      $realtime - release_time, limit));
@@ -1390,10 +1710,10 @@
     if (u_sink.tlasts != 0)
       fail("restart case: tensor 1 ended before the reset");
 
-    // Five more cycles put the reset on a status transfer in flight, so the
-    // fabric side takes the reset data of the crossing. The held snapshot is
-    // seen with no delay, and either outcome passes.
+    // Five more cycles put the reset on a status transfer in flight
     core_cycles(5);
+    status_judging = 1'b1;
+    snapshot_free  = 1'b1;
 
     // reset with the DMA restarting at header 2 from the 8th edge
     @(posedge core_clk);
@@ -1412,8 +1732,10 @@
     note_core_reset();
     u_sink.expect_words(before_words, word_count, 1'b1);
 
-    // tensor 1 was in the lanes before the reset, and drop mode follows it
-    status_after_core_reset(release_time, StatusBusy, StatusDropping | StatusLink);
+    // drop mode follows the reset
+    status_after_core_reset(release_time);
+    status_judging = 1'b0;
+    snapshot_free  = 1'b0;
     reg_read(RegControl, data);
     if (data !== ControlEnable)
       fail($sformatf("CONTROL reads 0x%08h after a core reset, 0x1 expected", data));
@@ -1432,10 +1754,15 @@
   // Fabric resets while the core decodes: once in full flow, once with
   // ENABLE cleared, which the reset value of CONTROL must set again.
   task automatic fabric_reset_checks(input string what);
-    logic [31:0] data;
-    reg_read(RegControl, data);
-    if (data !== ControlEnable)
-      fail($sformatf("%s: CONTROL reads 0x%08h in the first access, 0x1 expected", what, data));
+    logic [7:0] addresses [4];
+    logic       aborted;
+    addresses   = '{RegControl, RegStatus, RegDroppedWords, RegOutputWords};
+    judge_label = what;
+    burst_judged(addresses, 4, aborted);
+    if (aborted || u_ahb.burst_reads != 4)
+      fail($sformatf("%s: first accesses cut short", what));
+    else if (u_ahb.burst_data[0] !== ControlEnable)
+      fail($sformatf("%s: CONTROL reads 0x%08h in the first access, 0x1 expected", what, u_ahb.burst_data[0]));
     expect_reg(RegIrqEnable, 32'h1, 32'h0,   {what, ", IRQ_ENABLE"});
     expect_reg(RegId,        '1,    IdValue, {what, ", ID"});
   endtask
@@ -1494,9 +1821,15 @@
     u_source.halt();
   endtask
 
-  task automatic test_reset_min();
+  // STATUS and the counters are judged in the first cycles after each reset
+  task automatic reset_min_round();
     stop_traffic("random");
+    status_judging = 1'b1;
+    snapshot_free  = 1'b1;
+    judge_label    = "minimum core reset";
     core_reset(ResetMinimum, 1'b1);
+    reads_after_core_reset("minimum core reset");
+    status_judging = 1'b0;
     run_case("basic", 20, 10);
 
     reg_write(RegIrqEnable, 32'h1);
@@ -1510,27 +1843,35 @@
 
     reg_write(RegIrqEnable, 32'h1);
     stop_traffic("random");
+    status_judging = 1'b1;
     both_resets(ResetMinimum, ResetMinimum);
     fabric_reset_checks("minimum resets together");
+    status_judging = 1'b0;
+    snapshot_free  = 1'b0;
     run_case("basic", 20, 10);
+  endtask
+
+  task automatic test_reset_min();
+    reset_min_round();
+    reset_min_round();
     poll_reg(RegStatus, StatusFields, StatusLink, "STATUS after the minimum resets");
   endtask
 
   // ---------------------------------------------------------------- reset sweep
   // Drop mode holds throughout the sweep, so STATUS shows it before and after
-  // each reset. Around a core reset it may also show the reset data of the
-  // status crossing.
-  int reset_data_reads = 0;
-
-  function automatic void sweep_status(input logic core_side, input int offset, input logic [31:0] value);
-    string side;
-    side = "fabric";
-    if (core_side)
-      side = "core";
-    if (core_side && value === StatusLink)
-      reset_data_reads++;
-    else if (value !== (StatusDropping | StatusLink))
-      fail($sformatf("%s reset at %0d: STATUS reads 0x%03h", side, offset, value));
+  // each reset. Reads around a core reset are judged against the reset model.
+  int reset_data_sweep = 0;
+  int first_cycle_reads = 0;
+
+  function automatic void sweep_status(input logic core_side, input int offset, input logic [31:0] value,
+                                       input realtime taken);
+    if (core_side) begin
+      judge_read(RegStatus, value, taken);
+      if ((value & StatusFields) === StatusLink)
+        reset_data_sweep++;
+    end else if ((value & StatusFields) !== (StatusDropping | StatusLink)) begin
+      fail($sformatf("fabric reset at %0d: STATUS reads 0x%03h", offset, value));
+    end
   endfunction
 
   // A reset of one side starts in each cycle of a window around a flush
@@ -1544,8 +1885,13 @@
     logic        error;
     logic        aborted;
     int          old_dropped;
+    logic        reset_done;
 
     flushes_before = flush_episodes;
+    reset_done     = 1'b0;
+    status_judging = core_side;
+    snapshot_free  = 1'b0;
+    judge_label    = $sformatf("core reset at %0d", offset);
     fork
       begin
         if (offset < 0) begin
@@ -1558,7 +1904,14 @@
         for (int read = 0; read < 3 && !aborted; read++) begin
           u_ahb.transfer(1'b0, RegStatus, 3'b010, 32'h0, status, error, aborted);
           if (!aborted)
-            sweep_status(core_side, offset, status & StatusFields);
+            sweep_status(core_side, offset, status, u_ahb.address_time);
+        end
+
+        // the first fabric cycle after a core reset that ends with the bus idle
+        if (core_side && !reset_done) begin
+          wait (reset_done);
+          reads_after_core_reset($sformatf("core reset at %0d", offset));
+          first_cycle_reads++;
         end
       end
       begin
@@ -1574,8 +1927,10 @@
           core_reset(ResetMinimum, 1'b0);
         else
           fabric_reset(ResetMinimum);
+        reset_done = 1'b1;
       end
     join
+    status_judging = 1'b0;
     fabric_cycles(40);
 
     // request taken, at most once
@@ -1618,11 +1973,256 @@
       sweep_step(1'b1, offset);
     for (int offset = -4; offset < 16; offset++)
       sweep_step(1'b0, offset);
-    $display("%t sweep: STATUS read as the reset data of the status crossing %0d times", $realtime,
-             reset_data_reads);
+    $display("%t sweep: STATUS read as reset data %0d times, and from the first cycle after %0d core resets",
+             $realtime, reset_data_sweep, first_cycle_reads);
     run_case("basic", 0, 0);
   endtask
 
+  // ---------------------------------------------------------------- status reset
+  // STATUS or a counter is read in every fabric cycle across a core reset
+  // that starts at an offset from a fabric edge. Over 24 core cycles of
+  // offsets the reset meets every phase of a status transfer, whose round
+  // trip is at most 16.9 ns.
+  real worst_status_latency = 0.0;
+
+  task automatic status_reset_step(input int offset, input logic traffic, input logic [7:0] address);
+    logic [7:0] addresses [4];
+    logic       aborted;
+    int         count;
+    realtime    last_taken;
+    real        latency;
+
+    addresses        = '{address, address, address, address};
+    count            = offset / 2 + 30;
+    reset_data_reads = 0;
+    own_first_ps     = -1;
+    judge_label      = $sformatf("%s core reset at offset %0d, %s", traffic ? "traffic," : "idle,", offset,
+                                 register_name(address));
+    snapshot_free    = traffic;
+    status_judging   = 1'b1;
+    fork
+      burst_judged(addresses, count, aborted);
+      begin
+        core_cycles(offset);
+        core_reset(ResetMinimum, traffic);
+      end
+    join
+    status_judging = 1'b0;
+
+    // the burst must cover the reset data and the arrival of the core status
+    last_taken = u_ahb.burst_taken[u_ahb.burst_reads - 1];
+    if (aborted || reset_data_reads == 0 ||
+        1000.0 * last_taken < real'(core_rise_ps) + 1000.0 * status_latency())
+      fail($sformatf("%s: reads ended at %t with %0d reads of reset data", judge_label, last_taken,
+                     reset_data_reads));
+    latency = 0.0;
+    if (address == RegStatus) begin
+      if (own_first_ps < core_rise_ps)
+        fail($sformatf("%s: the core's own status was never read", judge_label));
+      latency = real'(own_first_ps - core_rise_ps) / 1000.0;
+      if (latency > worst_status_latency)
+        worst_status_latency = latency;
+    end
+    if (address == RegStatus)
+      $display("%t %s: %0d reads of reset data, core status read from %0.3f ns after core_rst_n rose", $realtime,
+               judge_label, reset_data_reads, latency);
+    else
+      $display("%t %s: %0d reads of reset data", $realtime, judge_label, reset_data_reads);
+  endtask
+
+  // STATUS after a core reset with no traffic
+  task automatic expect_core_status(input logic [31:0] value, input string what);
+    judge_label = what;
+    poll_reg(RegStatus, '1, value, what);
+  endtask
+
+  // A write of 1 to CORE_RESET in each fabric cycle from before a core reset
+  // to after core_reset_seen falls. It is lost while core_reset_seen is 1
+  // and clears the bit after that.
+  task automatic sticky_write_sweep();
+    realtime write_end;
+    longint  end_ps;
+    byte     seen;
+    int      kept;
+    int      cleared;
+
+    kept    = 0;
+    cleared = 0;
+    for (int delay = 0; delay < 14; delay++) begin
+      judge_label = $sformatf("CORE_RESET written %0d cycles into a core reset", delay);
+      fork
+        core_reset(ResetMinimum, 1'b0);
+        begin
+          fabric_cycles(delay);
+          reg_write(RegStatus, StatusCoreReset);
+          write_end = u_ahb.rise_time;
+        end
+      join
+      end_ps = picoseconds(write_end);
+      seen   = seen_after(end_ps - FabricPs);
+      if (end_ps > core_rise_ps && seen == 1)
+        kept++;
+      if (end_ps > core_rise_ps && seen == 0)
+        cleared++;
+      fabric_cycles(2);
+      $display("%t %s: write ends on fabric edge %0d after core_rst_n rose, core_reset_seen %s, CORE_RESET %s",
+               $realtime, judge_label, edges_since(core_rise_ps, end_ps, 1'b1), tri_name(seen),
+               tri_name(model_flag));
+      if (model_flag == Either)
+        poll_reg(RegStatus, ~StatusCoreReset, own_status, judge_label);
+      else
+        poll_reg(RegStatus, '1, own_status | (model_flag == 1 ? StatusCoreReset : 0), judge_label);
+    end
+    if (kept == 0 || cleared == 0)
+      fail($sformatf("CORE_RESET write sweep: %0d writes in the last cycle of core_reset_seen, %0d after it",
+                     kept, cleared));
+  endtask
+
+  // Both resets at minimum length, the fabric reset starting offset fabric
+  // cycles after the core reset (before it when negative). STATUS and the
+  // counters are read in every cycle outside the fabric reset.
+  int set_after_fabric_reset = 0;
+  int read_after_core_reset  = 0;
+
+  task automatic both_resets_step(input int offset);
+    logic [7:0]  addresses [4];
+    logic        aborted;
+    logic [31:0] first_access;
+    int          count;
+
+    addresses      = '{RegStatus, RegDroppedWords, RegStatus, RegOutputWords};
+    count          = 27 + (offset < -8 ? -8 - offset : 0);
+    judge_label    = $sformatf("both resets, fabric reset at %0d", offset);
+    snapshot_free  = 1'b0;
+    status_judging = 1'b1;
+    first_access   = 'x;
+    fork
+      begin
+        if (offset < 0)
+          fabric_cycles(-offset);
+        core_reset(ResetMinimum, 1'b0);
+      end
+      begin
+        if (offset > 0)
+          fabric_cycles(offset);
+        fabric_reset(ResetMinimum);
+      end
+      begin
+        burst_judged(addresses, u_ahb.MaxBurst, aborted);
+        if (!aborted)
+          fail($sformatf("%s: reads not cut by the fabric reset", judge_label));
+        wait (fabric_rst_n === 1'b1);
+        burst_judged(addresses, count, aborted);
+        first_access = u_ahb.burst_data[0];
+        for (int read = 0; read < u_ahb.burst_reads; read++)
+          if (u_ahb.burst_address[read] == RegStatus &&
+              edges_since(core_rise_ps, picoseconds(u_ahb.burst_taken[read]), 1'b1) == 1)
+            read_after_core_reset++;
+      end
+    join
+    if (first_access[9] === 1'b1)
+      set_after_fabric_reset++;
+    $display("%t %s: first access 0x%08h, CORE_RESET %s", $realtime, judge_label, first_access,
+             tri_name(model_flag));
+    if (model_flag == Either)
+      poll_reg(RegStatus, ~StatusCoreReset, own_status, judge_label);
+    else
+      poll_reg(RegStatus, '1, own_status | (model_flag == 1 ? StatusCoreReset : 0), judge_label);
+    reg_write(RegStatus, StatusCoreReset);
+    expect_reg(RegStatus, '1, own_status, {judge_label, ", CORE_RESET cleared"});
+    status_judging = 1'b0;
+  endtask
+
+  task automatic test_status_reset();
+    logic [7:0]  addresses [4];
+    logic        aborted;
+    int          target;
+    logic [7:0]  address;
+
+    status_judging = 1'b1;
+    own_status     = StatusDropping | StatusLink;
+    expect_core_status(own_status, "STATUS after both resets released together");
+
+    // core resets alone, idle and in traffic
+    for (int offset = 0; offset < 24; offset++) begin
+      reg_write(RegStatus, StatusCoreReset);
+      expect_reg(RegStatus, '1, own_status, "CORE_RESET cleared before a core reset");
+      status_reset_step(offset, 1'b0, RegStatus);
+    end
+    for (int step = 0; step < 8; step++) begin
+      reg_write(RegStatus, StatusCoreReset);
+      prepare_case("basic", 20, 10);
+      u_source.start(0, beat_count);
+      target = 24 + 12 * step;
+      wait_words(case_first_word + target, "basic before a core reset");
+      address = step % 3 == 0 ? RegStatus : step % 3 == 1 ? RegOutputWords : RegTensors;
+      status_reset_step(3 * step, 1'b1, address);
+    end
+    $display("%t core status read at most %0.3f ns after core_rst_n rose, %0.3f ns allowed", $realtime,
+             worst_status_latency, status_latency());
+
+    // writes to STATUS
+    status_judging = 1'b1;
+    expect_core_status(own_status | StatusCoreReset, "CORE_RESET after a core reset");
+    reg_write(RegStatus, 32'h0);
+    expect_core_status(own_status | StatusCoreReset, "CORE_RESET after a write of 0");
+    reg_write(RegStatus, ~StatusCoreReset);
+    expect_core_status(own_status | StatusCoreReset, "STATUS after a write of 1 to every other bit");
+    reg_write(RegStatus, StatusCoreReset);
+    expect_core_status(own_status, "CORE_RESET after a write of 1");
+    reg_write(RegStatus, StatusCoreReset);
+    expect_core_status(own_status, "CORE_RESET after a second write of 1");
+    reg_write(RegStatus, ~StatusCoreReset);
+    expect_core_status(own_status, "CORE_RESET clear after a write of 1 to every other bit");
+    core_reset(ResetMinimum, 1'b0);
+    expect_core_status(own_status | StatusCoreReset, "CORE_RESET after another core reset");
+    reg_write(RegStatus, 32'hffff_ffff);
+    expect_core_status(own_status, "STATUS after a write of all ones");
+    sticky_write_sweep();
+
+    // a fabric reset clears CORE_RESET, and a core reset still seen sets it again
+    addresses = '{RegStatus, RegDroppedWords, RegOutputWords, RegTensors};
+    core_reset(ResetMinimum, 1'b0);
+    expect_core_status(own_status | StatusCoreReset, "CORE_RESET before a fabric reset");
+    fabric_reset(ResetMinimum);
+    judge_label = "fabric reset after a core reset";
+    burst_judged(addresses, 4, aborted);
+    if (u_ahb.burst_data[0] !== 32'h0)
+      fail($sformatf("STATUS reads 0x%08h in the first access after a fabric reset, 0 expected",
+                     u_ahb.burst_data[0]));
+    expect_core_status(own_status, "STATUS after a fabric reset");
+
+    @(posedge core_clk);
+    #0.1;
+    core_rst_n = 1'b0;
+    fabric_cycles(4);
+    fabric_reset(ResetMinimum);
+    judge_label = "fabric reset inside a core reset";
+    burst_judged(addresses, 4, aborted);
+    if (u_ahb.burst_data[0] !== StatusCoreReset)
+      fail($sformatf("STATUS reads 0x%08h in the first access after a fabric reset inside a core reset, 0x%08h expected",
+                     u_ahb.burst_data[0], StatusCoreReset));
+    fabric_cycles(4);
+    @(posedge core_clk);
+    #0.1;
+    core_rst_n = 1'b1;
+    note_core_reset();
+    expect_core_status(own_status | StatusCoreReset, "STATUS after a core reset that outlasts a fabric reset");
+    reg_write(RegStatus, StatusCoreReset);
+    expect_core_status(own_status, "CORE_RESET cleared before the resets together");
+
+    // both resets at each offset
+    for (int offset = -22; offset <= 16; offset++)
+      both_resets_step(offset);
+    $display("%t resets together: CORE_RESET set in %0d first accesses, STATUS read on the first edge after %0d core resets",
+             $realtime, set_after_fabric_reset, read_after_core_reset);
+    if (set_after_fabric_reset == 0 || read_after_core_reset == 0)
+      fail("resets together: no first access with CORE_RESET set or no read on the first edge after a core reset");
+
+    status_judging = 1'b0;
+    run_case("basic", 20, 10);
+  endtask
+
   // ===========================================================================
   // Watchdog
   // ===========================================================================
@@ -1672,7 +2272,10 @@
       "skew":         test_skew();
       "framing":      test_framing();
       "core_reset":   test_core_reset();
-      "fabric_reset": test_fabric_reset();
+      "fabric_reset": begin
+        test_status_reset();
+        test_fabric_reset();
+      end
       "reset_min":    test_reset_min();
       "reset_sweep":  test_reset_sweep();
       default:        fail($sformatf("unknown test %s", test));
diff -ruN a/tb/wdec_tb_ahb.sv b/tb/wdec_tb_ahb.sv
--- a/tb/wdec_tb_ahb.sv
+++ b/tb/wdec_tb_ahb.sv
@@ -24,6 +24,9 @@
 
   int errors = 0;
 
+  // Edge that took the address phase of the last transfer
+  realtime address_time = 0.0;
+
   initial begin
     ahb_hsel   = 1'b0;
     ahb_haddr  = '0;
@@ -112,6 +115,7 @@
         return;
       end
     end while (ready !== 1'b1);
+    address_time = rise_time;
 
     // data phase
     go_idle();
@@ -248,4 +252,90 @@
     end
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Reads in consecutive cycles
+  // ---------------------------------------------------------------------------
+  // Read n goes to addresses[n % 4]. The first address phase is driven at
+  // once, so it is taken on the next rising edge with hreadyout high. A
+  // fabric reset ends the burst, and the reads completed before it are kept.
+  localparam int MaxBurst = 96;
+
+  logic [7:0]  burst_address [MaxBurst];
+  logic [31:0] burst_data    [MaxBurst];
+  realtime     burst_taken   [MaxBurst];
+  int          burst_reads = 0;
+
+  task automatic read_burst(input logic [7:0] addresses [4], input int count, output logic aborted);
+    logic        ready;
+    logic        response;
+    logic        in_reset;
+    logic [31:0] data;
+    int          issued;
+    int          waits;
+
+    aborted     = 1'b0;
+    burst_reads = 0;
+    issued      = 0;
+    waits       = 0;
+    if (count > MaxBurst)
+      count = MaxBurst;
+
+    // never drive in the time step of a rising edge
+    if ($realtime >= rise_time + 1.876 - 0.001) begin
+      @(posedge fabric_clk);
+      #0.05;
+    end else if (fabric_clk === 1'b1 && $realtime < rise_time + 0.01) begin
+      #0.05;
+    end
+
+    ahb_hsel   <= 1'b1;
+    ahb_haddr  <= addresses[0];
+    ahb_htrans <= Nonseq;
+    ahb_hwrite <= 1'b0;
+    ahb_hsize  <= Word;
+    while (burst_reads < count) begin
+      // hreadyout and the read data for the coming edge
+      if (fabric_clk === 1'b1)
+        @(negedge fabric_clk);
+      ready    = ahb_hreadyout;
+      response = ahb_hresp;
+      data     = ahb_hrdata;
+      in_reset = !fabric_rst_n;
+      @(posedge fabric_clk);
+      #0.05;
+      if (in_reset) begin
+        go_idle();
+        aborted = 1'b1;
+        return;
+      end
+      if (ready !== 1'b1) begin
+        if (issued > burst_reads)
+          fail($sformatf("wait state in a read of 0x%02h", burst_address[burst_reads]));
+        if (++waits > 64) begin
+          fail("hreadyout low for 64 cycles before a read burst");
+          go_idle();
+          return;
+        end
+        continue;
+      end
+
+      // the edge ends the previous data phase and takes the next address
+      if (issued > burst_reads) begin
+        if (response !== 1'b0)
+          fail($sformatf("read of 0x%02h in a burst gave hresp %b", burst_address[burst_reads], response));
+        burst_data[burst_reads] = data;
+        burst_reads++;
+      end
+      if (issued < count) begin
+        burst_address[issued] = addresses[issued % 4];
+        burst_taken[issued]   = rise_time;
+        issued++;
+        if (issued < count)
+          ahb_haddr <= addresses[issued % 4];
+        else
+          go_idle();
+      end
+    end
+  endtask
+
 endmodule
diff -ruN a/tests/xsim/xsim_tb.sv b/tests/xsim/xsim_tb.sv
--- a/tests/xsim/xsim_tb.sv
+++ b/tests/xsim/xsim_tb.sv
@@ -102,6 +102,8 @@
   int    core_checks;
   int    fabric_checks;
   int    read_checks;
+  int    value_errors;
+  logic [31:0] read_data;
 
   task automatic report_unknown(string name, logic [255:0] value);
     unknowns++;
@@ -152,6 +154,7 @@
     ahb_hwdata <= write ? data : 'x;
     do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
     ahb_hwdata <= 'x;
+    read_data = ahb_hrdata;
     if (!write) begin
       read_checks++;
       if ($isunknown(ahb_hrdata)) begin
@@ -170,6 +173,15 @@
     ahb_transfer(1'b1, address, data, 3'b010, name);
   endtask
 
+  // STATUS.CORE_RESET must read a known, stated value
+  task automatic expect_core_reset(logic expected, string when);
+    ahb_read(8'h08, "STATUS");
+    if (read_data[9] !== expected) begin
+      value_errors++;
+      $display("%0t: STATUS.CORE_RESET reads %b %s, %b expected", $realtime, read_data[9], when, expected);
+    end
+  endtask
+
   // --------------------------------------------------------------------------
   // Stream source and sink
   // --------------------------------------------------------------------------
@@ -233,6 +245,7 @@
     read_checks       = 0;
     words_taken       = 0;
     tensors_taken     = 0;
+    value_errors      = 0;
 
     if (!$value$plusargs("case=%s", case_name)) begin
       case_name = "tests/cases/basic";
@@ -274,7 +287,10 @@
         @(posedge fabric_clk);
         ahb_read(8'h00, "ID");
         ahb_read(8'h04, "CONTROL");
-        ahb_read(8'h08, "STATUS");
+
+        // the core reset ended about 15 ns before the fabric reset, so it is
+        // no longer seen when the register file leaves its reset
+        expect_core_reset(1'b0, "after both resets");
         ahb_write(8'h0c, 32'h1, "IRQ_ENABLE");
         ahb_read(8'h0c, "IRQ_ENABLE");
         ahb_transfer(1'b0, 8'h08, 'x, 3'b000, "STATUS as a byte");
@@ -294,12 +310,25 @@
     ahb_read(8'h08, "STATUS");
     ahb_read(8'h14, "OUTPUT_WORDS");
     ahb_read(8'h18, "TENSORS");
+    expect_core_reset(1'b0, "after the stream");
+
+    // set by a core reset alone, cleared by a write of 1
+    @(posedge core_clk);
+    core_rst_n <= 1'b0;
+    repeat (ResetCycles) @(posedge core_clk);
+    core_rst_n <= 1'b1;
+    repeat (20) @(posedge fabric_clk);
+    expect_core_reset(1'b1, "after a core reset");
+    ahb_write(8'h08, 32'h200, "STATUS");
+    expect_core_reset(1'b0, "after a write of 1");
     repeat (4) @(posedge fabric_clk);
 
     $display("%0d core and %0d fabric cycles checked, %0d reads, %0d of %0d words and %0d tensors taken",
              core_checks, fabric_checks, read_checks, words_taken, words_expected, tensors_taken);
     if (unknowns != 0) begin
       $error("XSIM FAIL: %0d unknown control outputs, the first %s", unknowns, first_unknown);
+    end else if (value_errors != 0) begin
+      $error("XSIM FAIL: STATUS.CORE_RESET wrong in %0d reads", value_errors);
     end else if (words_taken == 0) begin
       $error("XSIM FAIL: no output word, so the run exercised no traffic");
     end else begin
