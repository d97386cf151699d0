// ============================================================================
// wdec_read_arbiter.sv -- round-robin word buffer read arbiter
// ============================================================================

module wdec_read_arbiter (
  input  logic       clk,
  input  logic       reset,
  input  logic [7:0] request,
  output logic       grant_valid,
  output logic [2:0] grant_index
);

  logic [2:0] last_grant;

  // Search from the fetcher after the last grant
  always_comb begin
    grant_valid = 1'b0;
    grant_index = last_grant;
    for (int offset = 8; offset >= 1; offset--) begin
      if (request[3'(last_grant + 3'(offset))]) begin
        grant_valid = 1'b1;
        grant_index = 3'(last_grant + 3'(offset));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= 3'd7;
    end else if (grant_valid) begin
      last_grant <= grant_index;
    end
  end

endmodule
