// ============================================================================
// wdec_sequencer.sv -- table broadcast and tensor start
// ============================================================================

module wdec_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  bank_ready,
  input  logic [47:0] bank_words,
  input  logic [1:0]  bank_format,
  input  logic [63:0] read_data_0,
  input  logic [63:0] read_data_1,
  output logic        read_enable,
  output logic        read_bank,
  output logic [7:0]  read_addr,
  output logic        release_bank,

  input  logic [3:0]  tensor_done,
  input  logic        descriptor_full,
  output logic        descriptor_push,
  output logic [23:0] descriptor_words,
  output logic        descriptor_format,

  output logic        table_write,
  output logic [7:0]  table_addr,
  output logic [63:0] table_data,
  output logic        tensor_start,
  output logic [23:0] tensor_words,

  output logic        sequencer_busy
);

  logic       active;
  logic [8:0] step;
  logic       bank;
  logic [3:0] lanes_busy;
  logic       begin_load;
  logic       finish;

  assign begin_load = !active & bank_ready[bank] & (lanes_busy == 4'd0) & !descriptor_full;
  assign finish     = active & step[8];

  assign read_enable  = active & !step[8];
  assign read_bank    = bank;
  assign read_addr    = step[7:0];
  assign release_bank = finish;

  assign descriptor_push   = finish;
  assign descriptor_words  = bank ? bank_words[47:24] : bank_words[23:0];
  assign descriptor_format = bank_format[bank];

  assign sequencer_busy = active | (lanes_busy != 4'd0);

  // Broadcast control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step   <= 9'd0;
      bank   <= 1'b0;
    end else if (begin_load) begin
      active <= 1'b1;
      step   <= 9'd0;
    end else if (finish) begin
      active <= 1'b0;
      bank   <= !bank;
    end else if (active) begin
      step <= step + 9'd1;
    end
  end

  // Lanes running a tensor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_busy <= 4'd0;
    end else if (finish) begin
      lanes_busy <= 4'hF;
    end else begin
      lanes_busy <= lanes_busy & ~tensor_done;
    end
  end

  // Read issue, aligned with the macro output
  logic        issue_write;
  logic [7:0]  issue_addr;
  logic        issue_bank;
  logic        issue_start;
  logic [23:0] issue_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_write <= 1'b0;
      issue_addr  <= 8'd0;
      issue_bank  <= 1'b0;
      issue_start <= 1'b0;
      issue_words <= 24'd0;
    end else begin
      issue_write <= read_enable;
      issue_addr  <= read_addr;
      issue_bank  <= bank;
      issue_start <= finish;
      if (finish) begin
        issue_words <= descriptor_words;
      end
    end
  end

  // Broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write  <= 1'b0;
      table_addr   <= 8'd0;
      table_data   <= 64'd0;
      tensor_start <= 1'b0;
      tensor_words <= 24'd0;
    end else begin
      table_write  <= issue_write;
      tensor_start <= issue_start;
      if (issue_write) begin
        table_addr <= issue_addr;
        table_data <= issue_bank ? read_data_1 : read_data_0;
      end
      if (issue_start) begin
        tensor_words <= issue_words;
      end
    end
  end

endmodule
