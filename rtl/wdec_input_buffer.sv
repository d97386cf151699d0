// ============================================================================
// wdec_input_buffer.sv -- input skid buffer on s_axis
// ============================================================================

module wdec_input_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         accept_enable,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tuser,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [31:0]  beat_tags,
  input  logic         beat_ready
);

  logic         spare_valid;
  logic [255:0] spare_data;
  logic [31:0]  spare_tags;
  logic         input_taken;
  logic         output_free;
  logic         spare_valid_next;

  assign input_taken = s_axis_tvalid & s_axis_tready;
  assign output_free = !beat_valid | beat_ready;

  always_comb begin
    spare_valid_next = spare_valid;
    if (output_free) begin
      spare_valid_next = 1'b0;
    end else if (input_taken) begin
      spare_valid_next = 1'b1;
    end
  end

  // Handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid    <= 1'b0;
      spare_valid   <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      if (output_free) begin
        beat_valid <= spare_valid | input_taken;
      end
      spare_valid   <= spare_valid_next;
      s_axis_tready <= !spare_valid_next & accept_enable;
    end
  end

  // Spare entry, loaded whenever it is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_data <= '0;
      spare_tags <= '0;
    end else if (s_axis_tready) begin
      spare_data <= s_axis_tdata;
      spare_tags <= s_axis_tuser;
    end
  end

  // Output entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_data <= '0;
      beat_tags <= '0;
    end else if (output_free) begin
      if (spare_valid) begin
        beat_data <= spare_data;
        beat_tags <= spare_tags;
      end else begin
        beat_data <= s_axis_tdata;
        beat_tags <= s_axis_tuser;
      end
    end
  end

endmodule
