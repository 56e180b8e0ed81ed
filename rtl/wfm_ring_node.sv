// Register ring node with cut-through forwarding and a frame buffer.
module wfm_ring_node (
  input  logic         clk,
  input  logic         ring_reset,
  input  logic         core_reset_ring,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  output logic         access_req,
  output logic [7:0]   access_op,
  output logic [10:0]  access_addr,
  output logic [127:0] access_wdata,
  input  logic         access_ack,
  input  logic [127:0] access_rdata,
  input  logic         access_ok
);

  localparam logic [4:0] FRAME_BYTES = 5'd21;
  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_CORE_RESET = 8'h80;
  localparam logic [7:0] STATUS_UNKNOWN_OP = 8'h81;
  localparam logic [7:0] HOP_RESPONSE = 8'hff;

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    ACCESS,
    READY,
    RESPOND
  } state_t;

  state_t       state;
  logic [4:0]   count;            // bytes captured, or bytes sent
  logic [159:0] frame;            // bytes 1 to 20, byte 1 at the top
  logic         frame_last;       // ring_in_frame one cycle earlier
  logic         passing;

  logic         frame_start;
  logic         hop_zero;
  logic         pass_start;
  logic         capture_start;
  logic         capture_end;
  logic         frame_whole;
  logic         reject;
  logic         op_known;
  logic         op_read;
  logic [127:0] read_bytes;

  // INPUT FRAMING
  // This register has no reset. A frame already on the wire when the ring reset
  // ends is then ignored up to its end rather than taken for a new frame.
  always_ff @(posedge clk)
    frame_last <= ring_in_frame;

  assign frame_start = ring_in_frame & ~frame_last;
  assign hop_zero = ring_in_data == 8'h00;

  // A frame that starts while the response is on the wire, or is about to be,
  // is neither passed nor captured, and so is dropped whole.
  assign pass_start = frame_start & ~hop_zero & ~ring_out_frame & (state != READY) & (state != RESPOND);
  assign capture_start = frame_start & hop_zero & ~ring_out_frame & (state == IDLE);

  assign capture_end = (state == CAPTURE) & ~ring_in_frame;
  assign frame_whole = count == FRAME_BYTES;
  assign reject = core_reset_ring | ~op_known;

  // FRAME FIELDS
  assign access_op = frame[159:152];
  assign access_addr = {frame[146:144], frame[143:136]};
  assign access_req = state == ACCESS;

  assign op_known = (access_op >= 8'h01) & (access_op <= 8'h06);
  assign op_read = (access_op == 8'h02) | (access_op == 8'h04) | (access_op == 8'h05);

  // Data byte 4 + i carries bits 8i + 7 to 8i
  always_comb
    for (int i = 0; i < 16; i++) begin
      access_wdata[8*i +: 8] = frame[128 - 8*i +: 8];
      read_bytes[128 - 8*i - 8 +: 8] = access_rdata[8*i +: 8];
    end

  // FRAME BUFFER
  always_ff @(posedge clk)
    if ((state == CAPTURE) && ring_in_frame)
      frame <= {frame[151:0], ring_in_data};
    else if (capture_end && frame_whole && reject)
      frame[7:0] <= core_reset_ring ? STATUS_CORE_RESET : STATUS_UNKNOWN_OP;
    else if ((state == ACCESS) && access_ack) begin
      frame[7:0] <= access_ok ? STATUS_DONE : STATUS_CORE_RESET;
      if (access_ok && op_read)
        frame[135:8] <= read_bytes;
    end else if (state == RESPOND)
      frame <= {frame[151:0], 8'h00};

  // NODE STATE
  always_ff @(posedge clk)
    if (ring_reset) begin
      state <= IDLE;
      count <= '0;
    end else
      case (state)
        IDLE:
          if (capture_start) begin
            state <= CAPTURE;
            count <= 5'd1;
          end
        CAPTURE:
          if (ring_in_frame) begin
            if (count != 5'd31)
              count <= count + 5'd1;
          end else if (!frame_whole)
            state <= IDLE;
          else if (reject)
            state <= READY;
          else
            state <= ACCESS;
        ACCESS:
          if (access_ack)
            state <= READY;
        READY:
          if (!passing) begin
            state <= RESPOND;
            count <= 5'd1;
          end
        default: begin                  // RESPOND
          count <= count + 5'd1;
          if (count == FRAME_BYTES - 5'd1)
            state <= IDLE;
        end
      endcase

  // OUTPUT
  always_ff @(posedge clk)
    if (ring_reset) begin
      passing <= 1'b0;
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end else begin
      passing <= pass_start | (passing & ring_in_frame);
      if (pass_start) begin
        ring_out_frame <= 1'b1;
        ring_out_data <= ring_in_data - 8'd1;
      end else if (passing) begin
        ring_out_frame <= ring_in_frame;
        ring_out_data <= ring_in_data & {8{ring_in_frame}};
      end else if (state == READY) begin
        ring_out_frame <= 1'b1;
        ring_out_data <= HOP_RESPONSE;
      end else if (state == RESPOND) begin
        ring_out_frame <= 1'b1;
        ring_out_data <= frame[159:152];
      end else begin
        ring_out_frame <= 1'b0;
        ring_out_data <= '0;
      end
    end

endmodule
