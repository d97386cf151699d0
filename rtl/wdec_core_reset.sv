// ============================================================================
// wdec_core_reset.sv -- core reset synchronizer, flush and reset pipeline
// ============================================================================

module wdec_core_reset (
  input  logic clk,
  input  logic core_rst_n,
  input  logic flush_start,

  output logic core_reset_n,
  output logic datapath_reset_n,
  output logic splitter_reset_n,
  output logic staging_reset_n,
  output logic realign_reset_n
);

  logic       synced_n;
  logic [4:0] flush_count;

  wdec_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .async_in (core_rst_n),
    .sync_out (synced_n)
  );

  // Core reset, which a flush leaves alone
  always_ff @(posedge clk) begin
    core_reset_n <= synced_n;
  end

  // Flush length
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      flush_count <= 5'd0;
    end else if (flush_start) begin
      flush_count <= 5'd16;
    end else if (flush_count != 5'd0) begin
      flush_count <= flush_count - 5'd1;
    end
  end

  // Datapath reset, then one copy per unit
  always_ff @(posedge clk) begin
    datapath_reset_n <= synced_n & (flush_count == 5'd0);
  end

  always_ff @(posedge clk) begin
    splitter_reset_n <= datapath_reset_n;
    staging_reset_n  <= datapath_reset_n;
    realign_reset_n  <= datapath_reset_n;
  end

endmodule
