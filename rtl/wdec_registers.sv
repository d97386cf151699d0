// ============================================================================
// wdec_registers.sv -- AHB-Lite register file in the fabric domain
// ============================================================================

module wdec_registers (
  input  logic         clk,
  input  logic         fabric_rst_n,
  input  logic         scan_en,

  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  output logic         config_request,
  output logic [1:0]   config_data,
  input  logic         config_acknowledge,

  input  logic         status_request,
  input  logic [100:0] status_data,
  output logic         status_acknowledge
);

  localparam logic [5:0] ADDR_ID         = 6'h00;
  localparam logic [5:0] ADDR_CONTROL    = 6'h01;
  localparam logic [5:0] ADDR_STATUS     = 6'h02;
  localparam logic [5:0] ADDR_IRQ_ENABLE = 6'h03;
  localparam logic [5:0] ADDR_DROPPED    = 6'h04;
  localparam logic [5:0] ADDR_OUTPUT     = 6'h05;
  localparam logic [5:0] ADDR_TENSORS    = 6'h06;

  localparam logic [31:0] ID_VALUE = 32'h5744_4543;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  logic synced_n;
  logic rst_n;

  wdec_sync #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk      (clk),
    .async_in (fabric_rst_n),
    .sync_out (synced_n)
  );

  always_ff @(posedge clk) begin
    rst_n <= synced_n;
  end

  // --------------------------------------------------------------------------
  // Transfer decode
  // --------------------------------------------------------------------------

  logic       address_phase;
  logic       misaligned;
  logic       read_access;
  logic       write_access;
  logic       write_pending;
  logic [5:0] write_word;
  logic       control_write;
  logic       irq_enable_write;

  assign address_phase = rst_n & ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign misaligned    = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
  assign read_access   = address_phase & !misaligned & !ahb_hwrite;
  assign write_access  = address_phase & !misaligned & ahb_hwrite;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_word    <= 6'd0;
    end else begin
      write_pending <= write_access;
      if (write_access) begin
        write_word <= ahb_haddr[7:2];
      end
    end
  end

  assign control_write    = write_pending & (write_word == ADDR_CONTROL);
  assign irq_enable_write = write_pending & (write_word == ADDR_IRQ_ENABLE);

  // Two-cycle error response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b0;
    end else if (address_phase & misaligned) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b1;
    end else if (!ahb_hreadyout & ahb_hresp) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b1;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  logic control_enable;
  logic flush_pending;
  logic flush_again;
  logic irq_enable;
  logic control_enable_next;
  logic flush_pending_next;
  logic flush_again_next;
  logic irq_enable_next;
  logic flush_written;
  logic config_done;
  logic flush_in_flight;

  assign flush_written   = control_write & ahb_hwdata[1];
  assign flush_in_flight = config_request & config_data[1];

  // A flush written while an earlier one is in flight stays pending for the next transfer
  always_comb begin
    control_enable_next = control_enable;
    irq_enable_next     = irq_enable;
    flush_pending_next  = flush_pending;
    flush_again_next    = flush_again;
    if (control_write) begin
      control_enable_next = ahb_hwdata[0];
    end
    if (irq_enable_write) begin
      irq_enable_next = ahb_hwdata[0];
    end
    if (config_done & config_data[1]) begin
      flush_pending_next = flush_again | flush_written;
      flush_again_next   = 1'b0;
    end else if (flush_written) begin
      flush_pending_next = 1'b1;
      flush_again_next   = flush_again | flush_in_flight;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_enable <= 1'b1;
      flush_pending  <= 1'b0;
      flush_again    <= 1'b0;
      irq_enable     <= 1'b0;
    end else begin
      control_enable <= control_enable_next;
      flush_pending  <= flush_pending_next;
      flush_again    <= flush_again_next;
      irq_enable     <= irq_enable_next;
    end
  end

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  wdec_handshake_send #(
    .WIDTH      (2),
    .RESET_DATA (2'b01)
  ) u_config (
    .clk         (clk),
    .rst_n       (rst_n),
    .source_data ({flush_pending, control_enable}),
    .acknowledge (config_acknowledge),
    .request     (config_request),
    .data        (config_data),
    .done        (config_done)
  );

  logic status_capture;

  wdec_handshake_receive u_status (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (status_request),
    .acknowledge (status_acknowledge),
    .capture     (status_capture)
  );

  // --------------------------------------------------------------------------
  // Status snapshot
  // --------------------------------------------------------------------------

  logic         snapshot_clk;
  logic [100:0] snapshot;
  logic         link;

  wdec_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (status_capture | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      snapshot <= 101'd0;
      link     <= 1'b0;
    end else begin
      snapshot <= status_data;
      link     <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= snapshot[0] & irq_enable;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic        read_clk;
  logic [31:0] read_value;

  // Control values are read as they will be after this cycle, so a read right
  // after a write returns the written value
  always_comb begin
    case (ahb_haddr[7:2])
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CONTROL:    read_value = {30'd0, flush_pending_next, control_enable_next};
      ADDR_STATUS:     read_value = {23'd0, link, 2'b00, snapshot[4:3], 1'b0, snapshot[2:0]};
      ADDR_IRQ_ENABLE: read_value = {31'd0, irq_enable_next};
      ADDR_DROPPED:    read_value = snapshot[36:5];
      ADDR_OUTPUT:     read_value = snapshot[68:37];
      ADDR_TENSORS:    read_value = snapshot[100:69];
      default:         read_value = 32'd0;
    endcase
  end

  wdec_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_access | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
