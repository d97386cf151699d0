// =============================================================================
// wdec_tb.sv
// Self-checking top-level testbench of the weight-stream decoder
// =============================================================================
`timescale 1ns/1ps

module wdec_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================
  localparam logic [7:0]  RegId           = 8'h00;
  localparam logic [7:0]  RegControl      = 8'h04;
  localparam logic [7:0]  RegStatus       = 8'h08;
  localparam logic [7:0]  RegIrqEnable    = 8'h0c;
  localparam logic [7:0]  RegDroppedWords = 8'h10;
  localparam logic [7:0]  RegOutputWords  = 8'h14;
  localparam logic [7:0]  RegTensors      = 8'h18;

  localparam logic [31:0] IdValue         = 32'h5744_4543;
  localparam logic [31:0] StatusFields    = 32'h0000_0137;
  localparam logic [31:0] StatusFraming   = 32'h0000_0001;
  localparam logic [31:0] StatusDropping  = 32'h0000_0002;
  localparam logic [31:0] StatusBusy      = 32'h0000_0004;
  localparam logic [31:0] StatusStaged    = 32'h0000_0030;
  localparam logic [31:0] StatusLink      = 32'h0000_0100;
  localparam logic [31:0] ControlEnable   = 32'h0000_0001;
  localparam logic [31:0] ControlFlush    = 32'h0000_0002;

  localparam real         FabricPeriod    = 1.876;
  localparam real         FabricPhase     = 0.4142;
  localparam real         StatusLatency   = 25.0;
  localparam int          ResetMinimum    = 16;
  localparam int          FlushCycles     = 16;
  localparam int          FlushLongest    = FlushCycles + 4;
  localparam int          OutputHold      = 1500;
  localparam int          LagPause        = 800;
  localparam int          PrefillWords    = 16 + 2;
  localparam int          StallQuiet      = 500;
  localparam int          ProgressLimit   = 20000;
  localparam int          MaxHeaders      = 4096;
  localparam int          MaxBeats        = 1 << 16;
  localparam int          MaxWords        = 1 << 16;

  // ===========================================================================
  // Run options
  // ===========================================================================
  string test       = "workload";
  string cases      = "tests/cases";
  int    seed       = 1;
  real   core_period;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b0;
  logic fabric_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.9434;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(FabricPhase);
    forever #(FabricPeriod / 2.0) fabric_clk = ~fabric_clk;
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic [18:0]  scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  wdec_top dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .scan_in       (19'b0),
    .scan_out      (scan_out)
  );

  wdec_tb_source u_source (
    .core_clk      (core_clk),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser)
  );

  wdec_tb_sink u_sink (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

  wdec_tb_ahb u_ahb (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // ===========================================================================
  // Failure count
  // ===========================================================================
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("%t FAIL: %s", $realtime, message);
  endfunction

  // ===========================================================================
  // Reset and port monitors
  // ===========================================================================
  int   core_low_edges    = 0;
  int   core_high_edges   = 0;
  int   fabric_low_edges  = 0;
  int   fabric_high_edges = 0;
  logic core_known        = 1'b0;
  logic fabric_known      = 1'b0;

  // Outputs are judged from the 8th core edge (6th fabric edge) of a reset,
  // which covers the synchronizer and the reset pipeline, until the 3rd edge
  // after release, before which the synchronized reset is still asserted.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges  <= core_low_edges + 1;
      core_high_edges <= 0;
      if (core_low_edges + 1 >= 8 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
        fail($sformatf("core reset edge %0d: s_axis_tready %b m_axis_tvalid %b, both must be 0",
                       core_low_edges + 1, s_axis_tready, m_axis_tvalid));
    end else begin
      core_low_edges  <= 0;
      core_high_edges <= core_high_edges + 1;
      core_known      <= 1'b1;
      if (core_high_edges < 3 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
        fail($sformatf("core edge %0d after reset: s_axis_tready %b m_axis_tvalid %b, both must be 0",
                       core_high_edges + 1, s_axis_tready, m_axis_tvalid));
    end
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_low_edges  <= fabric_low_edges + 1;
      fabric_high_edges <= 0;
      if (fabric_low_edges + 1 >= 6 && ahb_hreadyout !== 1'b0)
        fail($sformatf("fabric reset edge %0d: ahb_hreadyout %b, must be 0",
                       fabric_low_edges + 1, ahb_hreadyout));
    end else begin
      fabric_low_edges  <= 0;
      fabric_high_edges <= fabric_high_edges + 1;
      fabric_known      <= 1'b1;
      if (fabric_high_edges < 3 && ahb_hreadyout !== 1'b0)
        fail($sformatf("fabric edge %0d after reset: ahb_hreadyout %b, must be 0",
                       fabric_high_edges + 1, ahb_hreadyout));
    end
  end

  // Flushes seen on s_axis_tready: a low stretch of 12 or more core cycles
  // that starts and stays outside a core reset. The count and the length are
  // only meaningful while no beat is offered and ENABLE is 1.
  int      tready_low_run = 0;
  logic    low_run_clean  = 1'b0;
  int      flush_episodes = 0;
  int      flush_length   = 0;
  realtime flush_times [2];

  always @(posedge core_clk) begin
    if (s_axis_tready === 1'b1) begin
      tready_low_run <= 0;
      if (tready_low_run >= 12 && low_run_clean)
        flush_length <= tready_low_run;
    end else begin
      tready_low_run <= tready_low_run + 1;
      if (tready_low_run == 0)
        low_run_clean <= core_rst_n;
      else if (!core_rst_n)
        low_run_clean <= 1'b0;
      if (tready_low_run == 11 && low_run_clean && core_rst_n) begin
        flush_episodes <= flush_episodes + 1;
        flush_times    <= '{flush_times[1], $realtime};
      end
    end
  end

  // ===========================================================================
  // Port assertions
  // ===========================================================================
  a_output_stable: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
      m_axis_tvalid && !m_axis_tready |=>
        m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast) && $stable(m_axis_tuser)
  ) else $error("m_axis word changed or withdrawn before it was accepted");

  a_core_known: assert property (
    @(posedge core_clk) core_known |-> !$isunknown({s_axis_tready, m_axis_tvalid})
  ) else $error("s_axis_tready or m_axis_tvalid unknown after core reset");

  a_word_known: assert property (
    @(posedge core_clk) core_known && m_axis_tvalid === 1'b1 |->
      !$isunknown({m_axis_tdata, m_axis_tlast, m_axis_tuser})
  ) else $error("m_axis word unknown while tvalid");

  a_fabric_known: assert property (
    @(posedge fabric_clk) fabric_known |-> !$isunknown({ahb_hreadyout, ahb_hresp, ahb_irq})
  ) else $error("ahb_hreadyout, ahb_hresp or ahb_irq unknown after fabric reset");

  // ===========================================================================
  // Random numbers
  // ===========================================================================
  logic [31:0] random_state = 32'h1;

  function automatic int draw(input int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % range);
  endfunction

  // ===========================================================================
  // Waiting
  // ===========================================================================
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // Wait until the sink has accepted a number of words in all
  task automatic wait_words(input int count, input string what);
    int last;
    int idle;
    last = u_sink.accepted;
    idle = 0;
    while (u_sink.accepted < count) begin
      @(negedge core_clk);
      if (u_sink.accepted != last) begin
        last = u_sink.accepted;
        idle = 0;
      end else if (++idle > ProgressLimit) begin
        fail($sformatf("%s: no output word for %0d cycles, %0d words short", what, ProgressLimit,
                       count - u_sink.accepted));
        return;
      end
    end
  endtask

  // Wait until the source has sent every beat of its window
  task automatic wait_sent(input string what);
    int last;
    int idle;
    last = u_source.next_beat;
    idle = 0;
    while (!u_source.done()) begin
      @(negedge core_clk);
      if (u_source.next_beat != last) begin
        last = u_source.next_beat;
        idle = 0;
      end else if (++idle > ProgressLimit) begin
        fail($sformatf("%s: beat %0d not taken for %0d cycles", what, u_source.presented(), ProgressLimit));
        return;
      end
    end
  endtask

  // ===========================================================================
  // Test case files
  // ===========================================================================
  int   beat_count;
  int   word_count;

  int   header_count;
  int   header_beat    [MaxHeaders];
  int   header_words   [MaxHeaders];
  logic header_format  [MaxHeaders];
  logic header_restart [MaxHeaders];

  function automatic logic is_hex(input byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
           (character >= "A" && character <= "F");
  endfunction

  // Data lines of a hex file, or -1 when it can't be opened
  function automatic int count_lines(input string path);
    int    descriptor;
    int    count;
    string line;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return -1;
    count = 0;
    while ($fgets(line, descriptor) > 0)
      if (line.len() > 0 && is_hex(line[0]))
        count++;
    $fclose(descriptor);
    return count;
  endfunction

  task automatic finish_bench();
    int total;
    total = errors + u_ahb.errors + u_sink.errors;
    $display("FIGURE cycles %0d", u_sink.cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  task automatic load_beats(input string name, output int count);
    string path;
    path  = {cases, "/", name, ".in.hex"};
    count = count_lines(path);
    if (count <= 0 || count > MaxBeats) begin
      fail($sformatf("%s missing, empty or over %0d beats", path, MaxBeats));
      finish_bench();
    end
    u_source.load(path);
  endtask

  task automatic load_case(input string name);
    string       path;
    logic [31:0] lengths [2];
    load_beats(name, beat_count);
    path       = {cases, "/", name, ".out.hex"};
    word_count = count_lines(path);
    if (word_count <= 0 || word_count > MaxWords) begin
      fail($sformatf("%s missing, empty or over %0d words", path, MaxWords));
      finish_bench();
    end
    u_sink.load(path);
    path = {cases, "/", name, ".len.hex"};
    if (count_lines(path) != 2) begin
      fail($sformatf("%s missing or not two lines", path));
      finish_bench();
    end
    $readmemh(path, lengths);
    if (lengths[0] != beat_count || lengths[1] != word_count)
      fail($sformatf("%s gives %0d beats and %0d words, the files hold %0d and %0d", path,
                     lengths[0], lengths[1], beat_count, word_count));
  endtask

  // Headers of the loaded beats, in stream order
  task automatic collect_headers(input int count);
    logic [7:0]  tag;
    logic [63:0] word;
    header_count = 0;
    for (int beat = 0; beat < count; beat++)
      for (int slot = 0; slot < 4; slot++) begin
        tag  = u_source.beats[beat][256 + 8 * slot +: 8];
        word = u_source.beats[beat][64 * slot +: 64];
        if (tag[7:6] == 2'd3 && header_count < MaxHeaders) begin
          header_beat[header_count]    = beat;
          header_words[header_count]   = int'(word[23:0]);
          header_format[header_count]  = word[32];
          header_restart[header_count] = word[33];
          header_count++;
        end
      end
  endtask

  // Splitter framing from the drop state, over beats first to last - 1: the
  // first beat with a framing error (-1 if none) and the words dropped before
  // the restart header
  task automatic scan_stream(input int first, input int last, output int error_beat,
                             output int dropped);
    logic [7:0]  tag;
    logic [63:0] word;
    logic        dropping;
    logic        loading;
    int          table_words;
    dropping    = 1'b1;
    loading     = 1'b0;
    table_words = 0;
    error_beat  = -1;
    dropped     = 0;
    for (int beat = first; beat < last && error_beat < 0; beat++)
      for (int slot = 0; slot < 4 && error_beat < 0; slot++) begin
        tag  = u_source.beats[beat][256 + 8 * slot +: 8];
        word = u_source.beats[beat][64 * slot +: 64];
        if (tag[7:6] == 2'd0)
          continue;
        if (dropping && !(tag[7:6] == 2'd3 && word[33])) begin
          dropped++;
          continue;
        end
        dropping = 1'b0;
        if (tag[7:6] == 2'd3) begin
          if (loading || word[23:0] == 24'd0)
            error_beat = beat;
          loading     = 1'b1;
          table_words = 0;
        end else if (tag[7:6] == 2'd2) begin
          if (!loading)
            error_beat = beat;
          table_words++;
          if (table_words == 256)
            loading = 1'b0;
        end
      end
    // beats of the error beat and later are not taken
    if (error_beat >= 0)
      dropped = count_dropped(first, error_beat);
  endtask

  // Non-empty slots before the first restart header in beats first to last - 1
  function automatic int count_dropped(input int first, input int last);
    logic [7:0]  tag;
    logic [63:0] word;
    int          count;
    count = 0;
    for (int beat = first; beat < last; beat++)
      for (int slot = 0; slot < 4; slot++) begin
        tag  = u_source.beats[beat][256 + 8 * slot +: 8];
        word = u_source.beats[beat][64 * slot +: 64];
        if (tag[7:6] == 2'd3 && word[33])
          return count;
        if (tag[7:6] != 2'd0)
          count++;
      end
    return count;
  endfunction

  // tuser and tlast of every word, from headers first onwards
  task automatic set_header_flags(input int first, output int total);
    total = 0;
    for (int header = first; header < header_count; header++)
      for (int word = 0; word < header_words[header]; word++) begin
        if (total < MaxWords)
          u_sink.header_flags[total] = {header_format[header], word == header_words[header] - 1};
        total++;
      end
  endtask

  function automatic int words_from(input int first);
    int total;
    total = 0;
    for (int header = first; header < header_count; header++)
      total += header_words[header];
    return total;
  endfunction

  // ===========================================================================
  // Registers
  // ===========================================================================
  int words_base       = 0;
  int tensors_base     = 0;
  int dropped_expected = 0;

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    logic aborted;
    u_ahb.read(address, data, aborted);
    if (aborted)
      fail($sformatf("read of 0x%02h cut by a fabric reset", address));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic aborted;
    u_ahb.write(address, data, aborted);
    if (aborted)
      fail($sformatf("write of 0x%02h cut by a fabric reset", address));
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== value)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what,
                     address, data, value, mask));
  endtask

  // Status registers lag the core, so they are polled
  task automatic poll_reg(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                          input string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < 100; attempt++) begin
      reg_read(address, data);
      if ((data & mask) === value)
        return;
    end
    fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what,
                   address, data, value, mask));
  endtask

  task automatic check_counters(input string what);
    poll_reg(RegOutputWords,  '1, u_sink.accepted - words_base, {what, ", OUTPUT_WORDS"});
    poll_reg(RegTensors,      '1, u_sink.tlasts - tensors_base, {what, ", TENSORS"});
    poll_reg(RegDroppedWords, '1, dropped_expected,             {what, ", DROPPED_WORDS"});
  endtask

  // Flush and wait for the request to be taken
  task automatic flush(input string what);
    reg_write(RegControl, ControlEnable | ControlFlush);
    poll_reg(RegControl, '1, ControlEnable, {what, ", flush request taken"});
  endtask

  // Flush with the input idle: exactly one s_axis_tready low stretch of the
  // flush length, which the reset pipeline may lengthen by a few cycles
  task automatic flush_once(input string what);
    int flushes_before;
    flushes_before = flush_episodes;
    flush(what);
    core_cycles(60);
    $display("%t %s: s_axis_tready low for %0d cycles", $realtime, what, flush_length);
    if (flush_episodes - flushes_before != 1)
      fail($sformatf("%s: %0d flushes seen from one request", what, flush_episodes - flushes_before));
    else if (flush_length < FlushCycles || flush_length > FlushLongest)
      fail($sformatf("%s: s_axis_tready low for %0d cycles, the flush takes %0d", what, flush_length,
                     FlushCycles));
    expect_reg(RegControl, '1, ControlEnable, {what, ", CONTROL after the flush"});
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  task automatic note_core_reset();
    words_base       = u_sink.accepted;
    tensors_base     = u_sink.tlasts;
    dropped_expected = 0;
  endtask

  // The source drops its beat once the core is in reset, as a DMA reset with it
  task automatic core_reset(input int cycles, input logic drop_beat);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge core_clk);
      if (drop_beat && core_low_edges == 8)
        u_source.drop();
    end
    #0.1;
    core_rst_n = 1'b1;
    note_core_reset();
  endtask

  task automatic fabric_reset(input int cycles);
    @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b0;
    repeat (cycles) @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b1;
  endtask

  task automatic both_resets(input int core_length, input int fabric_length);
    @(posedge core_clk);
    #0.1;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    fork
      begin
        repeat (core_length) begin
          @(posedge core_clk);
          if (core_low_edges == 8)
            u_source.drop();
        end
        #0.1;
        core_rst_n = 1'b1;
        note_core_reset();
      end
      begin
        repeat (fabric_length) @(posedge fabric_clk);
        #0.1;
        fabric_rst_n = 1'b1;
      end
    join
  endtask

  // ===========================================================================
  // Clean case
  // ===========================================================================
  int case_first_word;

  task automatic prepare_case(input string name, input int stall, input int idle);
    int error_beat;
    int dropped;
    int total;
    load_case(name);
    collect_headers(beat_count);
    scan_stream(0, beat_count, error_beat, dropped);
    if (error_beat >= 0)
      fail($sformatf("%s: framing error in beat %0d of a clean case", name, error_beat));
    set_header_flags(0, total);
    if (total != word_count)
      fail($sformatf("%s: headers give %0d words, the expected file %0d", name, total, word_count));
    dropped_expected += dropped;
    u_sink.header_check   = 1'b1;
    u_sink.stall_percent  = stall;
    u_source.idle_percent = idle;
    case_first_word = u_sink.accepted;
    u_sink.expect_words(0, word_count, 1'b1);
    $display("%t case %s: %0d beats, %0d words, %0d tensors, tready low %0d%%, idle beats %0d%%",
             $realtime, name, beat_count, word_count, header_count, stall, idle);
  endtask

  task automatic finish_case(input string name);
    wait_words(case_first_word + word_count, name);
    wait_sent(name);
    core_cycles(300);
    if (u_sink.accepted != case_first_word + word_count)
      fail($sformatf("%s: %0d words accepted, %0d expected", name, u_sink.accepted - case_first_word,
                     word_count));
    check_counters(name);
  endtask

  task automatic run_case(input string name, input int stall, input int idle);
    prepare_case(name, stall, idle);
    u_source.start(0, beat_count);
    finish_case(name);
  endtask

  // Rate window of a tensor, from its 16th word (or the end of its first quarter) to its last
  task automatic rate_window(input int tensor, output int first, output int last);
    int start;
    start = case_first_word + words_from(0) - words_from(tensor);
    first = start + (header_words[tensor] / 4 < 16 ? header_words[tensor] / 4 : 16);
    last  = start + header_words[tensor] - 1;
  endtask

  // Cycles per word inside the rate window of a tensor
  task automatic tensor_rate(input int tensor, output real rate, output realtime start_time,
                             output realtime end_time);
    int first;
    int last;
    rate_window(tensor, first, last);
    if (last - first < 8 || last >= MaxWords) begin
      fail($sformatf("tensor %0d of %0d words too short or too late for a rate window", tensor,
                     header_words[tensor]));
      rate = 0.0;
      return;
    end
    rate       = real'(u_sink.word_cycle[last] - u_sink.word_cycle[first]) / real'(last - first);
    start_time = u_sink.word_time[first];
    end_time   = u_sink.word_time[last];
  endtask

  // ===========================================================================
  // Register map
  // ===========================================================================
  task automatic check_register_map();
    logic [7:0]  addresses [3];
    logic [31:0] values    [3];

    // reset values
    expect_reg(RegId,         '1, IdValue,       "ID");
    expect_reg(RegControl,    '1, ControlEnable, "CONTROL reset value");
    expect_reg(RegIrqEnable, 32'h1, 32'h0,       "IRQ_ENABLE reset value");
    poll_reg(RegStatus, StatusFields, StatusLink | StatusDropping, "STATUS after reset");
    expect_reg(RegDroppedWords, '1, 32'h0, "DROPPED_WORDS after reset");
    expect_reg(RegOutputWords,  '1, 32'h0, "OUTPUT_WORDS after reset");
    expect_reg(RegTensors,      '1, 32'h0, "TENSORS after reset");

    // read-write and read-only fields
    reg_write(RegIrqEnable, 32'h1);
    expect_reg(RegIrqEnable, 32'h1, 32'h1, "IRQ_ENABLE set");
    reg_write(RegIrqEnable, 32'h0);
    expect_reg(RegIrqEnable, 32'h1, 32'h0, "IRQ_ENABLE cleared");
    reg_write(RegId, 32'h0);
    expect_reg(RegId, '1, IdValue, "ID after a write");
    reg_write(RegStatus, 32'hffff_ffff);
    expect_reg(RegStatus, StatusFields, StatusLink | StatusDropping, "STATUS after a write");
    reg_write(RegOutputWords, 32'h1234_5678);
    expect_reg(RegOutputWords, '1, 32'h0, "OUTPUT_WORDS after a write");

    // unmapped words
    reg_write(8'h1c, 32'hffff_ffff);
    expect_reg(8'h1c, '1, 32'h0, "unmapped 0x1c");
    reg_write(8'h80, 32'hffff_ffff);
    expect_reg(8'h80, '1, 32'h0, "unmapped 0x80");
    expect_reg(8'hfc, '1, 32'h0, "unmapped 0xfc");

    // ERROR responses; the refused write of 0 would clear ENABLE
    u_ahb.expect_error(1'b1, RegControl, 3'b000, 32'h0);
    u_ahb.expect_error(1'b1, RegControl, 3'b001, 32'h0);
    u_ahb.expect_error(1'b1, RegControl, 3'b011, 32'h0);
    u_ahb.expect_error(1'b1, 8'h05,      3'b010, 32'h0);
    u_ahb.expect_error(1'b1, 8'h06,      3'b010, 32'h0);
    u_ahb.expect_error(1'b1, 8'h07,      3'b010, 32'h0);
    u_ahb.expect_error(1'b0, 8'h01,      3'b010, 32'h0);
    u_ahb.expect_error(1'b0, RegId,      3'b000, 32'h0);
    u_ahb.expect_error(1'b1, 8'h0d,      3'b000, 32'h1);
    expect_reg(RegControl,   '1,    ControlEnable, "CONTROL after refused writes");
    expect_reg(RegIrqEnable, 32'h1, 32'h0,         "IRQ_ENABLE after a refused write");

    // zero wait states back to back
    addresses[0] = RegId;
    addresses[1] = RegControl;
    addresses[2] = RegId;
    u_ahb.read_pipelined(addresses, values);
    if (values[0] !== IdValue || values[1] !== ControlEnable || values[2] !== IdValue)
      fail($sformatf("pipelined reads gave 0x%08h 0x%08h 0x%08h", values[0], values[1], values[2]));

    if (ahb_irq !== 1'b0)
      fail("ahb_irq high after reset");
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // ---------------------------------------------------------------- workload
  function automatic logic holds_table_word(input logic [31:0] tags);
    for (int slot = 0; slot < 4; slot++)
      if (tags[8 * slot + 6 +: 2] == 2'd2)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic test_workload();
    logic    traffic_done;
    logic    busy_seen;
    logic    staged_seen;
    logic [31:0] status;
    int      tensor;
    int      held;
    int      hold_word;
    int      stall;
    int      stall_run;
    int      gap;
    int      boundary;
    real     rate;
    realtime start_time;
    realtime end_time;
    int      first;
    int      last;
    real     table_reads;
    int      staging;
    longint  table_cycles [$];

    prepare_case("virus", 0, 0);
    traffic_done = 1'b0;
    busy_seen    = 1'b0;
    staged_seen  = 1'b0;
    stall        = 0;
    stall_run    = 0;

    // output held inside the tensor after the measured one until every queue
    // behind m_axis is full and the input stalls on credits
    tensor = header_count >= 3 ? 1 : 0;
    held   = tensor + 1;
    if (held >= header_count || header_words[held] < 256) begin
      fail("virus case needs a tensor of 256 words or more after the measured one");
      return;
    end
    hold_word = case_first_word + words_from(0) - words_from(held) + header_words[held] / 8;
    u_sink.hold(hold_word, OutputHold);
    u_source.start(0, beat_count);
    fork
      begin
        wait_words(case_first_word + word_count, "virus");
        traffic_done = 1'b1;
      end
      while (!traffic_done) begin
        reg_read(RegStatus, status);
        busy_seen   |= (status & StatusBusy) != 0;
        staged_seen |= (status & StatusStaged) != 0;
        if ((status & StatusStaged) == StatusStaged)
          fail("STATUS.TABLES_STAGED reads 3");
      end
      while (!traffic_done) begin
        @(negedge core_clk);
        stall_run = u_sink.holding && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0 ? stall_run + 1 : 0;
        if (stall_run > stall)
          stall = stall_run;
        if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && holds_table_word(s_axis_tuser))
          table_cycles.push_back(u_sink.cycle);
      end
    join
    finish_case("virus");
    if (!busy_seen)
      fail("STATUS.BUSY never seen during the virus");
    if (header_count > 1 && !staged_seen)
      fail("STATUS.TABLES_STAGED never seen nonzero during the virus");
    if (!u_sink.offered_held)
      fail("no word offered while m_axis_tready was held low in the virus case");
    $display("%t input stalled for %0d of the %0d cycles of the output hold", $realtime, stall, OutputHold);
    if (stall < OutputHold / 2)
      fail($sformatf("input stalled for only %0d cycles while the output was held for %0d", stall, OutputHold));

    // rate inside one tensor whose successor stages meanwhile
    tensor_rate(tensor, rate, start_time, end_time);
    gap = 0;
    for (int next = 1; next < header_count; next++) begin
      boundary = case_first_word + words_from(0) - words_from(next);
      if (int'(u_sink.word_cycle[boundary] - u_sink.word_cycle[boundary - 1]) > gap)
        gap = int'(u_sink.word_cycle[boundary] - u_sink.word_cycle[boundary - 1]);
    end
    $display("FIGURE cycles_per_word %0.3f", rate);
    $display("FIGURE tensor_gap_cycles %0d", gap);
    $display("FIGURE virus_start_ns %0.3f", start_time);
    $display("FIGURE virus_end_ns %0.3f", end_time);
    if (rate > 2.0)
      fail($sformatf("%0.3f cycles per word in tensor %0d, at most 2.0 allowed", rate, tensor));

    // Each word is one decode step, so one table read, of both substreams of
    // every lane. A lane issues at most one read a cycle, so a step rate of 1
    // leaves no room for a repeated read.
    rate_window(tensor, first, last);
    table_reads = 2.0 * real'(last - first) / real'(u_sink.word_cycle[last] - u_sink.word_cycle[first]);
    staging     = 0;
    foreach (table_cycles[i])
      if (table_cycles[i] >= u_sink.word_cycle[first] && table_cycles[i] <= u_sink.word_cycle[last])
        staging++;
    $display("FIGURE table_reads_per_lane_cycle %0.3f", table_reads);
    $display("FIGURE staging_cycles %0d", staging);
    if (staging == 0)
      fail("no table word taken inside the rate window, which must cover the staging of the next table");
  endtask

  // ---------------------------------------------------------------- basic
  // Register map, then three tensors with back-pressure. ENABLE is cleared in
  // the cycle the second header is offered and must stop the input.
  task automatic test_basic();
    int   taken;
    logic stayed_low;

    check_register_map();
    prepare_case("basic", 30, 0);
    if (header_count < 2) begin
      fail("basic case has fewer than two tensors");
      return;
    end
    u_source.start(0, beat_count);
    while (u_source.next_beat <= header_beat[1] && !u_source.done())
      @(negedge core_clk);
    reg_write(RegControl, 32'h0);
    core_cycles(100);
    taken      = u_source.taken;
    stayed_low = 1'b1;
    repeat (200) begin
      @(negedge core_clk);
      if (s_axis_tready !== 1'b0)
        stayed_low = 1'b0;
    end
    if (!stayed_low || u_source.taken != taken)
      fail("s_axis_tready not held low with CONTROL.ENABLE 0");
    expect_reg(RegControl, '1, 32'h0, "CONTROL with ENABLE 0");
    reg_write(RegControl, ControlEnable);
    finish_case("basic");
    poll_reg(RegStatus, StatusFields, StatusLink, "STATUS after the basic case");
  endtask

  // ---------------------------------------------------------------- random
  task automatic test_random();
    string name;
    if (!$value$plusargs("case=%s", name))
      name = "random";
    run_case(name, 20 + draw(50), 10 + draw(50));
    poll_reg(RegStatus, StatusFields, StatusLink, "STATUS after the random case");
  endtask

  // ---------------------------------------------------------------- long tensor
  // A tensor of more than 2^16 words, in which every substream repeats the
  // symbol of its initial state. Every word must equal the one word of
  // NAME.word.hex, with tlast on the W-th.
  task automatic test_long(input string name);
    string        path;
    logic [31:0]  lengths [2];
    logic [263:0] words [1];
    int           error_beat;
    int           dropped;
    int           first;

    load_beats(name, beat_count);
    collect_headers(beat_count);
    scan_stream(0, beat_count, error_beat, dropped);
    path = {cases, "/", name, ".word.hex"};
    if (count_lines(path) != 1) begin
      fail($sformatf("%s missing or not one line", path));
      return;
    end
    $readmemh(path, words);
    path = {cases, "/", name, ".len.hex"};
    if (count_lines(path) != 2) begin
      fail($sformatf("%s missing or not two lines", path));
      return;
    end
    $readmemh(path, lengths);
    if (header_count != 1 || header_words[0] < (1 << 16) || error_beat >= 0 || lengths[0] != beat_count ||
        lengths[1] != header_words[0]) begin
      fail($sformatf("%s: %0d tensors of %0d words, error beat %0d, %s gives %0d beats and %0d words", name,
                     header_count, header_words[0], error_beat, path, lengths[0], lengths[1]));
      return;
    end
    $display("%t case %s: %0d beats, one tensor of %0d words", $realtime, name, beat_count, header_words[0]);

    first = u_sink.accepted;
    dropped_expected += dropped;
    u_sink.header_check   = 1'b0;
    u_sink.stall_percent  = 0;
    u_source.idle_percent = 0;
    u_sink.expect_repeated(words[0], header_words[0]);
    u_source.start(0, beat_count);
    wait_words(first + header_words[0], name);
    wait_sent(name);
    core_cycles(300);
    if (u_sink.accepted != first + header_words[0])
      fail($sformatf("%s: %0d words accepted, %0d expected", name, u_sink.accepted - first, header_words[0]));
    check_counters(name);
  endtask

  // ---------------------------------------------------------------- edge
  // The long tensor, then the edge case with the output held for 600 cycles
  // across the boundary into a one-word tensor. The edge case can start only
  // once every lane has finished the long tensor.
  task automatic test_edge();
    int tensor;
    int boundary;

    test_long("long");
    prepare_case("edge", 25, 10);
    tensor = -1;
    for (int header = 1; header < header_count && tensor < 0; header++)
      if (header_words[header] == 1)
        tensor = header;
    if (tensor < 0) begin
      fail("edge case has no one-word tensor after its first");
      return;
    end
    boundary = case_first_word + words_from(0) - words_from(tensor);
    u_sink.hold(boundary - 1, 600);
    u_source.start(0, beat_count);
    finish_case("edge");
    if (!u_sink.offered_held)
      fail("no word offered while m_axis_tready was held low");
    poll_reg(RegStatus, StatusFields, StatusLink, "STATUS after the edge case");
  endtask

  // ---------------------------------------------------------------- skew
  task automatic test_skew();
    int      tensor;
    real     rate;
    realtime start_time;
    realtime end_time;

    run_case("skew", 0, 0);
    tensor = 0;
    for (int header = 1; header < header_count; header++)
      if (header_words[header] > header_words[tensor])
        tensor = header;
    tensor_rate(tensor, rate, start_time, end_time);
    $display("FIGURE skew_cycles_per_word %0.3f", rate);
    if (rate > 2.0)
      fail($sformatf("%0.3f cycles per word in the skewed tensor, at most 2.0 allowed", rate));
    test_lag();
    test_maxbits();
  endtask

  // ---------------------------------------------------------------- maxbits
  // Every step reads 9 bits, so each partition needs 0.5625 words a cycle
  // from its word buffer, more than the virus does
  task automatic test_maxbits();
    real     rate;
    realtime start_time;
    realtime end_time;

    run_case("maxbits", 0, 0);
    if (header_count != 1 || header_words[0] < 64) begin
      fail("maxbits case needs one tensor of 64 words or more");
      return;
    end
    tensor_rate(0, rate, start_time, end_time);
    $display("FIGURE maxbits_cycles_per_word %0.3f", rate);
    if (rate > 2.0)
      fail($sformatf("%0.3f cycles per word with 9 bits every step, at most 2.0 allowed", rate));
  endtask

  // ---------------------------------------------------------------- lag
  // In tensor p the last words of partition p come after the next header and
  // table, and the input pauses before them. The other partitions finish
  // first, and the next table must wait for partition p.
  task automatic test_lag();
    int         pauses [16];
    int         count;
    int         table_words;
    int         header;
    logic [7:0] tag;

    prepare_case("lag", 0, 0);
    count       = 0;
    table_words = 0;
    header      = -1;
    for (int beat = 0; beat < beat_count; beat++)
      for (int slot = 0; slot < 4; slot++) begin
        tag = u_source.beats[beat][256 + 8 * slot +: 8];
        if (tag[7:6] == 2'd3) begin
          header++;
          table_words = 0;
        end else if (tag[7:6] == 2'd2) begin
          table_words++;
          if (table_words == 256 && header > 0 && count < 16) begin
            pauses[count] = beat + 1;
            count++;
          end
        end
      end
    if (count < 4)
      fail($sformatf("lag case: %0d tables after the first, 4 expected", count));
    u_source.pause(pauses, count, LagPause);
    u_source.start(0, beat_count);
    finish_case("lag");
    u_source.pause(pauses, 0, 0);
  endtask

  // ---------------------------------------------------------------- framing
  // Each framing error stops the input, raises the status bit and the
  // interrupt, and is cleared by a flush while a word waits on m_axis.
  task automatic test_framing_case(input string variant);
    string          name;
    int             error_beat;
    int             after_error;
    int             dropped;
    int             after_dropped;
    int             after_beats;
    int             after_words;
    int             before_words;
    int             first;
    int             taken_start;
    int             taken;
    int             quiet;
    logic           seen;
    logic           started;
    logic [257:0]   held;

    name = {"framing_", variant};

    // part after the flush
    load_beats({name, "_after"}, after_beats);
    collect_headers(after_beats);
    scan_stream(0, after_beats, after_error, after_dropped);
    if (after_error >= 0)
      fail($sformatf("%s_after: framing error in beat %0d", name, after_error));
    after_words = 0;
    started     = 1'b0;
    for (int header = 0; header < header_count; header++) begin
      started |= header_restart[header];
      if (started)
        after_words += header_words[header];
    end

    // part before the flush
    load_case(name);
    scan_stream(0, beat_count, error_beat, dropped);
    before_words = word_count - after_words;
    if (error_beat < 0 || before_words < 1) begin
      fail($sformatf("%s: no framing error (%0d) or no word before it (%0d)", name, error_beat,
                     before_words));
      return;
    end
    $display("%t case %s: error in beat %0d of %0d, %0d words before the flush and %0d after",
             $realtime, name, error_beat, beat_count, before_words, after_words);

    first = u_sink.accepted;
    u_sink.header_check   = 1'b0;
    u_sink.stall_percent  = 0;
    u_source.idle_percent = 0;
    u_sink.expect_words(0, before_words, 1'b1);
    u_sink.hold(first + before_words - 1, 1 << 30);
    taken_start = u_source.taken;
    u_source.start(0, beat_count);

    // every beat before the offending one is taken, then s_axis_tready stays
    // low; the offending beat and one more may sit in input registers
    for (int cycle = 0; cycle < ProgressLimit && u_source.taken - taken_start < error_beat; cycle++)
      @(negedge core_clk);
    quiet = 0;
    for (int cycle = 0; cycle < ProgressLimit && quiet < 500; cycle++) begin
      @(negedge core_clk);
      quiet = s_axis_tready === 1'b0 ? quiet + 1 : 0;
    end
    taken = u_source.taken - taken_start;
    if (quiet < 500 || taken < error_beat || taken > error_beat + 2)
      fail($sformatf("%s: %0d beats taken, s_axis_tready low for %0d cycles; offending beat %0d", name,
                     taken, quiet, error_beat));
    repeat (500) begin
      @(negedge core_clk);
      if (s_axis_tready !== 1'b0)
        quiet = 0;
    end
    if (quiet == 0 || u_source.taken - taken_start != taken)
      fail($sformatf("%s: s_axis_tready high again before the flush", name));
    poll_reg(RegStatus, StatusFraming, StatusFraming, {name, ", STATUS.FRAMING_ERROR"});

    // interrupt follows IRQ_ENABLE
    fabric_cycles(4);
    if (ahb_irq !== 1'b0)
      fail($sformatf("%s: ahb_irq high with IRQ_ENABLE 0", name));
    reg_write(RegIrqEnable, 32'h1);
    seen = 1'b0;
    for (int cycle = 0; cycle < 8 && !seen; cycle++) begin
      @(negedge fabric_clk);
      seen = ahb_irq === 1'b1;
    end
    if (!seen)
      fail($sformatf("%s: ahb_irq not raised after IRQ_ENABLE", name));

    // last word before the error waits on m_axis
    wait_words(first + before_words - 1, name);
    for (int cycle = 0; cycle < ProgressLimit && m_axis_tvalid !== 1'b1; cycle++)
      @(negedge core_clk);
    if (m_axis_tvalid !== 1'b1) begin
      fail($sformatf("%s: last word before the error never offered", name));
      return;
    end
    held = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    // the software stops the DMA, then flushes
    u_source.drop();
    core_cycles(2);
    flush(name);
    core_cycles(40);
    if (m_axis_tvalid !== 1'b1 || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== held)
      fail($sformatf("%s: waiting m_axis word lost or changed across the flush", name));
    poll_reg(RegStatus, StatusFraming | StatusDropping, StatusDropping, {name, ", STATUS after the flush"});
    seen = 1'b0;
    for (int cycle = 0; cycle < 16 && !seen; cycle++) begin
      @(negedge fabric_clk);
      seen = ahb_irq === 1'b0;
    end
    if (!seen)
      fail($sformatf("%s: ahb_irq still high after the flush", name));
    reg_write(RegIrqEnable, 32'h0);
    u_sink.hold(0, 0);
    wait_words(first + before_words, name);
    dropped_expected += dropped;

    // clean part after the flush
    load_beats({name, "_after"}, after_beats);
    u_sink.expect_words(before_words, word_count, 1'b1);
    u_source.start(0, after_beats);
    wait_words(first + word_count, {name, "_after"});
    wait_sent({name, "_after"});
    core_cycles(300);
    if (u_sink.accepted != first + word_count)
      fail($sformatf("%s: %0d words accepted, %0d expected", name, u_sink.accepted - first, word_count));
    dropped_expected += after_dropped;
    check_counters(name);
  endtask

  // ---------------------------------------------------------------- prefill
  // Before the first decode step a substream holds 16 words in the word buffer
  // and two in its fetcher, the window and the staged word. In the prefill case
  // substream 0 runs out of credits at its 19th word, while the table is still
  // broadcast. The splitter then waits on that beat, and the two-entry input
  // buffer takes exactly two more, although three idle cycles separate the
  // beats and the buffer is empty when each one arrives.
  task automatic test_prefill();
    int         counts [32];
    int         waiting;
    int         taken_start;
    int         taken;
    int         quiet;
    logic [7:0] tag;

    prepare_case("prefill", 0, 0);
    waiting = -1;
    foreach (counts[s])
      counts[s] = 0;
    for (int beat = 0; beat < beat_count && waiting < 0; beat++)
      for (int slot = 0; slot < 4; slot++) begin
        tag = u_source.beats[beat][256 + 8 * slot +: 8];
        if (tag[7:6] == 2'd1) begin
          counts[tag[4:0]]++;
          if (counts[tag[4:0]] > PrefillWords)
            waiting = beat;
        end
      end
    if (waiting < 0 || waiting + 3 > beat_count) begin
      fail($sformatf("prefill case: beat %0d holds the first word beyond %0d of a substream, of %0d beats",
                     waiting, PrefillWords, beat_count));
      return;
    end

    u_source.gap_cycles = 3;
    taken_start = u_source.taken;
    u_source.start(0, beat_count);
    quiet = 0;
    for (int cycle = 0; cycle < ProgressLimit && quiet < 64; cycle++) begin
      @(negedge core_clk);
      quiet = u_source.taken - taken_start > waiting && s_axis_tready === 1'b0 ? quiet + 1 : 0;
    end
    taken = u_source.taken - taken_start;
    $display("%t prefill: %0d beats taken before s_axis_tready stayed low, the splitter waits on beat %0d",
             $realtime, taken, waiting);
    if (quiet < 64 || u_sink.accepted != case_first_word || taken != waiting + 3)
      fail($sformatf("prefill: %0d beats taken, %0d expected (waiting beat %0d and two more), %0d words out",
                     taken, waiting + 3, waiting, u_sink.accepted - case_first_word));
    u_source.gap_cycles = 0;
    finish_case("prefill");
  endtask

  // ---------------------------------------------------------------- flush in a stall
  // The output is held from the start of the virus case until the input stalls
  // on credits, so every word buffer is full. The DMA then stops and a flush
  // clears the data path, which gives every substream its 16 credits again.
  // The words offered before the flush leave, and the basic case must decode.
  task automatic test_flush_in_stall();
    int first;
    int quiet;

    load_case("virus");
    u_sink.header_check   = 1'b0;
    u_sink.stall_percent  = 0;
    u_source.idle_percent = 0;
    first = u_sink.accepted;
    u_sink.expect_words(0, 2, 1'b1);
    u_sink.hold(first, 1 << 30);
    u_source.start(0, beat_count);
    quiet = 0;
    for (int cycle = 0; cycle < ProgressLimit && quiet < StallQuiet; cycle++) begin
      @(negedge core_clk);
      quiet = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0 ? quiet + 1 : 0;
    end
    if (quiet < StallQuiet || m_axis_tvalid !== 1'b1) begin
      fail($sformatf("virus with the output held: input refused for %0d cycles, m_axis_tvalid %b", quiet,
                     m_axis_tvalid));
      return;
    end
    $display("%t virus: input stalled after %0d beats with the output held, flush", $realtime,
             u_source.taken);

    u_source.drop();
    core_cycles(2);
    flush("flush in a credit stall");
    core_cycles(40);
    if (m_axis_tvalid !== 1'b1)
      fail("word offered before the flush in a credit stall withdrawn");
    u_sink.hold(0, 0);
    core_cycles(40);
    if (m_axis_tvalid !== 1'b0 || u_sink.accepted - first > 2)
      fail($sformatf("%0d words after the flush in a credit stall, at most 2 expected", u_sink.accepted - first));
    run_case("basic", 0, 0);
  endtask

  task automatic test_framing();
    test_framing_case("a");
    flush_once("between framing cases");
    test_framing_case("b");
    flush_once("between framing cases");
    test_framing_case("c");
    poll_reg(RegStatus, StatusFields, StatusLink, "STATUS after the framing cases");
    test_prefill();
    test_flush_in_stall();
  endtask

  // ---------------------------------------------------------------- core reset
  // STATUS from the first fabric cycle after a core reset alone. Until the
  // first status transfer after the reset arrives, STATUS holds the snapshot
  // from before the reset or the reset data of the crossing (every field 0
  // and LINK 1). The next value must be the core's own status, within the
  // latency of a status register counted from the core reset register.
  task automatic status_after_core_reset(input realtime release_time, input logic [31:0] held,
                                         input logic [31:0] own);
    logic [31:0] first;
    logic [31:0] data;
    logic [31:0] held_mask;
    string       shown;
    realtime     limit;

    held_mask = StatusFraming | StatusDropping | StatusBusy | StatusLink;
    reg_read(RegStatus, first);
    first &= StatusFields;
    if (first !== StatusLink && (first & held_mask) !== (held | StatusLink))
      fail($sformatf("STATUS reads 0x%03h first after a core reset, 0x%03h or 0x%03h under mask 0x%03h expected",
                     first, StatusLink, held | StatusLink, held_mask));
    data = first;
    for (int attempt = 0; attempt < 40 && data === first; attempt++) begin
      reg_read(RegStatus, data);
      data &= StatusFields;
    end
    shown = "the held snapshot";
    if (first === StatusLink)
      shown = "the reset data";
    $display("%t STATUS after a core reset: 0x%03h, %s, from the first cycle, then 0x%03h %0.3f ns after the pin",
             $realtime, first, shown, data, $realtime - release_time);
    if (data !== own)
      fail($sformatf("STATUS reads 0x%03h after 0x%03h following a core reset, 0x%03h expected", data, first,
                     own));

    // the read that saw the change ended at most one read after it
    limit = StatusLatency + 3.0 * core_period + 2.0 * FabricPeriod;
    if ($realtime - release_time > limit)
      fail($sformatf("core status reached STATUS %0.3f ns after a core reset, at most %0.3f ns allowed",
                     $realtime - release_time, limit));
  endtask

  // Core reset in the middle of tensor 1; the DMA restarts at header 2 while
  // the core is in reset. Only the tensors from the next restart header on
  // are expected, and every word before them is dropped.
  task automatic test_core_reset();
    int          restart;
    int          after_words;
    int          before_words;
    int          error_beat;
    int          dropped;
    logic [31:0] data;
    realtime     release_time;

    load_case("restart");
    collect_headers(beat_count);
    restart = -1;
    for (int header = 2; header < header_count && restart < 0; header++)
      if (header_restart[header])
        restart = header;
    if (header_count < 3 || restart < 0 || header_restart[1]) begin
      fail("restart case needs header 2 without and a later header with the restart flag");
      return;
    end
    after_words  = words_from(restart);
    before_words = word_count - after_words;
    scan_stream(header_beat[1], beat_count, error_beat, dropped);
    if (error_beat >= 0 || before_words < 0 || dropped == 0)
      fail($sformatf("restart case: error beat %0d, %0d words before, %0d dropped", error_beat,
                     before_words, dropped));
    $display("%t case restart: %0d beats, header 2 in beat %0d, %0d words expected after the reset, %0d dropped",
             $realtime, beat_count, header_beat[1], after_words, dropped);

    // words before the reset are checked only if the file holds them
    u_sink.header_check   = 1'b0;
    u_sink.stall_percent  = 20;
    u_source.idle_percent = 10;
    u_sink.expect_words(0, before_words, before_words > 0);
    u_source.start(0, beat_count);
    wait_words(u_sink.accepted + (header_words[0] / 2 > 1 ? header_words[0] / 2 : 1), "restart, tensor 1");
    if (u_sink.tlasts != 0)
      fail("restart case: tensor 1 ended before the reset");

    // Five more cycles put the reset on a status transfer in flight, so the
    // fabric side takes the reset data of the crossing. The held snapshot is
    // seen with no delay, and either outcome passes.
    core_cycles(5);

    // reset with the DMA restarting at header 2 from the 8th edge
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    core_cycles(8);
    u_source.start(header_beat[1], beat_count);
    core_cycles(12);

    // The pin rises just after a fabric edge, so that the status read below
    // has its address phase in the first fabric cycle after the reset.
    @(posedge fabric_clk);
    #0.1;
    core_rst_n = 1'b1;
    release_time = $realtime;
    note_core_reset();
    u_sink.expect_words(before_words, word_count, 1'b1);

    // tensor 1 was in the lanes before the reset, and drop mode follows it
    status_after_core_reset(release_time, StatusBusy, StatusDropping | StatusLink);
    reg_read(RegControl, data);
    if (data !== ControlEnable)
      fail($sformatf("CONTROL reads 0x%08h after a core reset, 0x1 expected", data));
    wait_words(words_base + after_words, "restart, after the reset");
    wait_sent("restart");
    core_cycles(500);
    if (u_sink.accepted != words_base + after_words)
      fail($sformatf("restart: %0d words after the reset, %0d expected", u_sink.accepted - words_base,
                     after_words));
    dropped_expected = dropped;
    check_counters("restart");
    poll_reg(RegStatus, StatusFields, StatusLink, "STATUS after the restart case");
  endtask

  // ---------------------------------------------------------------- fabric reset
  // Fabric resets while the core decodes: once in full flow, once with
  // ENABLE cleared, which the reset value of CONTROL must set again.
  task automatic fabric_reset_checks(input string what);
    logic [31:0] data;
    reg_read(RegControl, data);
    if (data !== ControlEnable)
      fail($sformatf("%s: CONTROL reads 0x%08h in the first access, 0x1 expected", what, data));
    expect_reg(RegIrqEnable, 32'h1, 32'h0,   {what, ", IRQ_ENABLE"});
    expect_reg(RegId,        '1,    IdValue, {what, ", ID"});
  endtask

  // The status side of the register file ignores its synchronizer for three
  // cycles after its reset register releases, which is one cycle before
  // ahb_hreadyout rises. The first status transfer is therefore taken no
  // earlier than the address phase of the third read from the first ready
  // cycle, and those three reads return the reset value.
  task automatic status_after_fabric_reset(input string what);
    logic [31:0] values [3];
    logic        aborted;
    u_ahb.read_series(RegStatus, values, aborted);
    if (aborted)
      fail($sformatf("%s: STATUS reads cut by a fabric reset", what));
    for (int read = 0; read < 3 && !aborted; read++)
      if ((values[read] & StatusFields) !== 32'h0)
        fail($sformatf("%s: STATUS read %0d from the first ready cycle gives 0x%03h, 0 expected", what,
                       read + 1, values[read] & StatusFields));
    poll_reg(RegStatus, StatusLink, StatusLink, {what, ", LINK"});
  endtask

  task automatic test_fabric_reset();
    prepare_case("basic", 20, 0);
    reg_write(RegIrqEnable, 32'h1);
    u_source.start(0, beat_count);

    wait_words(case_first_word + word_count / 4, "basic, first quarter");
    fabric_reset(20);
    status_after_fabric_reset("fabric reset in flow");
    fabric_reset_checks("fabric reset in flow");

    wait_words(case_first_word + word_count / 2, "basic, first half");
    reg_write(RegIrqEnable, 32'h1);
    reg_write(RegControl, 32'h0);
    core_cycles(100);
    if (s_axis_tready !== 1'b0)
      fail("s_axis_tready high with CONTROL.ENABLE 0");
    fabric_reset(20);
    fabric_reset_checks("fabric reset with ENABLE 0");

    finish_case("basic");
    poll_reg(RegStatus, StatusFields, StatusLink, "STATUS after the fabric resets");
  endtask

  // ---------------------------------------------------------------- minimum resets
  // Resets of minimum length from traffic stopped at a random cycle, each
  // followed by a clean case
  task automatic stop_traffic(input string name);
    int cycles;
    prepare_case(name, 10 + draw(40), draw(30));
    u_source.start(0, beat_count);
    cycles = 200 + draw(3000);
    $display("%t traffic stopped after %0d cycles", $realtime, cycles);
    core_cycles(cycles);
    u_source.halt();
  endtask

  task automatic test_reset_min();
    stop_traffic("random");
    core_reset(ResetMinimum, 1'b1);
    run_case("basic", 20, 10);

    reg_write(RegIrqEnable, 32'h1);
    prepare_case("basic", 20, 10);
    u_source.start(0, beat_count);
    core_cycles(100 + draw(1500));
    fabric_reset(ResetMinimum);
    status_after_fabric_reset("minimum fabric reset");
    fabric_reset_checks("minimum fabric reset");
    finish_case("basic");

    reg_write(RegIrqEnable, 32'h1);
    stop_traffic("random");
    both_resets(ResetMinimum, ResetMinimum);
    fabric_reset_checks("minimum resets together");
    run_case("basic", 20, 10);
    poll_reg(RegStatus, StatusFields, StatusLink, "STATUS after the minimum resets");
  endtask

  // ---------------------------------------------------------------- reset sweep
  // Drop mode holds throughout the sweep, so STATUS shows it before and after
  // each reset. Around a core reset it may also show the reset data of the
  // status crossing.
  int reset_data_reads = 0;

  function automatic void sweep_status(input logic core_side, input int offset, input logic [31:0] value);
    string side;
    side = "fabric";
    if (core_side)
      side = "core";
    if (core_side && value === StatusLink)
      reset_data_reads++;
    else if (value !== (StatusDropping | StatusLink))
      fail($sformatf("%s reset at %0d: STATUS reads 0x%03h", side, offset, value));
  endfunction

  // A reset of one side starts in each cycle of a window around a flush
  // request and status reads. The request must be taken at most once and
  // never stay pending, and both crossings must work afterwards.
  task automatic sweep_step(input logic core_side, input int offset);
    int          flushes_before;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] unused;
    logic        error;
    logic        aborted;
    int          old_dropped;

    flushes_before = flush_episodes;
    fork
      begin
        if (offset < 0) begin
          if (core_side)
            core_cycles(-offset);
          else
            fabric_cycles(-offset);
        end
        u_ahb.transfer(1'b1, RegControl, 3'b010, ControlEnable | ControlFlush, unused, error, aborted);
        for (int read = 0; read < 3 && !aborted; read++) begin
          u_ahb.transfer(1'b0, RegStatus, 3'b010, 32'h0, status, error, aborted);
          if (!aborted)
            sweep_status(core_side, offset, status & StatusFields);
        end
      end
      begin
        if (offset > 0) begin
          if (core_side)
            core_cycles(offset);
          else
            fabric_cycles(offset);
        end
        $display("%t sweep: %s reset of %0d cycles at offset %0d", $realtime, core_side ? "core" : "fabric",
                 ResetMinimum, offset);
        if (core_side)
          core_reset(ResetMinimum, 1'b0);
        else
          fabric_reset(ResetMinimum);
      end
    join
    fabric_cycles(40);

    // request taken, at most once
    poll_reg(RegControl, '1, ControlEnable, $sformatf("%s reset at %0d, CONTROL", core_side ? "core" : "fabric",
                                                      offset));
    core_cycles(60);
    if (flush_episodes - flushes_before > 1)
      fail($sformatf("%s reset at %0d: %0d flushes from one request, the last two seen at %t and %t",
                     core_side ? "core" : "fabric", offset, flush_episodes - flushes_before, flush_times[0],
                     flush_times[1]));

    // registers and both crossings afterwards
    expect_reg(RegId, '1, IdValue, "ID after a sweep reset");
    reg_write(RegIrqEnable, 32'h1);
    expect_reg(RegIrqEnable, 32'h1, 32'h1, "IRQ_ENABLE after a sweep reset");
    reg_write(RegIrqEnable, 32'h0);
    flush_once($sformatf("flush after a %s reset at %0d", core_side ? "core" : "fabric", offset));

    // four data words in the drop state reach DROPPED_WORDS
    old_dropped = dropped_expected;
    u_source.beats[0] = {8'h43, 8'h42, 8'h41, 8'h40, {4{64'h0123_4567_89ab_cdef}}};
    u_source.start(0, 1);
    wait_sent("sweep beat");
    dropped_expected += 4;
    for (int attempt = 0; attempt < 100; attempt++) begin
      reg_read(RegDroppedWords, data);
      if (data != old_dropped && data != dropped_expected)
        fail($sformatf("DROPPED_WORDS reads %0d, only %0d or %0d possible", data, old_dropped, dropped_expected));
      if (data == dropped_expected || data != old_dropped)
        break;
    end
    if (data != dropped_expected)
      fail($sformatf("DROPPED_WORDS reads %0d, %0d expected", data, dropped_expected));
    expect_reg(RegStatus, StatusDropping | StatusFraming, StatusDropping, "STATUS after a sweep reset");
  endtask

  task automatic test_reset_sweep();
    flush("before the sweep");
    for (int offset = -4; offset < 28; offset++)
      sweep_step(1'b1, offset);
    for (int offset = -4; offset < 16; offset++)
      sweep_step(1'b0, offset);
    $display("%t sweep: STATUS read as the reset data of the status crossing %0d times", $realtime,
             reset_data_reads);
    run_case("basic", 0, 0);
  endtask

  // ===========================================================================
  // Watchdog
  // ===========================================================================
  initial begin
    int timeout_us;
    if (!$value$plusargs("timeout_us=%d", timeout_us))
      timeout_us = 2000;
    #(real'(timeout_us) * 1000.0);
    fail($sformatf("watchdog: run not finished after %0d us", timeout_us));
    finish_bench();
  end

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h1234_5678 ^ (seed * 32'h0019_660d);
    if (random_state == 0)
      random_state = 32'h1;
    u_source.seed(seed);
    u_sink.seed(seed);
    $display("test %s, seed %0d, core clock %0.4f ns, fabric clock %0.3f ns", test, seed, core_period,
             FabricPeriod);

    // power-on reset of both domains
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    fabric_cycles(20);
    #0.1;
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    note_core_reset();
    for (int cycle = 0; cycle < 400 && s_axis_tready !== 1'b1; cycle++)
      @(negedge core_clk);
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready not raised after reset");

    case (test)
      "workload":     test_workload();
      "basic":        test_basic();
      "random":       test_random();
      "edge":         test_edge();
      "skew":         test_skew();
      "framing":      test_framing();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "reset_min":    test_reset_min();
      "reset_sweep":  test_reset_sweep();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_bench();
  end

endmodule
