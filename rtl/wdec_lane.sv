// ============================================================================
// wdec_lane.sv -- two-substream decode lane with its table macros
// ============================================================================

module wdec_lane (
  input  logic            clk,
  input  logic            reset,
  input  logic            test_enable,

  // Table load
  input  logic            table_write,
  input  logic [7:0]      table_addr,
  input  logic [63:0]     table_data,

  // Tensor control
  input  logic            tensor_start,
  input  logic [23:0]     tensor_words,
  output logic            running,

  // Fetchers
  input  logic [1:0][8:0] window_bits,
  input  logic [1:0][6:0] fill,
  output logic [1:0]      topup,
  output logic [1:0]      busy,
  output logic [1:0]      consume,
  output logic [1:0][3:0] consume_bits,
  output logic [1:0]      discard,

  // Symbol queues
  input  logic [1:0]      queue_full,
  output logic [1:0]      symbol_write,
  output logic [1:0]      symbol_push,
  output logic [7:0]      symbol
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    INIT    = 2'd1,
    RUN     = 2'd2,
    DISCARD = 2'd3
  } step_state_t;

  logic              lane_clk;
  logic              phase;
  step_state_t [1:0] state;
  logic [1:0][8:0]   x;
  logic [1:0][23:0]  remaining;
  logic              parity;
  logic              step_valid;
  logic              active;

  logic              read_issue;
  logic [8:0]        read_state;
  logic [7:0]        macro_addr;
  logic              even_enable;
  logic              odd_enable;
  logic [31:0]       even_entry;
  logic [31:0]       odd_entry;

  // Entry bits 31 to 21 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]       entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]        entry_bits;
  logic [8:0]        entry_base;
  logic [3:0]        step_bits;
  logic [8:0]        bit_mask;

  // Slot phase
  // Substream j reads the table when phase equals j and steps in the other
  // cycle. The phase flop stays on the free-running clock.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Lane clock gate
  assign active = (state[0] != IDLE) || (state[1] != IDLE);

  wdec_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset | table_write | tensor_start | active),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // Cycle A: table read
  assign read_state  = x[phase];
  assign read_issue  = (state[phase] == RUN) && !queue_full[phase] && !table_write;
  assign macro_addr  = table_write ? table_addr : read_state[8:1];
  assign even_enable = table_write | (read_issue & !read_state[0]);
  assign odd_enable  = table_write | (read_issue & read_state[0]);

  wdec_ram_256x32 u_table_even (
    .clk        (lane_clk),
    .enable     (even_enable),
    .write      (table_write),
    .addr       (macro_addr),
    .write_data (table_data[31:0]),
    .read_data  (even_entry)
  );

  wdec_ram_256x32 u_table_odd (
    .clk        (lane_clk),
    .enable     (odd_enable),
    .write      (table_write),
    .addr       (macro_addr),
    .write_data (table_data[63:32]),
    .read_data  (odd_entry)
  );

  // Cycle B: table entry
  // Bit counts 10 to 15 act as 9. The mask needs no clamp, because n > 8
  // already opens all nine bits.
  assign entry      = parity ? odd_entry : even_entry;
  assign entry_bits = entry[11:8];
  assign entry_base = entry[20:12];
  assign step_bits  = (entry_bits > 4'd9) ? 4'd9 : entry_bits;

  for (genvar i = 0; i < 9; i++) begin : g_mask
    assign bit_mask[i] = (entry_bits > 4'(i));
  end

  // Read pipeline
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      parity     <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      parity     <= read_state[0];
      step_valid <= read_issue;
    end
  end

  // Cycle B: bit extraction and next state
  // Each substream has its own adder, so the slot phase only enables the
  // register and stays off the path from the macro.
  for (genvar j = 0; j < 2; j++) begin : g_substream
    logic       stepping;
    logic       step_done;
    logic       init_done;
    logic [8:0] next_state;

    assign stepping   = (phase != 1'(j));
    assign step_done  = stepping && step_valid && (fill[j] >= {3'b000, step_bits});
    assign init_done  = stepping && (state[j] == INIT) && (fill[j] >= 7'd9);
    assign next_state = init_done ? window_bits[j] : entry_base + (window_bits[j] & bit_mask);

    always_ff @(posedge lane_clk) begin
      if (reset) begin
        state[j]     <= IDLE;
        x[j]         <= '0;
        remaining[j] <= '0;
      end else if (tensor_start) begin
        state[j]     <= INIT;
        remaining[j] <= tensor_words;
      end else begin
        if (init_done) begin
          state[j] <= RUN;
        end
        if (step_done) begin
          remaining[j] <= remaining[j] - 1'b1;
          if (remaining[j] == 24'd1) begin
            state[j] <= DISCARD;
          end
        end
        if (stepping && (state[j] == DISCARD)) begin
          state[j] <= IDLE;
        end
        if (init_done || step_done) begin
          x[j] <= next_state;
        end
      end
    end

    // Fetcher and queue controls
    assign topup[j]        = !stepping;
    assign busy[j]         = stepping && (step_valid || (state[j] == INIT));
    assign consume[j]      = step_done || init_done;
    assign consume_bits[j] = (state[j] == INIT) ? 4'd9 : step_bits;
    assign discard[j]      = stepping && (state[j] == DISCARD);
    assign symbol_write[j] = stepping && step_valid;
    assign symbol_push[j]  = step_done;
  end

  assign symbol  = entry[7:0];
  assign running = (state[0] == INIT) || (state[0] == RUN) ||
                   (state[1] == INIT) || (state[1] == RUN);

endmodule
