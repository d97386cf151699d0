// ============================================================================
// wdec_partition_ports.sv -- partition boundary registers and reset pipeline
// ============================================================================

module wdec_partition_ports (
  input  logic        clk,
  input  logic        test_enable,

  // Port side inputs
  input  logic        core_rst_n,
  input  logic        word_valid,
  input  logic [2:0]  word_substream,
  input  logic [63:0] word_data,
  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic [63:0] table_data,
  input  logic        tensor_start,
  input  logic [23:0] tensor_words,
  input  logic        slice_credit,

  // Port side outputs
  output logic        credit_valid,
  output logic [2:0]  credit_substream,
  output logic        tensor_done,
  output logic        slice_valid,
  output logic [63:0] slice_data,

  // Core side
  output logic        reset,
  output logic        word_valid_q,
  output logic [2:0]  word_substream_q,
  output logic [63:0] word_data_q,
  output logic        table_write_q,
  output logic [7:0]  table_addr_q,
  output logic [63:0] table_data_q,
  output logic        tensor_start_q,
  output logic [23:0] tensor_words_q,
  output logic        slice_credit_q,
  input  logic        credit_valid_next,
  input  logic [2:0]  credit_substream_next,
  input  logic        tensor_done_next,
  input  logic        slice_valid_next,
  input  logic [63:0] slice_data_next
);

  logic reset_port;
  logic slice_clk;

  // Reset pipeline
  // The first stage samples the port, and the second drives the fan-out tree.
  always_ff @(posedge clk) begin
    reset_port <= !core_rst_n;
    reset      <= reset_port;
  end

  // Input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid_q     <= 1'b0;
      word_substream_q <= '0;
      word_data_q      <= '0;
      table_write_q    <= 1'b0;
      table_addr_q     <= '0;
      table_data_q     <= '0;
      tensor_start_q   <= 1'b0;
      tensor_words_q   <= '0;
      slice_credit_q   <= 1'b0;
    end else begin
      word_valid_q     <= word_valid;
      word_substream_q <= word_substream;
      word_data_q      <= word_data;
      table_write_q    <= table_write;
      table_addr_q     <= table_addr;
      table_data_q     <= table_data;
      tensor_start_q   <= tensor_start;
      tensor_words_q   <= tensor_words;
      slice_credit_q   <= slice_credit;
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_valid     <= 1'b0;
      credit_substream <= '0;
      tensor_done      <= 1'b0;
      slice_valid      <= 1'b0;
    end else begin
      credit_valid     <= credit_valid_next;
      credit_substream <= credit_substream_next;
      tensor_done      <= tensor_done_next;
      slice_valid      <= slice_valid_next;
    end
  end

  // Slice data, loaded only with a slice
  wdec_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (slice_valid_next | reset),
    .test_enable (test_enable),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    if (reset) begin
      slice_data <= '0;
    end else begin
      slice_data <= slice_data_next;
    end
  end

endmodule
