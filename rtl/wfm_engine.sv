// Playback engine that fetches one segment command into its prefetch FIFO.
module wfm_engine #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic [7:0]   cmd_index,        // cmd_word[7:0] of the command port
  input  logic         cmd_toggle,
  output logic         ack_toggle,
  output logic         busy,
  output logic         desc_req,
  output logic [7:0]   desc_index,
  input  logic         desc_valid,
  // Bit 22 and bits 63:39 of a descriptor carry nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         req_valid,
  output logic [10:0]  req_addr,
  output logic         req_urgent,
  input  logic         grant,
  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  output logic         head_insert,
  output logic [127:0] head_word,
  output logic         fill_last,
  input  logic [2:0]   freed_count,
  input  logic         stream_active,
  input  logic         done_toggle
);

  // STREAM STATUS
  logic       active_seen;
  logic       done_seen;
  logic       done;

  always_ff @(posedge clk) begin
    active_seen <= stream_active;
    done_seen <= done_toggle;
  end

  assign done = done_toggle ^ done_seen;

  // COMMAND
  logic take;
  logic desc_wait;

  assign take = ~busy & (cmd_toggle ^ ack_toggle);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ack_toggle <= 1'b0;
      busy <= 1'b0;
      desc_req <= 1'b0;
      desc_wait <= 1'b0;
    end
    else begin
      ack_toggle <= ack_toggle ^ take;
      busy <= take | (busy & ~done);
      desc_req <= take;
      desc_wait <= take | (desc_wait & ~desc_valid);
    end
  end

  // The start delay, cmd_word[15:8], goes from the command port straight to
  // the FIFO's start timer.
  always_ff @(posedge clk)
    if (take)
      desc_index <= cmd_index;

  // CREDITS
  // Every loaded item claims a slot, and a slot returns when freed_count shows
  // that its word has left for the stream register. freed_count is a clk_half
  // register read straight on clk_core, so a slot freed on a clk_half edge can
  // be claimed at the end of that same clk_core cycle.
  logic [2:0] claimed;             // slots claimed, modulo 8
  logic [2:0] occupied;
  logic       credit;

  assign occupied = claimed - freed_count;
  assign credit = occupied < 3'(DEPTH);

  // ITEM SEQUENCE
  // An item is one word of the command, either fetched or, on every repeat
  // after the first, taken from the head-word register.
  logic        have_item;
  logic        next_insert;        // next item is a head-word insertion
  logic [10:0] next_address;
  logic [10:0] words_left;         // items after the next one in this repeat
  logic [15:0] repeats_left;
  logic [10:0] segment_start;
  logic [10:0] length_minus_one;
  logic        repeat_end;
  logic        command_end;
  logic        decode;

  assign decode = desc_wait & desc_valid;
  assign repeat_end = words_left == '0;
  assign command_end = repeat_end & (repeats_left == '0);

  // REQUEST AND INSERTION
  // An insertion passes through three stages and then advances like a
  // request whose grant was seen in cycle c+2.
  logic [2:0] insert_stage;
  logic       in_flight;
  logic       advance;
  logic       load;
  logic       current_last;

  assign in_flight = req_valid | |insert_stage;
  assign advance = grant | insert_stage[2];
  assign load = have_item & (~in_flight | advance) & credit;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      have_item <= 1'b0;
      req_valid <= 1'b0;
      insert_stage <= '0;
      head_insert <= 1'b0;
      claimed <= '0;
    end
    else begin
      have_item <= decode | (have_item & ~(load & command_end));
      if (load)
        req_valid <= ~next_insert;
      else if (grant)
        req_valid <= 1'b0;
      insert_stage <= {insert_stage[1:0], load & next_insert};
      head_insert <= insert_stage[2];
      if (load)
        claimed <= claimed + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (decode) begin
      next_insert <= 1'b0;
      next_address <= desc_data[10:0];
      words_left <= desc_data[21:11] - 11'd1;
      repeats_left <= desc_data[38:23] - 16'd1;
      segment_start <= desc_data[10:0];
      length_minus_one <= desc_data[21:11] - 11'd1;
    end
    else if (load) begin
      if (!repeat_end) begin
        next_insert <= 1'b0;
        next_address <= next_address + 11'd1;
        words_left <= words_left - 11'd1;
      end
      else begin
        next_insert <= 1'b1;
        next_address <= segment_start;
        words_left <= length_minus_one;
        repeats_left <= repeats_left - 16'd1;
      end
    end
  end

  // Urgent while the stream plays and a slot beyond this request's own is
  // free. The bit is refreshed every cycle while the request waits.
  always_ff @(posedge clk) begin
    if (load) begin
      req_addr <= next_address;
      current_last <= command_end;
    end
    if (load)
      req_urgent <= active_seen & (occupied < 3'(DEPTH - 1));
    else
      req_urgent <= active_seen & (occupied < 3'(DEPTH));
  end

  // HEAD WORD AND LAST FLAG
  logic head_pending;

  always_ff @(posedge clk) begin
    head_pending <= take | (head_pending & ~fill_valid);
    if (fill_valid & head_pending)
      head_word <= fill_data;
    if (take)
      fill_last <= 1'b0;
    else if (advance & current_last)
      fill_last <= 1'b1;
  end

endmodule
