// ============================================================================
// wdec_spine_port.sv -- boundary registers beside one partition
// ============================================================================

module wdec_spine_port (
  input  logic        clk,
  input  logic        reset_in_n,

  // Top side
  input  logic        word_valid_in,
  input  logic [2:0]  word_substream_in,
  input  logic [63:0] word_data_in,
  input  logic        table_write_in,
  input  logic [7:0]  table_addr_in,
  input  logic [63:0] table_data_in,
  input  logic        tensor_start_in,
  input  logic [23:0] tensor_words_in,
  input  logic        slice_credit_in,
  output logic        credit_valid_out,
  output logic [2:0]  credit_substream_out,
  output logic        tensor_done_out,
  output logic        slice_valid_out,
  output logic [63:0] slice_data_out,

  // Partition side
  output logic        partition_rst_n,
  output logic        word_valid,
  output logic [2:0]  word_substream,
  output logic [63:0] word_data,
  output logic        table_write,
  output logic [7:0]  table_addr,
  output logic [63:0] table_data,
  output logic        tensor_start,
  output logic [23:0] tensor_words,
  output logic        slice_credit,
  input  logic        credit_valid,
  input  logic [2:0]  credit_substream,
  input  logic        tensor_done,
  input  logic        slice_valid,
  input  logic [63:0] slice_data
);

  // Reset stage
  always_ff @(posedge clk) begin
    partition_rst_n <= reset_in_n;
  end

  // Toward the partition
  always_ff @(posedge clk) begin
    if (!partition_rst_n) begin
      word_valid     <= 1'b0;
      word_substream <= 3'd0;
      word_data      <= 64'd0;
      table_write    <= 1'b0;
      table_addr     <= 8'd0;
      table_data     <= 64'd0;
      tensor_start   <= 1'b0;
      tensor_words   <= 24'd0;
      slice_credit   <= 1'b0;
    end else begin
      word_valid     <= word_valid_in;
      word_substream <= word_substream_in;
      word_data      <= word_data_in;
      table_write    <= table_write_in;
      table_addr     <= table_addr_in;
      table_data     <= table_data_in;
      tensor_start   <= tensor_start_in;
      tensor_words   <= tensor_words_in;
      slice_credit   <= slice_credit_in;
    end
  end

  // From the partition
  always_ff @(posedge clk) begin
    if (!partition_rst_n) begin
      credit_valid_out     <= 1'b0;
      credit_substream_out <= 3'd0;
      tensor_done_out      <= 1'b0;
      slice_valid_out      <= 1'b0;
      slice_data_out       <= 64'd0;
    end else begin
      credit_valid_out     <= credit_valid;
      credit_substream_out <= credit_substream;
      tensor_done_out      <= tensor_done;
      slice_valid_out      <= slice_valid;
      slice_data_out       <= slice_data;
    end
  end

endmodule
