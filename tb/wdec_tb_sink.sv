// =============================================================================
// wdec_tb_sink.sv
// AXI4-Stream sink and checker of decoded output words
// =============================================================================
`timescale 1ns/1ps

module wdec_tb_sink (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         m_axis_tvalid,
  output logic         m_axis_tready,
  input  logic [255:0] m_axis_tdata,
  input  logic         m_axis_tlast,
  input  logic         m_axis_tuser
);

  localparam int MaxWords = 1 << 16;

  // {flags, tdata} of every expected word; flags[0] tlast, flags[1] tuser
  logic [263:0] expected [MaxWords];

  // {tuser, tlast} of every expected word, from the headers of the input
  logic [1:0]   header_flags [MaxWords];

  // {flags, tdata} of the word that a repeated range expects
  logic [257:0] repeat_word;

  // Controls, written by the tasks only
  int          stall_percent  = 0;
  int          range_first    = 0;
  int          range_end      = 0;
  int          range_count    = 0;
  logic        range_strict   = 1'b1;
  logic        range_repeat   = 1'b0;
  logic        header_check   = 1'b0;
  int          hold_from      = 0;
  int          hold_cycles    = 0;
  int          hold_count     = 0;
  logic [31:0] random_state   = 32'h6c8e_9cf5;

  // State, written by the clocked process only
  // Words are taken and judged only after the first reset has held for 8
  // core edges, since the outputs mean nothing before the reset has acted.
  int     reset_edges    = 0;
  logic   armed          = 1'b0;
  longint cycle          = 0;
  int     accepted       = 0;
  int     tlasts         = 0;
  int     checked        = 0;
  int     unchecked      = 0;
  int     check_next     = 0;
  int     range_seen     = 0;
  int     hold_seen      = 0;
  int     hold_left      = 0;
  logic   hold_armed     = 1'b0;
  logic   holding        = 1'b0;
  logic   offered_held   = 1'b0;
  int     errors         = 0;
  longint word_cycle [MaxWords];
  realtime word_time [MaxWords];

  initial
    m_axis_tready = 1'b0;

  function automatic int draw_percent();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 100);
  endfunction

  function automatic void report(input string message);
    errors++;
    if (errors <= 8)
      $display("%t FAIL m_axis: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Compare and back-pressure
  // ---------------------------------------------------------------------------
  always @(posedge core_clk) begin
    int   index;
    int   next_accepted;
    logic [263:0] want;
    logic [263:0] got;

    cycle <= cycle + 1;
    if (!core_rst_n && !armed) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges + 1 >= 8)
        armed <= 1'b1;
    end
    index = check_next;
    if (range_seen != range_count) begin
      range_seen <= range_count;
      index = range_first;
    end

    next_accepted = accepted;
    if (armed && m_axis_tvalid && m_axis_tready) begin
      next_accepted = accepted + 1;
      accepted <= next_accepted;
      if (m_axis_tlast)
        tlasts <= tlasts + 1;
      if (accepted < MaxWords) begin
        word_cycle[accepted] <= cycle;
        word_time[accepted]  <= $realtime;
      end
      got = {6'b0, m_axis_tuser, m_axis_tlast, m_axis_tdata};
      if (index < range_end) begin
        if (range_repeat)
          want = {6'b0, repeat_word[257], index == range_end - 1, repeat_word[255:0]};
        else
          want = {6'b0, expected[index][257:256], expected[index][255:0]};
        if (got !== want)
          report($sformatf("word %0d: expected tlast %b tuser %b tdata %h, got tlast %b tuser %b tdata %h",
                           index, want[256], want[257], want[255:0], got[256], got[257], got[255:0]));
        if (header_check && !range_repeat && {m_axis_tuser, m_axis_tlast} !== header_flags[index])
          report($sformatf("word %0d: tuser %b tlast %b, the headers give tuser %b tlast %b",
                           index, m_axis_tuser, m_axis_tlast, header_flags[index][1], header_flags[index][0]));
        checked <= checked + 1;
        index++;
      end else if (range_strict) begin
        report($sformatf("unexpected word after %0d expected words: tlast %b tuser %b tdata %h",
                         range_end, m_axis_tlast, m_axis_tuser, m_axis_tdata));
      end else begin
        unchecked <= unchecked + 1;
      end
    end
    check_next <= index;

    if (hold_seen != hold_count) begin
      hold_seen    <= hold_count;
      offered_held <= 1'b0;
      hold_left    = hold_cycles;
      hold_armed = hold_cycles > 0;
    end
    if (holding && m_axis_tvalid)
      offered_held <= 1'b1;
    if (hold_armed && next_accepted >= hold_from) begin
      m_axis_tready <= 1'b0;
      holding       <= 1'b1;
      hold_left--;
      if (hold_left <= 0)
        hold_armed = 1'b0;
    end else begin
      m_axis_tready <= armed && (draw_percent() >= stall_percent);
      holding       <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Tasks
  // ---------------------------------------------------------------------------
  task automatic load(input string path);
    $readmemh(path, expected);
  endtask

  task automatic seed(input int value);
    random_state = 32'h85eb_ca6b ^ (value * 32'h0002_7d4f);
    if (random_state == 0)
      random_state = 32'h1;
  endtask

  // Compare the next accepted words with expected[first] to expected[last - 1]
  task automatic expect_words(input int first, input int last, input logic strict);
    range_first  = first;
    range_end    = last;
    range_strict = strict;
    range_repeat = 1'b0;
    range_count++;
  endtask

  // Compare the next count accepted words with one word, tlast only on the last
  task automatic expect_repeated(input logic [263:0] word, input int count);
    repeat_word  = word[257:0];
    range_first  = 0;
    range_end    = count;
    range_strict = 1'b1;
    range_repeat = 1'b1;
    range_count++;
  endtask

  // Hold tready low for a number of cycles once accepted reaches a count
  task automatic hold(input int from_accepted, input int cycles);
    hold_from    = from_accepted;
    hold_cycles  = cycles;
    hold_count++;
  endtask

endmodule
