// ============================================================================
// wdec_slice_assembler.sv -- joins eight symbols into a 64-bit slice
// ============================================================================

module wdec_slice_assembler (
  input  logic            clk,
  input  logic            reset,
  input  logic            slice_credit,
  input  logic [7:0]      empty,
  input  logic [7:0][7:0] symbols,
  output logic            pop,
  output logic            slice_valid,
  output logic [63:0]     slice_data
);

  localparam logic [6:0] RealignDepth = 7'd64;

  logic [6:0] credits;

  // Realign FIFO credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= RealignDepth;
    end else if (slice_credit && !pop) begin
      credits <= credits + 1'b1;
    end else if (pop && !slice_credit) begin
      credits <= credits - 1'b1;
    end
  end

  assign pop         = (empty == '0) && (credits != '0);
  assign slice_valid = pop;
  assign slice_data  = symbols;

endmodule
