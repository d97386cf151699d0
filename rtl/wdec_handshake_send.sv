// ============================================================================
// wdec_handshake_send.sv -- request side of a four-phase crossing
// ============================================================================

module wdec_handshake_send #(
  parameter int               WIDTH      = 1,
  parameter logic [WIDTH-1:0] RESET_DATA = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] source_data,
  input  logic             acknowledge,
  output logic             request,
  output logic [WIDTH-1:0] data,
  output logic             done
);

  logic       acknowledge_sync;
  logic [1:0] settle;
  logic       settled;

  wdec_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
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
  assign done    = settled & request & acknowledge_sync;

  // A new request only once the acknowledge is seen low
  // The data resets to the source's own reset value, because the receiver can
  // still capture it after this side's reset has dropped a pending request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      data    <= RESET_DATA;
    end else if (settled) begin
      if (!request & !acknowledge_sync) begin
        request <= 1'b1;
        data    <= source_data;
      end else if (request & acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

endmodule
