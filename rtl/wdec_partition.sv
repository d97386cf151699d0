// ============================================================================
// wdec_partition.sv -- hardened decoder partition of eight substreams
// ============================================================================

module wdec_partition #(
  parameter int SYMBOL_QUEUE_DEPTH = 48
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  input  logic        word_valid,
  input  logic [2:0]  word_substream,
  input  logic [63:0] word_data,
  output logic        credit_valid,
  output logic [2:0]  credit_substream,
  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic [63:0] table_data,
  input  logic        tensor_start,
  input  logic [23:0] tensor_words,
  output logic        tensor_done,
  output logic        slice_valid,
  output logic [63:0] slice_data,
  input  logic        slice_credit
);

  logic            reset;
  logic            word_valid_q;
  logic [2:0]      word_substream_q;
  logic [63:0]     word_data_q;
  logic            table_write_q;
  logic [7:0]      table_addr_q;
  logic [63:0]     table_data_q;
  logic            tensor_start_q;
  logic [23:0]     tensor_words_q;
  logic            slice_credit_q;
  logic            credit_valid_next;
  logic [2:0]      credit_substream_next;
  logic            tensor_done_next;
  logic            slice_valid_next;
  logic [63:0]     slice_data_next;

  logic [7:0]      staged_empty;
  logic [7:0]      load;
  logic [63:0]     load_data;
  logic [7:0][8:0] window_bits;
  logic [7:0][6:0] fill;
  logic [7:0]      topup;
  logic [7:0]      busy;
  logic [7:0]      consume;
  logic [7:0][3:0] consume_bits;
  logic [7:0]      discard;
  logic [7:0]      queue_full;
  logic [7:0]      queue_empty;
  logic [7:0]      symbol_write;
  logic [7:0]      symbol_push;
  logic [3:0][7:0] lane_symbol;
  logic [7:0][7:0] queue_symbol;
  logic            pop;
  logic [3:0]      lane_running;
  logic            tensor_active;

  // Scan chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // Boundary registers
  wdec_partition_ports u_ports (
    .clk                   (core_clk),
    .test_enable           (scan_en),
    .core_rst_n            (core_rst_n),
    .word_valid            (word_valid),
    .word_substream        (word_substream),
    .word_data             (word_data),
    .table_write           (table_write),
    .table_addr            (table_addr),
    .table_data            (table_data),
    .tensor_start          (tensor_start),
    .tensor_words          (tensor_words),
    .slice_credit          (slice_credit),
    .credit_valid          (credit_valid),
    .credit_substream      (credit_substream),
    .tensor_done           (tensor_done),
    .slice_valid           (slice_valid),
    .slice_data            (slice_data),
    .reset                 (reset),
    .word_valid_q          (word_valid_q),
    .word_substream_q      (word_substream_q),
    .word_data_q           (word_data_q),
    .table_write_q         (table_write_q),
    .table_addr_q          (table_addr_q),
    .table_data_q          (table_data_q),
    .tensor_start_q        (tensor_start_q),
    .tensor_words_q        (tensor_words_q),
    .slice_credit_q        (slice_credit_q),
    .credit_valid_next     (credit_valid_next),
    .credit_substream_next (credit_substream_next),
    .tensor_done_next      (tensor_done_next),
    .slice_valid_next      (slice_valid_next),
    .slice_data_next       (slice_data_next)
  );

  // Word buffer and read arbiter
  wdec_word_buffer u_word_buffer (
    .clk              (core_clk),
    .reset            (reset),
    .write_valid      (word_valid_q),
    .write_substream  (word_substream_q),
    .write_data       (word_data_q),
    .credit_valid     (credit_valid_next),
    .credit_substream (credit_substream_next),
    .staged_empty     (staged_empty),
    .load             (load),
    .load_data        (load_data)
  );

  // Lanes, fetchers and symbol queues
  for (genvar l = 0; l < 4; l++) begin : g_lane
    wdec_lane u_lane (
      .clk          (core_clk),
      .reset        (reset),
      .test_enable  (scan_en),
      .table_write  (table_write_q),
      .table_addr   (table_addr_q),
      .table_data   (table_data_q),
      .tensor_start (tensor_start_q),
      .tensor_words (tensor_words_q),
      .running      (lane_running[l]),
      .window_bits  (window_bits[2*l+1:2*l]),
      .fill         (fill[2*l+1:2*l]),
      .topup        (topup[2*l+1:2*l]),
      .busy         (busy[2*l+1:2*l]),
      .consume      (consume[2*l+1:2*l]),
      .consume_bits (consume_bits[2*l+1:2*l]),
      .discard      (discard[2*l+1:2*l]),
      .queue_full   (queue_full[2*l+1:2*l]),
      .symbol_write (symbol_write[2*l+1:2*l]),
      .symbol_push  (symbol_push[2*l+1:2*l]),
      .symbol       (lane_symbol[l])
    );
  end

  for (genvar k = 0; k < 8; k++) begin : g_substream
    wdec_fetcher u_fetcher (
      .clk          (core_clk),
      .reset        (reset),
      .test_enable  (scan_en),
      .load         (load[k]),
      .load_data    (load_data),
      .topup        (topup[k]),
      .busy         (busy[k]),
      .consume      (consume[k]),
      .consume_bits (consume_bits[k]),
      .discard      (discard[k]),
      .window_bits  (window_bits[k]),
      .fill         (fill[k]),
      .staged_empty (staged_empty[k])
    );

    wdec_symbol_queue #(
      .DEPTH (SYMBOL_QUEUE_DEPTH)
    ) u_symbol_queue (
      .clk         (core_clk),
      .reset       (reset),
      .test_enable (scan_en),
      .write       (symbol_write[k]),
      .push        (symbol_push[k]),
      .write_data  (lane_symbol[k/2]),
      .pop         (pop),
      .read_data   (queue_symbol[k]),
      .empty       (queue_empty[k]),
      .full        (queue_full[k])
    );
  end

  // Slice assembly
  wdec_slice_assembler u_slice_assembler (
    .clk          (core_clk),
    .reset        (reset),
    .slice_credit (slice_credit_q),
    .empty        (queue_empty),
    .symbols      (queue_symbol),
    .pop          (pop),
    .slice_valid  (slice_valid_next),
    .slice_data   (slice_data_next)
  );

  // Tensor completion
  // The lanes enter their first step in the cycle after tensor_start, so the
  // idle check is masked in that cycle.
  assign tensor_done_next = tensor_active && !tensor_start_q && (lane_running == '0);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      tensor_active <= 1'b0;
    end else if (tensor_start_q) begin
      tensor_active <= 1'b1;
    end else if (tensor_done_next) begin
      tensor_active <= 1'b0;
    end
  end

endmodule
