// ============================================================================
// wdec_output_stage.sv -- descriptor queue and m_axis skid buffer
// ============================================================================

module wdec_output_stage (
  input  logic         clk,
  input  logic         datapath_rst_n,
  input  logic         core_rst_n,

  input  logic         descriptor_push,
  input  logic [23:0]  descriptor_words,
  input  logic         descriptor_format,
  output logic         descriptor_full,

  input  logic         word_pop,
  input  logic         word_valid,
  input  logic [255:0] word_data,
  output logic         word_ready,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,

  output logic         accepted,
  output logic         accepted_last
);

  // --------------------------------------------------------------------------
  // Descriptor queue
  // --------------------------------------------------------------------------

  logic [23:0] last_index [4];
  logic [3:0]  format;
  logic [1:0]  write_pointer;
  logic [1:0]  mark_pointer;
  logic [2:0]  occupancy;
  logic [23:0] word_count;
  logic        word_last;
  logic        word_format;
  logic        pop_last;
  logic        moved;
  logic        release_entry;

  assign pop_last      = word_count == last_index[mark_pointer];
  assign moved         = word_valid & word_ready;
  assign release_entry = moved & word_last;

  assign descriptor_full = occupancy[2];

  always_ff @(posedge clk) begin
    if (!datapath_rst_n) begin
      for (int e = 0; e < 4; e++) begin
        last_index[e] <= 24'd0;
      end
      format        <= 4'd0;
      write_pointer <= 2'd0;
      occupancy     <= 3'd0;
    end else begin
      if (descriptor_push) begin
        last_index[write_pointer] <= descriptor_words - 24'd1;
        format[write_pointer]     <= descriptor_format;
        write_pointer             <= write_pointer + 2'd1;
      end
      occupancy <= occupancy + {2'b00, descriptor_push} - {2'b00, release_entry};
    end
  end

  // Last word and format, marked as the word leaves the FIFOs
  always_ff @(posedge clk) begin
    if (!datapath_rst_n) begin
      mark_pointer <= 2'd0;
      word_last    <= 1'b0;
      word_format  <= 1'b0;
    end else if (word_pop) begin
      word_last   <= pop_last;
      word_format <= format[mark_pointer];
      if (pop_last) begin
        mark_pointer <= mark_pointer + 2'd1;
      end
    end
  end

  wdec_event_counter #(
    .WIDTH (24)
  ) u_word_count (
    .clk    (clk),
    .rst_n  (datapath_rst_n),
    .clear  (word_pop & pop_last),
    .amount ({2'b00, word_pop}),
    .count  (word_count)
  );

  // --------------------------------------------------------------------------
  // Skid buffer, kept through a flush
  // --------------------------------------------------------------------------

  logic         spare_valid;
  logic [255:0] spare_data;
  logic         spare_last;
  logic         spare_format;
  logic         output_free;

  assign word_ready  = !spare_valid;
  assign output_free = !m_axis_tvalid | m_axis_tready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      m_axis_tvalid <= 1'b0;
      spare_valid   <= 1'b0;
    end else begin
      if (output_free) begin
        m_axis_tvalid <= spare_valid | moved;
        spare_valid   <= 1'b0;
      end else if (moved) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      spare_data   <= 256'd0;
      spare_last   <= 1'b0;
      spare_format <= 1'b0;
    end else if (moved) begin
      spare_data   <= word_data;
      spare_last   <= word_last;
      spare_format <= word_format;
    end
  end

  // m_axis_tready arrives late, so it only enters the load enable
  logic candidate_valid;
  logic load_output;

  assign candidate_valid = spare_valid | word_valid;
  assign load_output     = candidate_valid & (m_axis_tready | !m_axis_tvalid);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      m_axis_tdata <= 256'd0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else if (load_output) begin
      if (spare_valid) begin
        m_axis_tdata <= spare_data;
        m_axis_tlast <= spare_last;
        m_axis_tuser <= spare_format;
      end else begin
        m_axis_tdata <= word_data;
        m_axis_tlast <= word_last;
        m_axis_tuser <= word_format;
      end
    end
  end

  assign accepted      = m_axis_tvalid & m_axis_tready;
  assign accepted_last = m_axis_tvalid & m_axis_tready & m_axis_tlast;

endmodule
