// ============================================================================
// wdec_symbol_queue.sv -- per-substream symbol FIFO in gated flip-flops
// ============================================================================

module wdec_symbol_queue #(
  parameter int DEPTH = 32
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       test_enable,
  input  logic       write,
  input  logic       push,
  input  logic [7:0] write_data,
  input  logic       pop,
  output logic [7:0] read_data,
  output logic       empty,
  output logic       full
);

  localparam int PointerWidth = $clog2(DEPTH);
  localparam int CountWidth   = $clog2(DEPTH + 1);
  localparam logic [PointerWidth-1:0] LastEntry = PointerWidth'(DEPTH - 1);
  localparam logic [CountWidth-1:0]   FullCount = CountWidth'(DEPTH);

  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] read_pointer;
  logic [CountWidth-1:0]   count;
  logic [7:0]              entry [DEPTH];

  // Pointers and count
  // The entry at the write pointer is clocked on every write attempt, and
  // push, which arrives late, only advances the pointer.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LastEntry) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LastEntry) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign empty = (count == '0);
  assign full  = (count == FullCount);

  // Storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       entry_clk;
    logic [7:0] value;

    wdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (write & (write_pointer == PointerWidth'(i)))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= write_data;
      end
    end

    assign entry[i] = value;
  end

  // Read select
  // A depth that is not a power of two leaves pointer codes with no entry.
  // The select gives zero for them, so that the netlist and the RTL agree
  // on every code.
  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == PointerWidth'(i)) begin
        read_data = entry[i];
      end
    end
  end

endmodule
