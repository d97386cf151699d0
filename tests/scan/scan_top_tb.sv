// ============================================================================
// scan_top_tb.sv -- scan shift through the top netlist
// ============================================================================
`timescale 1ns/1ps

module scan_top_tb;

  logic        core_clk;
  logic        fabric_clk;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  // Both clocks shift at 100 MHz in phase
  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = ~core_clk;
  end

  assign fabric_clk = core_clk;

  // Functional inputs are held idle and both resets asserted, because the
  // shift path must not depend on them.
  wdec_top dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (1'b0),
    .fabric_rst_n  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tdata  (256'd0),
    .s_axis_tuser  (32'd0),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (),
    .m_axis_tlast  (),
    .m_axis_tuser  (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (8'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_irq       (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_checker #(.CHAINS(19)) u_checker (
    .clock    (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    #1ms;
    $fatal(1, "SCAN FAIL: watchdog");
  end

endmodule
