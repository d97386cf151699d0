// ============================================================================
// fakeram_256x64.sv -- behavioural model of the fakeram_256x64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];

  initial begin
    for (int i = 0; i < 256; i++) begin
      memory[i] = 'x;
    end
  end

  // Read before write
  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown(we_in))) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int i = 0; i < 256; i++) begin
          memory[i] <= 'x;
        end
      end
    end else if (ce_in) begin
      if ($isunknown(addr_in)) begin
        rd_out <= 'x;
        if (we_in) begin
          for (int i = 0; i < 256; i++) begin
            memory[i] <= 'x;
          end
        end
      end else begin
        rd_out <= memory[addr_in];
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
      end
    end
  end

endmodule
