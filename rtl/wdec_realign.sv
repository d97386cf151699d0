// ============================================================================
// wdec_realign.sv -- realign FIFOs merging four slices into a word
// ============================================================================

module wdec_realign (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   slice_valid,
  input  logic [255:0] slice_data,

  input  logic         word_ready,
  output logic         word_pop,
  output logic         word_valid,
  output logic [255:0] word_data
);

  logic [5:0]   write_pointer [4];
  logic [6:0]   fill [4];
  logic [3:0]   holding;
  logic [5:0]   read_pointer;
  logic [255:0] read_data;

  assign word_pop = (&holding) & (!word_valid | word_ready);

  // Realign FIFOs, one per partition
  for (genvar p = 0; p < 4; p++) begin : g_fifo
    logic [6:0] fill_written;
    logic       holding_if_pop;
    logic       holding_if_kept;

    // Both outcomes of the pop are prepared, so the pop only selects
    assign fill_written    = fill[p] + {6'd0, slice_valid[p]};
    assign holding_if_kept = (fill[p] != 7'd0) | slice_valid[p];
    assign holding_if_pop  = (fill[p][6:1] != 6'd0) | (fill[p][0] & slice_valid[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[p] <= 6'd0;
        fill[p]          <= 7'd0;
        holding[p]       <= 1'b0;
      end else begin
        write_pointer[p] <= write_pointer[p] + {5'd0, slice_valid[p]};
        if (word_pop) begin
          fill[p]    <= fill_written - 7'd1;
          holding[p] <= holding_if_pop;
        end else begin
          fill[p]    <= fill_written;
          holding[p] <= holding_if_kept;
        end
      end
    end

    wdec_regfile_64x64 u_fifo (
      .write_clk    (clk),
      .write_enable (slice_valid[p]),
      .write_addr   (write_pointer[p]),
      .write_data   (slice_data[64*p +: 64]),
      .read_clk     (clk),
      .read_enable  (word_pop),
      .read_addr    (read_pointer),
      .read_data    (read_data[64*p +: 64])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 6'd0;
      word_valid   <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {5'd0, word_pop};
      if (word_pop) begin
        word_valid <= 1'b1;
      end else if (word_ready) begin
        word_valid <= 1'b0;
      end
    end
  end

  // Byte 4i+p of the word is byte i of partition p
  for (genvar i = 0; i < 8; i++) begin : g_byte
    for (genvar p = 0; p < 4; p++) begin : g_part
      assign word_data[8*(4*i+p) +: 8] = read_data[64*p + 8*i +: 8];
    end
  end

endmodule
