// Waveform bank with request registers, rotating arbiter, SRAM and read register.
module wfm_bank #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic [7:0]   req_valid,
  input  logic [87:0]  req_addr,
  input  logic [7:0]   req_urgent,
  output logic [7:0]   grant,
  input  logic         ring_req,
  input  logic         ring_write,
  input  logic [7:0]   ring_row,
  input  logic [127:0] ring_wdata,
  output logic         ring_grant,
  output logic [127:0] read_data,
  output logic [7:0]   read_owner,
  output logic         read_ring
);

  localparam logic [2:0] BANK_INDEX = 3'(BANK);

  // First request after the engine granted last, wrapping round to engine 0.
  function automatic logic [7:0] rotate_pick(input logic [7:0] requests, input logic [7:1] after_last);
    logic [7:0] late;
    logic [7:0] pick_late;
    logic [7:0] pick_any;
    late = requests & {after_last, 1'b0};
    for (int index = 0; index < 8; index++) begin
      pick_late[index] = late[index] & ~|(late & ((8'd1 << index) - 8'd1));
      pick_any[index] = requests[index] & ~|(requests & ((8'd1 << index) - 8'd1));
    end
    return |late ? pick_late : pick_any;
  endfunction

  // REQUEST REGISTERS
  logic [7:0]      request_valid;
  logic [7:0]      request_urgent;
  logic [7:0][7:0] request_row;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_valid <= '0;
    end
    else begin
      for (int engine = 0; engine < 8; engine++)
        request_valid[engine] <= req_valid[engine] & (req_addr[11*engine +: 3] == BANK_INDEX);
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 8; engine++) begin
      request_urgent[engine] <= req_urgent[engine];
      request_row[engine] <= req_addr[11*engine+3 +: 8];
    end
  end

  // ARBITRATION
  // An engine's request register still holds a granted request for the two
  // cycles after the grant, so the grant and owner registers mask it.
  logic [7:0] eligible;
  logic [7:0] eligible_urgent;
  logic [7:1] after_last;        // engines after the one granted last
  logic [7:0] grant_next;
  logic       ring_eligible;
  logic       ring_grant_next;
  logic       ring_reading;      // ring read in the SRAM this cycle

  assign eligible = request_valid & ~grant & ~read_owner;
  assign eligible_urgent = eligible & request_urgent;
  assign grant_next = |eligible_urgent ? rotate_pick(eligible_urgent, after_last) : rotate_pick(eligible, after_last);

  // The ring holds its request until it sees ring_grant, so it is masked then.
  assign ring_eligible = ring_req & ~ring_grant;
  assign ring_grant_next = ring_eligible & ~|eligible;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      after_last <= '0;
    end
    else if (|grant_next) begin
      for (int engine = 1; engine < 8; engine++)
        after_last[engine] <= |(grant_next & ((8'd1 << engine) - 8'd1));
    end
  end

  // SRAM PORT
  logic         sram_ce;
  logic         sram_write;
  logic [7:0]   sram_addr;
  logic [127:0] sram_rdata;

  assign sram_ce = |eligible | ring_eligible;
  assign sram_write = ring_grant_next & ring_write;

  always_comb begin
    sram_addr = ring_row & {8{ring_grant_next}};
    for (int engine = 0; engine < 8; engine++)
      sram_addr = sram_addr | (request_row[engine] & {8{grant_next[engine]}});
  end

  wfm_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .write (sram_write),
    .addr  (sram_addr),
    .wdata (ring_wdata),
    .rdata (sram_rdata)
  );

  // GRANT AND READ REGISTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      grant <= '0;
      ring_grant <= 1'b0;
      ring_reading <= 1'b0;
      read_owner <= '0;
      read_ring <= 1'b0;
    end
    else begin
      grant <= grant_next;
      ring_grant <= ring_grant_next;
      ring_reading <= ring_grant_next & ~ring_write;
      read_owner <= grant;
      read_ring <= ring_reading;
    end
  end

  always_ff @(posedge clk)
    read_data <= sram_rdata & {128{|grant | ring_reading}};

endmodule
