// Descriptor table shared by four engines and the ring.
module wfm_desc_table #(
  // The table serves engines FIRST to FIRST+3 on its local ports 0 to 3.
  /* verilator lint_off UNUSEDPARAM */
  parameter int FIRST = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic [3:0]  desc_req,
  input  logic [31:0] desc_index,
  output logic [3:0]  desc_valid,
  output logic [63:0] desc_data,
  input  logic        ring_req,
  input  logic        ring_write,
  input  logic [7:0]  ring_index,
  input  logic [63:0] ring_wdata,
  output logic        ring_done,
  output logic [63:0] ring_rdata
);

  // First request after the engine granted last, wrapping round to engine 0.
  function automatic logic [3:0] rotate_pick(input logic [3:0] requests, input logic [3:1] after_last);
    logic [3:0] late;
    logic [3:0] pick_late;
    logic [3:0] pick_any;
    late = requests & {after_last, 1'b0};
    for (int index = 0; index < 4; index++) begin
      pick_late[index] = late[index] & ~|(late & ((4'd1 << index) - 4'd1));
      pick_any[index] = requests[index] & ~|(requests & ((4'd1 << index) - 4'd1));
    end
    return |late ? pick_late : pick_any;
  endfunction

  // ARBITRATION
  logic [3:0] pending;
  logic [3:1] after_last;          // engines after the one granted last
  logic [3:0] grant_next;
  logic       ring_eligible;
  logic       ring_grant_next;
  logic [3:0] access_engine;       // engine read in the SRAM this cycle
  logic       access_ring;

  assign grant_next = rotate_pick(pending, after_last);

  // The ring holds its request until it sees ring_done, so it is masked
  // from its grant to that cycle.
  assign ring_eligible = ring_req & ~access_ring & ~ring_done;
  assign ring_grant_next = ring_eligible & ~|pending;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending <= '0;
      after_last <= '0;
    end
    else begin
      pending <= (pending & ~grant_next) | desc_req;
      if (|pending) begin
        for (int engine = 1; engine < 4; engine++)
          after_last[engine] <= |(grant_next & ((4'd1 << engine) - 4'd1));
      end
    end
  end

  // SRAM PORT
  logic        sram_ce;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [63:0] sram_rdata;

  assign sram_ce = |pending | ring_eligible;
  assign sram_write = ring_grant_next & ring_write;

  always_comb begin
    sram_addr = ring_index & {8{ring_grant_next}};
    for (int engine = 0; engine < 4; engine++)
      sram_addr = sram_addr | (desc_index[8*engine +: 8] & {8{grant_next[engine]}});
  end

  wfm_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .write (sram_write),
    .addr  (sram_addr),
    .wdata (ring_wdata),
    .rdata (sram_rdata)
  );

  // READ REGISTER
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      access_engine <= '0;
      access_ring <= 1'b0;
      desc_valid <= '0;
      ring_done <= 1'b0;
    end
    else begin
      access_engine <= grant_next;
      access_ring <= ring_grant_next;
      desc_valid <= access_engine;
      ring_done <= access_ring;
    end
  end

  always_ff @(posedge clk) begin
    if (|access_engine | access_ring)
      read_data <= sram_rdata;
  end

  assign desc_data = read_data;
  assign ring_rdata = read_data;

endmodule
