// Core reset on the clk_ring edge that raises a ring request, with the ring side of the crossing split on that edge.
`timescale 1ns/1ps
module wfm_ring_reset_split_tb;

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         div_sync = 1'b0;
  logic [7:0]   cmd_valid = '0;
  logic [127:0] cmd_data = '0;
  logic         cmd_start = 1'b0;
  logic [255:0] result_in_data = '0;
  logic         result_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  logic [7:0]   cmd_ready;
  logic [511:0] sample_data;
  logic [7:0]   sample_valid;
  logic [255:0] result_out_data;
  logic         result_out_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [15:0]  scan_out;

  wfm_tile dut (.*);

  // CLOCKS
  // clk_ring runs at 100 MHz with its edges 0.23 ns off the clk_core grid, so
  // that no two clock edges meet.
  always #0.5 clk_core = ~clk_core;

  initial begin
    #0.23;
    forever #5.0 clk_ring = ~clk_ring;
  end

  // SETTINGS
  localparam int FRAME_BYTES = 21;
  localparam int RESPONSE_TIMEOUT = 100;      // clk_ring cycles
  localparam int RESPONSE_EARLIEST = 7;       // clk_ring edges from the last byte of an access made
  localparam real RESET_LEAD = 0.2;           // rst_core_n falls this long before T2
  localparam real RESET_LENGTH = 60.0;
  localparam real SPLIT_DELAY = 0.01;         // from T2 to the split value

  localparam logic [7:0] OP_WRITE_WORD = 8'h01;
  localparam logic [7:0] OP_READ_WORD = 8'h02;
  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_IN_RESET = 8'h80;

  typedef logic [8*FRAME_BYTES-1:0] frame_t;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s", message);
  endtask

  // CLK_RING EDGES
  real ring_rise = 0.0;
  real ring_period = 0.0;

  always @(posedge clk_ring) begin
    ring_period = $realtime - ring_rise;
    ring_rise = $realtime;
  end

  // RING OUTPUT
  // ring_out changes on clk_ring rising edges and is read on falling edges.
  frame_t response_frame;
  int     response_length;
  real    response_start;
  int     responses = 0;
  frame_t incoming;
  int     incoming_length = 0;
  real    incoming_start;

  always @(negedge clk_ring)
    if (ring_out_frame === 1'b1) begin
      if (incoming_length == 0)
        incoming_start = ring_rise;
      if (incoming_length < FRAME_BYTES)
        incoming[8*incoming_length +: 8] = ring_out_data;
      incoming_length++;
    end else if (incoming_length > 0) begin
      response_frame = incoming;
      response_length = incoming_length;
      response_start = incoming_start;
      responses++;
      incoming_length = 0;
    end

  // RING MASTER
  // Bytes change on clk_ring falling edges. last_byte_edge is the rising edge
  // that takes the last byte (T0 for the aborted write).
  real last_byte_edge;
  real first_byte_time;

  task automatic send_frame(input frame_t frame);
    for (int i = 0; i < FRAME_BYTES; i++) begin
      @(negedge clk_ring);
      if (i == 0)
        first_byte_time = $realtime;
      ring_in_frame = 1'b1;
      ring_in_data = frame[8*i +: 8];
    end
    @(negedge clk_ring);
    last_byte_edge = ring_rise;
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // One access to this tile, answered within RESPONSE_TIMEOUT clk_ring cycles.
  task automatic ring_access(input string name, input logic [7:0] op, input int address,
                             input logic [127:0] data, input logic [7:0] expected_status,
                             output logic [127:0] returned);
    frame_t frame;
    frame_t response;
    int     responses_before;
    logic [7:0] status;
    frame = {8'h00, data, address[7:0], 5'd0, address[10:8], op, 8'h00};
    returned = 'x;
    responses_before = responses;
    send_frame(frame);
    for (int waited = 0; waited < RESPONSE_TIMEOUT && responses == responses_before; waited++)
      @(posedge clk_ring);
    if (responses == responses_before)
      fail($sformatf("%s: no response within %0d clk_ring cycles of the last byte", name, RESPONSE_TIMEOUT));
    else begin
      response = response_frame;
      status = response[8*20 +: 8];
      $display("frame %s: first byte %0.2f ns, last byte taken %0.2f ns, response from %0.2f ns, status %02h",
               name, first_byte_time, last_byte_edge, response_start, status);

      if (response_length != FRAME_BYTES)
        fail($sformatf("%s: response of %0d bytes", name, response_length));
      if (response[7:0] !== 8'hff)
        fail($sformatf("%s: response hop %02h, expected ff", name, response[7:0]));
      if (response[31:8] !== frame[31:8])
        fail($sformatf("%s: response op and address bytes %h, sent %h", name, response[31:8], frame[31:8]));
      if (op == OP_WRITE_WORD && response[159:32] !== data)
        fail($sformatf("%s: write data not passed back, %h", name, response[159:32]));
      if (status === frame[8*20 +: 8])
        fail($sformatf("%s: the response carries the frame's own status byte %02h, expected %02h", name, status, expected_status));
      else if (status !== expected_status)
        fail($sformatf("%s: status %02h, expected %02h", name, status, expected_status));
      if (status === STATUS_DONE && response_start < last_byte_edge + RESPONSE_EARLIEST * ring_period - 0.001)
        fail($sformatf("%s: answered done %0.0f clk_ring edges after the last byte, an access made takes at least %0d",
                       name, (response_start - last_byte_edge) / ring_period, RESPONSE_EARLIEST));
      returned = response[159:32];
    end
  endtask

  // SPLIT
  // T2 is the clk_ring edge on which the ring side raises request: access_req
  // high, request, access_ack and the synchronized acknowledge low. The ring
  // side only changes on rising edges, so the condition is read on the
  // falling edge before. rst_core_n falls RESET_LEAD before T2. Just after T2,
  // request gets the value of the branch without reset, as a register that
  // missed the reset on that edge would hold.
  real access_edge = 0.0;
  real split_edge = 0.0;
  real reset_fall = 0.0;
  real reset_rise = 0.0;
  logic request_on_edge;
  bit   watching = 1'b0;                 // core side watched from the release

  task automatic split_on_request();
    bit found = 1'b0;
    for (int waited = 0; waited < 2 * FRAME_BYTES + 10 && !found; waited++) begin
      @(negedge clk_ring);
      if (dut.u_ring_node.access_req === 1'b1 && access_edge == 0.0)
        access_edge = ring_rise;
      found = dut.u_ring_node.access_req === 1'b1 && dut.u_ring_cdc.request === 1'b0 &&
              dut.u_ring_cdc.access_ack === 1'b0 && dut.u_ring_cdc.acknowledge_ring === 1'b0;
    end
    if (!found)
      fail("no clk_ring edge about to raise the ring request after the write of word 5");
    else begin
      split_edge = ring_rise + ring_period;
      #(split_edge - RESET_LEAD - $realtime);
      rst_core_n = 1'b0;
      reset_fall = $realtime;
      @(posedge clk_ring);
      if ($realtime > split_edge + 0.001 || $realtime < split_edge - 0.001)
        fail($sformatf("clk_ring rose at %0.3f ns, T2 was expected at %0.3f ns", $realtime, split_edge));
      #(SPLIT_DELAY);
      request_on_edge = dut.u_ring_cdc.request;
      dut.u_ring_cdc.request = 1'b1;
      $display("T2 %0.2f ns: request was %b after the edge, set to 1; access_ack %b, access_ok %b",
               split_edge, request_on_edge, dut.u_ring_cdc.access_ack, dut.u_ring_cdc.access_ok);

      #(reset_fall + RESET_LENGTH - $realtime);
      rst_core_n = 1'b1;
      reset_rise = $realtime;
      watching = 1'b1;
    end
  endtask

  // CORE SIDE AFTER THE RESET
  // From the release of rst_core_n to the first byte of the next frame the
  // core side of the crossing must stay idle.
  int watched = 0;
  int core_accesses = 0;

  always @(negedge clk_core)
    if (watching) begin
      watched++;
      if (dut.u_ring_cdc.core_state !== dut.u_ring_cdc.CORE_IDLE ||
          dut.u_ring_cdc.bank_req !== 8'd0 || dut.u_ring_cdc.table_req !== 2'd0) begin
        if (core_accesses == 0)
          fail($sformatf("the core side started an access of its own at %0.2f ns, op %02h address %0d, bank_req %b, table_req %b",
                         $realtime, dut.u_ring_cdc.held_op, dut.u_ring_cdc.held_addr,
                         dut.u_ring_cdc.bank_req, dut.u_ring_cdc.table_req));
        core_accesses++;
      end
    end

  // TIME-OUT
  initial begin
    #20000;
    $display("RING RESET SPLIT FAIL: time-out at %0.1f ns", $realtime);
    $finish;
  end

  // SEQUENCE
  logic [127:0] first_word = 128'h0606_0606_1111_2222_3333_4444_5555_6666;
  logic [127:0] aborted_word = 128'h0505_0505_0123_4567_89ab_cdef_0f1e_2d3c;
  logic [127:0] new_word = 128'h6a6a_6a6a_fedc_ba98_7654_3210_a5a5_5a5a;
  logic [127:0] returned;
  real          aborted_last_byte;

  initial begin
    // Power-up reset of both sides, with div_sync to set the divider phase
    repeat (19) @(posedge clk_core);
    @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    #(RESET_LENGTH - $realtime);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (10) @(negedge clk_ring);

    ring_access("write word 6", OP_WRITE_WORD, 6, first_word, STATUS_DONE, returned);

    fork
      ring_access("write word 5", OP_WRITE_WORD, 5, aborted_word, STATUS_IN_RESET, returned);
      split_on_request();
    join
    aborted_last_byte = last_byte_edge;
    $display("T0 %0.2f ns, T1 %0.2f ns, T2 %0.2f ns: last byte of the write of word 5 taken, access_req raised, request raised",
             aborted_last_byte, access_edge, split_edge);
    $display("rst_core_n falls at %0.2f ns and rises at %0.2f ns", reset_fall, reset_rise);

    // The next frame starts at least five clk_ring cycles after the release.
    repeat (8) @(negedge clk_ring);
    while ($realtime < reset_rise + 5 * ring_period)
      @(negedge clk_ring);
    watching = 1'b0;

    ring_access("write word 6 again", OP_WRITE_WORD, 6, new_word, STATUS_DONE, returned);
    ring_access("read word 6", OP_READ_WORD, 6, 128'd0, STATUS_DONE, returned);
    if (returned !== new_word)
      fail($sformatf("word 6 reads %h, the write answered 01 sent %h", returned, new_word));

    repeat (5) @(negedge clk_ring);
    if (responses != 4)
      fail($sformatf("%0d responses for 4 frames", responses));
    if (split_edge == 0.0 || reset_rise == 0.0)
      fail("the core reset was not applied");
    if (watched == 0)
      fail("the core side was not watched after the reset");

    if (errors == 0)
      $display("RING RESET SPLIT PASS: T0 %0.2f ns, T2 %0.2f ns, rst_core_n %0.2f to %0.2f ns, %0d clk_core edges without a core access, statuses 01 80 01 01, word 6 read back",
               aborted_last_byte, split_edge, reset_fall, reset_rise, watched);
    else
      $display("RING RESET SPLIT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
