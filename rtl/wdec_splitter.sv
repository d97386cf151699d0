// ============================================================================
// wdec_splitter.sv -- tag decode, credits, framing and word routing
// ============================================================================

module wdec_splitter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  beat_tags,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         beat_ready,

  input  logic [3:0]   credit_valid,
  input  logic [11:0]  credit_substream,

  output logic [3:0]   word_valid,
  output logic [11:0]  word_substream,
  output logic [255:0] word_data,

  output logic         table_valid,
  output logic [63:0]  table_data,
  output logic         header_valid,
  output logic [23:0]  header_words,
  output logic         header_format,
  input  logic         bank_release,

  output logic         framing_error,
  output logic         dropping,
  output logic [2:0]   dropped_words
);

  localparam logic [1:0] KIND_DATA   = 2'd1;
  localparam logic [1:0] KIND_TABLE  = 2'd2;
  localparam logic [1:0] KIND_HEADER = 2'd3;

  // --------------------------------------------------------------------------
  // Classification of the registered beat
  // --------------------------------------------------------------------------

  logic       drop_state;
  logic [8:0] table_remaining;
  logic       remaining_small;

  logic [3:0] slot_nonempty;
  logic [3:0] slot_data_kind;
  logic [3:0] slot_table_kind;
  logic [3:0] slot_header_kind;
  logic [3:0] slot_restart;
  logic [3:0] slot_zero_words;
  logic [4:0] slot_substream [4];

  for (genvar i = 0; i < 4; i++) begin : g_tag
    logic [1:0] kind;

    assign kind                = beat_tags[8*i+6 +: 2];
    assign slot_substream[i]   = beat_tags[8*i +: 5];
    assign slot_nonempty[i]    = kind != 2'd0;
    assign slot_data_kind[i]   = kind == KIND_DATA;
    assign slot_table_kind[i]  = kind == KIND_TABLE;
    assign slot_header_kind[i] = kind == KIND_HEADER;
    assign slot_restart[i]     = slot_header_kind[i] & beat_data[64*i+33];
    assign slot_zero_words[i]  = beat_data[64*i +: 24] == 24'd0;
  end

  // Drop mode ends at a restart header, which is taken normally
  logic [3:0] slot_live;
  logic       drop_next;
  logic [2:0] drop_count;

  always_comb begin
    logic restart_seen;
    restart_seen = 1'b0;
    drop_count   = 3'd0;
    for (int i = 0; i < 4; i++) begin
      restart_seen = restart_seen | slot_restart[i];
      slot_live[i] = !drop_state | restart_seen;
      drop_count   = drop_count + {2'b00, slot_nonempty[i] & !slot_live[i]};
    end
    drop_next = drop_state & !restart_seen;
  end

  logic [3:0] slot_data;
  logic [3:0] slot_table;
  logic [3:0] slot_header;

  assign slot_data   = slot_data_kind & slot_live;
  assign slot_table  = slot_table_kind & slot_live;
  assign slot_header = slot_header_kind & slot_live;

  // Framing checks (a) (b) (c) and the table word count
  logic [3:0] table_is;
  logic [3:0] slot_error;
  logic [7:0] table_rank;
  logic [2:0] table_count;
  logic [2:0] table_after_header;
  logic       header_any;
  logic [8:0] remaining_next;

  for (genvar j = 0; j < 4; j++) begin : g_remaining
    assign table_is[j] = remaining_small & (table_remaining[1:0] == 2'(j));
  end

  always_comb begin
    logic       header_seen;
    logic [2:0] table_seen;
    header_seen        = 1'b0;
    table_seen         = 3'd0;
    table_after_header = 3'd0;
    for (int i = 0; i < 4; i++) begin
      table_rank[2*i +: 2] = table_seen[1:0];
      slot_error[i]        = (slot_table[i] & !header_seen & table_is[table_seen[1:0]])
                           | (slot_header[i] & (header_seen | !table_is[table_seen[1:0]]))
                           | (slot_header[i] & slot_zero_words[i]);
      table_after_header   = table_after_header + {2'b00, slot_table[i] & header_seen};
      table_seen           = table_seen + {2'b00, slot_table[i]};
      header_seen          = header_seen | slot_header[i];
    end
    table_count = table_seen;
    header_any  = header_seen;
  end

  // The differences come from the register alone, so the beat only selects one
  logic [8:0] remaining_less [5];
  logic [8:0] remaining_header [4];

  logic [4:0] small_less;
  logic       small_next;

  for (genvar n = 0; n < 5; n++) begin : g_remaining_less
    assign remaining_less[n] = table_remaining - 9'(n);
    assign small_less[n]     = table_remaining < 9'(n + 4);
  end

  for (genvar n = 0; n < 4; n++) begin : g_remaining_header
    assign remaining_header[n] = 9'(256 - n);
  end

  always_comb begin
    if (header_any) begin
      remaining_next = remaining_header[table_after_header[1:0]];
      small_next     = 1'b0;
    end else begin
      remaining_next = remaining_less[table_count];
      small_next     = small_less[table_count];
    end
  end

  // Routing of data words
  logic [7:0]  part_rank;
  logic [11:0] push_count;
  logic [2:0]  credit_need [32];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [1:0] rank;
      rank = 2'd0;
      for (int j = 0; j < i; j++) begin
        rank = rank + {1'b0, slot_data[j] & (slot_substream[j][1:0] == slot_substream[i][1:0])};
      end
      part_rank[2*i +: 2] = rank;
    end
    for (int p = 0; p < 4; p++) begin
      logic [2:0] amount;
      amount = 3'd0;
      for (int i = 0; i < 4; i++) begin
        amount = amount + {2'b00, slot_data[i] & (slot_substream[i][1:0] == 2'(p))};
      end
      push_count[3*p +: 3] = amount;
    end
    for (int s = 0; s < 32; s++) begin
      logic [2:0] amount;
      amount = 3'd0;
      for (int i = 0; i < 4; i++) begin
        amount = amount + {2'b00, slot_data[i] & (slot_substream[i] == 5'(s))};
      end
      credit_need[s] = amount;
    end
  end

  // Header fields
  logic [23:0] slot_header_words;
  logic        slot_header_format;

  always_comb begin
    slot_header_words  = 24'd0;
    slot_header_format = 1'b0;
    for (int i = 0; i < 4; i++) begin
      slot_header_words  = slot_header_words | ({24{slot_header[i]}} & beat_data[64*i +: 24]);
      slot_header_format = slot_header_format | (slot_header[i] & beat_data[64*i+32]);
    end
  end

  // --------------------------------------------------------------------------
  // Decision stage
  // --------------------------------------------------------------------------

  logic         decide_valid;
  logic         decide_error;
  logic [255:0] decide_data;
  logic [3:0]   decide_word;
  logic [3:0]   decide_table;
  logic         decide_header;
  logic [23:0]  decide_header_words;
  logic         decide_header_format;
  logic [11:0]  decide_substream;
  logic [7:0]   decide_part_rank;
  logic [7:0]   decide_table_rank;
  logic [2:0]   decide_table_count;
  logic [11:0]  decide_push_count;
  logic [2:0]   decide_credit_need [32];
  logic [2:0]   decide_drop_count;

  logic         take;
  logic         decide_load;

  assign beat_ready  = !decide_valid | take;
  assign decide_load = beat_valid & beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else if (beat_ready) begin
      decide_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_error         <= 1'b0;
      decide_data          <= '0;
      decide_word          <= '0;
      decide_table         <= '0;
      decide_header        <= 1'b0;
      decide_header_words  <= '0;
      decide_header_format <= 1'b0;
      decide_substream     <= '0;
      decide_part_rank     <= '0;
      decide_table_rank    <= '0;
      decide_table_count   <= '0;
      decide_push_count    <= '0;
      decide_drop_count    <= '0;
      for (int s = 0; s < 32; s++) begin
        decide_credit_need[s] <= '0;
      end
    end else if (decide_load) begin
      decide_error         <= |slot_error;
      decide_data          <= beat_data;
      decide_word          <= slot_data;
      decide_table         <= slot_table;
      decide_header        <= header_any;
      decide_header_words  <= slot_header_words;
      decide_header_format <= slot_header_format;
      decide_part_rank     <= part_rank;
      decide_table_rank    <= table_rank;
      decide_table_count   <= table_count;
      decide_push_count    <= push_count;
      decide_drop_count    <= drop_count;
      for (int i = 0; i < 4; i++) begin
        decide_substream[3*i +: 3] <= slot_substream[i][4:2];
      end
      for (int s = 0; s < 32; s++) begin
        decide_credit_need[s] <= credit_need[s];
      end
    end
  end

  // Framing state follows the beats as they enter the decision stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_state      <= 1'b1;
      table_remaining <= 9'd0;
      remaining_small <= 1'b1;
    end else if (decide_load) begin
      drop_state      <= drop_next;
      table_remaining <= remaining_next;
      remaining_small <= small_next;
    end
  end

  // Part of each slot in the decision stage
  logic [1:0] decide_part [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        decide_part[i] <= 2'd0;
      end
    end else if (decide_load) begin
      for (int i = 0; i < 4; i++) begin
        decide_part[i] <= slot_substream[i][1:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Resource checks
  // --------------------------------------------------------------------------

  logic [4:0] credit [32];
  logic [3:0] queue_count [4];
  logic [3:0] table_queue_count;
  logic [1:0] banks_allocated;
  logic [31:0] credit_enough;
  logic [3:0]  queue_room;
  logic        table_room;
  logic        header_room;

  for (genvar s = 0; s < 32; s++) begin : g_credit_check
    assign credit_enough[s] = credit[s] >= {2'b00, decide_credit_need[s]};
  end

  for (genvar p = 0; p < 4; p++) begin : g_room_check
    assign queue_room[p] = ({1'b0, queue_count[p]} + {2'b00, decide_push_count[3*p +: 3]}) <= 5'd8;
  end

  assign table_room  = ({1'b0, table_queue_count} + {2'b00, decide_table_count}) <= 5'd8;
  assign header_room = !decide_header | (banks_allocated != 2'd2);

  assign take = decide_valid & !decide_error & (&credit_enough) & (&queue_room) & table_room & header_room;

  // --------------------------------------------------------------------------
  // Credit counters
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < 32; s++) begin : g_credit
    logic returned;

    assign returned = credit_valid[s % 4] & (credit_substream[3*(s % 4) +: 3] == 3'(s / 4));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[s] <= 5'd16;
      end else if (take) begin
        credit[s] <= credit[s] + {4'd0, returned} - {2'b00, decide_credit_need[s]};
      end else begin
        credit[s] <= credit[s] + {4'd0, returned};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word queues, one per partition, and the table word queue
  // --------------------------------------------------------------------------

  logic [4*67-1:0] word_slots;

  for (genvar i = 0; i < 4; i++) begin : g_word_slot
    assign word_slots[67*i +: 67] = {decide_substream[3*i +: 3], decide_data[64*i +: 64]};
  end

  for (genvar p = 0; p < 4; p++) begin : g_word_queue
    logic [3:0]  slot_valid;
    logic [66:0] head;

    for (genvar i = 0; i < 4; i++) begin : g_slot
      assign slot_valid[i] = decide_word[i] & (decide_part[i] == 2'(p));
    end

    wdec_slot_queue #(
      .WIDTH (67)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (take),
      .slot_valid (slot_valid),
      .slot_rank  (decide_part_rank),
      .slot_data  (word_slots),
      .count      (queue_count[p]),
      .head_valid (word_valid[p]),
      .head_data  (head)
    );

    assign word_substream[3*p +: 3] = head[66:64];
    assign word_data[64*p +: 64]    = head[63:0];
  end

  wdec_slot_queue #(
    .WIDTH (64)
  ) u_table_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (take),
    .slot_valid (decide_table),
    .slot_rank  (decide_table_rank),
    .slot_data  (decide_data),
    .count      (table_queue_count),
    .head_valid (table_valid),
    .head_data  (table_data)
  );

  // --------------------------------------------------------------------------
  // Headers, staging banks and status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid  <= 1'b0;
      header_words  <= 24'd0;
      header_format <= 1'b0;
    end else begin
      header_valid <= take & decide_header;
      if (take & decide_header) begin
        header_words  <= decide_header_words;
        header_format <= decide_header_format;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      banks_allocated <= 2'd0;
    end else begin
      banks_allocated <= banks_allocated + {1'b0, take & decide_header} - {1'b0, bank_release};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
      dropped_words <= 3'd0;
    end else begin
      framing_error <= framing_error | (decide_valid & decide_error);
      dropped_words <= take ? decide_drop_count : 3'd0;
    end
  end

  assign dropping = drop_state;

endmodule
