// ============================================================================
// wdec_fetcher.sv -- substream bit window with staged word
// ============================================================================

module wdec_fetcher (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        load,
  input  logic [63:0] load_data,
  input  logic        topup,
  input  logic        busy,
  input  logic        consume,
  input  logic [3:0]  consume_bits,
  input  logic        discard,
  output logic [8:0]  window_bits,
  output logic [6:0]  fill,
  output logic        staged_empty
);

  localparam logic [6:0] WordBits = 7'd64;

  logic         fetch_clk;
  logic [63:0]  window;
  logic [63:0]  staged;
  logic [6:0]   staged_fill;
  logic [7:0]   total;
  logic [127:0] placed;
  logic         topup_active;
  logic [5:0]   word_rest;
  logic         discard_all;
  logic [5:0]   shift_amount;

  // Top-up
  // The staged word is shifted up by the window fill into a 128-bit field.
  // The low half fills the window and the high half is what stays staged,
  // so no separate take amount is needed in front of the shifter.
  assign total        = {1'b0, fill} + {1'b0, staged_fill};
  assign placed       = {64'd0, staged} << fill;
  assign topup_active = topup && (staged_fill != '0) && (fill != WordBits);

  // End-of-tensor discard
  // The unread rest of the current word is (fill + staged_fill) mod 64. When
  // it reaches past the window, the staged word holds nothing else.
  assign word_rest   = total[5:0];
  assign discard_all = ({1'b0, word_rest} > fill);

  assign shift_amount = discard ? word_rest : (consume ? {2'b00, consume_bits} : 6'd0);

  // Clock gate
  wdec_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset | load | topup_active | busy | discard),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  // Window
  always_ff @(posedge fetch_clk) begin
    if (reset) begin
      window <= '0;
      fill   <= '0;
    end else if (topup) begin
      window <= window | placed[63:0];
      fill   <= (total > {1'b0, WordBits}) ? WordBits : total[6:0];
    end else if (discard && discard_all) begin
      window <= '0;
      fill   <= '0;
    end else begin
      window <= window >> shift_amount;
      fill   <= fill - {1'b0, shift_amount};
    end
  end

  // Staged word
  always_ff @(posedge fetch_clk) begin
    if (reset) begin
      staged      <= '0;
      staged_fill <= '0;
    end else if (load) begin
      staged      <= load_data;
      staged_fill <= WordBits;
    end else if (topup) begin
      staged      <= placed[127:64];
      staged_fill <= (total > {1'b0, WordBits}) ? total[6:0] - WordBits : 7'd0;
    end else if (discard && discard_all) begin
      staged      <= '0;
      staged_fill <= '0;
    end
  end

  assign window_bits  = window[8:0];
  assign staged_empty = (staged_fill == '0);

endmodule
