// Shared waveform memory tile for eight drive channels.
module wfm_tile #(
  parameter int DEPTH = 6
) (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         div_sync,
  input  logic [7:0]   cmd_valid,
  input  logic [127:0] cmd_data,
  output logic [7:0]   cmd_ready,
  input  logic         cmd_start,
  output logic [511:0] sample_data,
  output logic [7:0]   sample_valid,
  input  logic [255:0] result_in_data,
  input  logic         result_in_valid,
  output logic [255:0] result_out_data,
  output logic         result_out_valid,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int START_LATENCY = 20;

  // CLOCKS AND RESETS
  logic clk_half;
  logic clk_quarter;
  logic clk_ring_tree;
  logic core_reset;
  logic half_reset;
  logic quarter_reset;
  logic ring_reset;
  logic ring_reset_core;
  logic core_reset_ring;

  wfm_clock_reset u_clock_reset (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .div_sync        (div_sync),
    .test_mode       (test_mode),
    .clk_half        (clk_half),
    .clk_quarter     (clk_quarter),
    .clk_ring_tree   (clk_ring_tree),
    .core_reset      (core_reset),
    .half_reset      (half_reset),
    .quarter_reset   (quarter_reset),
    .ring_reset      (ring_reset),
    .ring_reset_core (ring_reset_core),
    .core_reset_ring (core_reset_ring)
  );

  // COMMAND PORT
  logic [127:0] cmd_word;
  logic [7:0]   cmd_toggle;
  logic [7:0]   ack_toggle;
  logic [7:0]   engine_busy;
  logic [7:0]   go;

  wfm_cmd_port u_cmd_port (
    .clk           (clk_quarter),
    .quarter_reset (quarter_reset),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_start     (cmd_start),
    .cmd_ready     (cmd_ready),
    .cmd_word      (cmd_word),
    .cmd_toggle    (cmd_toggle),
    .ack_toggle    (ack_toggle),
    .engine_busy   (engine_busy),
    .go            (go)
  );

  // FETCH PATH NETS
  logic [7:0]       desc_req;
  logic [63:0]      desc_index;
  logic [7:0]       desc_valid;
  logic [1:0][63:0] desc_data;        // table 0 serves engines 0 to 3
  logic [7:0]       req_valid;
  logic [87:0]      req_addr;
  logic [7:0]       req_urgent;
  logic [63:0]      bank_grant;       // bank b at 8b+7:8b
  logic [7:0]       engine_grant;
  logic [1023:0]    read_data;
  logic [63:0]      read_owner;
  logic [7:0]       read_ring;
  logic [7:0]       fill_valid;
  logic [1023:0]    fill_data;
  logic [7:0]       underflow;

  always_comb begin
    engine_grant = '0;
    for (int b = 0; b < 8; b++)
      engine_grant = engine_grant | bank_grant[8*b +: 8];
  end

  // RING NETS
  logic         access_req;
  logic [7:0]   access_op;
  logic [10:0]  access_addr;
  logic [127:0] access_wdata;
  logic         access_ack;
  logic [127:0] access_rdata;
  logic         access_ok;
  logic [7:0]   ring_bank_req;
  logic         ring_bank_write;
  logic         ring_table_write;
  logic [7:0]   ring_row;
  logic [127:0] ring_wdata;
  logic [7:0]   ring_bank_grant;
  logic [1:0]   ring_table_req;
  logic [7:0]   ring_index;
  logic [63:0]  ring_table_wdata;
  logic [1:0]   ring_table_done;
  logic [63:0]  ring_table_rdata;

  // CHANNELS
  for (genvar e = 0; e < 8; e++) begin : g_channel
    logic [127:0] head_word;
    logic         head_insert;
    logic         fill_last;
    logic [2:0]   freed_count;
    logic         stream_active;
    logic         done_toggle;

    wfm_engine #(
      .DEPTH (DEPTH)
    ) u_engine (
      .clk           (clk_core),
      .core_reset    (core_reset),
      .cmd_index     (cmd_word[16*e +: 8]),
      .cmd_toggle    (cmd_toggle[e]),
      .ack_toggle    (ack_toggle[e]),
      .busy          (engine_busy[e]),
      .desc_req      (desc_req[e]),
      .desc_index    (desc_index[8*e +: 8]),
      .desc_valid    (desc_valid[e]),
      .desc_data     (desc_data[e / 4]),
      .req_valid     (req_valid[e]),
      .req_addr      (req_addr[11*e +: 11]),
      .req_urgent    (req_urgent[e]),
      .grant         (engine_grant[e]),
      .fill_valid    (fill_valid[e]),
      .fill_data     (fill_data[128*e +: 128]),
      .head_insert   (head_insert),
      .head_word     (head_word),
      .fill_last     (fill_last),
      .freed_count   (freed_count),
      .stream_active (stream_active),
      .done_toggle   (done_toggle)
    );

    wfm_fifo #(
      .DEPTH         (DEPTH),
      .START_LATENCY (START_LATENCY)
    ) u_fifo (
      .clk_core      (clk_core),
      .core_reset    (core_reset),
      .clk_half      (clk_half),
      .half_reset    (half_reset),
      .scan_en       (scan_en),
      .fill_valid    (fill_valid[e]),
      .fill_data     (fill_data[128*e +: 128]),
      .head_insert   (head_insert),
      .head_word     (head_word),
      .fill_last     (fill_last),
      .go            (go[e]),
      .start_delay   (cmd_word[16*e + 8 +: 8]),
      .sample_data   (sample_data[64*e +: 64]),
      .sample_valid  (sample_valid[e]),
      .freed_count   (freed_count),
      .stream_active (stream_active),
      .done_toggle   (done_toggle),
      .underflow     (underflow[e])
    );
  end

  // DESCRIPTOR TABLES
  // Both tables take every ring write, and ring reads are served by the north one
  wfm_desc_table #(
    .FIRST (0)
  ) u_desc_table_north (
    .clk        (clk_core),
    .core_reset (core_reset),
    .desc_req   (desc_req[3:0]),
    .desc_index (desc_index[31:0]),
    .desc_valid (desc_valid[3:0]),
    .desc_data  (desc_data[0]),
    .ring_req   (ring_table_req[0]),
    .ring_write (ring_table_write),
    .ring_index (ring_index),
    .ring_wdata (ring_table_wdata),
    .ring_done  (ring_table_done[0]),
    .ring_rdata (ring_table_rdata)
  );

  wfm_desc_table #(
    .FIRST (4)
  ) u_desc_table_south (
    .clk        (clk_core),
    .core_reset (core_reset),
    .desc_req   (desc_req[7:4]),
    .desc_index (desc_index[63:32]),
    .desc_valid (desc_valid[7:4]),
    .desc_data  (desc_data[1]),
    .ring_req   (ring_table_req[1]),
    .ring_write (ring_table_write),
    .ring_index (ring_index),
    .ring_wdata (ring_table_wdata),
    .ring_done  (ring_table_done[1]),
    /* verilator lint_off PINCONNECTEMPTY */
    .ring_rdata ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // BANKS
  for (genvar b = 0; b < 8; b++) begin : g_bank
    wfm_bank #(
      .BANK (b)
    ) u_bank (
      .clk        (clk_core),
      .core_reset (core_reset),
      .req_valid  (req_valid),
      .req_addr   (req_addr),
      .req_urgent (req_urgent),
      .grant      (bank_grant[8*b +: 8]),
      .ring_req   (ring_bank_req[b]),
      .ring_write (ring_bank_write),
      .ring_row   (ring_row),
      .ring_wdata (ring_wdata),
      .ring_grant (ring_bank_grant[b]),
      .read_data  (read_data[128*b +: 128]),
      .read_owner (read_owner[8*b +: 8]),
      .read_ring  (read_ring[b])
    );
  end

  // CROSSBARS
  wfm_crossbar #(
    .FIRST (0)
  ) u_crossbar_north (
    .read_data  (read_data),
    .read_owner (read_owner),
    .fill_valid (fill_valid[3:0]),
    .fill_data  (fill_data[511:0])
  );

  wfm_crossbar #(
    .FIRST (4)
  ) u_crossbar_south (
    .read_data  (read_data),
    .read_owner (read_owner),
    .fill_valid (fill_valid[7:4]),
    .fill_data  (fill_data[1023:512])
  );

  // RING
  wfm_ring_node u_ring_node (
    .clk             (clk_ring_tree),
    .ring_reset      (ring_reset),
    .core_reset_ring (core_reset_ring),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .access_req      (access_req),
    .access_op       (access_op),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_ack      (access_ack),
    .access_rdata    (access_rdata),
    .access_ok       (access_ok)
  );

  wfm_ring_cdc u_ring_cdc (
    .clk_ring         (clk_ring_tree),
    .ring_reset       (ring_reset),
    .core_reset_ring  (core_reset_ring),
    .access_req       (access_req),
    .access_op        (access_op),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_ack       (access_ack),
    .access_rdata     (access_rdata),
    .access_ok        (access_ok),
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .ring_reset_core  (ring_reset_core),
    .bank_req         (ring_bank_req),
    .bank_write       (ring_bank_write),
    .bank_row         (ring_row),
    .bank_wdata       (ring_wdata),
    .bank_grant       (ring_bank_grant),
    .bank_read_data   (read_data),
    .bank_read_ring   (read_ring),
    .table_req        (ring_table_req),
    .table_write      (ring_table_write),
    .table_index      (ring_index),
    .table_wdata      (ring_table_wdata),
    .table_done       (ring_table_done),
    .table_rdata      (ring_table_rdata),
    .engine_busy      (engine_busy),
    .underflow        (underflow)
  );

  // RESULT BUS
  wfm_result_pipe u_result_pipe (
    .clk        (clk_core),
    .core_reset (core_reset),
    .in_data    (result_in_data),
    .in_valid   (result_in_valid),
    .out_data   (result_out_data),
    .out_valid  (result_out_valid)
  );

  // SCAN
  // The chains are stitched by the flow, which drives scan_out then.
  assign scan_out = '0;

endmodule
