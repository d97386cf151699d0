// ============================================================================
// scan_partition_tb.sv -- scan shift through the partition netlist
// ============================================================================
`timescale 1ns/1ps

module scan_partition_tb;

  logic        core_clk;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = ~core_clk;
  end

  // Functional inputs are held idle and the reset asserted, because the
  // shift path must not depend on them.
  wdec_partition dut (
    .core_clk         (core_clk),
    .core_rst_n       (1'b0),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .word_valid       (1'b0),
    .word_substream   (3'd0),
    .word_data        (64'd0),
    .credit_valid     (),
    .credit_substream (),
    .table_write      (1'b0),
    .table_addr       (8'd0),
    .table_data       (64'd0),
    .tensor_start     (1'b0),
    .tensor_words     (24'd0),
    .tensor_done      (),
    .slice_valid      (),
    .slice_data       (),
    .slice_credit     (1'b0)
  );

  scan_shift_checker #(.CHAINS(4)) u_checker (
    .clock    (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    #1ms;
    $fatal(1, "SCAN FAIL: watchdog");
  end

endmodule
