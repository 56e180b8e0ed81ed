// Ring access crossing from clk_ring to clk_core and the status register.
module wfm_ring_cdc (
  input  logic          clk_ring,
  input  logic          ring_reset,
  input  logic          core_reset_ring,
  input  logic          access_req,
  input  logic [7:0]    access_op,
  input  logic [10:0]   access_addr,
  input  logic [127:0]  access_wdata,
  output logic          access_ack,
  output logic [127:0]  access_rdata,
  output logic          access_ok,
  input  logic          clk_core,
  input  logic          core_reset,
  input  logic          ring_reset_core,
  output logic [7:0]    bank_req,
  output logic          bank_write,
  output logic [7:0]    bank_row,
  output logic [127:0]  bank_wdata,
  input  logic [7:0]    bank_grant,
  input  logic [1023:0] bank_read_data,
  input  logic [7:0]    bank_read_ring,
  output logic [1:0]    table_req,
  output logic          table_write,
  output logic [7:0]    table_index,
  output logic [63:0]   table_wdata,
  input  logic [1:0]    table_done,
  input  logic [63:0]   table_rdata,
  input  logic [7:0]    engine_busy,
  input  logic [7:0]    underflow
);

  localparam logic [7:0] OP_WRITE_WORD = 8'h01;
  localparam logic [7:0] OP_READ_WORD = 8'h02;
  localparam logic [7:0] OP_WRITE_DESCRIPTOR = 8'h03;
  localparam logic [7:0] OP_READ_DESCRIPTOR = 8'h04;
  localparam logic [7:0] OP_READ_STATUS = 8'h05;
  localparam logic [7:0] OP_CLEAR_UNDERFLOW = 8'h06;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_START,
    CORE_BANK,
    CORE_READ,
    CORE_TABLE,
    CORE_DONE
  } core_state_t;

  logic          request;         // clk_ring, four-phase request
  logic          acknowledge;     // clk_core, four-phase acknowledge
  logic          request_core;
  logic          acknowledge_ring;

  core_state_t   core_state;
  logic [7:0]    held_op;
  logic [10:0]   held_addr;
  logic [127:0]  held_wdata;
  logic          held_write;
  logic [127:0]  read_result;
  logic [7:0]    underflow_flags;
  logic [7:0]    clear_mask;
  logic [1:0]    table_left;

  // RING SIDE
  wfm_sync u_acknowledge_sync (
    .clk (clk_ring),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  // A request that meets a core reset is answered at once with access_ok low.
  // A new request waits until the acknowledge of the last one has fallen.
  always_ff @(posedge clk_ring)
    if (ring_reset) begin
      request <= 1'b0;
      access_ack <= 1'b0;
      access_ok <= 1'b0;
    end else begin
      access_ack <= 1'b0;
      if (access_req && !access_ack) begin
        if (core_reset_ring) begin
          request <= 1'b0;
          access_ack <= 1'b1;
          access_ok <= 1'b0;
        end else if (request && acknowledge_ring) begin
          request <= 1'b0;
          access_ack <= 1'b1;
          access_ok <= 1'b1;
        end else if (!request && !acknowledge_ring)
          request <= 1'b1;
      end
    end

  // read_result is stable from before the acknowledge rises until the next
  // request, so the ring node loads it without a register of this side.
  assign access_rdata = read_result;

  // CORE SIDE
  wfm_sync u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_core)
  );

  // Held access, stable while the request is up
  always_ff @(posedge clk_core)
    if ((core_state == CORE_IDLE) && request_core) begin
      held_op <= access_op;
      held_addr <= access_addr;
      held_wdata <= access_wdata;
    end

  always_ff @(posedge clk_core)
    if (core_state == CORE_START)
      held_write <= (held_op == OP_WRITE_WORD) | (held_op == OP_WRITE_DESCRIPTOR);

  assign bank_write = held_write;
  assign bank_row = held_addr[10:3];
  assign bank_wdata = held_wdata;
  assign table_write = held_write;
  assign table_index = held_addr[7:0];
  assign table_wdata = held_wdata[63:0];
  assign table_left = table_req & ~table_done;

  // A ring reset drops an access that the banks or tables have not granted
  // yet. The result of one already granted is discarded.
  always_ff @(posedge clk_core)
    if (core_reset || ring_reset_core) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
      bank_req <= '0;
      table_req <= '0;
    end else
      case (core_state)
        CORE_IDLE:
          if (request_core)
            core_state <= CORE_START;
        CORE_START:
          if ((held_op == OP_WRITE_WORD) || (held_op == OP_READ_WORD)) begin
            bank_req <= 8'd1 << held_addr[2:0];
            core_state <= CORE_BANK;
          end else if (held_op == OP_WRITE_DESCRIPTOR) begin
            table_req <= 2'b11;
            core_state <= CORE_TABLE;
          end else if (held_op == OP_READ_DESCRIPTOR) begin
            table_req <= 2'b01;
            core_state <= CORE_TABLE;
          end else begin
            acknowledge <= 1'b1;
            core_state <= CORE_DONE;
          end
        CORE_BANK:
          if (|(bank_grant & bank_req)) begin
            bank_req <= '0;
            if (held_write) begin
              acknowledge <= 1'b1;
              core_state <= CORE_DONE;
            end else
              core_state <= CORE_READ;
          end
        CORE_READ:
          if (bank_read_ring[held_addr[2:0]]) begin
            acknowledge <= 1'b1;
            core_state <= CORE_DONE;
          end
        CORE_TABLE: begin
          table_req <= table_left;
          if (table_left == 2'b00) begin
            acknowledge <= 1'b1;
            core_state <= CORE_DONE;
          end
        end
        default:                        // CORE_DONE
          if (!request_core) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
      endcase

  // READ RESULT
  always_ff @(posedge clk_core)
    if ((core_state == CORE_START) && (held_op == OP_READ_STATUS))
      read_result <= {112'd0, underflow_flags, engine_busy};
    else if ((core_state == CORE_READ) && bank_read_ring[held_addr[2:0]])
      read_result <= bank_read_data[128*held_addr[2:0] +: 128];
    else if ((core_state == CORE_TABLE) && table_done[0])
      read_result <= {64'd0, table_rdata};

  // STATUS REGISTER
  // Underflow arrives as clk_half pulses of two clk_core cycles. A flag that is
  // set and cleared in the same cycle stays set.
  assign clear_mask = ((core_state == CORE_START) && (held_op == OP_CLEAR_UNDERFLOW)) ? held_wdata[15:8] : 8'h00;

  always_ff @(posedge clk_core)
    if (core_reset)
      underflow_flags <= '0;
    else
      underflow_flags <= (underflow_flags & ~clear_mask) | underflow;

endmodule
