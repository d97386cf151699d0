// ============================================================================
// xsim_tb.sv -- four-state check of the control and scan outputs after reset
// ============================================================================
`timescale 1ns/1ps

module xsim_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  localparam realtime CoreHalf     = 0.4717ns;
  localparam realtime FabricHalf   = 0.938ns;
  localparam int      ResetCycles  = 16;
  localparam int      StreamCycles = 20000;

  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  logic core_reset_done;
  logic fabric_reset_done;

  initial begin
    core_clk = 1'b0;
    forever #(CoreHalf) core_clk = ~core_clk;
  end

  // The fabric clock starts a quarter period late, so its edges drift
  // against the core clock's.
  initial begin
    fabric_clk = 1'b0;
    #(FabricHalf / 2);
    forever #(FabricHalf) fabric_clk = ~fabric_clk;
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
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

  // A single slave, so the bus's ready is the slave's own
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
    .scan_in       (19'bx),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Unknown outputs
  // --------------------------------------------------------------------------
  // Each domain's outputs are checked at every falling edge of its clock
  // once both resets have been applied. Data buses are driven unknown while
  // they are idle, so that they can't hide an unknown in the control logic.
  int    unknowns;
  string first_unknown;
  int    core_checks;
  int    fabric_checks;
  int    read_checks;

  task automatic report_unknown(string name, logic [255:0] value);
    unknowns++;
    if (unknowns == 1) begin
      first_unknown = $sformatf("%s at %0t", name, $realtime);
    end
    if (unknowns <= 20) begin
      $display("%0t: %s is unknown (%h)", $realtime, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_reset_done && fabric_reset_done) begin
      core_checks++;
      if ($isunknown(s_axis_tready)) report_unknown("s_axis_tready", 256'(s_axis_tready));
      if ($isunknown(m_axis_tvalid)) report_unknown("m_axis_tvalid", 256'(m_axis_tvalid));
      if ($isunknown(m_axis_tlast))  report_unknown("m_axis_tlast", 256'(m_axis_tlast));
      if ($isunknown(m_axis_tuser))  report_unknown("m_axis_tuser", 256'(m_axis_tuser));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) report_unknown("m_axis_tdata", m_axis_tdata);
      // scan_en is 0 and scan_in unknown, so scan_out must still be driven
      if ($isunknown(scan_out))      report_unknown("scan_out", 256'(scan_out));
    end
  end

  always @(negedge fabric_clk) begin
    if (core_reset_done && fabric_reset_done) begin
      fabric_checks++;
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", 256'(ahb_hreadyout));
      if ($isunknown(ahb_hresp))     report_unknown("ahb_hresp", 256'(ahb_hresp));
      if ($isunknown(ahb_irq))       report_unknown("ahb_irq", 256'(ahb_irq));
    end
  end

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------
  task automatic ahb_transfer(logic write, logic [7:0] address, logic [31:0] data, logic [2:0] size,
                              string name);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    ahb_hsize  <= size;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr  <= 'x;
    ahb_hwrite <= 'x;
    ahb_hsize  <= 'x;
    ahb_hwdata <= write ? data : 'x;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    ahb_hwdata <= 'x;
    if (!write) begin
      read_checks++;
      if ($isunknown(ahb_hrdata)) begin
        report_unknown({"ahb_hrdata of ", name}, 256'(ahb_hrdata));
      end else begin
        $display("%0t: read %s = %h", $realtime, name, ahb_hrdata);
      end
    end
  endtask

  task automatic ahb_read(logic [7:0] address, string name);
    ahb_transfer(1'b0, address, 'x, 3'b010, name);
  endtask

  task automatic ahb_write(logic [7:0] address, logic [31:0] data, string name);
    ahb_transfer(1'b1, address, data, 3'b010, name);
  endtask

  // --------------------------------------------------------------------------
  // Stream source and sink
  // --------------------------------------------------------------------------
  logic [287:0] beats [0:4095];
  logic [31:0]  lengths [0:1];
  int           beat_count;
  int           words_expected;
  int           words_taken;
  int           tensors_taken;
  logic         stream_done;

  task automatic send_stream();
    for (int beat = 0; beat < beat_count; beat++) begin
      s_axis_tvalid <= 1'b1;
      {s_axis_tuser, s_axis_tdata} <= beats[beat];
      do @(posedge core_clk); while (s_axis_tready !== 1'b1);
      s_axis_tvalid <= 1'b0;
      s_axis_tuser  <= 'x;
      s_axis_tdata  <= 'x;
      if ($urandom_range(3) == 0) begin
        @(posedge core_clk);
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (core_reset_done && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      words_taken++;
      if (m_axis_tlast === 1'b1) begin
        tensors_taken++;
      end
    end
    m_axis_tready <= core_reset_done && $urandom_range(3) != 0;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    string case_name;

    $timeformat(-9, 3, " ns", 0);
    core_rst_n        = 1'b0;
    fabric_rst_n      = 1'b0;
    core_reset_done   = 1'b0;
    fabric_reset_done = 1'b0;
    stream_done       = 1'b0;
    s_axis_tvalid     = 1'b0;
    s_axis_tdata      = 'x;
    s_axis_tuser      = 'x;
    m_axis_tready     = 1'b0;
    ahb_hsel          = 1'b0;
    ahb_htrans        = 2'b00;
    ahb_haddr         = 'x;
    ahb_hwrite        = 'x;
    ahb_hsize         = 'x;
    ahb_hwdata        = 'x;
    unknowns          = 0;
    core_checks       = 0;
    fabric_checks     = 0;
    read_checks       = 0;
    words_taken       = 0;
    tensors_taken     = 0;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "tests/cases/basic";
    end
    for (int beat = 0; beat < 4096; beat++) begin
      beats[beat] = 'x;
    end
    $readmemh({case_name, ".in.hex"}, beats);
    $readmemh({case_name, ".len.hex"}, lengths);
    if ($isunknown(lengths[0]) || lengths[0] == 0 || lengths[0] > 4096) begin
      $fatal(1, "XSIM FAIL: no stream in %s.in.hex", case_name);
    end
    beat_count     = int'(lengths[0]);
    words_expected = int'(lengths[1]);

    // Both resets at their minimum length, from an unknown state
    fork
      begin
        repeat (ResetCycles) @(posedge core_clk);
        core_rst_n <= 1'b1;
        @(posedge core_clk);
        core_reset_done <= 1'b1;
      end
      begin
        repeat (ResetCycles) @(posedge fabric_clk);
        fabric_rst_n <= 1'b1;
        @(posedge fabric_clk);
        fabric_reset_done <= 1'b1;
      end
    join

    // Register traffic beside the stream
    fork
      begin
        send_stream();
        stream_done = 1'b1;
      end
      begin
        @(posedge fabric_clk);
        ahb_read(8'h00, "ID");
        ahb_read(8'h04, "CONTROL");
        ahb_read(8'h08, "STATUS");
        ahb_write(8'h0c, 32'h1, "IRQ_ENABLE");
        ahb_read(8'h0c, "IRQ_ENABLE");
        ahb_transfer(1'b0, 8'h08, 'x, 3'b000, "STATUS as a byte");
        ahb_transfer(1'b1, 8'h06, 32'h0, 3'b010, "CONTROL misaligned");
        ahb_read(8'h20, "an unmapped word");
        repeat (200) @(posedge fabric_clk);
        ahb_read(8'h08, "STATUS");
        ahb_read(8'h10, "DROPPED_WORDS");
      end
    join

    // Drain the output, then read the counters
    for (int cycle = 0; cycle < StreamCycles && words_taken < words_expected; cycle++) begin
      @(posedge core_clk);
    end
    repeat (100) @(posedge fabric_clk);
    ahb_read(8'h08, "STATUS");
    ahb_read(8'h14, "OUTPUT_WORDS");
    ahb_read(8'h18, "TENSORS");
    repeat (4) @(posedge fabric_clk);

    $display("%0d core and %0d fabric cycles checked, %0d reads, %0d of %0d words and %0d tensors taken",
             core_checks, fabric_checks, read_checks, words_taken, words_expected, tensors_taken);
    if (unknowns != 0) begin
      $error("XSIM FAIL: %0d unknown control outputs, the first %s", unknowns, first_unknown);
    end else if (words_taken == 0) begin
      $error("XSIM FAIL: no output word, so the run exercised no traffic");
    end else begin
      $display("XSIM PASS: no unknown control output after reset");
    end
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "XSIM FAIL: watchdog");
  end

endmodule
