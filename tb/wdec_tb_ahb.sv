// =============================================================================
// wdec_tb_ahb.sv
// AHB-Lite master tasks for the decoder testbench
// =============================================================================
`timescale 1ns/1ps

module wdec_tb_ahb (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  output logic        ahb_hsel,
  output logic [7:0]  ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp
);

  localparam logic [1:0] Idle   = 2'b00;
  localparam logic [1:0] Nonseq = 2'b10;
  localparam logic [2:0] Word   = 3'b010;

  int errors = 0;

  initial begin
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = Idle;
    ahb_hwrite = 1'b0;
    ahb_hsize  = Word;
    ahb_hwdata = '0;
  end

  task automatic fail(input string message);
    errors++;
    $display("%t FAIL ahb: %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------------------
  // Sampling
  // ---------------------------------------------------------------------------
  // The slave outputs change only on a rising edge, so the value at the falling
  // edge is the one the next rising edge sees. The task returns just after
  // that edge.
  task automatic sample(output logic ready, output logic response, output logic [31:0] data,
                        output logic in_reset);
    @(negedge fabric_clk);
    ready    = ahb_hreadyout;
    response = ahb_hresp;
    data     = ahb_hrdata;
    in_reset = !fabric_rst_n;
    @(posedge fabric_clk);
    #0.05;
  endtask

  // Drives change 50 ps after a rising edge and never at the edge itself,
  // because the simulator may resume this task ahead of the slave's clocked
  // logic in the same time step.
  realtime rise_time = 0.0;

  always @(posedge fabric_clk)
    rise_time = $realtime;

  task automatic align();
    if (fabric_clk !== 1'b1 || $realtime <= rise_time || $realtime - rise_time > 0.8) begin
      @(posedge fabric_clk);
      #0.05;
    end
  endtask

  task automatic go_idle();
    ahb_hsel   <= 1'b0;
    ahb_htrans <= Idle;
    ahb_hwrite <= 1'b0;
    ahb_hsize  <= Word;
  endtask

  // ---------------------------------------------------------------------------
  // Single transfer
  // ---------------------------------------------------------------------------
  // The address phase is driven at once, so a call made just after a rising
  // edge (or just after a reset release) uses the next edge. A fabric reset
  // seen during the transfer abandons it.
  task automatic transfer(input logic write, input logic [7:0] address, input logic [2:0] size,
                          input logic [31:0] write_data, output logic [31:0] read_data,
                          output logic error, output logic aborted);
    logic        ready;
    logic        response;
    logic        in_reset;
    logic        previous_response;
    logic [31:0] data;
    int          waits;

    read_data = '0;
    error     = 1'b0;
    aborted   = 1'b0;
    align();

    // address phase
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= address;
    ahb_htrans <= Nonseq;
    ahb_hwrite <= write;
    ahb_hsize  <= size;
    do begin
      sample(ready, response, data, in_reset);
      if (in_reset) begin
        go_idle();
        aborted = 1'b1;
        return;
      end
    end while (ready !== 1'b1);

    // data phase
    go_idle();
    ahb_hwdata <= write_data;
    waits = 0;
    previous_response = 1'b0;
    forever begin
      sample(ready, response, data, in_reset);
      if (in_reset) begin
        aborted = 1'b1;
        return;
      end
      if (ready === 1'b1)
        break;
      previous_response = response;
      waits++;
      if (waits > 64) begin
        fail($sformatf("no response at 0x%02h after 64 cycles", address));
        return;
      end
    end
    read_data = data;
    error     = response;

    // two-cycle ERROR, otherwise zero wait states
    if (response === 1'b1 && !(waits == 1 && previous_response === 1'b1))
      fail($sformatf("ERROR at 0x%02h not a two-cycle response (%0d wait cycles)", address, waits));
    if (response === 1'b0 && waits != 0)
      fail($sformatf("OKAY at 0x%02h after %0d wait states", address, waits));
    if (response !== 1'b0 && response !== 1'b1)
      fail($sformatf("hresp unknown at 0x%02h", address));
  endtask

  // ---------------------------------------------------------------------------
  // Word access
  // ---------------------------------------------------------------------------
  task automatic read(input logic [7:0] address, output logic [31:0] data, output logic aborted);
    logic error;
    transfer(1'b0, address, Word, '0, data, error, aborted);
    if (!aborted && error)
      fail($sformatf("read of 0x%02h gave ERROR", address));
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data, output logic aborted);
    logic [31:0] unused;
    logic        error;
    transfer(1'b1, address, Word, data, unused, error, aborted);
    if (!aborted && error)
      fail($sformatf("write of 0x%02h gave ERROR", address));
  endtask

  // Transfer that the slave must refuse with ERROR
  task automatic expect_error(input logic write, input logic [7:0] address, input logic [2:0] size,
                              input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    logic        aborted;
    transfer(write, address, size, data, unused, error, aborted);
    if (!aborted && error !== 1'b1)
      fail($sformatf("%s of 0x%02h with hsize %0d gave OKAY, ERROR expected",
                     write ? "write" : "read", address, size));
  endtask

  // ---------------------------------------------------------------------------
  // Reads from the first ready cycle
  // ---------------------------------------------------------------------------
  // The first address phase is driven at once and held until hreadyout is 1,
  // as after a reset, and the other two follow back to back.
  task automatic read_series(input logic [7:0] address, output logic [31:0] data [3], output logic aborted);
    logic        ready;
    logic        response;
    logic        in_reset;
    logic [31:0] value;

    aborted = 1'b0;
    align();
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= address;
    ahb_htrans <= Nonseq;
    ahb_hwrite <= 1'b0;
    ahb_hsize  <= Word;
    do begin
      sample(ready, response, value, in_reset);
      if (in_reset) begin
        go_idle();
        aborted = 1'b1;
        return;
      end
    end while (ready !== 1'b1);

    for (int i = 0; i < 3; i++) begin
      if (i == 2)
        go_idle();
      sample(ready, response, value, in_reset);
      if (in_reset) begin
        go_idle();
        aborted = 1'b1;
        return;
      end
      data[i] = value;
      if (ready !== 1'b1 || response !== 1'b0)
        fail($sformatf("read %0d from the first ready cycle at 0x%02h: hreadyout %b hresp %b", i, address,
                       ready, response));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Pipelined reads
  // ---------------------------------------------------------------------------
  // Each address phase overlaps the previous data phase. Every cycle must show
  // hreadyout high, because the slave has no wait states.
  task automatic read_pipelined(input logic [7:0] address [3], output logic [31:0] data [3]);
    logic ready;
    logic response;
    logic in_reset;
    logic [31:0] value;

    align();
    for (int i = 0; i <= 3; i++) begin
      if (i < 3) begin
        ahb_hsel   <= 1'b1;
        ahb_haddr  <= address[i];
        ahb_htrans <= Nonseq;
        ahb_hwrite <= 1'b0;
        ahb_hsize  <= Word;
      end else begin
        go_idle();
      end
      sample(ready, response, value, in_reset);
      if (i > 0)
        data[i-1] = value;
      if (ready !== 1'b1 || response !== 1'b0)
        fail($sformatf("pipelined read cycle %0d: hreadyout %b hresp %b", i, ready, response));
    end
  endtask

endmodule
