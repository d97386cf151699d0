--- a/rtl/wdec_splitter.sv
+++ b/rtl/wdec_splitter.sv
@@ -91,7 +91,19 @@
   assign slot_table  = slot_table_kind & slot_live;
   assign slot_header = slot_header_kind & slot_live;
 
-  // Framing checks (a) (b) (c) and the table word count
+  // A table entry's bit count above 9 comes only from a corrupt table
+  logic [3:0] slot_bits_over;
+
+  for (genvar i = 0; i < 4; i++) begin : g_bits_over
+    logic [3:0] low_bits;
+    logic [3:0] high_bits;
+
+    assign low_bits          = beat_data[64*i+8 +: 4];
+    assign high_bits         = beat_data[64*i+40 +: 4];
+    assign slot_bits_over[i] = (low_bits > 4'd9) | (high_bits > 4'd9);
+  end
+
+  // Framing checks (a) (b) (c) (d) and the table word count
   logic [3:0] table_is;
   logic [3:0] slot_error;
   logic [7:0] table_rank;
@@ -114,7 +126,8 @@
       table_rank[2*i +: 2] = table_seen[1:0];
       slot_error[i]        = (slot_table[i] & !header_seen & table_is[table_seen[1:0]])
                            | (slot_header[i] & (header_seen | !table_is[table_seen[1:0]]))
-                           | (slot_header[i] & slot_zero_words[i]);
+                           | (slot_header[i] & slot_zero_words[i])
+                           | (slot_table[i] & slot_bits_over[i]);
       table_after_header   = table_after_header + {2'b00, slot_table[i] & header_seen};
       table_seen           = table_seen + {2'b00, slot_table[i]};
       header_seen          = header_seen | slot_header[i];
--- a/tb/wdec_tb.sv
+++ b/tb/wdec_tb.sv
@@ -425,6 +425,11 @@
       end
   endtask
 
+  // A table word with a bit count above 9 in either entry
+  function automatic logic bits_over(input logic [63:0] word);
+    return word[11:8] > 4'd9 || word[43:40] > 4'd9;
+  endfunction
+
   // Splitter framing from the drop state, over beats first to last - 1: the
   // first beat with a framing error (-1 if none) and the words dropped before
   // the restart header
@@ -457,7 +462,7 @@
           loading     = 1'b1;
           table_words = 0;
         end else if (tag[7:6] == 2'd2) begin
-          if (!loading)
+          if (!loading || bits_over(word))
             error_beat = beat;
           table_words++;
           if (table_words == 256)
@@ -1640,6 +1645,344 @@
     test_flush_in_stall();
   endtask
 
+  // ---------------------------------------------------------------- table bits
+  // A live table word with a bit count above 9 in either entry is a framing
+  // error. The streams are built from the clean tensor of framing_a_after,
+  // followed where needed by the header and table of framing_c_after, with
+  // one entry's bit count raised and empty slots placed to move the bad word
+  // into a chosen slot. The clean tensor's words are the last ones of
+  // framing_a.out.hex.
+  localparam int          BitsSweep  = 24;
+  localparam int          BitsRounds = BitsSweep + 6;
+
+  // Empty slots carry bit counts above 9 and the reserved tag bit, which
+  // the check must ignore
+  localparam logic [71:0] BadEmpty   = {8'h20, 64'h0000_0f00_0000_0f00};
+
+  logic [71:0] pieces [$];
+  int          bits_first_word;
+  int          bits_tensor_words;
+  int          tready_high_cycles = 0;
+
+  always @(negedge core_clk)
+    if (s_axis_tready === 1'b1)
+      tready_high_cycles <= tready_high_cycles + 1;
+
+  // Non-empty slots of a case file as {tag, word}, in stream order
+  task automatic add_pieces(input string name);
+    int count;
+    load_beats(name, count);
+    for (int beat = 0; beat < count; beat++)
+      for (int slot = 0; slot < 4; slot++)
+        if (u_source.beats[beat][256 + 8 * slot + 6 +: 2] != 2'd0)
+          pieces.push_back({u_source.beats[beat][256 + 8 * slot +: 8], u_source.beats[beat][64 * slot +: 64]});
+  endtask
+
+  // Table word for drop mode, every bit count above 9 in turn
+  function automatic logic [71:0] dropped_piece(input int number);
+    return {8'h80, 20'h0, 4'(15 - number % 6), 8'h0, 20'h0, 4'(10 + number % 6), 8'h0};
+  endfunction
+
+  function automatic void put_piece(input logic [71:0] piece, inout int position);
+    u_source.beats[position / 4][256 + 8 * (position % 4) +: 8] = piece[71:64];
+    u_source.beats[position / 4][64 * (position % 4) +: 64]     = piece[63:0];
+    position++;
+  endfunction
+
+  // Beats of the pieces from beat 0, with empty slots in front of piece
+  // target so that it lands in the given slot
+  function automatic int pack_pieces(input int target, input int slot);
+    int position;
+    int target_beat;
+    position    = 0;
+    target_beat = -1;
+    for (int index = 0; index < pieces.size(); index++) begin
+      if (index == target) begin
+        while (position % 4 != slot)
+          put_piece(BadEmpty, position);
+        target_beat = position / 4;
+      end
+      put_piece(pieces[index], position);
+    end
+    while (position % 4 != 0)
+      put_piece(BadEmpty, position);
+    beat_count = position / 4;
+    return target_beat;
+  endfunction
+
+  // Rounds 0 and 29 send the clean tensor behind bad table words in drop
+  // mode, with every reserved entry bit set. Rounds 1 and 26 send it with a
+  // second header and table behind it, and the offending beat waits until
+  // half of the tensor is out. Rounds 27 and 28 do the same with the second
+  // header in the offending beat (slot 0 and slot 2, the slots before it
+  // empty), so that header is refused with the beat. Rounds 2 to 25 raise one
+  // entry's bit count in one slot, of the first table word, the last, and the
+  // first again after a core reset. With the bad word in slots 1 to 3 the
+  // restart header shares its beat, so the offending beat is the first one
+  // after the flush or reset. The stream of these rounds is offered while the
+  // error of the round before is still set, so that its first beat waits
+  // through the flush or reset. Rounds 7 to 9 and 23 to 25 also hold ENABLE
+  // at 0 over it, so that STATUS.DROPPING can be read before that beat goes in.
+  task automatic test_table_bits();
+    string       path;
+    string       what;
+    int          count;
+    int          sweep;
+    logic        clean;
+    logic        middle;
+    logic        shared;
+    logic        hold_input;
+    int          slot;
+    int          entry;
+    int          word;
+    logic [3:0]  nbits;
+    logic        irq_on;
+    int          lead;
+    int          target;
+    logic [71:0] piece;
+    int          target_beat;
+    int          error_beat;
+    int          dropped;
+    int          words;
+    int          first;
+    int          taken_start;
+    int          taken;
+    int          words_then;
+    int          high_cycles;
+    logic        seen;
+
+    pieces.delete();
+    add_pieces("framing_a_after");
+    path  = {cases, "/framing_a.out.hex"};
+    count = count_lines(path);
+    bits_tensor_words = int'(pieces[0][23:0]);
+    if (pieces[0][71:70] != 2'd3 || count < bits_tensor_words) begin
+      fail($sformatf("framing_a_after does not open with a header, or %s holds fewer than its %0d words", path,
+                     bits_tensor_words));
+      return;
+    end
+    u_sink.load(path);
+    bits_first_word = count - bits_tensor_words;
+    flush_once("before the table bit cases");
+
+    for (int round = 0; round < BitsRounds; round++) begin
+      sweep  = round - 2;
+      clean  = round == 0 || round == BitsRounds - 1;
+      shared = round == BitsSweep + 3 || round == BitsSweep + 4;
+      middle = round == 1 || round == BitsSweep + 2 || shared;
+      if (clean) begin
+        lead  = 5;
+        word  = -1;
+        slot  = 1;
+        entry = 0;
+        nbits = 4'd0;
+        what  = round == 0 ? "bad table words in drop mode" : "recovery after a flush";
+      end else if (shared) begin
+        lead  = 0;
+        word  = 0;
+        slot  = round == BitsSweep + 3 ? 1 : 3;
+        entry = slot == 1 ? 1 : 0;
+        nbits = slot == 1 ? 4'd12 : 4'd11;
+        what  = {$sformatf("bits %0d:%0d of table word 0 at %0d in slot %0d", 11 + 32 * entry, 8 + 32 * entry,
+                           nbits, slot), " behind its header while a tensor decodes"};
+      end else if (middle) begin
+        lead  = 0;
+        word  = round == 1 ? 0 : 255;
+        slot  = round == 1 ? 0 : 3;
+        entry = round == 1 ? 0 : 1;
+        nbits = round == 1 ? 4'd10 : 4'd15;
+        what  = $sformatf("bits %0d:%0d of table word %0d at %0d in slot %0d while a tensor decodes",
+                          11 + 32 * entry, 8 + 32 * entry, word, nbits, slot);
+      end else begin
+        slot  = sweep % 4;
+        entry = (sweep / 4) % 2;
+        word  = sweep / 8 == 1 ? 255 : 0;
+        nbits = 4'(10 + 2 * (sweep / 8) + (slot + entry) % 2);
+        lead  = word == 0 ? (slot + 3) % 4 : sweep % 4;
+        what  = $sformatf("bits %0d:%0d of table word %0d at %0d in slot %0d", 11 + 32 * entry, 8 + 32 * entry,
+                          word, nbits, slot);
+        if (sweep >= 16)
+          what = {what, " after a core reset"};
+      end
+      irq_on     = round % 2 == 1;
+      words      = clean || middle ? bits_tensor_words : 0;
+      hold_input = !clean && !middle && word == 0 && slot > 0 && entry == 1;
+
+      // stream
+      pieces.delete();
+      for (int number = 0; number < lead; number++)
+        pieces.push_back(dropped_piece(round + number));
+      add_pieces("framing_a_after");
+      target = lead + 1 + word;
+      if (middle) begin
+        if (shared) begin
+          while (pieces.size() % 4 != 0)
+            pieces.push_back(BadEmpty);
+          repeat (slot - 1)
+            pieces.push_back(BadEmpty);
+        end
+        target = pieces.size() + 1 + word;
+        add_pieces("framing_c_after");
+      end
+      foreach (pieces[index]) begin
+        piece = pieces[index];
+        if (clean && piece[71:70] == 2'd2 && index >= lead) begin
+          piece[63:53] = '1;
+          piece[31:21] = '1;
+        end
+        if (!clean && index == target)
+          piece[8 + 32 * entry +: 4] = nbits;
+        pieces[index] = piece;
+      end
+      target_beat = pack_pieces(target, slot);
+      scan_stream(0, beat_count, error_beat, dropped);
+      if (clean)
+        target_beat = -1;
+      if (error_beat != target_beat)
+        fail($sformatf("%s: framing model finds the error in beat %0d, %0d expected", what, error_beat,
+                       target_beat));
+
+      first = u_sink.accepted;
+      u_sink.header_check   = 1'b0;
+      u_sink.stall_percent  = 0;
+      u_source.idle_percent = 0;
+      u_sink.expect_words(bits_first_word, bits_first_word + words, 1'b1);
+      reg_write(RegIrqEnable, {31'h0, irq_on});
+      taken_start = u_source.taken;
+
+      // the error of the round before holds until the flush or reset
+      if (sweep > 0 && sweep < BitsSweep) begin
+        seen = 1'b0;
+        u_source.start(0, beat_count);
+        if (hold_input && sweep >= 16)
+          reg_write(RegControl, 32'h0);
+        if (sweep >= 16)
+          fork
+            core_reset(ResetMinimum, 1'b0);
+            for (int cycle = 0; cycle < 8 && !seen; cycle++) begin
+              @(negedge fabric_clk);
+              seen = ahb_irq === 1'b0;
+            end
+          join
+        else if (hold_input) begin
+          reg_write(RegControl, ControlFlush);
+          poll_reg(RegControl, '1, 32'h0, {what, ", flush request taken"});
+        end else
+          flush(what);
+        if (sweep >= 16 && !seen)
+          fail($sformatf("%s: ahb_irq not cleared by the core reset", what));
+
+        // drop mode before the restart header
+        if (hold_input) begin
+          poll_reg(RegStatus, StatusFraming | StatusDropping, StatusDropping,
+                   {what, ", STATUS before the stream"});
+          if (u_source.taken != taken_start)
+            fail($sformatf("%s: %0d beats taken with ENABLE 0", what, u_source.taken - taken_start));
+          reg_write(RegControl, ControlEnable);
+        end
+      end else begin
+        fabric_cycles(2);
+        if (ahb_irq !== 1'b0)
+          fail($sformatf("%s: ahb_irq high before the stream", what));
+        u_source.start(0, middle ? target_beat : beat_count);
+      end
+      if (middle) begin
+        wait_sent(what);
+        wait_words(first + words / 2, what);
+        u_source.start(target_beat, beat_count);
+      end
+
+      // Every beat up to the offending one is taken. A stall on table queue
+      // room can still let s_axis_tready rise before the splitter reaches
+      // that beat, so it must stay low only once the error shows in STATUS.
+      if (clean) begin
+        wait_words(first + words, what);
+        wait_sent(what);
+      end else begin
+        for (int cycle = 0; cycle < ProgressLimit && u_source.taken - taken_start <= target_beat; cycle++)
+          @(negedge core_clk);
+        words_then = u_sink.accepted - first;
+        if (u_source.taken - taken_start <= target_beat)
+          fail($sformatf("%s: %0d beats taken, the bad word is in beat %0d", what, u_source.taken - taken_start,
+                         target_beat));
+      end
+      poll_reg(RegStatus, StatusFraming | (clean ? StatusDropping : 32'h0), clean ? 32'h0 : StatusFraming,
+               {what, ", STATUS"});
+      high_cycles = tready_high_cycles;
+
+      // A refused beat that holds the restart header still ends drop mode, so
+      // DROPPING must read 0 while the error holds.
+      if (!clean)
+        expect_reg(RegStatus, StatusFraming | StatusDropping, StatusFraming,
+                   {what, ", STATUS.DROPPING with the error"});
+
+      // ahb_irq follows the error only with IRQ_ENABLE bit 0 set
+      if (clean && ahb_irq !== 1'b0)
+        fail($sformatf("%s: ahb_irq high without a framing error", what));
+      if (!clean) begin
+        if (!irq_on) begin
+          fabric_cycles(8);
+          if (ahb_irq !== 1'b0)
+            fail($sformatf("%s: ahb_irq high with IRQ_ENABLE 0", what));
+          reg_write(RegIrqEnable, 32'h1);
+        end
+        seen = 1'b0;
+        for (int cycle = 0; cycle < 8 && !seen; cycle++) begin
+          @(negedge fabric_clk);
+          seen = ahb_irq === 1'b1;
+        end
+        if (!seen)
+          fail($sformatf("%s: ahb_irq low with FRAMING_ERROR and IRQ_ENABLE set", what));
+      end
+
+      // the words of the tensor in front and no more
+      wait_words(first + words, what);
+      core_cycles(clean ? 300 : 100);
+      taken = u_source.taken - taken_start;
+      if (clean) begin
+        $display("%t %s: %0d beats taken, %0d words", $realtime, what, taken, words);
+      end else begin
+        $display("%t %s: bad word in beat %0d, %0d beats taken, %0d of %0d words out when it went in",
+                 $realtime, what, target_beat, taken, words_then, words);
+        if (taken > target_beat + 3 || tready_high_cycles != high_cycles)
+          fail($sformatf("%s: %0d beats taken, s_axis_tready high for %0d cycles after the error", what, taken,
+                         tready_high_cycles - high_cycles));
+        if (middle && words_then >= words)
+          fail($sformatf("%s: every word of the tensor in front was out before the offending beat", what));
+      end
+      if (u_sink.accepted != first + words || m_axis_tvalid !== 1'b0)
+        fail($sformatf("%s: %0d words delivered, %0d expected, m_axis_tvalid %b", what, u_sink.accepted - first,
+                       words, m_axis_tvalid));
+
+      // a header refused with its beat reaches no staging macro
+      if (middle)
+        expect_reg(RegStatus, StatusBusy | StatusStaged, shared ? 32'h0 : StatusBusy, {what, ", STATUS.BUSY"});
+      dropped_expected += dropped;
+      check_counters(what);
+
+      // software stops the DMA, and a flush with its checks ends the error
+      // before each clean or middle round
+      if (!clean) begin
+        u_source.drop();
+        core_cycles(2);
+      end
+      if (middle || sweep == BitsSweep - 1) begin
+        flush(what);
+        core_cycles(40);
+        poll_reg(RegStatus, StatusFraming | StatusDropping, StatusDropping, {what, ", STATUS after the flush"});
+        seen = 1'b0;
+        for (int cycle = 0; cycle < 16 && !seen; cycle++) begin
+          @(negedge fabric_clk);
+          seen = ahb_irq === 1'b0;
+        end
+        if (!seen)
+          fail($sformatf("%s: ahb_irq still high after the flush", what));
+      end
+    end
+    reg_write(RegIrqEnable, 32'h0);
+    poll_reg(RegStatus, StatusFields, StatusLink, "STATUS after the table bit cases");
+  endtask
+
   // ---------------------------------------------------------------- core reset
   // STATUS and the counters from the first fabric cycle after a core reset
   // alone must show the reset data (LINK and CORE_RESET, every other field
@@ -2270,7 +2613,11 @@
       "random":       test_random();
       "edge":         test_edge();
       "skew":         test_skew();
-      "framing":      test_framing();
+      "framing", "table_bits": begin
+        if (test == "framing")
+          test_framing();
+        test_table_bits();
+      end
       "core_reset":   test_core_reset();
       "fabric_reset": begin
         test_status_reset();
--- a/model/decoder.py
+++ b/model/decoder.py
@@ -11,6 +11,7 @@
 SLOTS = 4
 SUBSTREAMS = 32
 TABLE_WORDS = 256
+MAX_BITS = 9
 MASK64 = (1 << 64) - 1
 
 
@@ -107,6 +108,8 @@
         if kind == 2:
             if table_words is None or table_words == TABLE_WORDS:
                 raise FramingError(beat, slot, "table word outside a table")
+            if max((word >> 8) & 0xF, (word >> 40) & 0xF) > MAX_BITS:
+                raise FramingError(beat, slot, "table entry with bit count above %d" % MAX_BITS)
             return (dropping, table_words + 1)
         if kind == 3:
             if table_words is not None and table_words < TABLE_WORDS:
@@ -173,7 +176,7 @@
             if header.table_end is None:
                 self.stalled = "tensor %d: table incomplete" % number
                 return
-            entries = [(entry & 0xFF, min((entry >> 8) & 0xF, 9), (entry >> 12) & 0x1FF) for entry in header.table]
+            entries = [(entry & 0xFF, (entry >> 8) & 0xF, (entry >> 12) & 0x1FF) for entry in header.table]
             symbols = []
             ends = []
             for substream in range(SUBSTREAMS):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -16,10 +16,21 @@
 
 import cases
 import decoder
-from stream import KIND_DATA, Tensor, pack_beats, schedule
+from stream import KIND_DATA, KIND_EMPTY, KIND_TABLE, Tensor, pack_beats, schedule
 from tans import STATES, Table, decode_chunks, encode, pack
 
-CASES = os.path.join(os.path.dirname(HERE), "tests", "cases")
+
+def find_cases():
+    """tests/cases beside the model, or of the repository that holds a patched copy of it."""
+    folder = os.path.dirname(HERE)
+    while not os.path.isdir(os.path.join(folder, "tests", "cases")):
+        if os.path.dirname(folder) == folder:
+            return os.path.join(os.path.dirname(HERE), "tests", "cases")
+        folder = os.path.dirname(folder)
+    return os.path.join(folder, "tests", "cases")
+
+
+CASES = find_cases()
 
 
 def small_stream(seed=7):
@@ -121,6 +132,92 @@
         self.assertEqual(model.outputs, tensor.output())
 
 
+# Empty slot that would fail the bit count check if it were a table word
+BAD_EMPTY = (0x20, 0x0000_0F00_0000_0F00)
+BAD_TABLE = (KIND_TABLE << 6, 0x0000_0F00_0000_0F00)
+
+
+def case_slots(name):
+    beats = decoder.read_beats(os.path.join(CASES, name + ".in.hex"))
+    return [piece for beat in beats for piece in beat if piece[0] >> 6 != KIND_EMPTY]
+
+
+def with_bits(piece, entry, nbits):
+    tag, word = piece
+    shift = 8 + 32 * entry
+    return (tag, word & ~(0xF << shift) | nbits << shift)
+
+
+def place(pieces, target, slot):
+    """Beats of the pieces in order, padded so that piece target lands in the given slot, and its beat."""
+    padding = (slot - target) % decoder.SLOTS
+    pieces = list(pieces[:target]) + [BAD_EMPTY] * padding + list(pieces[target:])
+    pieces += [BAD_EMPTY] * (-len(pieces) % decoder.SLOTS)
+    beats = [pieces[index:index + decoder.SLOTS] for index in range(0, len(pieces), decoder.SLOTS)]
+    return beats, (target + padding) // decoder.SLOTS
+
+
+class TableBitsTest(unittest.TestCase):
+
+    def setUp(self):
+        self.tensor = case_slots("framing_a_after")
+        self.following = case_slots("framing_c_after")
+        self.expected = decode_beats(place(self.tensor, 0, 0)[0]).outputs
+        self.assertEqual(len(self.expected), 20)
+
+    def assert_bits_error(self, model, beat, slot):
+        self.assertIsNotNone(model.error)
+        self.assertEqual((model.error.beat, model.error.slot), (beat, slot))
+        self.assertIn("bit count", model.error.reason)
+        self.assertEqual(model.beats_taken, beat)
+
+    def test_every_slot_and_entry(self):
+        for word in (0, 255):
+            for slot in range(decoder.SLOTS):
+                for entry in (0, 1):
+                    for nbits in range(10, 16):
+                        pieces = list(self.tensor)
+                        pieces[1 + word] = with_bits(pieces[1 + word], entry, nbits)
+                        beats, beat = place(pieces, 1 + word, slot)
+                        model = decode_beats(beats)
+                        self.assert_bits_error(model, beat, slot)
+                        self.assertEqual(model.outputs, [])
+
+    def test_error_while_decoding(self):
+        for word, slot, entry, nbits in ((0, 0, 0, 10), (255, 3, 1, 15)):
+            pieces = self.tensor + self.following
+            target = len(self.tensor) + 1 + word
+            pieces[target] = with_bits(pieces[target], entry, nbits)
+            beats, beat = place(pieces, target, slot)
+            model = decode_beats(beats)
+            self.assert_bits_error(model, beat, slot)
+            self.assertEqual(model.outputs, self.expected)
+
+    def test_first_beat_after_restart(self):
+        for slot in (1, 2, 3):
+            pieces = [BAD_TABLE] * (slot - 1) + self.tensor
+            pieces[slot] = with_bits(pieces[slot], slot % 2, 9 + slot)
+            model = decode_beats(place(pieces, slot, slot)[0])
+            self.assert_bits_error(model, 0, slot)
+            self.assertEqual(model.dropped, 0)
+
+    def test_dropped_before_restart(self):
+        model = decode_beats(place([BAD_TABLE] * 5 + self.tensor, 5, 1)[0])
+        self.assertIsNone(model.error)
+        self.assertEqual(model.dropped, 5)
+        self.assertEqual(model.outputs, self.expected)
+
+    def test_nine_bits_and_reserved_bits_pass(self):
+        pieces = [(tag, word | 0xFFE0_0000_FFE0_0000) if tag >> 6 == KIND_TABLE else (tag, word)
+                  for tag, word in self.tensor]
+        model = decode_beats(place(pieces, 0, 0)[0])
+        self.assertIsNone(model.error)
+        self.assertEqual(model.outputs, self.expected)
+        pieces[1] = with_bits(pieces[1], 0, 9)
+        pieces[256] = with_bits(pieces[256], 1, 9)
+        self.assertIsNone(decode_beats(place(pieces, 0, 0)[0]).error)
+
+
 class CaseTest(unittest.TestCase):
 
     def test_rate_case_tables(self):
