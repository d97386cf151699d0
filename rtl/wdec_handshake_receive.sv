// ============================================================================
// wdec_handshake_receive.sv -- acknowledge side of a four-phase crossing
// ============================================================================

module wdec_handshake_receive (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic acknowledge,
  output logic capture
);

  logic       request_sync;
  logic [1:0] settle;
  logic       settled;

  wdec_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The synchronizer has no reset, so its output is ignored until it has refilled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'd0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  assign settled = settle == 2'd3;
  assign capture = settled & request_sync & !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (settled) begin
      acknowledge <= request_sync;
    end
  end

endmodule
