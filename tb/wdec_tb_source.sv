// =============================================================================
// wdec_tb_source.sv
// AXI4-Stream source of compressed input beats
// =============================================================================
`timescale 1ns/1ps

module wdec_tb_source (
  input  logic         core_clk,
  output logic         s_axis_tvalid,
  input  logic         s_axis_tready,
  output logic [255:0] s_axis_tdata,
  output logic [31:0]  s_axis_tuser
);

  localparam int MaxBeats  = 1 << 16;
  localparam int MaxPauses = 16;

  // {tuser, tdata} of every beat of the loaded file
  logic [287:0] beats [MaxBeats];

  // Controls, written by the tasks only
  int          idle_percent = 0;
  int          gap_cycles   = 0;
  int          send_end     = 0;
  int          jump_index   = 0;
  int          jump_count   = 0;
  int          drop_count   = 0;
  int          pause_count  = 0;
  int          pause_cycles = 0;
  int          pause_beat [MaxPauses];
  logic [31:0] random_state = 32'h2545_f491;

  // State, written by the clocked process only
  int next_beat  = 0;
  int taken      = 0;
  int jumps_done = 0;
  int drops_done = 0;
  int pause_left = 0;
  int paused     = -1;

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tuser  = '0;
  end

  function automatic logic pause_before(input int beat);
    for (int index = 0; index < pause_count; index++)
      if (pause_beat[index] == beat)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int draw_percent();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 100);
  endfunction

  // ---------------------------------------------------------------------------
  // Beat sequencing
  // ---------------------------------------------------------------------------
  // A presented beat stays until it is taken. Only a jump or a drop, which the
  // testbench uses while the core is in reset, replaces or removes it.
  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready)
      taken <= taken + 1;

    if (jumps_done != jump_count) begin
      jumps_done    <= jump_count;
      s_axis_tvalid <= 1'b1;
      {s_axis_tuser, s_axis_tdata} <= beats[jump_index];
      next_beat     <= jump_index + 1;
      pause_left    <= 0;
      paused        <= jump_index;
    end else if (drops_done != drop_count) begin
      drops_done    <= drop_count;
      s_axis_tvalid <= 1'b0;
    end else if (!s_axis_tvalid || s_axis_tready) begin
      if (next_beat < send_end && paused != next_beat && pause_before(next_beat)) begin
        s_axis_tvalid <= 1'b0;
        paused        <= next_beat;
        pause_left    <= pause_cycles - 1;
      end else if (pause_left > 0) begin
        s_axis_tvalid <= 1'b0;
        pause_left    <= pause_left - 1;
      end else if (s_axis_tvalid && gap_cycles > 0) begin
        s_axis_tvalid <= 1'b0;
        pause_left    <= gap_cycles - 1;
      end else if (next_beat < send_end && draw_percent() >= idle_percent) begin
        s_axis_tvalid <= 1'b1;
        {s_axis_tuser, s_axis_tdata} <= beats[next_beat];
        next_beat     <= next_beat + 1;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tasks
  // ---------------------------------------------------------------------------
  task automatic load(input string path);
    $readmemh(path, beats);
  endtask

  task automatic seed(input int value);
    random_state = 32'h9e37_79b9 ^ (value * 32'h0001_0dcd);
    if (random_state == 0)
      random_state = 32'h1;
  endtask

  // Present beats first to last - 1, the first one at the next edge
  task automatic start(input int first, input int last);
    send_end   = last;
    jump_index = first;
    jump_count++;
  endtask

  // Present nothing for a number of cycles before each listed beat
  task automatic pause(input int beats_before [MaxPauses], input int count, input int cycles);
    pause_beat   = beats_before;
    pause_count  = count;
    pause_cycles = cycles;
  endtask

  // Present no new beat; a presented beat stays until taken
  task automatic halt();
    send_end = 0;
  endtask

  // Remove the presented beat at the next edge (only while the core is in reset)
  task automatic drop();
    send_end = 0;
    drop_count++;
  endtask

  // Index of the presented beat, or -1
  function automatic int presented();
    return s_axis_tvalid ? next_beat - 1 : -1;
  endfunction

  function automatic logic done();
    return next_beat >= send_end && !s_axis_tvalid && jumps_done == jump_count;
  endfunction

endmodule
