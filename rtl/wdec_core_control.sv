// ============================================================================
// wdec_core_control.sv -- core-side configuration, counters and status
// ============================================================================

module wdec_core_control (
  input  logic         clk,
  input  logic         rst_n,

  // Configuration crossing
  input  logic         config_request,
  input  logic [1:0]   config_data,
  output logic         config_acknowledge,
  output logic         enable,
  output logic         flush_start,

  // Status sources
  input  logic         framing_error,
  input  logic         dropping,
  input  logic         busy,
  input  logic [1:0]   tables_staged,
  input  logic [2:0]   dropped_words,
  input  logic         accepted,
  input  logic         accepted_last,

  // Status crossing
  input  logic         status_acknowledge,
  output logic         status_request,
  output logic [100:0] status_data
);

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic config_capture;

  wdec_handshake_receive u_config (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (config_request),
    .acknowledge (config_acknowledge),
    .capture     (config_capture)
  );

  // Nothing is taken after a core reset until the first transfer delivers ENABLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable      <= 1'b0;
      flush_start <= 1'b0;
    end else begin
      flush_start <= config_capture & config_data[1];
      if (config_capture) begin
        enable <= config_data[0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic        output_event;
  logic        tensor_event;
  logic [31:0] dropped_total;
  logic [31:0] output_total;
  logic [31:0] tensor_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_event <= 1'b0;
      tensor_event <= 1'b0;
    end else begin
      output_event <= accepted;
      tensor_event <= accepted_last;
    end
  end

  wdec_event_counter #(
    .WIDTH (32)
  ) u_dropped (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (1'b0),
    .amount (dropped_words),
    .count  (dropped_total)
  );

  wdec_event_counter #(
    .WIDTH (32)
  ) u_output (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (1'b0),
    .amount ({2'b00, output_event}),
    .count  (output_total)
  );

  wdec_event_counter #(
    .WIDTH (32)
  ) u_tensors (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (1'b0),
    .amount ({2'b00, tensor_event}),
    .count  (tensor_total)
  );

  // --------------------------------------------------------------------------
  // Status crossing
  // --------------------------------------------------------------------------

  logic [100:0] status_source;

  assign status_source = {tensor_total, output_total, dropped_total, tables_staged, busy, dropping, framing_error};

  wdec_handshake_send #(
    .WIDTH (101)
  ) u_status (
    .clk         (clk),
    .rst_n       (rst_n),
    .source_data (status_source),
    .acknowledge (status_acknowledge),
    .request     (status_request),
    .data        (status_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .done        ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

endmodule
