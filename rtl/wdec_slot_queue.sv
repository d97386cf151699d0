// ============================================================================
// wdec_slot_queue.sv -- eight-entry queue taking up to four slots
// ============================================================================

module wdec_slot_queue #(
  parameter int WIDTH = 64
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               push,
  input  logic [3:0]         slot_valid,
  input  logic [7:0]         slot_rank,
  input  logic [4*WIDTH-1:0] slot_data,

  output logic [3:0]         count,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data
);

  logic [8*WIDTH-1:0] entries;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [2:0]       push_count;
  logic [3:0]       count_popped;
  logic [7:0]       entry_write;
  logic [3:0]       entry_select [8];

  // Slot positions
  always_comb begin
    push_count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      push_count = push_count + {2'b00, slot_valid[i]};
    end
  end

  // The data select leaves push out, which only opens the entry clock gates
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      for (int i = 0; i < 4; i++) begin
        entry_select[e][i] = slot_valid[i] & ((write_pointer + {1'b0, slot_rank[2*i +: 2]}) == 3'(e));
      end
      entry_write[e] = push & (|entry_select[e]);
    end
  end

  assign count_popped = count - {3'b000, head_valid};
  assign head_valid  = count != 4'd0;
  assign head_data   = entries[WIDTH*read_pointer +: WIDTH];

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      read_pointer <= read_pointer + {2'b00, head_valid};
      if (push) begin
        write_pointer <= write_pointer + push_count;
        count         <= count_popped + {1'b0, push_count};
      end else begin
        count <= count_popped;
      end
    end
  end

  // Entries, each behind its own clock gate
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_next;
    logic [WIDTH-1:0] entry;

    wdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_comb begin
      entry_next = '0;
      for (int i = 0; i < 4; i++) begin
        entry_next = entry_next | ({WIDTH{entry_select[e][i]}} & slot_data[WIDTH*i +: WIDTH]);
      end
    end

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= entry_next;
      end
    end

    assign entries[WIDTH*e +: WIDTH] = entry;
  end

endmodule
