// ============================================================================
// wdec_table_staging.sv -- ping-pong table banks in two 256x64 macros
// ============================================================================

module wdec_table_staging (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        table_valid,
  input  logic [63:0] table_data,
  input  logic        header_valid,
  input  logic [23:0] header_words,
  input  logic        header_format,

  input  logic        read_enable,
  input  logic        read_bank,
  input  logic [7:0]  read_addr,
  input  logic        release_bank,

  output logic [1:0]  bank_ready,
  output logic [47:0] bank_words,
  output logic [1:0]  bank_format,
  output logic [63:0] read_data_0,
  output logic [63:0] read_data_1,

  output logic [1:0]  tables_staged,
  output logic        staging_busy
);

  logic        write_valid;
  logic [63:0] write_data;
  logic        load_bank;
  logic [7:0]  load_addr;
  logic        header_bank;
  logic [1:0]  bank_allocated;
  logic        write_clk;

  // Write register, clocked only when a table word arrives
  wdec_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (table_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_data <= 64'd0;
    end else begin
      write_data <= table_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= table_valid;
    end
  end

  // Load position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_bank <= 1'b0;
      load_addr <= 8'd0;
    end else if (write_valid) begin
      load_addr <= load_addr + 8'd1;
      if (load_addr == 8'd255) begin
        load_bank <= !load_bank;
      end
    end
  end

  // Bank states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ready     <= 2'b00;
      bank_allocated <= 2'b00;
      header_bank    <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (release_bank & (read_bank == 1'(b))) begin
          bank_ready[b]     <= 1'b0;
          bank_allocated[b] <= 1'b0;
        end else begin
          if (write_valid & (load_addr == 8'd255) & (load_bank == 1'(b))) begin
            bank_ready[b] <= 1'b1;
          end
          if (header_valid & (header_bank == 1'(b))) begin
            bank_allocated[b] <= 1'b1;
          end
        end
      end
      if (header_valid) begin
        header_bank <= !header_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_words  <= 48'd0;
      bank_format <= 2'b00;
    end else if (header_valid) begin
      if (header_bank) begin
        bank_words[47:24] <= header_words;
      end else begin
        bank_words[23:0] <= header_words;
      end
      bank_format[header_bank] <= header_format;
    end
  end

  assign tables_staged = {1'b0, bank_ready[0]} + {1'b0, bank_ready[1]};
  assign staging_busy  = |bank_allocated;

  // Staging macros
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        write;
    logic        enable;
    logic [7:0]  addr;
    logic [63:0] read_data;

    assign write  = write_valid & (load_bank == 1'(b));
    assign enable = write | (read_enable & (read_bank == 1'(b)));
    assign addr   = write ? load_addr : read_addr;

    wdec_ram_256x64 u_ram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .addr       (addr),
      .write_data (write_data),
      .read_data  (read_data)
    );

    if (b == 0) begin : g_read_0
      assign read_data_0 = read_data;
    end else begin : g_read_1
      assign read_data_1 = read_data;
    end
  end

endmodule
