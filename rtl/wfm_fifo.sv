// Prefetch FIFO with clock-gated word slots and the clk_half stream output.
module wfm_fifo #(
  parameter int DEPTH = 4,
  parameter int START_LATENCY = 20
) (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         clk_half,
  input  logic         half_reset,
  input  logic         scan_en,
  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  input  logic         head_insert,
  input  logic [127:0] head_word,
  input  logic         fill_last,
  input  logic         go,
  input  logic [7:0]   start_delay,
  output logic [63:0]  sample_data,
  output logic         sample_valid,
  output logic [2:0]   freed_count,
  output logic         stream_active,
  output logic         done_toggle,
  output logic         underflow
);

  // WRITE SIDE
  logic             write;
  logic [127:0]     write_data;
  logic [DEPTH-1:0] write_slot;      // one-hot
  logic [2:0]       write_count;     // words written, modulo 8

  assign write = fill_valid | head_insert;
  assign write_data = head_insert ? head_word : fill_data;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_slot <= DEPTH'(1);
      write_count <= '0;
    end
    else if (write) begin
      write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      write_count <= write_count + 3'd1;
    end
  end

  // WORD SLOTS
  logic [DEPTH-1:0][127:0] slot_data;
  logic [DEPTH-1:0]        slot_last;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic         slot_clk;
    logic [127:0] data;
    logic         last;

    wfm_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (write & write_slot[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= write_data;
      last <= fill_last;
    end

    assign slot_data[slot] = data;
    assign slot_last[slot] = last;
  end

  // READ SELECT
  logic [DEPTH-1:0] read_slot;       // one-hot
  logic [127:0]     read_word;
  logic             read_last;
  logic             available;

  always_comb begin
    read_word = '0;
    read_last = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      read_word = read_word | (slot_data[slot] & {128{read_slot[slot]}});
      read_last = read_last | (slot_last[slot] & read_slot[slot]);
    end
  end

  // write_count is a clk_core register, timed to the next clk_half edge.
  assign available = write_count != freed_count;

  // START TIMER
  // go lasts one clk_quarter period and so is seen on two clk_half edges.
  // Only the first loads the timer, so the stream word register takes the
  // first word START_LATENCY + start_delay - 1 edges after the strobe edge.
  // start_delay is the command port's held command, loaded on the edge that
  // takes the command, which is never later than the edge that loads go, in
  // mode func and in test mode alike.
  localparam int TIMER_WIDTH = $clog2(START_LATENCY + 253);

  logic [TIMER_WIDTH-1:0] timer;
  logic                   armed;
  logic                   arm;
  logic                   start;

  assign arm = go & ~armed;
  assign start = armed & (timer == '0);

  always_ff @(posedge clk_half) begin
    if (arm)
      timer <= TIMER_WIDTH'(START_LATENCY - 3) + TIMER_WIDTH'(start_delay);
    else
      timer <= timer - 1'b1;
  end

  // STREAM CONTROL
  logic [127:0] stream_word;
  logic         word_valid;
  logic         word_last;
  logic         upper;             // next beat is bits 127:64
  logic         word_done;
  logic         stream_end;
  logic         take;

  // word_valid is only set while the stream is active, and nothing follows
  // the last word in the FIFO.
  assign word_done = word_valid & upper;
  assign stream_end = word_done & word_last;
  assign take = available & (start | (stream_active & ~word_valid) | word_done);

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      armed <= 1'b0;
      stream_active <= 1'b0;
      word_valid <= 1'b0;
      upper <= 1'b0;
      read_slot <= DEPTH'(1);
      freed_count <= '0;
      done_toggle <= 1'b0;
      underflow <= 1'b0;
      sample_valid <= 1'b0;
      sample_data <= '0;
    end
    else begin
      armed <= arm | (armed & ~start);
      stream_active <= start | (stream_active & ~stream_end);
      word_valid <= take | (word_valid & ~word_done);
      upper <= upper ^ word_valid;
      if (take) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
        freed_count <= freed_count + 3'd1;
      end
      done_toggle <= done_toggle ^ stream_end;
      underflow <= stream_active & ~word_valid;
      sample_valid <= word_valid;
      sample_data <= (upper ? stream_word[127:64] : stream_word[63:0]) & {64{word_valid}};
    end
  end

  always_ff @(posedge clk_half) begin
    if (take) begin
      stream_word <= read_word;
      word_last <= read_last;
    end
  end

endmodule
