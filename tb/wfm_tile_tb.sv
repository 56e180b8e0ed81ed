// Self-checking top-level testbench of the waveform memory tile.
`timescale 1ns/1ps

module wfm_tile_tb;

  // CONSTANTS

  localparam int START_LATENCY = 20;
  localparam int WORDS = 2048;
  localparam int FRAME_LENGTH = 21;
  localparam int MAX_FRAME = 40;
  localparam int RX_SLOTS = 8;
  localparam int MAX_REPORTS = 40;
  localparam int RESPONSE_TIMEOUT = 1000;     // clk_ring cycles
  localparam int DROP_TIMEOUT = 100;          // clk_ring cycles
  localparam int RING_RESPONSE = 7;           // clk_ring cycles from the last byte of an access made

  // The specification gives no bound for cmd_ready after a stream ends, so the bench allows this many clk_quarter cycles.
  localparam int READY_RETURN_QUARTERS = 8;
  localparam int RESET_READY_QUARTERS = 5;

  // Outputs of the first reset, from an unknown state, are judged this many edges after power-up, which covers
  // a two-stage synchronizer. Later resets are asserted asynchronously inside the tile, so every output launched
  // after the falling edge of the reset pin is judged.
  localparam int STARTUP_CORE_GRACE = 6;      // clk_core edges
  localparam int STARTUP_HALF_GRACE = 8;      // clk_core edges
  localparam int STARTUP_QUARTER_GRACE = 16;  // clk_core edges
  localparam int STARTUP_RING_GRACE = 4;      // clk_ring edges

  // A playing engine may fetch a word up to this many clk_core edges after the ring write of it returned.
  localparam int REWRITE_WINDOW = 200;

  // urgent class in test mode
  localparam int URGENT_LENGTH = 24;          // words played by engine 0
  localparam int URGENT_EDGES = 130;          // clk_core edges recorded per pass
  localparam int URGENT_PASSES = 4;           // alone, then with the other commands on three edges in a row
  localparam int URGENT_OTHERS = 50;          // edge before the first of those

  localparam logic [7:0] OP_WRITE_WORD = 8'h01;
  localparam logic [7:0] OP_READ_WORD = 8'h02;
  localparam logic [7:0] OP_WRITE_DESCRIPTOR = 8'h03;
  localparam logic [7:0] OP_READ_DESCRIPTOR = 8'h04;
  localparam logic [7:0] OP_READ_STATUS = 8'h05;
  localparam logic [7:0] OP_CLEAR_UNDERFLOW = 8'h06;
  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_IN_RESET = 8'h80;
  localparam logic [7:0] STATUS_UNKNOWN_OP = 8'h81;
  localparam logic [7:0] STATUS_ANY = 8'h00;   // done or in reset

  typedef enum int {CH_IDLE, CH_TAKEN, CH_STARTED, CH_ENDED, CH_RESET} channel_state_t;
  typedef logic [8*MAX_FRAME-1:0] frame_t;

  // PORTS

  logic         clk_core;
  logic         clk_ring;
  logic         rst_core_n;
  logic         rst_ring_n;
  logic         div_sync;
  logic [7:0]   cmd_valid;
  logic [127:0] cmd_data;
  logic [7:0]   cmd_ready;
  logic         cmd_start;
  logic [511:0] sample_data;
  logic [7:0]   sample_valid;
  logic [255:0] result_in_data;
  logic         result_in_valid;
  logic [255:0] result_out_data;
  logic         result_out_valid;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  wfm_tile dut (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_core_n),
    .rst_ring_n       (rst_ring_n),
    .div_sync         (div_sync),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .cmd_ready        (cmd_ready),
    .cmd_start        (cmd_start),
    .sample_data      (sample_data),
    .sample_valid     (sample_valid),
    .result_in_data   (result_in_data),
    .result_in_valid  (result_in_valid),
    .result_out_data  (result_out_data),
    .result_out_valid (result_out_valid),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // BENCH STATE

  real    core_period;
  real    ring_period;
  real    ring_offset;
  int     seed;
  string  test_name;
  bit     checks_on;
  bit     ring_checks_on;             // from the end of the first ring reset, before which ring_out is unknown
  longint core_edge;                  // index of the last clk_core rising edge
  longint ring_edge;                  // index of the last clk_ring rising edge
  int     error_count;

  // reference divider, set by the first div_sync pulse
  bit     phase_known;
  longint sync_edge;

  // resets
  bit     core_reset_active;
  longint core_fall_edge;
  longint core_rise_edge;
  longint reset_first_quarter;        // first clk_quarter edge after the last core reset release
  int     core_grace;
  int     half_grace;
  int     quarter_grace;
  int     ring_grace;
  bit     ring_reset_active;
  longint ring_fall_edge;

  // memory images
  logic [127:0] bank_image [WORDS];
  bit           bank_known [WORDS];
  logic [127:0] bank_previous [WORDS];
  longint       previous_until [WORDS];
  logic [63:0]  descriptor_image [256];
  bit           descriptor_known [256];

  // channel scoreboard
  channel_state_t channel_state [8];
  logic [15:0]    channel_command [8];
  longint         channel_take_edge [8];
  longint         channel_start_edge [8];
  longint         channel_end_edge [8];
  int             channel_first_word [8];
  int             channel_length [8];
  longint         channel_total [8];
  longint         channel_index [8];
  int             channel_underflows [8];
  longint         beats_checked;
  int             commands_taken;
  int             underflow_total;
  int             mismatch_total;
  logic [7:0]     underflow_seen;
  bit             flags_known;

  // throughput window: clk_half cycles in which all eight channels play
  longint window_cycles;
  longint window_valid;
  longint window_first;
  longint window_last;

  // edge monitor
  logic [511:0] last_sample_data;
  logic [7:0]   last_sample_valid;
  logic [7:0]   last_cmd_ready;

  // result bus
  int           result_mode;          // 0 quiet, 1 random every cycle, 2 sparse
  logic [255:0] result_history_data [2];
  logic         result_history_valid [2];
  longint       results_checked;

  // ring receiver
  frame_t rx_frame [RX_SLOTS];
  int     rx_length [RX_SLOTS];
  longint rx_first_edge [RX_SLOTS];
  int     rx_count;
  int     rx_taken;
  frame_t rx_current;
  int     rx_current_length;
  longint rx_current_first;
  longint tx_first_edge;
  longint tx_last_edge;
  bit     ring_lenient;              // in-reset status may come with changed data bytes
  bit     partial_streams;           // streams may run over words never written, which are not compared
  int     sweep_done;
  int     sweep_failed;
  int     sweep_lost;
  int     sweep_written;
  int     sweep_kept;

  // transactor requests
  bit           ring_busy;
  logic [7:0]   ring_request_op;
  int           ring_request_address;
  logic [127:0] ring_request_data;
  logic [7:0]   ring_request_status;
  logic [7:0]   ring_reply_status;
  logic [127:0] ring_reply_data;
  bit           command_busy;
  logic [7:0]   command_mask;
  logic [127:0] command_words;
  int           command_strobe;
  bit           command_now;

  // REPORTING

  function automatic string hex128(logic [127:0] value);
    return $sformatf("%032h", value);
  endfunction

  task automatic fail(input string message);
    error_count++;
    if (error_count <= MAX_REPORTS)
      $display("BENCH FAIL %s (core edge %0d, %0.3f ns)", message, core_edge, $realtime);
    else if (error_count == MAX_REPORTS + 1)
      $display("BENCH FAIL further failures are counted but not printed");
  endtask

  task automatic note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endtask

  // RANDOM DATA

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [255:0] random_bus();
    return {random_word(), random_word()};
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic frame_t random_frame();
    frame_t frame;
    for (int i = 0; i < MAX_FRAME; i++)
      frame[8*i +: 8] = 8'($urandom);
    return frame;
  endfunction

  // CLOCK PHASES

  function automatic bit half_edge(input longint edge_index);
    return phase_known && edge_index > sync_edge && ((edge_index - sync_edge - 1) % 2 == 0);
  endfunction

  function automatic bit quarter_edge(input longint edge_index);
    return phase_known && edge_index > sync_edge && ((edge_index - sync_edge - 1) % 4 == 0);
  endfunction

  function automatic longint next_quarter_edge(input longint edge_index);
    longint candidate = edge_index + 1;
    while (!quarter_edge(candidate))
      candidate++;
    return candidate;
  endfunction

  task automatic wait_core(input int edges);
    repeat (edges) @(negedge clk_core);
  endtask

  task automatic wait_ring(input int edges);
    repeat (edges) @(negedge clk_ring);
  endtask

  // At the clk_core falling edge just after a clk_quarter edge, where command inputs change.
  task automatic wait_quarter_start();
    do @(negedge clk_core); while (!quarter_edge(core_edge));
  endtask

  // A quarter of a clk_core period after a falling edge, away from every clock edge.
  task automatic wait_core_offset();
    @(negedge clk_core);
    #(core_period / 4.0);
  endtask

  // One nanosecond after a clk_ring falling edge, away from every clock edge.
  task automatic wait_ring_offset();
    @(negedge clk_ring);
    #1.0;
  endtask

  // DIVIDER SYNC

  // The chip sends div_sync pulses a multiple of four clk_core cycles apart, so the bench checks its own pulses
  // against that rule whenever the tile is in reset. Pulses outside reset are sent off the grid on purpose.
  task automatic pulse_div_sync(input int offset);
    longint sampled;
    do @(negedge clk_core); while (phase_known && ((core_edge + 1 - sync_edge) % 4 != offset));
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    sampled = core_edge;
    if (!rst_core_n) begin
      if (!phase_known) begin
        sync_edge = sampled;
        phase_known = 1'b1;
      end else if ((sampled - sync_edge) % 4 != 0) begin
        fail($sformatf("div_sync pulse on edge %0d breaks the four-cycle spacing from edge %0d", sampled, sync_edge));
      end
    end
  endtask

  // RESETS

  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    core_reset_active = 1'b1;
    core_fall_edge = core_edge;
    flags_known = 1'b0;
    for (int e = 0; e < 8; e++)
      channel_state[e] = CH_RESET;
  endtask

  task automatic core_reset_release();
    rst_core_n = 1'b1;
    core_reset_active = 1'b0;
    core_rise_edge = core_edge;
    reset_first_quarter = next_quarter_edge(core_edge);
    for (int e = 0; e < 8; e++)
      channel_state[e] = CH_IDLE;
  endtask

  task automatic ring_reset_assert();
    rst_ring_n = 1'b0;
    ring_reset_active = 1'b1;
    ring_fall_edge = ring_edge;
  endtask

  task automatic ring_reset_release();
    rst_ring_n = 1'b1;
    ring_reset_active = 1'b0;
  endtask

  // Core reset of the given length, asserted and released a quarter period after a falling edge.
  task automatic core_reset(input real length_ns, input bit with_sync);
    real released_at;
    wait_core_offset();
    released_at = $realtime + length_ns;
    core_reset_assert();
    if (with_sync) begin
      wait_core(8);
      pulse_div_sync(0);
    end
    #(released_at - $realtime);
    core_reset_release();
  endtask

  task automatic ring_reset(input real length_ns);
    wait_ring_offset();
    ring_reset_assert();
    #(length_ns);
    ring_reset_release();
  endtask

  // MEMORY IMAGES

  function automatic logic [63:0] make_descriptor(input int first_word, input int length, input int repeats);
    logic [63:0] descriptor = '0;
    descriptor[10:0] = first_word[10:0];
    descriptor[22:11] = (length == WORDS) ? 12'h800 : 12'(length);
    descriptor[38:23] = (repeats == 65536) ? 16'h0000 : 16'(repeats);
    return descriptor;
  endfunction

  function automatic int descriptor_length(input logic [63:0] descriptor);
    return (descriptor[21:11] == 11'd0) ? WORDS : int'(descriptor[21:11]);
  endfunction

  function automatic int descriptor_repeats(input logic [63:0] descriptor);
    return (descriptor[38:23] == 16'd0) ? 65536 : int'(descriptor[38:23]);
  endfunction

  // RING FRAMES

  function automatic frame_t access_frame(input logic [7:0] op, input int address, input logic [127:0] data);
    frame_t frame = '0;
    frame[7:0] = 8'h00;
    frame[15:8] = op;
    frame[23:16] = {5'd0, address[10:8]};
    frame[31:24] = address[7:0];
    frame[32 +: 128] = data;
    frame[160 +: 8] = 8'h00;
    return frame;
  endfunction

  function automatic bit is_read(input logic [7:0] op);
    return op == OP_READ_WORD || op == OP_READ_DESCRIPTOR || op == OP_READ_STATUS;
  endfunction

  // Drives a frame one byte per clk_ring cycle. With start_now the first byte is driven at once,
  // which the caller only does while clk_ring is low.
  task automatic ring_send(input frame_t frame, input int length, input bit start_now, input bit stop_on_reset);
    for (int i = 0; i < length; i++) begin
      if (!(start_now && i == 0))
        @(negedge clk_ring);
      if (stop_on_reset && !rst_ring_n)
        break;
      if (i == 0)
        tx_first_edge = ring_edge + 1;
      tx_last_edge = ring_edge + 1;
      ring_in_frame = 1'b1;
      ring_in_data = frame[8*i +: 8];
    end
    @(negedge clk_ring);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic ring_wait_frame(input int timeout_cycles, output bit received, output frame_t frame,
                                 output int length, output longint first_edge);
    int slot;
    received = 1'b0;
    frame = '0;
    length = 0;
    first_edge = 0;
    for (int waited = 0; waited < timeout_cycles && rx_count == rx_taken; waited++)
      @(negedge clk_ring);
    if (rx_count != rx_taken) begin
      slot = rx_taken % RX_SLOTS;
      frame = rx_frame[slot];
      length = rx_length[slot];
      first_edge = rx_first_edge[slot];
      rx_taken++;
      received = 1'b1;
    end
  endtask

  task automatic ring_expect_quiet(input string where);
    while (rx_count != rx_taken) begin
      fail($sformatf("unexpected ring frame of %0d bytes (%s), first bytes %h", rx_length[rx_taken % RX_SLOTS],
                     where, rx_frame[rx_taken % RX_SLOTS][63:0]));
      rx_taken++;
    end
  endtask

  // No engine fetches a word or a descriptor.
  function automatic bit engines_quiet();
    for (int e = 0; e < 8; e++)
      if (channel_state[e] != CH_IDLE && channel_state[e] != CH_ENDED)
        return 1'b0;
    return 1'b1;
  endfunction

  // One access to this tile: checks the echoed fields, returns status and data bytes.
  task automatic ring_access_body(input logic [7:0] op, input int address, input logic [127:0] data,
                                  input logic [7:0] expected_status, output logic [7:0] status,
                                  output logic [127:0] returned);
    frame_t frame;
    frame_t response;
    bit received;
    int length;
    longint first_edge;
    longint latency;
    bit quiet;
    int taken_before;
    frame = access_frame(op, address, data);
    status = 8'h00;
    returned = '0;
    ring_expect_quiet("before an access");
    quiet = engines_quiet() && !ring_lenient;
    taken_before = commands_taken;
    ring_send(frame, FRAME_LENGTH, 1'b0, 1'b0);
    ring_wait_frame(RESPONSE_TIMEOUT, received, response, length, first_edge);
    if (!received) begin
      fail($sformatf("ring op %02h address %0d: no response within %0d clk_ring cycles", op, address, RESPONSE_TIMEOUT));
      return;
    end
    status = response[160 +: 8];
    quiet = quiet && engines_quiet() && commands_taken == taken_before;

    // response latency
    latency = first_edge - tx_last_edge;
    if (status === STATUS_DONE && latency < RING_RESPONSE)
      fail($sformatf("ring op %02h: response %0d clk_ring cycles after the last byte, expected at least %0d", op,
                     latency, RING_RESPONSE));
    else if (status === STATUS_DONE && quiet && latency != RING_RESPONSE)
      fail($sformatf("ring op %02h: response %0d clk_ring cycles after the last byte, engines idle, expected %0d", op,
                     latency, RING_RESPONSE));
    returned = response[32 +: 128];
    if (length != FRAME_LENGTH)
      fail($sformatf("ring op %02h: response of %0d bytes, expected %0d", op, length, FRAME_LENGTH));
    if (response[7:0] !== 8'hFF)
      fail($sformatf("ring op %02h: response hop %02h, expected ff", op, response[7:0]));
    if (response[15:8] !== op)
      fail($sformatf("ring op %02h: response op %02h", op, response[15:8]));
    if (response[31:16] !== frame[31:16])
      fail($sformatf("ring op %02h: response address bytes %h, expected %h", op, response[31:16], frame[31:16]));
    if (expected_status == STATUS_ANY) begin
      if (status !== STATUS_DONE && status !== STATUS_IN_RESET)
        fail($sformatf("ring op %02h: status %02h, expected 01 or 80", op, status));
    end else if (status !== expected_status) begin
      fail($sformatf("ring op %02h address %0d: status %02h, expected %02h", op, address, status, expected_status));
    end
    if ((!is_read(op) || status !== STATUS_DONE) && !(ring_lenient && status === STATUS_IN_RESET)
        && returned !== data)
      fail($sformatf("ring op %02h status %02h: data bytes changed from %s to %s", op, status, hex128(data),
                     hex128(returned)));
  endtask

  // BANK AND DESCRIPTOR ACCESS

  task automatic write_word(input int address, input logic [127:0] data);
    logic [7:0] status;
    logic [127:0] returned;
    ring_access(OP_WRITE_WORD, address, data, STATUS_DONE, status, returned);
    bank_image[address] = data;
    bank_known[address] = 1'b1;
  endtask

  // Rewrite of a word that an engine may be fetching: the stream may carry either word for a while.
  task automatic rewrite_word(input int address, input logic [127:0] data);
    logic [7:0] status;
    logic [127:0] returned;
    bank_previous[address] = bank_image[address];
    previous_until[address] = 64'h7fff_ffff_ffff_ffff;
    bank_image[address] = data;
    ring_access(OP_WRITE_WORD, address, data, STATUS_DONE, status, returned);
    previous_until[address] = core_edge + REWRITE_WINDOW;
  endtask

  task automatic read_word(input int address);
    logic [7:0] status;
    logic [127:0] returned;
    ring_access(OP_READ_WORD, address, random_word(), STATUS_DONE, status, returned);
    if (status === STATUS_DONE && bank_known[address] && returned !== bank_image[address])
      fail($sformatf("bank word %0d read %s, expected %s", address, hex128(returned), hex128(bank_image[address])));
  endtask

  task automatic write_descriptor(input int index, input logic [63:0] descriptor);
    logic [7:0] status;
    logic [127:0] returned;
    logic [127:0] data = random_word();
    data[63:0] = descriptor;
    ring_access(OP_WRITE_DESCRIPTOR, index, data, STATUS_DONE, status, returned);
    descriptor_image[index] = descriptor;
    descriptor_known[index] = 1'b1;
  endtask

  task automatic read_descriptor(input int index);
    logic [7:0] status;
    logic [127:0] returned;
    ring_access(OP_READ_DESCRIPTOR, index, random_word(), STATUS_DONE, status, returned);
    if (status === STATUS_DONE) begin
      if (returned[63:0] !== descriptor_image[index])
        fail($sformatf("descriptor %0d read %016h, expected %016h", index, returned[63:0], descriptor_image[index]));
      if (returned[127:64] !== 64'd0)
        fail($sformatf("descriptor %0d read: bytes 12 to 19 are %016h, expected zero", index, returned[127:64]));
    end
  endtask

  task automatic read_status(output logic [15:0] value);
    logic [7:0] status;
    logic [127:0] returned;
    ring_access(OP_READ_STATUS, random_range(0, WORDS - 1), random_word(), STATUS_DONE, status, returned);
    value = returned[15:0];
    if (status === STATUS_DONE && returned[127:16] !== '0)
      fail($sformatf("status read: bytes 6 to 19 are %h, expected zero", returned[127:16]));
  endtask

  task automatic clear_underflow(input logic [7:0] mask);
    logic [7:0] status;
    logic [127:0] returned;
    logic [127:0] data = '0;
    data[47:40] = mask;
    ring_access(OP_CLEAR_UNDERFLOW, 0, data, STATUS_DONE, status, returned);
    underflow_seen &= ~mask;
    if (mask == 8'hFF)
      flags_known = 1'b1;
  endtask

  // Busy bits must match; underflow flags must match the underflows seen since they were cleared.
  task automatic check_status(input logic [7:0] busy);
    logic [15:0] value;
    read_status(value);
    if (value[7:0] !== busy)
      fail($sformatf("status busy %02h, expected %02h", value[7:0], busy));
    if (flags_known && value[15:8] !== underflow_seen)
      fail($sformatf("status underflow flags %02h, expected %02h", value[15:8], underflow_seen));
  endtask

  task automatic load_segment(input int index, input int first_word, input int length, input int repeats);
    for (int i = 0; i < length; i++)
      write_word((first_word + i) % WORDS, random_word());
    write_descriptor(index, make_descriptor(first_word, length, repeats));
  endtask

  // COMMANDS

  // Holds cmd_valid until each engine takes its command, then sends the strobe strobe_offset clk_quarter
  // cycles after the taking edge (0: together with the commands, negative: no strobe).
  task automatic issue_commands_body(input logic [7:0] mask, input logic [127:0] commands,
                                     input int strobe_offset, input bit drive_now);
    logic [7:0] pending = mask;
    int waited = 0;
    if (!drive_now) begin
      wait_channels_idle(100000.0, mask);
      wait_quarter_start();
    end
    for (int e = 0; e < 8; e++)
      cmd_data[16*e +: 16] = mask[e] ? commands[16*e +: 16] : 16'($urandom);
    cmd_valid = pending;
    cmd_start = (strobe_offset == 0);
    while (pending != 0 && waited < 2 * RESET_READY_QUARTERS) begin
      wait_quarter_start();
      cmd_start = 1'b0;
      for (int e = 0; e < 8; e++)
        if (pending[e] && (channel_state[e] == CH_TAKEN || channel_state[e] == CH_STARTED))
          pending[e] = 1'b0;
      cmd_valid = pending;
      waited++;
    end
    cmd_valid = 8'h00;
    cmd_data = (result_mode == 2) ? '0 : {random_word()};
    if (pending != 0)
      fail($sformatf("engines %02h did not take a command within %0d clk_quarter cycles", pending, waited));
    if (strobe_offset > 0) begin
      repeat (strobe_offset - 1)
        wait_quarter_start();
      cmd_start = 1'b1;
      wait_quarter_start();
      cmd_start = 1'b0;
    end
  endtask

  task automatic pulse_strobe();
    wait_quarter_start();
    cmd_start = 1'b1;
    wait_quarter_start();
    cmd_start = 1'b0;
  endtask

  function automatic logic [127:0] same_command(input int segment, input int delay);
    logic [127:0] commands;
    for (int e = 0; e < 8; e++)
      commands[16*e +: 16] = {8'(delay), 8'(segment)};
    return commands;
  endfunction

  function automatic bit channels_idle(input logic [7:0] mask);
    for (int e = 0; e < 8; e++)
      if (mask[e] && channel_state[e] != CH_IDLE)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_channels_idle(input real timeout_ns, input logic [7:0] mask = 8'hFF);
    real limit = $realtime + timeout_ns;
    while (!channels_idle(mask)) begin
      @(negedge clk_core);
      if ($realtime > limit) begin
        for (int e = 0; e < 8; e++)
          if (mask[e] && channel_state[e] != CH_IDLE)
            fail($sformatf("channel %0d not idle after %0.0f ns: state %s, %0d of %0d beats", e, timeout_ns,
                           channel_state[e].name(), channel_index[e], channel_total[e]));
        return;
      end
    end
  endtask

  task automatic play(input logic [7:0] mask, input logic [127:0] commands, input int strobe_offset);
    issue_commands(mask, commands, strobe_offset, 1'b0);
    wait_channels_idle(100000.0);
  endtask

  // SCOREBOARD

  task automatic take_command(input int e, input longint edge_index);
    logic [63:0] descriptor;
    if (channel_state[e] == CH_RESET) begin
      fail($sformatf("channel %0d: command taken on edge %0d during core reset", e, edge_index));
      return;
    end
    if (channel_state[e] != CH_IDLE) begin
      fail($sformatf("channel %0d: command taken on edge %0d while %s", e, edge_index, channel_state[e].name()));
      return;
    end
    channel_command[e] = cmd_data[16*e +: 16];
    descriptor = descriptor_image[channel_command[e][7:0]];
    if (!descriptor_known[channel_command[e][7:0]])
      fail($sformatf("channel %0d: bench error, descriptor %0d never written", e, channel_command[e][7:0]));
    channel_state[e] = CH_TAKEN;
    channel_take_edge[e] = edge_index;
    commands_taken++;
    channel_first_word[e] = int'(descriptor[10:0]);
    channel_length[e] = descriptor_length(descriptor);
    channel_total[e] = 2 * longint'(channel_length[e]) * longint'(descriptor_repeats(descriptor));
    channel_index[e] = 0;
    for (int i = 0; i < channel_length[e] && !partial_streams; i++)
      if (!bank_known[(channel_first_word[e] + i) % WORDS])
        fail($sformatf("channel %0d: bench error, word %0d never written", e, (channel_first_word[e] + i) % WORDS));
  endtask

  task automatic strobe(input longint edge_index);
    for (int e = 0; e < 8; e++)
      if (channel_state[e] == CH_TAKEN) begin
        channel_state[e] = CH_STARTED;
        channel_start_edge[e] = edge_index + 2 * (START_LATENCY + longint'(channel_command[e][15:8]));
      end
  endtask

  task automatic check_channel(input int e, input longint cycle, inout int playing, inout int valid_playing);
    logic valid;
    logic [63:0] data;
    logic [127:0] word;
    logic [127:0] previous;
    logic [63:0] expected;
    logic [63:0] alternative;
    int address;
    valid = sample_valid[e];
    data = sample_data[64*e +: 64];
    if (channel_state[e] == CH_RESET && cycle <= core_fall_edge + half_grace)
      return;
    if (channel_state[e] == CH_STARTED && cycle >= channel_start_edge[e]) begin
      playing++;
      if (valid === 1'b1) begin
        valid_playing++;
        address = (channel_first_word[e] + int'((channel_index[e] / 2) % channel_length[e])) % WORDS;
        word = bank_image[address];
        previous = bank_previous[address];
        expected = channel_index[e][0] ? word[127:64] : word[63:0];
        alternative = channel_index[e][0] ? previous[127:64] : previous[63:0];
        if (bank_known[address] && data !== expected
            && !(core_edge <= previous_until[address] && data === alternative)) begin
          mismatch_total++;
          fail($sformatf("channel %0d cycle %0d: beat %0d (word %0d) expected %016h actual %016h", e, cycle,
                         channel_index[e], address, expected, data));
        end
        beats_checked++;
        channel_index[e]++;
        if (channel_index[e] == channel_total[e]) begin
          channel_state[e] = CH_ENDED;
          channel_end_edge[e] = cycle;
        end
      end else begin
        channel_underflows[e]++;
        underflow_total++;
        underflow_seen[e] = 1'b1;
        if (cycle == channel_start_edge[e])
          fail($sformatf("channel %0d cycle %0d: first sample late, expected sample_valid on this clk_half edge", e,
                         cycle));
        else
          fail($sformatf("channel %0d cycle %0d: underflow before beat %0d of %0d", e, cycle, channel_index[e],
                         channel_total[e]));
        if (data !== 64'd0)
          fail($sformatf("channel %0d cycle %0d: sample_data %016h while sample_valid is low, expected zero", e,
                         cycle, data));
      end
      return;
    end
    if (valid !== 1'b0 || data !== 64'd0) begin
      if (channel_state[e] == CH_STARTED)
        fail($sformatf("channel %0d cycle %0d: sample_valid %b data %016h before the start edge %0d", e, cycle, valid,
                       data, channel_start_edge[e]));
      else
        fail($sformatf("channel %0d cycle %0d: expected no sample while %s, actual valid %b data %016h", e, cycle,
                       channel_state[e].name(), valid, data));
    end
  endtask

  task automatic check_streams(input longint cycle);
    int playing = 0;
    int valid_playing = 0;
    for (int e = 0; e < 8; e++)
      check_channel(e, cycle, playing, valid_playing);
    if (playing == 8) begin
      if (window_cycles == 0)
        window_first = cycle;
      window_last = cycle;
      window_cycles++;
      window_valid += valid_playing;
    end
  endtask

  // cmd_ready as launched on clk_quarter edge cycle, then the handshake and strobe on edge cycle + 4.
  task automatic check_command_port(input longint cycle);
    logic ready;
    for (int e = 0; e < 8; e++) begin
      ready = cmd_ready[e];
      case (channel_state[e])
        CH_RESET:
          if (cycle > core_fall_edge + quarter_grace && ready !== 1'b0)
            fail($sformatf("channel %0d cycle %0d: cmd_ready %b during core reset, expected 0", e, cycle, ready));
        CH_IDLE:
          if (cycle <= core_rise_edge && ready !== 1'b0)
            fail($sformatf("channel %0d cycle %0d: cmd_ready %b before the core reset was released", e, cycle,
                           ready));
          else if (cycle >= reset_first_quarter + 4 * (RESET_READY_QUARTERS - 1) && ready !== 1'b1)
            fail($sformatf("channel %0d cycle %0d: cmd_ready %b for an idle engine, expected 1", e, cycle, ready));
        CH_TAKEN, CH_STARTED:
          if (cycle > channel_take_edge[e] && ready !== 1'b0)
            fail($sformatf("channel %0d cycle %0d: cmd_ready %b while the engine has a command", e, cycle, ready));
        CH_ENDED:
          if (ready === 1'b1 && cycle >= channel_end_edge[e])
            channel_state[e] = CH_IDLE;
          else if (ready !== 1'b0 && cycle < channel_end_edge[e])
            fail($sformatf("channel %0d cycle %0d: cmd_ready %b before the stream ended", e, cycle, ready));
          else if (cycle >= channel_end_edge[e] + 4 * READY_RETURN_QUARTERS)
            fail($sformatf("channel %0d cycle %0d: cmd_ready %b, expected 1 since the stream ended on edge %0d", e,
                           cycle, ready, channel_end_edge[e]));
        default: ;
      endcase
    end
    if (!core_reset_active) begin
      for (int e = 0; e < 8; e++)
        if (cmd_valid[e] === 1'b1 && cmd_ready[e] === 1'b1)
          take_command(e, cycle + 4);
      if (cmd_start === 1'b1)
        strobe(cycle + 4);
    end
  endtask

  // Outputs on clk_half and clk_quarter may change only on the edges of the reference divider.
  task automatic monitor_edges();
    if (phase_known && core_edge > sync_edge + 1) begin
      if ((sample_valid !== last_sample_valid || sample_data !== last_sample_data) && !half_edge(core_edge))
        fail($sformatf("sample outputs changed on clk_core edge %0d, which is not a clk_half edge", core_edge));
      if (cmd_ready !== last_cmd_ready && !quarter_edge(core_edge))
        fail($sformatf("cmd_ready changed from %02h to %02h on clk_core edge %0d, not a clk_quarter edge",
                       last_cmd_ready, cmd_ready, core_edge));
    end
    last_sample_valid = sample_valid;
    last_sample_data = sample_data;
    last_cmd_ready = cmd_ready;
  endtask

  // RESULT BUS

  task automatic check_result_bus();
    logic expected_valid = result_history_valid[1];
    logic [255:0] expected_data = result_history_data[1];
    if (core_reset_active || core_edge <= core_rise_edge + 2) begin
      if (core_edge > core_fall_edge + core_grace && result_out_valid !== 1'b0)
        fail($sformatf("result_out_valid %b during core reset or the two cycles after it", result_out_valid));
      return;
    end
    if (core_edge <= core_rise_edge + 6) begin
      if (result_out_valid !== 1'b0 && result_out_valid !== expected_valid)
        fail($sformatf("result_out_valid %b after core reset, expected %b or 0", result_out_valid, expected_valid));
      return;
    end
    if (result_out_valid !== expected_valid)
      fail($sformatf("result_out_valid %b, expected %b from two cycles before", result_out_valid, expected_valid));
    if (result_out_data !== expected_data)
      fail($sformatf("result_out_data %064h, expected %064h from two cycles before", result_out_data, expected_data));
    results_checked++;
  endtask

  task automatic drive_result_bus();
    result_history_valid[1] = result_history_valid[0];
    result_history_data[1] = result_history_data[0];
    case (result_mode)
      1: begin
        result_in_valid = 1'($urandom);
        result_in_data = random_bus();
      end
      2: begin
        result_in_valid = ($urandom % 4 == 0);
        if (result_in_valid)
          result_in_data = random_bus();
      end
      default: result_in_valid = 1'b0;
    endcase
    result_history_valid[0] = result_in_valid;
    result_history_data[0] = result_in_data;
  endtask

  // TRANSACTORS

  // Ring accesses and command issue each run in a process of their own. Verilator copies a task that waits
  // into every caller, and this keeps the bench quick to build.
  task automatic ring_access(input logic [7:0] op, input int address, input logic [127:0] data,
                             input logic [7:0] expected_status, output logic [7:0] status,
                             output logic [127:0] returned);
    ring_request_op = op;
    ring_request_address = address;
    ring_request_data = data;
    ring_request_status = expected_status;
    ring_busy = 1'b1;
    wait (ring_busy === 1'b0);
    status = ring_reply_status;
    returned = ring_reply_data;
  endtask

  task automatic issue_commands(input logic [7:0] mask, input logic [127:0] commands, input int strobe_offset,
                                input bit drive_now);
    command_mask = mask;
    command_words = commands;
    command_strobe = strobe_offset;
    command_now = drive_now;
    command_busy = 1'b1;
    wait (command_busy === 1'b0);
  endtask

  initial begin : ring_transactor
    #0.001;
    forever begin
      wait (ring_busy === 1'b1);
      ring_access_body(ring_request_op, ring_request_address, ring_request_data, ring_request_status,
                       ring_reply_status, ring_reply_data);
      ring_busy = 1'b0;
    end
  end

  initial begin : command_transactor
    #0.001;
    forever begin
      wait (command_busy === 1'b1);
      issue_commands_body(command_mask, command_words, command_strobe, command_now);
      command_busy = 1'b0;
    end
  end

  // MONITORS

  always @(negedge clk_core) begin
    if (checks_on) begin
      monitor_edges();
      if (half_edge(core_edge + 1) && half_edge(core_edge - 1))
        check_streams(core_edge - 1);
      if (quarter_edge(core_edge + 1) && quarter_edge(core_edge - 3))
        check_command_port(core_edge - 3);
      check_result_bus();
      drive_result_bus();
    end
  end

  always @(negedge clk_ring) begin
    if (checks_on && ring_reset_active && ring_edge > ring_fall_edge + ring_grace && ring_out_frame !== 1'b0)
      fail("ring_out_frame high during ring reset");
    if (ring_checks_on) begin
      if (ring_out_frame === 1'b1) begin
        if (rx_current_length == 0)
          rx_current_first = ring_edge;
        if (rx_current_length < MAX_FRAME)
          rx_current[8*rx_current_length +: 8] = ring_out_data;
        rx_current_length++;
      end else if (rx_current_length > 0) begin
        if (rx_count - rx_taken >= RX_SLOTS) begin
          fail("ring receiver overflow, frames not consumed");
          rx_taken++;
        end
        rx_frame[rx_count % RX_SLOTS] = rx_current;
        rx_length[rx_count % RX_SLOTS] = rx_current_length;
        rx_first_edge[rx_count % RX_SLOTS] = rx_current_first;
        rx_count++;
        rx_current = '0;
        rx_current_length = 0;
      end
    end
  end

  // TEST: WORKLOAD

  task automatic test_workload();
    real gsps;
    result_mode = 2;
    load_segment(0, 259, 32, 128);
    window_cycles = 0;
    window_valid = 0;
    play(8'hFF, same_command(0, 0), 1);
    check_status(8'h00);
    gsps = (window_cycles == 0) ? 0.0 : (2.0 * window_valid) / (2.0 * window_cycles * core_period);
    $display("FIGURE tile_gsps %0.3f", gsps);
    $display("FIGURE underflows %0d", underflow_total);
    $display("FIGURE workload_start_ns %0.1f", (window_first - 0.5) * core_period);
    $display("FIGURE workload_end_ns %0.1f", (window_last + 1.5) * core_period);
    if (window_cycles < 4096)
      fail($sformatf("only %0d clk_half cycles with all eight channels playing", window_cycles));
    if (window_valid != 8 * window_cycles)
      fail($sformatf("tile_gsps %0.3f below 8.0", gsps));
    if (underflow_total > 0)
      fail($sformatf("%0d underflows in the workload", underflow_total));
  endtask

  // TEST: SEGMENT LENGTHS

  task automatic test_lengths();
    int segments [4] = '{1, 2, 3, 4};
    logic [127:0] commands;
    load_segment(1, 17, 1, 40);
    load_segment(2, 26, 2, 20);
    load_segment(3, 39, 9, 5);
    load_segment(4, 2043, 17, 3);
    for (int s = 0; s < 4; s++)
      play(8'hFF, same_command(segments[s], 0), 1);
    for (int round = 0; round < 3; round++) begin
      for (int e = 0; e < 8; e++)
        commands[16*e +: 16] = {8'(random_range(0, 3)), 8'(segments[random_range(0, 3)])};
      play(8'hFF, commands, 1);
    end
    check_status(8'h00);
  endtask

  // TEST: EACH WORD ONCE

  task automatic test_single_fetch();
    int first = random_range(0, 7);
    int second = (first + random_range(1, 7)) % 8;
    logic [127:0] commands = same_command(5, 0);
    load_segment(5, 73, 12, 3);
    load_segment(6, 86, 7, 4);
    play(8'(1 << first), commands, 1);
    play(8'(1 << first), same_command(6, 0), 1);
    play(8'(1 << first) | 8'(1 << second), commands, 1);
    commands[16*second +: 16] = {8'd1, 8'd5};
    play(8'(1 << first) | 8'(1 << second), commands, 1);
    commands[16*second +: 16] = {8'd0, 8'd6};
    play(8'(1 << first) | 8'(1 << second), commands, 1);
    check_status(8'h00);
  endtask

  // TEST: STROBE TIMING

  task automatic test_strobe();
    logic [127:0] commands;
    logic [15:0] value;
    load_segment(7, 121, 5, 3);
    for (int k = 0; k <= 8; k++)
      play(8'hFF, same_command(7, 0), k);
    for (int k = 0; k <= 8; k++) begin
      for (int e = 0; e < 8; e++)
        commands[16*e +: 16] = {8'(random_range(0, 7)), 8'd7};
      play(8'hFF, commands, k);
    end

    // longest start delay
    commands = same_command(7, 0);
    commands[16*3 +: 16] = {8'd255, 8'd7};
    play(8'hFF, commands, 1);

    // strobe with every engine idle, then commands without a strobe
    pulse_strobe();
    issue_commands(8'h5A, same_command(7, 2), -1, 1'b0);
    wait_core(4 * 4 * (START_LATENCY + 10));
    for (int e = 0; e < 8; e++)
      if (8'h5A & (1 << e))
        if (channel_state[e] != CH_TAKEN)
          fail($sformatf("channel %0d: %s without a strobe", e, channel_state[e].name()));
    check_status(8'h5A);
    pulse_strobe();
    wait_channels_idle(100000.0);

    // second strobe while the first engines play
    write_descriptor(18, make_descriptor(121, 5, 40));
    issue_commands(8'h0F, same_command(18, 0), 1, 1'b0);
    issue_commands(8'hF0, same_command(18, 1), 1, 1'b0);
    read_status(value);
    if (value[7:0] !== 8'hFF)
      fail($sformatf("status busy %02h during playback, expected ff", value[7:0]));
    wait_channels_idle(100000.0);
    check_status(8'h00);
  endtask

  // TEST: DIVIDED CLOCKS

  task automatic test_dividers();
    logic [127:0] commands;

    // test mode, before any engine has had a command
    load_segment(23, 676, 2, 1);
    test_mode_strobe_take(23, 676);

    for (int e = 0; e < 8; e++)
      commands[16*e +: 16] = {8'(e), 8'd8};
    load_segment(8, 162, 4, 2);
    play(8'hFF, commands, 1);

    // off-grid pulses outside reset must be ignored
    for (int offset = 1; offset < 4; offset++) begin
      pulse_div_sync(offset);
      wait_core(3);
      play(8'hFF, commands, 1);
    end

    // this tile alone is reset and resynchronized on the grid
    core_reset(80.0, 1'b1);
    play(8'hFF, commands, 1);

    // a core reset without a pulse keeps the phase
    core_reset(60.0, 1'b0);
    play(8'hFF, commands, 2);
    check_status(8'h00);

    // test mode at the core rate, then func again on the grid
    load_segment(24, 690, 2, 1);
    test_mode_playback(690);
    load_segment(25, 704, URGENT_LENGTH, 1);
    for (int e = 1; e < 8; e++)
      write_descriptor(25 + e, make_descriptor(704 + e, URGENT_LENGTH - e, 1));
    test_mode_urgent(25, 704);
    play(8'hFF, commands, 1);
    check_status(8'h00);
  endtask

  // TEST MODE

  // With test_mode high the bypass muxes clock the clk_half, clk_quarter and clk_ring domains from clk_core and
  // the reset synchronizers are bypassed, so every clk_core edge is an edge of every domain. The functional
  // monitors follow the divided phases, so they are held off here, and the mode is changed only in reset
  // because the mux outputs can glitch. scan_en stays low, so the registers keep their function.
  task automatic test_mode_playback(input int first_word);
    int delay [4] = '{8, 10, 12, 14};
    logic [7:0] ring_bytes [5];
    logic [127:0] word;
    longint base;
    longint strobe_edge;
    longint taken;
    longint first_beat;
    longint ring_first;
    logic expected;
    logic [63:0] expected_data;

    // Commands for engines 0 to 3 are offered for one clk_core cycle each on edges base + 6 to base + 9, the
    // strobe follows on base + 10, and a five-byte frame for the next node arrives on base + 12 to base + 16.
    for (int i = 0; i < 5; i++)
      ring_bytes[i] = (i == 0) ? 8'h02 : 8'($urandom);
    test_mode_enter(base);
    strobe_edge = base + 10;
    ring_first = base + 12;
    for (longint n = base + 1; n <= base + 70; n++) begin
      @(negedge clk_core);

      // outputs launched on edge n
      for (int e = 0; e < 8; e++) begin
        taken = base + 6 + e;
        first_beat = strobe_edge + START_LATENCY + ((e < 4) ? delay[e] : 0);
        if (n >= base + 5) begin
          if (e >= 4 || n < taken)
            expected = 1'b1;
          else if (n <= first_beat + 3)
            expected = 1'b0;
          else
            expected = (n > first_beat + 3 + READY_RETURN_QUARTERS) ? 1'b1 : cmd_ready[e];
          if (cmd_ready[e] !== expected)
            fail($sformatf("test mode: channel %0d cmd_ready %b on edge %0d, expected %b (command on edge %0d)", e,
                           cmd_ready[e], n - base, expected, taken - base));
        end
        expected = (e < 4) && n >= first_beat && n < first_beat + 4;
        expected_data = '0;
        if (expected) begin
          word = bank_image[first_word + int'((n - first_beat) / 2)];
          expected_data = ((n - first_beat) % 2 == 0) ? word[63:0] : word[127:64];
        end
        if (sample_valid[e] !== expected || sample_data[64*e +: 64] !== expected_data)
          fail($sformatf("test mode: channel %0d valid %b data %016h on edge %0d, expected %b %016h (start %0d)", e,
                         sample_valid[e], sample_data[64*e +: 64], n - base, expected, expected_data,
                         first_beat - base));
      end
      expected = n >= ring_first && n < ring_first + 5;
      expected_data = '0;
      if (expected)
        expected_data[7:0] = (n == ring_first) ? ring_bytes[0] - 8'h01 : ring_bytes[n - ring_first];
      if (ring_out_frame !== expected || (expected && ring_out_data !== expected_data[7:0]))
        fail($sformatf("test mode: ring_out_frame %b data %02h on edge %0d, expected %b %02h (frame from edge %0d)",
                       ring_out_frame, ring_out_data, n - base, expected, expected_data[7:0], ring_first - base));

      // inputs sampled on edge n + 1
      cmd_valid = '0;
      if (n + 1 >= base + 6 && n + 1 <= base + 9) begin
        cmd_valid[n + 1 - base - 6] = 1'b1;
        cmd_data[16*(n + 1 - base - 6) +: 16] = {8'(delay[n + 1 - base - 6]), 8'd24};
      end
      cmd_start = (n + 1 == strobe_edge);
      ring_in_frame = (n + 1 >= ring_first && n + 1 < ring_first + 5);
      ring_in_data = ring_in_frame ? ring_bytes[n + 1 - ring_first] : 8'h00;
    end
    test_mode_leave();
  endtask

  // Engine 0 plays segment first_segment at the core rate. It needs a word every two clk_core cycles and
  // fetches one every three, so the gaps in its stream show when each word arrived. Once it plays with two slots
  // free, each of its requests is urgent and is granted ahead of every ordinary one. Engine e of 1 to 7 takes
  // segment first_segment + e without a strobe, so it only prefills and stays ordinary, and the engines must not
  // move a single beat of engine 0. Their commands come on three edges in a row, one per pass, because an engine
  // loads a request every three cycles and each alignment meets engine 0 in another bank cycle.
  task automatic test_mode_urgent(input int first_segment, input int first_word);
    logic         trace_valid [URGENT_PASSES][URGENT_EDGES];
    logic [63:0]  trace_data [URGENT_PASSES][URGENT_EDGES];
    logic [127:0] word;
    logic         expected;
    longint       base;
    int           others_edge;
    int           beats;
    int           gaps;
    int           edge_index;
    for (int pass = 0; pass < URGENT_PASSES; pass++) begin
      others_edge = (pass == 0) ? URGENT_EDGES : URGENT_OTHERS + pass;
      test_mode_enter(base);
      for (int n = 1; n < URGENT_EDGES; n++) begin
        @(negedge clk_core);

        // outputs launched on edge n
        trace_valid[pass][n] = sample_valid[0];
        trace_data[pass][n] = sample_data[63:0];
        for (int e = 1; e < 8; e++) begin
          expected = n < others_edge;
          if (n >= 5 && cmd_ready[e] !== expected)
            fail($sformatf("test mode: channel %0d cmd_ready %b on edge %0d, expected %b (command on edge %0d)", e,
                           cmd_ready[e], n, expected, others_edge));
          if (sample_valid[e] !== 1'b0)
            fail($sformatf("test mode: channel %0d valid %b on edge %0d without a strobe", e, sample_valid[e], n));
        end

        // inputs sampled on edge n + 1
        cmd_valid = '0;
        cmd_start = (n + 1 == 6);
        if (n + 1 == 6) begin
          cmd_valid[0] = 1'b1;
          cmd_data[15:0] = {8'd8, 8'(first_segment)};
        end
        if (n + 1 == others_edge) begin
          cmd_valid = 8'hFE;
          for (int e = 1; e < 8; e++)
            cmd_data[16*e +: 16] = {8'd0, 8'(first_segment + e)};
        end
      end
      test_mode_leave();
    end

    // the stream alone
    beats = 0;
    gaps = 0;
    for (int n = 1; n < URGENT_EDGES; n++)
      if (trace_valid[0][n] === 1'b1) begin
        word = bank_image[first_word + beats / 2];
        if (trace_data[0][n] !== (beats % 2 == 0 ? word[63:0] : word[127:64]))
          fail($sformatf("test mode: channel 0 beat %0d on edge %0d is %016h, expected %016h", beats, n,
                         trace_data[0][n], beats % 2 == 0 ? word[63:0] : word[127:64]));
        beats++;
      end else if (beats > 0 && beats < 2 * URGENT_LENGTH) begin
        gaps++;
      end
    if (beats != 2 * URGENT_LENGTH || gaps == 0)
      fail($sformatf("test mode: channel 0 gave %0d beats with %0d gaps, expected %0d beats with gaps", beats, gaps,
                     2 * URGENT_LENGTH));

    // the same stream beside the prefilling engines
    for (int pass = 1; pass < URGENT_PASSES; pass++) begin
      edge_index = 0;
      for (int n = 1; n < URGENT_EDGES && edge_index == 0; n++)
        if (trace_valid[pass][n] !== trace_valid[0][n] || trace_data[pass][n] !== trace_data[0][n])
          edge_index = n;
      if (edge_index != 0)
        fail($sformatf("test mode: channel 0 valid %b %016h on edge %0d, prefill from edge %0d, alone %b %016h",
                       trace_valid[pass][edge_index], trace_data[pass][edge_index], edge_index, URGENT_OTHERS + pass,
                       trace_valid[0][edge_index], trace_data[0][edge_index]));
    end
  endtask

  // Engines 1 and 6 take every command on the edge of its own strobe, each with a delay other than the one before
  // it, and their first commands are the first since power-up. Each first sample must come START_LATENCY plus the
  // command's own delay clk_core edges after that strobe. The window is long enough for the last command to start
  // with any delay.
  task automatic test_mode_strobe_take(input int segment, input int first_word);
    int           engine [4] = '{1, 6, 6, 1};
    int           delay [4] = '{40, 5, 30, 9};
    int           take [4] = '{6, 6, 50, 85};
    int           last_edge;
    int           first_beat [4];
    int           seen_first [4];
    int           shot;
    int           stream_errors [8];
    int           stream_error_edge [8];
    logic         stream_error_valid [8];
    logic         stream_error_expected [8];
    int           ready_errors [8];
    int           ready_error_edge [8];
    logic [127:0] word;
    logic         expected;
    logic [63:0]  expected_data;
    longint       base;
    string        command;

    for (int s = 0; s < 4; s++) begin
      first_beat[s] = take[s] + START_LATENCY + delay[s];
      seen_first[s] = 0;
    end
    for (int e = 0; e < 8; e++) begin
      stream_errors[e] = 0;
      stream_error_edge[e] = 0;
      stream_error_valid[e] = 1'b0;
      stream_error_expected[e] = 1'b0;
      ready_errors[e] = 0;
      ready_error_edge[e] = 0;
    end
    last_edge = take[3] + START_LATENCY + 255 + 4 + READY_RETURN_QUARTERS;

    test_mode_enter(base);
    for (int n = 1; n <= last_edge; n++) begin
      @(negedge clk_core);

      // outputs launched on edge n
      for (int e = 0; e < 8; e++) begin
        shot = -1;
        for (int s = 0; s < 4; s++)
          if (engine[s] == e && take[s] <= n)
            shot = s;

        if (shot < 0)
          expected = 1'b1;
        else if (n <= first_beat[shot] + 3)
          expected = 1'b0;
        else
          expected = (n > first_beat[shot] + 3 + READY_RETURN_QUARTERS) ? 1'b1 : cmd_ready[e];
        if (n >= 5 && cmd_ready[e] !== expected) begin
          if (ready_errors[e] == 0)
            ready_error_edge[e] = n;
          ready_errors[e]++;
        end

        expected = shot >= 0 && n >= first_beat[shot] && n <= first_beat[shot] + 3;
        expected_data = '0;
        if (expected) begin
          word = bank_image[first_word + (n - first_beat[shot]) / 2];
          expected_data = ((n - first_beat[shot]) % 2 == 0) ? word[63:0] : word[127:64];
        end
        if (shot >= 0 && sample_valid[e] === 1'b1 && seen_first[shot] == 0)
          seen_first[shot] = n;
        if (sample_valid[e] !== expected || sample_data[64*e +: 64] !== expected_data) begin
          if (stream_errors[e] == 0) begin
            stream_error_edge[e] = n;
            stream_error_valid[e] = sample_valid[e];
            stream_error_expected[e] = expected;
          end
          stream_errors[e]++;
        end
      end

      // inputs sampled on edge n + 1
      cmd_valid = '0;
      cmd_start = 1'b0;
      for (int s = 0; s < 4; s++)
        if (take[s] == n + 1) begin
          if (cmd_ready[engine[s]] !== 1'b1)
            fail($sformatf("test mode: channel %0d cmd_ready %b before edge %0d, so its command is not taken",
                           engine[s], cmd_ready[engine[s]], take[s]));
          cmd_valid[engine[s]] = 1'b1;
          cmd_data[16*engine[s] +: 16] = {8'(delay[s]), 8'(segment)};
          cmd_start = 1'b1;
        end
    end
    test_mode_leave();

    // Reported after the window, first samples first, because a wrong start also moves every later beat and the
    // rise of cmd_ready, and those would fill the report.
    for (int s = 0; s < 4; s++) begin
      command = $sformatf("test mode: channel %0d, command and strobe on edge %0d, delay %0d", engine[s], take[s],
                          delay[s]);
      if (seen_first[s] == 0)
        fail($sformatf("%s: no sample up to edge %0d, expected on edge %0d", command, last_edge, first_beat[s]));
      else if (seen_first[s] != first_beat[s])
        fail($sformatf("%s: first sample on edge %0d, expected on edge %0d", command, seen_first[s], first_beat[s]));
      else
        note($sformatf("%s: first sample on edge %0d", command, seen_first[s]));
    end
    for (int e = 0; e < 8; e++)
      if (stream_errors[e] > 0)
        fail($sformatf("test mode: channel %0d stream wrong on %0d edges, first on edge %0d with valid %b, expected %b",
                       e, stream_errors[e], stream_error_edge[e], stream_error_valid[e], stream_error_expected[e]));
    for (int e = 0; e < 8; e++)
      if (ready_errors[e] > 0)
        fail($sformatf("test mode: channel %0d cmd_ready wrong on %0d edges, first on edge %0d", e, ready_errors[e],
                       ready_error_edge[e]));
  endtask

  // Both resets are held for 50 ns while test_mode rises, and released together after a falling clk_core edge,
  // whose index is returned as base.
  task automatic test_mode_enter(output longint base);
    real reset_start;
    wait_channels_idle(100000.0);
    wait_core_offset();
    reset_start = $realtime;
    core_reset_assert();
    ring_reset_assert();
    checks_on = 1'b0;
    ring_checks_on = 1'b0;
    cmd_valid = '0;
    cmd_data = '0;
    cmd_start = 1'b0;
    wait_core(4);
    test_mode = 1'b1;
    #(reset_start + 50.0 - $realtime);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    core_reset_active = 1'b0;
    ring_reset_active = 1'b0;
    base = core_edge;
  endtask

  // Back to func under both resets, with the divider phase set again on the grid.
  task automatic test_mode_leave();
    real reset_start;
    cmd_valid = '0;
    cmd_data = '0;
    cmd_start = 1'b0;
    wait_core_offset();
    reset_start = $realtime;
    core_reset_assert();
    ring_reset_assert();
    wait_core(4);
    test_mode = 1'b0;
    wait_core(8);
    pulse_div_sync(0);
    @(negedge clk_core);
    last_sample_valid = sample_valid;
    last_sample_data = sample_data;
    last_cmd_ready = cmd_ready;
    rx_current = '0;
    rx_current_length = 0;
    checks_on = 1'b1;
    ring_checks_on = 1'b1;
    #(reset_start + 60.0 - $realtime);
    wait_core_offset();
    core_reset_release();
    ring_reset_release();
    wait_core(4 * (RESET_READY_QUARTERS + 1));
    wait_ring(6);
    clear_underflow(8'hFF);
  endtask

  // TEST: CORE RESET

  task automatic test_core_reset();
    logic [7:0] status;
    logic [127:0] returned;
    logic [127:0] data;
    int word = 400 + random_range(0, 7);
    load_segment(9, 301, 12, 100);
    write_word(word, random_word());

    // reset in mid-playback while a ring write is in flight
    issue_commands(8'hFF, same_command(9, 0), 1, 1'b0);
    wait_core(random_range(200, 400));
    data = random_word();
    fork
      ring_access(OP_WRITE_WORD, word, data, STATUS_IN_RESET, status, returned);
      begin
        wait_ring(random_range(3, 12));
        wait_core_offset();
        core_reset_assert();
      end
    join

    // a whole frame and commands while the core side is in reset
    ring_access(OP_WRITE_WORD, word, random_word(), STATUS_IN_RESET, status, returned);
    issue_during_reset();

    // a command in the first cycle after the reset
    wait_core_offset();
    core_reset_release();
    issue_commands(8'hFF, same_command(9, 0), 2, 1'b1);
    read_word(word);
    wait_core(random_range(100, 300));

    // a ring frame in the first clk_ring cycle after a core reset in mid-playback
    wait_core_offset();
    core_reset_assert();
    wait_ring(6);
    @(negedge clk_ring);
    #1.0;
    core_reset_release();
    data = random_word();
    ring_send(access_frame(OP_WRITE_WORD, word, data), FRAME_LENGTH, 1'b1, 1'b0);
    ring_response_after_reset(OP_WRITE_WORD, word, data);
    read_word(word);
    play(8'hFF, same_command(9, 1), 1);
    clear_underflow(8'hFF);
    check_status(8'h00);
  endtask

  // Commands offered during reset must not be taken.
  task automatic issue_during_reset();
    wait_quarter_start();
    cmd_data = same_command(9, 0);
    cmd_valid = 8'hFF;
    cmd_start = 1'b1;
    repeat (3) wait_quarter_start();
    cmd_valid = 8'h00;
    cmd_start = 1'b0;
  endtask

  // The response to a write sent on the first cycle after a core reset: done, or failed with nothing done.
  task automatic ring_response_after_reset(input logic [7:0] op, input int address, input logic [127:0] data);
    bit received;
    frame_t response;
    int length;
    longint first_edge;
    logic [7:0] status;
    frame_t sent;
    ring_wait_frame(RESPONSE_TIMEOUT, received, response, length, first_edge);
    if (!received || length != FRAME_LENGTH) begin
      fail($sformatf("frame after core reset: %0d-byte response, expected %0d", length, FRAME_LENGTH));
      return;
    end
    status = response[160 +: 8];
    sent = access_frame(op, address, data);
    if (response[7:0] !== 8'hFF || response[31:8] !== sent[31:8] || response[32 +: 128] !== data)
      fail($sformatf("frame after core reset: response fields changed, first bytes %h", response[63:0]));
    if (status === STATUS_DONE)
      bank_image[address] = data;
    else if (status !== STATUS_IN_RESET)
      fail($sformatf("frame after core reset: status %02h", status));
    note($sformatf("frame in the first cycle after core reset: status %02h", status));
  endtask

  // TEST: RING RESET

  task automatic test_ring_reset();
    frame_t frame;
    int word = 500 + random_range(0, 7);
    logic [127:0] data;
    load_segment(10, 445, 10, 200);
    write_word(word, random_word());
    issue_commands(8'hFF, same_command(10, 0), 1, 1'b0);

    // reset in the middle of a frame that the node is receiving
    wait_core(random_range(100, 200));
    data = random_word();
    fork
      ring_send(access_frame(OP_WRITE_WORD, word, data), FRAME_LENGTH, 1'b0, 1'b1);
      begin
        wait_ring(random_range(4, 15));
        ring_reset(50.0);
      end
    join
    wait_ring(DROP_TIMEOUT);
    ring_expect_quiet("frame cut by ring reset");
    read_word(word);

    // a whole frame during a long ring reset is ignored
    wait_ring_offset();
    ring_reset_assert();
    wait_ring(2);
    ring_send(access_frame(OP_WRITE_WORD, word, random_word()), FRAME_LENGTH, 1'b0, 1'b0);
    wait_ring(3);
    wait_ring_offset();
    ring_reset_release();
    wait_ring(DROP_TIMEOUT);
    ring_expect_quiet("frame sent during ring reset");
    read_word(word);

    // reset while the tile sends its response
    data = random_word();
    fork
      ring_send(access_frame(OP_READ_WORD, word, data), FRAME_LENGTH, 1'b0, 1'b0);
      begin
        wait (ring_out_frame === 1'b1);
        wait_ring(random_range(1, 15));
        ring_reset(50.0);
      end
    join
    wait_ring(DROP_TIMEOUT);
    ring_accept_cut_frames();

    // a ring frame in the first clk_ring cycle after the reset
    write_word(word & 8'hFF, random_word());
    wait_ring_offset();
    ring_reset_assert();
    wait_ring(5);
    @(negedge clk_ring);
    #1.0;
    ring_reset_release();
    data = random_word();
    frame = access_frame(OP_WRITE_WORD, word & 8'hFF, data);
    ring_send(frame, FRAME_LENGTH, 1'b1, 1'b0);
    ring_response_after_ring_reset(frame, word & 8'hFF);
    read_word(word & 8'hFF);

    // Once its two-stage synchronizer has let go, the node must take a frame.
    wait_ring_offset();
    ring_reset_assert();
    wait_ring(5);
    wait_ring_offset();
    ring_reset_release();
    wait_ring(3);
    write_word(word & 8'hFF, random_word());
    read_word(word & 8'hFF);
    write_word(word, random_word());
    read_word(word);
    wait_channels_idle(100000.0);
    clear_underflow(8'hFF);
    check_status(8'h00);
  endtask

  // Frames cut by a ring reset come back shorter, or not at all.
  task automatic ring_accept_cut_frames();
    while (rx_count != rx_taken) begin
      if (rx_length[rx_taken % RX_SLOTS] >= FRAME_LENGTH)
        fail($sformatf("ring frame of %0d bytes after a reset that cut it", rx_length[rx_taken % RX_SLOTS]));
      rx_taken++;
    end
  endtask

  // A frame whose first bytes met the end of a ring reset is done, dropped, or passed on from the first byte
  // that the node saw, with that byte taken as the hop count.
  task automatic ring_response_after_ring_reset(input frame_t frame, input int address);
    bit received;
    frame_t response;
    int length;
    longint first_edge;
    int skipped;
    ring_wait_frame(RESPONSE_TIMEOUT, received, response, length, first_edge);
    if (!received) begin
      note("frame in the first cycle after ring reset was dropped");
      return;
    end
    if (length == FRAME_LENGTH) begin
      if (response[7:0] !== 8'hFF || response[159:8] !== frame[159:8] || response[160 +: 8] !== STATUS_DONE)
        fail($sformatf("frame after ring reset: response %h, expected the write done", response[167:0]));
      else
        bank_image[address] = frame[32 +: 128];
      return;
    end
    skipped = FRAME_LENGTH - length;
    if (length <= 0 || length > FRAME_LENGTH || frame[8*skipped +: 8] == 8'h00
        || response[7:0] !== frame[8*skipped +: 8] - 8'h01)
      fail($sformatf("frame after ring reset: unexpected %0d-byte frame %h", length, response[167:0]));
    else
      for (int i = 1; i < length; i++)
        if (response[8*i +: 8] !== frame[8*(skipped + i) +: 8])
          fail($sformatf("frame after ring reset: byte %0d of a passed-on tail is %02h, expected %02h", i,
                         response[8*i +: 8], frame[8*(skipped + i) +: 8]));
    ring_wait_frame(DROP_TIMEOUT, received, response, length, first_edge);
    if (received)
      fail("frame after ring reset: a second frame came back");
  endtask

  // TEST: MINIMUM RESETS

  task automatic test_min_resets();
    logic [127:0] commands;
    logic [127:0] data;
    int word = 1000;
    load_segment(11, 51, 6, 30);
    write_word(word, random_word());

    // alone and together, at random points of traffic
    for (int round = 0; round < 6; round++) begin
      for (int e = 0; e < 8; e++)
        commands[16*e +: 16] = {8'(random_range(0, 3)), 8'd11};
      issue_commands(8'hFF, commands, 1, 1'b0);
      wait_core(random_range(20, 300));
      data = random_word();
      ring_lenient = 1'b1;
      write_with_reset(word, data, round % 3, real'(random_range(-200, 100)));
      settle_write(word, data, round % 3 == 0);
      ring_lenient = 1'b0;
      play(8'hFF, commands, 1);
      read_word(word);
    end

    // every cycle of one crossing transfer
    sweep_resets(word);
    play(8'hFF, same_command(11, 0), 1);
    write_word(word, random_word());
    read_word(word);
    read_descriptor(11);
    clear_underflow(8'hFF);
    check_status(8'h00);
  endtask

  // Both resets at minimum length, the ring reset starting skew_ns after the core reset.
  task automatic overlapping_resets(input int skew_ns);
    fork
      begin
        if (skew_ns < 0)
          #(-skew_ns);
        core_reset(50.0, 1'b0);
      end
      begin
        if (skew_ns > 0)
          #(skew_ns);
        ring_reset(50.0);
      end
    join
  endtask

  // After a write met a reset: a complete response with status done means that the write was made. Anything
  // else leaves the old or the new word, which a read settles.
  task automatic settle_write(input int word, input logic [127:0] data, input bit response_required);
    bit received;
    frame_t response;
    int length;
    longint first_edge;
    logic [7:0] status;
    logic [127:0] returned;
    frame_t sent;
    bit done = 1'b0;
    sent = access_frame(OP_WRITE_WORD, word, data);
    ring_wait_frame(response_required ? RESPONSE_TIMEOUT : DROP_TIMEOUT, received, response, length, first_edge);
    if (received && length == FRAME_LENGTH) begin
      if (response[7:0] !== 8'hFF || response[31:8] !== sent[31:8])
        fail($sformatf("write cut by a reset: response fields %h", response[31:0]));
      if (response[160 +: 8] === STATUS_DONE)
        done = 1'b1;
      else if (response[160 +: 8] !== STATUS_IN_RESET)
        fail($sformatf("write cut by a reset: status %02h", response[160 +: 8]));
    end else if (received && length > FRAME_LENGTH) begin
      fail($sformatf("write cut by a reset: %0d-byte response", length));
    end else if (response_required) begin
      fail($sformatf("write cut by a core reset alone: %0d-byte response, expected %0d", length, FRAME_LENGTH));
    end
    wait_ring(30);
    ring_accept_cut_frames();
    if (done)
      sweep_done++;
    else if (received && length == FRAME_LENGTH)
      sweep_failed++;
    else
      sweep_lost++;
    if (done) begin
      bank_image[word] = data;
      sweep_written++;
      return;
    end
    ring_access(OP_READ_WORD, word, random_word(), STATUS_DONE, status, returned);
    if (returned === data) begin
      bank_image[word] = data;
      sweep_written++;
    end else if (returned === bank_image[word]) begin
      sweep_kept++;
    end else
      fail($sformatf("word %0d after a write cut by a reset: %s, expected %s or %s", word, hex128(returned),
                     hex128(data), hex128(bank_image[word])));
  endtask

  // Delay from the last byte of a write frame to the first byte of its response, in clk_ring cycles.
  task automatic measure_transfer(input int word, output int cycles);
    bit received;
    frame_t response;
    int length;
    longint first_edge;
    logic [127:0] data = random_word();
    ring_send(access_frame(OP_WRITE_WORD, word, data), FRAME_LENGTH, 1'b0, 1'b0);
    ring_wait_frame(RESPONSE_TIMEOUT, received, response, length, first_edge);
    cycles = received ? int'(first_edge - tx_last_edge) : 10;
    if (received && length == FRAME_LENGTH && response[160 +: 8] === STATUS_DONE)
      bank_image[word] = data;
    else
      fail("reference transfer before the reset sweep failed");
    note($sformatf("ring transfer: response %0d clk_ring cycles after the last byte", cycles));
  endtask

  // Starts a write frame and runs the reset given by kind so that it is asserted offset_ns after the clk_ring
  // edge that samples the last byte (kind 0: core, 1: ring, 2: both).
  task automatic write_with_reset(input int word, input logic [127:0] data, input int kind, input real offset_ns);
    fork
      ring_send(access_frame(OP_WRITE_WORD, word, data), FRAME_LENGTH, 1'b0, kind != 0);
      begin
        wait (ring_in_frame === 1'b1);
        #(ring_period / 2.0 + ring_period * (FRAME_LENGTH - 1) + offset_ns - 6.0);
        case (kind)
          0: core_reset(50.0, random_range(0, 1) == 1);
          1: ring_reset(50.0);
          default: overlapping_resets(random_range(-30, 30));
        endcase
      end
    join
  endtask

  // Core reset asserted in every clk_core cycle from two clk_ring cycles before the last byte of a write to
  // one clk_ring cycle after its response starts, then ring and both resets in every clk_ring cycle.
  task automatic sweep_resets(input int word);
    int cycles;
    int ring_cycle = int'(ring_period / core_period);
    logic [127:0] data;
    measure_transfer(word, cycles);
    ring_lenient = 1'b1;
    for (int kind = 0; kind <= 2; kind++) begin
      sweep_done = 0;
      sweep_failed = 0;
      sweep_lost = 0;
      sweep_written = 0;
      sweep_kept = 0;
      if (kind == 0)
        for (int offset = -2 * ring_cycle; offset <= ring_cycle * (cycles + 1); offset++) begin
          data = random_word();
          write_with_reset(word, data, 0, offset * core_period);
          settle_write(word, data, 1'b1);
        end
      else
        for (int offset = -2; offset <= cycles + 1; offset++) begin
          data = random_word();
          write_with_reset(word, data, kind, offset * ring_period);
          settle_write(word, data, 1'b0);
        end
      note($sformatf("reset sweep %0d: responses %0d done, %0d failed in reset, %0d lost; words %0d written, %0d kept",
                     kind, sweep_done, sweep_failed, sweep_lost, sweep_written, sweep_kept));

      // The sweep must reach from before the access to after it, or it has missed the transfer.
      if (sweep_written == 0 || sweep_kept == 0)
        fail($sformatf("reset sweep %0d did not cover both ends of the transfer", kind));
    end
    ring_lenient = 1'b0;
  endtask

  // TEST: RELOAD

  task automatic test_reload();
    int first = 202;
    load_segment(12, first, 8, 4);
    for (int i = 0; i < 8; i++)
      read_word(first + i);
    play(8'hFF, same_command(12, 0), 1);
    for (int i = 0; i < 8; i++)
      write_word(first + i, random_word());
    for (int i = 0; i < 8; i++)
      read_word(first + i);
    play(8'hFF, same_command(12, 0), 1);

    // rewrite during playback, where the order is free
    write_descriptor(13, make_descriptor(first, 8, 60));
    issue_commands(8'hFF, same_command(13, 0), 1, 1'b0);
    wait_core(300);
    for (int i = 1; i < 8; i += 2)
      rewrite_word(first + i, random_word());
    for (int i = 1; i < 8; i += 2)
      read_word(first + i);
    wait_channels_idle(100000.0);
    play(8'hFF, same_command(12, 0), 1);
    check_status(8'h00);
  endtask

  // TEST: MIXED LENGTHS

  task automatic test_mixed();
    logic [127:0] commands;
    int long_engine;

    // The reference model's case: 540 words of a long segment against a nine-word one played 60 times. Only
    // the first words of the long segment are loaded, and the rest are checked for timing alone.
    for (int i = 0; i < 9; i++)
      write_word(i, random_word());
    for (int i = 0; i < 36; i++)
      write_word(512 + i, random_word());
    write_descriptor(21, make_descriptor(0, 9, 60));
    write_descriptor(22, make_descriptor(512, 540, 1));
    partial_streams = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      long_engine = (pass == 0) ? 7 : 0;
      commands = same_command(21, 0);
      commands[16*long_engine +: 16] = {8'd0, 8'd22};
      play(8'hFF, commands, 12);
    end
    partial_streams = 1'b0;

    // a 32-word segment against the nine-word one, then random delays
    load_segment(14, 5, 32, 3);
    write_descriptor(15, make_descriptor(5, 9, 10));
    commands = same_command(15, 0);
    commands[16*7 +: 16] = {8'd0, 8'd14};
    play(8'hFF, commands, 1);
    for (int round = 0; round < 2; round++) begin
      long_engine = random_range(0, 7);
      for (int e = 0; e < 8; e++)
        commands[16*e +: 16] = {8'(random_range(0, 7)), (e == long_engine) ? 8'd14 : 8'd15};
      play(8'hFF, commands, 1);
    end
    check_status(8'h00);
  endtask

  // TEST: REGISTERS AND RESULT BUS

  task automatic test_registers();
    logic [63:0] descriptor;
    logic [7:0] status;
    logic [127:0] returned;
    logic [127:0] data;
    logic [7:0] unknown_ops [5] = '{8'h00, 8'h07, 8'h08, 8'h80, 8'hFF};
    int indexes [4];
    longint checked_before = results_checked;

    // descriptor read-back, reserved bits read as written
    indexes = '{0, 255, random_range(1, 127), random_range(128, 254)};
    for (int i = 0; i < 4; i++) begin
      data = random_word();
      descriptor = data[63:0];
      write_descriptor(indexes[i], descriptor);
    end
    for (int i = 0; i < 4; i++)
      read_descriptor(indexes[i]);

    // length bit 22 is ignored
    load_segment(16, 606, 3, 2);
    write_descriptor(17, make_descriptor(606, 3, 2) | (64'd1 << 22) | (64'h1_2345 << 39));
    read_descriptor(17);
    play(8'hFF, same_command(17, 0), 1);

    // length 2,048 and 65,536 repeats, played in part and cut by a core reset
    for (int i = 0; i < 24; i++)
      write_word(1000 + i, random_word());
    write_descriptor(19, make_descriptor(1000, WORDS, 1));
    write_descriptor(20, make_descriptor(1000, 3, 65536));
    partial_streams = 1'b1;
    issue_commands(8'hFF, {{4{16'h0014}}, {4{16'h0013}}}, 1, 1'b0);
    wait_core(2 * 2 * (START_LATENCY + 100));
    for (int e = 0; e < 8; e++)
      if (channel_state[e] != CH_STARTED || channel_index[e] < 180)
        fail($sformatf("channel %0d: %s after %0d beats of a segment that cannot have ended", e,
                       channel_state[e].name(), channel_index[e]));
    core_reset(60.0, 1'b0);
    partial_streams = 1'b0;
    wait_core(4 * (RESET_READY_QUARTERS + 1));

    // unknown ops change nothing
    write_word(610, random_word());
    for (int i = 0; i < 5; i++) begin
      ring_access(unknown_ops[i], 610, random_word(), STATUS_UNKNOWN_OP, status, returned);
      read_word(610);
    end

    // status register and flag clear
    clear_underflow(8'hFF);
    check_status(8'h00);
    issue_commands(8'h93, same_command(16, 0), -1, 1'b0);
    check_status(8'h93);
    pulse_strobe();
    wait_channels_idle(100000.0);
    clear_underflow(8'h0F);
    clear_underflow(8'hF0);
    check_status(8'h00);

    // frames for other nodes
    ring_pass_through(8'h01, 21);
    ring_pass_through(8'h05, 7);
    ring_pass_through(8'h80, 32);

    // frames of another length addressed to this tile are dropped
    ring_dropped(20);
    ring_dropped(22);
    ring_dropped(1);
    read_word(610);

    // a frame that starts while the tile sends its response
    ring_during_response();
    read_word(610);

    if (results_checked - checked_before < 1000)
      fail($sformatf("only %0d result bus cycles checked", results_checked - checked_before));
  endtask

  task automatic ring_pass_through(input logic [7:0] hop, input int length);
    frame_t frame;
    bit received;
    frame_t response;
    int received_length;
    longint first_edge;
    frame = random_frame();
    frame[7:0] = hop;
    ring_send(frame, length, 1'b0, 1'b0);
    ring_wait_frame(DROP_TIMEOUT, received, response, received_length, first_edge);
    if (!received) begin
      fail($sformatf("frame with hop %02h was not passed on", hop));
      return;
    end
    if (received_length != length)
      fail($sformatf("frame with hop %02h: %0d bytes passed on, expected %0d", hop, received_length, length));
    if (first_edge != tx_first_edge)
      fail($sformatf("frame with hop %02h passed on %0d clk_ring cycles after it arrived, expected 1", hop,
                     first_edge - tx_first_edge + 1));
    if (response[7:0] !== hop - 8'h01)
      fail($sformatf("frame with hop %02h passed on with hop %02h", hop, response[7:0]));
    for (int i = 1; i < length && i < MAX_FRAME; i++)
      if (response[8*i +: 8] !== frame[8*i +: 8])
        fail($sformatf("frame with hop %02h: byte %0d passed on as %02h, expected %02h", hop, i, response[8*i +: 8],
                       frame[8*i +: 8]));
  endtask

  task automatic ring_dropped(input int length);
    frame_t frame = access_frame(OP_WRITE_WORD, 610, random_word());
    bit received;
    frame_t response;
    int received_length;
    longint first_edge;
    ring_send(frame, length, 1'b0, 1'b0);
    ring_wait_frame(DROP_TIMEOUT, received, response, received_length, first_edge);
    if (received)
      fail($sformatf("%0d-byte frame addressed to this tile was not dropped", length));
  endtask

  task automatic ring_during_response();
    bit received;
    frame_t response;
    int length;
    longint first_edge;
    logic [127:0] data = random_word();
    ring_send(access_frame(OP_READ_WORD, 610, random_word()), FRAME_LENGTH, 1'b0, 1'b0);
    wait (ring_out_frame === 1'b1);
    wait_ring(2);
    ring_send(access_frame(OP_WRITE_WORD, 610, data), FRAME_LENGTH, 1'b0, 1'b0);
    ring_wait_frame(RESPONSE_TIMEOUT, received, response, length, first_edge);
    if (!received || length != FRAME_LENGTH || response[15:8] !== OP_READ_WORD)
      fail("read response missing when a second frame overlapped it");
    else if (response[32 +: 128] !== bank_image[610])
      fail($sformatf("word 610 read %s, expected %s", hex128(response[32 +: 128]), hex128(bank_image[610])));
    ring_wait_frame(DROP_TIMEOUT, received, response, length, first_edge);
    if (received)
      fail("a frame that started during the tile's response was not dropped");
  endtask

  // MAIN

  function automatic real test_time_limit_ns(input string name);
    case (name)
      "min_resets": return 400000.0;
      default: return 150000.0;
    endcase
  endfunction

  task automatic finish_bench();
    ring_expect_quiet("at the end of the test");
    $display("beats checked %0d, underflows %0d, data mismatches %0d, result bus cycles %0d", beats_checked,
             underflow_total, mismatch_total, results_checked);
    for (int e = 0; e < 8; e++)
      if (channel_underflows[e] > 0)
        $display("channel %0d: %0d underflow cycles", e, channel_underflows[e]);
    if (beats_checked == 0 && test_name != "registers")
      fail("no stream beat was checked");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", error_count);
    $finish;
  endtask

  initial begin : main
    real initial_reset_ns;

    // configuration
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    void'($urandom(seed));
    ring_period = 10.0;
    // At 1 ns, clk_ring edges keep at least 0.12 ns from every clk_core edge and input change.
    ring_offset = 3.12 + 0.25 * real'(seed % 4) + real'(seed % 3);
    initial_reset_ns = (test_name == "min_resets") ? 50.0 : 100.0;

    // bench state
    checks_on = 1'b0;
    ring_checks_on = 1'b0;
    core_edge = 0;
    ring_edge = 0;
    error_count = 0;
    phase_known = 1'b0;
    sync_edge = 0;
    core_reset_active = 1'b1;
    core_fall_edge = 0;
    core_rise_edge = 0;
    reset_first_quarter = 0;
    core_grace = STARTUP_CORE_GRACE;
    half_grace = STARTUP_HALF_GRACE;
    quarter_grace = STARTUP_QUARTER_GRACE;
    ring_grace = STARTUP_RING_GRACE;
    ring_reset_active = 1'b1;
    ring_fall_edge = 0;
    for (int i = 0; i < WORDS; i++) begin
      bank_image[i] = '0;
      bank_known[i] = 1'b0;
      bank_previous[i] = '0;
      previous_until[i] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      descriptor_image[i] = '0;
      descriptor_known[i] = 1'b0;
    end
    for (int e = 0; e < 8; e++) begin
      channel_state[e] = CH_RESET;
      channel_command[e] = '0;
      channel_take_edge[e] = 0;
      channel_start_edge[e] = 0;
      channel_end_edge[e] = 0;
      channel_first_word[e] = 0;
      channel_length[e] = 1;
      channel_total[e] = 0;
      channel_index[e] = 0;
      channel_underflows[e] = 0;
    end
    beats_checked = 0;
    commands_taken = 0;
    underflow_total = 0;
    mismatch_total = 0;
    underflow_seen = '0;
    flags_known = 1'b0;
    window_cycles = 0;
    window_valid = 0;
    window_first = 0;
    window_last = 0;
    last_sample_data = '0;
    last_sample_valid = '0;
    last_cmd_ready = '0;
    result_mode = 1;
    result_history_data[0] = '0;
    result_history_data[1] = '0;
    result_history_valid[0] = 1'b0;
    result_history_valid[1] = 1'b0;
    results_checked = 0;
    rx_count = 0;
    rx_taken = 0;
    rx_current = '0;
    rx_current_length = 0;
    rx_current_first = 0;
    tx_first_edge = 0;
    tx_last_edge = 0;
    ring_lenient = 1'b0;
    partial_streams = 1'b0;
    ring_busy = 1'b0;
    ring_request_op = '0;
    ring_request_address = 0;
    ring_request_data = '0;
    ring_request_status = '0;
    ring_reply_status = '0;
    ring_reply_data = '0;
    command_busy = 1'b0;
    command_mask = '0;
    command_words = '0;
    command_strobe = 0;
    command_now = 1'b0;
    sweep_done = 0;
    sweep_failed = 0;
    sweep_lost = 0;
    sweep_written = 0;
    sweep_kept = 0;
    for (int i = 0; i < RX_SLOTS; i++) begin
      rx_frame[i] = '0;
      rx_length[i] = 0;
      rx_first_edge[i] = 0;
    end

    // inputs, both resets asserted from the start
    clk_core = 1'b0;
    clk_ring = 1'b0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    div_sync = 1'b0;
    cmd_valid = '0;
    cmd_data = '0;
    cmd_start = 1'b0;
    result_in_data = '0;
    result_in_valid = 1'b0;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    note($sformatf("test %s, seed %0d, clk_core %0.3f ns, clk_ring %0.3f ns from %0.3f ns", test_name, seed,
                   core_period, ring_period, ring_offset));

    // clocks and watchdog
    fork
      forever begin
        #(core_period / 2.0);
        core_edge = core_edge + 1;
        clk_core = 1'b1;
        #(core_period / 2.0);
        clk_core = 1'b0;
      end
      begin
        #(ring_offset);
        forever begin
          ring_edge = ring_edge + 1;
          clk_ring = 1'b1;
          #(ring_period / 2.0);
          clk_ring = 1'b0;
          #(ring_period / 2.0);
        end
      end
      begin
        #(test_time_limit_ns(test_name));
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, test_time_limit_ns(test_name)));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    // first reset of both domains, with the divider phase set
    checks_on = 1'b1;
    wait_core(8);
    pulse_div_sync(0);
    #(initial_reset_ns + core_period / 4.0 - $realtime);
    core_reset_release();
    ring_reset_release();
    ring_checks_on = 1'b1;
    core_grace = 0;
    half_grace = 0;
    quarter_grace = 0;
    ring_grace = 0;
    wait_core(4 * (RESET_READY_QUARTERS + 1));
    clear_underflow(8'hFF);

    case (test_name)
      "workload":     test_workload();
      "lengths":      test_lengths();
      "single_fetch": test_single_fetch();
      "strobe":       test_strobe();
      "dividers":     test_dividers();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "min_resets":   test_min_resets();
      "reload":       test_reload();
      "mixed":        test_mixed();
      "registers":    test_registers();
      default:        fail($sformatf("unknown or missing test name '%s'", test_name));
    endcase
    wait_core(40);
    finish_bench();
  end

endmodule
