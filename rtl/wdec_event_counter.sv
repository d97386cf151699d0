// ============================================================================
// wdec_event_counter.sv -- wrapping counter in nibble segments
// ============================================================================

module wdec_event_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [2:0]       amount,
  output logic [WIDTH-1:0] count
);

  localparam int SEGMENTS = WIDTH / 4;

  // Each nibble carries from the all-ones flags of the nibbles below it, so no
  // carry ripples through more than one nibble
  logic [SEGMENTS-1:0] segment_full;
  logic [SEGMENTS-1:0] segment_carry;
  logic                low_carry;

  for (genvar j = 0; j < SEGMENTS; j++) begin : g_full
    assign segment_full[j] = &count[4*j +: 4];
  end

  assign low_carry = ({1'b0, count[3:0]} + {2'b00, amount}) >= 5'd16;

  always_comb begin
    segment_carry[0] = 1'b0;
    for (int j = 1; j < SEGMENTS; j++) begin
      segment_carry[j] = low_carry;
      for (int k = 1; k < j; k++) begin
        segment_carry[j] = segment_carry[j] & segment_full[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else begin
      count[3:0] <= count[3:0] + {1'b0, amount};
      for (int j = 1; j < SEGMENTS; j++) begin
        count[4*j +: 4] <= count[4*j +: 4] + {3'd0, segment_carry[j]};
      end
    end
  end

endmodule
