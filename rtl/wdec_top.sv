// ============================================================================
// wdec_top.sv -- tANS weight-stream decoder top level
// ============================================================================

module wdec_top (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tuser,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,

  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset_n;
  logic datapath_reset_n;
  logic splitter_reset_n;
  logic staging_reset_n;
  logic realign_reset_n;
  logic flush_start;

  wdec_core_reset u_core_reset (
    .clk              (core_clk),
    .core_rst_n       (core_rst_n),
    .flush_start      (flush_start),
    .core_reset_n     (core_reset_n),
    .datapath_reset_n (datapath_reset_n),
    .splitter_reset_n (splitter_reset_n),
    .staging_reset_n  (staging_reset_n),
    .realign_reset_n  (realign_reset_n)
  );

  // --------------------------------------------------------------------------
  // Registers and crossings
  // --------------------------------------------------------------------------

  logic         config_request;
  logic [1:0]   config_data;
  logic         config_acknowledge;
  logic         status_request;
  logic [100:0] status_data;
  logic         status_acknowledge;
  logic         enable;

  wdec_registers u_registers (
    .clk                (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_irq            (ahb_irq),
    .config_request     (config_request),
    .config_data        (config_data),
    .config_acknowledge (config_acknowledge),
    .status_request     (status_request),
    .status_data        (status_data),
    .status_acknowledge (status_acknowledge)
  );

  logic       framing_error;
  logic       dropping;
  logic [2:0] dropped_words;
  logic [1:0] tables_staged;
  logic       staging_busy;
  logic       sequencer_busy;
  logic       accepted;
  logic       accepted_last;

  wdec_core_control u_core_control (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .config_request     (config_request),
    .config_data        (config_data),
    .config_acknowledge (config_acknowledge),
    .enable             (enable),
    .flush_start        (flush_start),
    .framing_error      (framing_error),
    .dropping           (dropping),
    .busy               (staging_busy | sequencer_busy),
    .tables_staged      (tables_staged),
    .dropped_words      (dropped_words),
    .accepted           (accepted),
    .accepted_last      (accepted_last),
    .status_acknowledge (status_acknowledge),
    .status_request     (status_request),
    .status_data        (status_data)
  );

  // --------------------------------------------------------------------------
  // Input and splitter
  // --------------------------------------------------------------------------

  logic         beat_valid;
  logic [255:0] beat_data;
  logic [31:0]  beat_tags;
  logic         beat_ready;

  wdec_input_buffer u_input_buffer (
    .clk           (core_clk),
    .rst_n         (splitter_reset_n),
    .accept_enable (enable & !framing_error),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_tags     (beat_tags),
    .beat_ready    (beat_ready)
  );

  logic [3:0]   credit_valid;
  logic [11:0]  credit_substream;
  logic [3:0]   word_valid;
  logic [11:0]  word_substream;
  logic [255:0] word_data;
  logic         table_valid;
  logic [63:0]  table_data;
  logic         header_valid;
  logic [23:0]  header_words;
  logic         header_format;
  logic         release_bank;

  wdec_splitter u_splitter (
    .clk              (core_clk),
    .rst_n            (splitter_reset_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_tags        (beat_tags),
    .beat_ready       (beat_ready),
    .credit_valid     (credit_valid),
    .credit_substream (credit_substream),
    .word_valid       (word_valid),
    .word_substream   (word_substream),
    .word_data        (word_data),
    .table_valid      (table_valid),
    .table_data       (table_data),
    .header_valid     (header_valid),
    .header_words     (header_words),
    .header_format    (header_format),
    .bank_release     (release_bank),
    .framing_error    (framing_error),
    .dropping         (dropping),
    .dropped_words    (dropped_words)
  );

  // --------------------------------------------------------------------------
  // Table staging and tensor sequencer
  // --------------------------------------------------------------------------

  logic [1:0]  bank_ready;
  logic [47:0] bank_words;
  logic [1:0]  bank_format;
  logic [63:0] read_data_0;
  logic [63:0] read_data_1;
  logic        read_enable;
  logic        read_bank;
  logic [7:0]  read_addr;

  wdec_table_staging u_staging (
    .clk           (core_clk),
    .rst_n         (staging_reset_n),
    .scan_en       (scan_en),
    .table_valid   (table_valid),
    .table_data    (table_data),
    .header_valid  (header_valid),
    .header_words  (header_words),
    .header_format (header_format),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_addr     (read_addr),
    .release_bank  (release_bank),
    .bank_ready    (bank_ready),
    .bank_words    (bank_words),
    .bank_format   (bank_format),
    .read_data_0   (read_data_0),
    .read_data_1   (read_data_1),
    .tables_staged (tables_staged),
    .staging_busy  (staging_busy)
  );

  logic [3:0]  tensor_done;
  logic        descriptor_full;
  logic        descriptor_push;
  logic [23:0] descriptor_words;
  logic        descriptor_format;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [63:0] table_broadcast;
  logic        tensor_start;
  logic [23:0] tensor_words;

  wdec_sequencer u_sequencer (
    .clk               (core_clk),
    .rst_n             (staging_reset_n),
    .bank_ready        (bank_ready),
    .bank_words        (bank_words),
    .bank_format       (bank_format),
    .read_data_0       (read_data_0),
    .read_data_1       (read_data_1),
    .read_enable       (read_enable),
    .read_bank         (read_bank),
    .read_addr         (read_addr),
    .release_bank      (release_bank),
    .tensor_done       (tensor_done),
    .descriptor_full   (descriptor_full),
    .descriptor_push   (descriptor_push),
    .descriptor_words  (descriptor_words),
    .descriptor_format (descriptor_format),
    .table_write       (table_write),
    .table_addr        (table_addr),
    .table_data        (table_broadcast),
    .tensor_start      (tensor_start),
    .tensor_words      (tensor_words),
    .sequencer_busy    (sequencer_busy)
  );

  // --------------------------------------------------------------------------
  // Partitions and their boundary registers
  // --------------------------------------------------------------------------

  logic [3:0]   slice_valid;
  logic [255:0] slice_data;
  logic         word_pop;

  logic [3:0]   partition_rst_n;
  logic [3:0]   port_word_valid;
  logic [11:0]  port_word_substream;
  logic [255:0] port_word_data;
  logic [3:0]   port_table_write;
  logic [31:0]  port_table_addr;
  logic [255:0] port_table_data;
  logic [3:0]   port_tensor_start;
  logic [95:0]  port_tensor_words;
  logic [3:0]   port_slice_credit;
  logic [3:0]   port_credit_valid;
  logic [11:0]  port_credit_substream;
  logic [3:0]   port_tensor_done;
  logic [3:0]   port_slice_valid;
  logic [255:0] port_slice_data;

  for (genvar p = 0; p < 4; p++) begin : g_spine
    wdec_spine_port u_spine (
      .clk                  (core_clk),
      .reset_in_n           (datapath_reset_n),
      .word_valid_in        (word_valid[p]),
      .word_substream_in    (word_substream[3*p +: 3]),
      .word_data_in         (word_data[64*p +: 64]),
      .table_write_in       (table_write),
      .table_addr_in        (table_addr),
      .table_data_in        (table_broadcast),
      .tensor_start_in      (tensor_start),
      .tensor_words_in      (tensor_words),
      .slice_credit_in      (word_pop),
      .credit_valid_out     (credit_valid[p]),
      .credit_substream_out (credit_substream[3*p +: 3]),
      .tensor_done_out      (tensor_done[p]),
      .slice_valid_out      (slice_valid[p]),
      .slice_data_out       (slice_data[64*p +: 64]),
      .partition_rst_n      (partition_rst_n[p]),
      .word_valid           (port_word_valid[p]),
      .word_substream       (port_word_substream[3*p +: 3]),
      .word_data            (port_word_data[64*p +: 64]),
      .table_write          (port_table_write[p]),
      .table_addr           (port_table_addr[8*p +: 8]),
      .table_data           (port_table_data[64*p +: 64]),
      .tensor_start         (port_tensor_start[p]),
      .tensor_words         (port_tensor_words[24*p +: 24]),
      .slice_credit         (port_slice_credit[p]),
      .credit_valid         (port_credit_valid[p]),
      .credit_substream     (port_credit_substream[3*p +: 3]),
      .tensor_done          (port_tensor_done[p]),
      .slice_valid          (port_slice_valid[p]),
      .slice_data           (port_slice_data[64*p +: 64])
    );
  end

  wdec_partition u_partition_0 (
    .core_clk         (core_clk),
    .core_rst_n       (partition_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .word_valid       (port_word_valid[0]),
    .word_substream   (port_word_substream[2:0]),
    .word_data        (port_word_data[63:0]),
    .credit_valid     (port_credit_valid[0]),
    .credit_substream (port_credit_substream[2:0]),
    .table_write      (port_table_write[0]),
    .table_addr       (port_table_addr[7:0]),
    .table_data       (port_table_data[63:0]),
    .tensor_start     (port_tensor_start[0]),
    .tensor_words     (port_tensor_words[23:0]),
    .tensor_done      (port_tensor_done[0]),
    .slice_valid      (port_slice_valid[0]),
    .slice_data       (port_slice_data[63:0]),
    .slice_credit     (port_slice_credit[0])
  );

  wdec_partition u_partition_1 (
    .core_clk         (core_clk),
    .core_rst_n       (partition_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .word_valid       (port_word_valid[1]),
    .word_substream   (port_word_substream[5:3]),
    .word_data        (port_word_data[127:64]),
    .credit_valid     (port_credit_valid[1]),
    .credit_substream (port_credit_substream[5:3]),
    .table_write      (port_table_write[1]),
    .table_addr       (port_table_addr[15:8]),
    .table_data       (port_table_data[127:64]),
    .tensor_start     (port_tensor_start[1]),
    .tensor_words     (port_tensor_words[47:24]),
    .tensor_done      (port_tensor_done[1]),
    .slice_valid      (port_slice_valid[1]),
    .slice_data       (port_slice_data[127:64]),
    .slice_credit     (port_slice_credit[1])
  );

  wdec_partition u_partition_2 (
    .core_clk         (core_clk),
    .core_rst_n       (partition_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .word_valid       (port_word_valid[2]),
    .word_substream   (port_word_substream[8:6]),
    .word_data        (port_word_data[191:128]),
    .credit_valid     (port_credit_valid[2]),
    .credit_substream (port_credit_substream[8:6]),
    .table_write      (port_table_write[2]),
    .table_addr       (port_table_addr[23:16]),
    .table_data       (port_table_data[191:128]),
    .tensor_start     (port_tensor_start[2]),
    .tensor_words     (port_tensor_words[71:48]),
    .tensor_done      (port_tensor_done[2]),
    .slice_valid      (port_slice_valid[2]),
    .slice_data       (port_slice_data[191:128]),
    .slice_credit     (port_slice_credit[2])
  );

  wdec_partition u_partition_3 (
    .core_clk         (core_clk),
    .core_rst_n       (partition_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .word_valid       (port_word_valid[3]),
    .word_substream   (port_word_substream[11:9]),
    .word_data        (port_word_data[255:192]),
    .credit_valid     (port_credit_valid[3]),
    .credit_substream (port_credit_substream[11:9]),
    .table_write      (port_table_write[3]),
    .table_addr       (port_table_addr[31:24]),
    .table_data       (port_table_data[255:192]),
    .tensor_start     (port_tensor_start[3]),
    .tensor_words     (port_tensor_words[95:72]),
    .tensor_done      (port_tensor_done[3]),
    .slice_valid      (port_slice_valid[3]),
    .slice_data       (port_slice_data[255:192]),
    .slice_credit     (port_slice_credit[3])
  );

  // The top's own chains are stitched after placement
  assign scan_out[18:16] = 3'b000;

  // --------------------------------------------------------------------------
  // Realign and output
  // --------------------------------------------------------------------------

  logic         merged_valid;
  logic [255:0] merged_data;
  logic         merged_ready;

  wdec_realign u_realign (
    .clk         (core_clk),
    .rst_n       (realign_reset_n),
    .slice_valid (slice_valid),
    .slice_data  (slice_data),
    .word_ready  (merged_ready),
    .word_pop    (word_pop),
    .word_valid  (merged_valid),
    .word_data   (merged_data)
  );

  wdec_output_stage u_output_stage (
    .clk               (core_clk),
    .datapath_rst_n    (realign_reset_n),
    .core_rst_n        (core_reset_n),
    .descriptor_push   (descriptor_push),
    .descriptor_words  (descriptor_words),
    .descriptor_format (descriptor_format),
    .descriptor_full   (descriptor_full),
    .word_pop          (word_pop),
    .word_valid        (merged_valid),
    .word_data         (merged_data),
    .word_ready        (merged_ready),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tuser      (m_axis_tuser),
    .accepted          (accepted),
    .accepted_last     (accepted_last)
  );

endmodule
