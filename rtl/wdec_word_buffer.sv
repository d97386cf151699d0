// ============================================================================
// wdec_word_buffer.sv -- compressed word buffer and its pointers
// ============================================================================

module wdec_word_buffer (
  input  logic        clk,
  input  logic        reset,

  // Splitter side
  input  logic        write_valid,
  input  logic [2:0]  write_substream,
  input  logic [63:0] write_data,
  output logic        credit_valid,
  output logic [2:0]  credit_substream,

  // Fetcher side
  input  logic [7:0]  staged_empty,
  output logic [7:0]  load,
  output logic [63:0] load_data
);

  logic [7:0][3:0] write_pointer;
  logic [7:0][3:0] read_pointer;
  logic [7:0][4:0] occupancy;
  logic [7:0]      request;
  logic            grant_valid;
  logic [2:0]      grant_index;
  logic            read_valid;
  logic [2:0]      read_substream;
  logic [6:0]      read_addr;
  logic            load_valid;
  logic [2:0]      load_substream;

  // Read requests
  // A granted fetcher still shows an empty staged word until its data is
  // loaded two cycles later, so it is held off for those cycles.
  for (genvar k = 0; k < 8; k++) begin : g_request
    assign request[k] = staged_empty[k] && (occupancy[k] != '0) &&
                        !(read_valid && (read_substream == 3'(k))) &&
                        !(load_valid && (load_substream == 3'(k)));
    assign load[k]    = load_valid && (load_substream == 3'(k));
  end

  wdec_read_arbiter u_arbiter (
    .clk         (clk),
    .reset       (reset),
    .request     (request),
    .grant_valid (grant_valid),
    .grant_index (grant_index)
  );

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        logic written;
        logic read;
        written = write_valid && (write_substream == 3'(k));
        read    = grant_valid && (grant_index == 3'(k));
        if (written) begin
          write_pointer[k] <= write_pointer[k] + 1'b1;
        end
        if (read) begin
          read_pointer[k] <= read_pointer[k] + 1'b1;
        end
        if (written && !read) begin
          occupancy[k] <= occupancy[k] + 1'b1;
        end else if (read && !written) begin
          occupancy[k] <= occupancy[k] - 1'b1;
        end
      end
    end
  end

  // Read and return pipeline
  // The grant is registered, so the macro read address comes straight from
  // flops and the arbiter has a cycle of its own.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid     <= 1'b0;
      read_substream <= '0;
      read_addr      <= '0;
      load_valid     <= 1'b0;
      load_substream <= '0;
    end else begin
      read_valid     <= grant_valid;
      read_substream <= grant_index;
      read_addr      <= {grant_index, read_pointer[grant_index]};
      load_valid     <= read_valid;
      load_substream <= read_substream;
    end
  end

  // One credit for each word read out of the macro
  assign credit_valid     = read_valid;
  assign credit_substream = read_substream;

  // Buffer macro
  wdec_regfile_128x64 u_buffer (
    .write_clk    (clk),
    .write_enable (write_valid),
    .write_addr   ({write_substream, write_pointer[write_substream]}),
    .write_data   (write_data),
    .read_clk     (clk),
    .read_enable  (read_valid),
    .read_addr    (read_addr),
    .read_data    (load_data)
  );

endmodule
