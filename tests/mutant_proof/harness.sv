// Harness of the proof for mutant 31 (tests/mutant_proof/run.sh): bank 0
// and its ring crossing, once from the RTL and once with the mutant bank, on
// the same inputs, with an assertion on every output that leaves the pair.
module harness (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          ring_reset,
  input  logic          ring_reset_core,
  input  logic          core_reset_ring,
  input  logic [7:0]    req_valid,
  input  logic [87:0]   req_addr,
  input  logic [7:0]    req_urgent,
  input  logic          access_req,
  input  logic [7:0]    access_op,
  input  logic [10:0]   access_addr,
  input  logic [127:0]  access_wdata,
  input  logic [7:1]    other_grant,
  input  logic [1023:128] other_read_data,
  input  logic [7:1]    other_read_ring,
  input  logic [1:0]    table_done,
  input  logic [63:0]   table_rdata,
  input  logic [7:0]    engine_busy,
  input  logic [7:0]    underflow,
  input  logic [127:0]  free_rdata,          // bank 0 SRAM read data, the same for both copies
  input  logic          free_request,        // request seen on clk_core
  input  logic          free_acknowledge     // acknowledge seen on clk_ring
);

  // ORIGINAL
  logic         o_access_ack, o_access_ok;
  logic [127:0] o_access_rdata;
  logic [7:0]   o_bank_req;
  logic         o_bank_write;
  logic [7:0]   o_bank_row;
  logic [127:0] o_bank_wdata;
  logic [1:0]   o_table_req;
  logic         o_table_write;
  logic [7:0]   o_table_index;
  logic [63:0]  o_table_wdata;
  logic [7:0]   o_grant;
  logic         o_ring_grant;
  logic [127:0] o_read_data;
  logic [7:0]   o_read_owner;
  logic         o_read_ring;

  wfm_bank #(.BANK (0)) u_orig_bank (
    .clk (clk), .core_reset (core_reset),
    .req_valid (req_valid), .req_addr (req_addr), .req_urgent (req_urgent),
    .grant (o_grant),
    .ring_req (o_bank_req[0]), .ring_write (o_bank_write), .ring_row (o_bank_row), .ring_wdata (o_bank_wdata),
    .ring_grant (o_ring_grant), .read_data (o_read_data), .read_owner (o_read_owner), .read_ring (o_read_ring)
  );

  wfm_ring_cdc u_orig_cdc (
    .clk_ring (clk), .ring_reset (ring_reset), .core_reset_ring (core_reset_ring),
    .access_req (access_req), .access_op (access_op), .access_addr (access_addr), .access_wdata (access_wdata),
    .access_ack (o_access_ack), .access_rdata (o_access_rdata), .access_ok (o_access_ok),
    .clk_core (clk), .core_reset (core_reset), .ring_reset_core (ring_reset_core),
    .bank_req (o_bank_req), .bank_write (o_bank_write), .bank_row (o_bank_row), .bank_wdata (o_bank_wdata),
    .bank_grant ({other_grant, o_ring_grant}), .bank_read_data ({other_read_data, o_read_data}),
    .bank_read_ring ({other_read_ring, o_read_ring}),
    .table_req (o_table_req), .table_write (o_table_write), .table_index (o_table_index),
    .table_wdata (o_table_wdata), .table_done (table_done), .table_rdata (table_rdata),
    .engine_busy (engine_busy), .underflow (underflow)
  );

  // MUTANT
  logic         m_access_ack, m_access_ok;
  logic [127:0] m_access_rdata;
  logic [7:0]   m_bank_req;
  logic         m_bank_write;
  logic [7:0]   m_bank_row;
  logic [127:0] m_bank_wdata;
  logic [1:0]   m_table_req;
  logic         m_table_write;
  logic [7:0]   m_table_index;
  logic [63:0]  m_table_wdata;
  logic [7:0]   m_grant;
  logic         m_ring_grant;
  logic [127:0] m_read_data;
  logic [7:0]   m_read_owner;
  logic         m_read_ring;

  wfm_bank_mutant #(.BANK (0)) u_mut_bank (
    .clk (clk), .core_reset (core_reset),
    .req_valid (req_valid), .req_addr (req_addr), .req_urgent (req_urgent),
    .grant (m_grant),
    .ring_req (m_bank_req[0]), .ring_write (m_bank_write), .ring_row (m_bank_row), .ring_wdata (m_bank_wdata),
    .ring_grant (m_ring_grant), .read_data (m_read_data), .read_owner (m_read_owner), .read_ring (m_read_ring)
  );

  wfm_ring_cdc u_mut_cdc (
    .clk_ring (clk), .ring_reset (ring_reset), .core_reset_ring (core_reset_ring),
    .access_req (access_req), .access_op (access_op), .access_addr (access_addr), .access_wdata (access_wdata),
    .access_ack (m_access_ack), .access_rdata (m_access_rdata), .access_ok (m_access_ok),
    .clk_core (clk), .core_reset (core_reset), .ring_reset_core (ring_reset_core),
    .bank_req (m_bank_req), .bank_write (m_bank_write), .bank_row (m_bank_row), .bank_wdata (m_bank_wdata),
    .bank_grant ({other_grant, m_ring_grant}), .bank_read_data ({other_read_data, m_read_data}),
    .bank_read_ring ({other_read_ring, m_read_ring}),
    .table_req (m_table_req), .table_write (m_table_write), .table_index (m_table_index),
    .table_wdata (m_table_wdata), .table_done (table_done), .table_rdata (table_rdata),
    .engine_busy (engine_busy), .underflow (underflow)
  );

  // EVERY OUTPUT THAT LEAVES THE PAIR
  // read_ring and the unowned read_data go only to the crossing and the crossbar, which are inside the pair
  // or mask read_data with read_owner.
  always_comb begin
    assert (o_access_ack == m_access_ack);
    assert (o_access_ok == m_access_ok);
    assert (o_access_rdata == m_access_rdata);
    assert (o_bank_req == m_bank_req);
    assert (o_bank_write == m_bank_write);
    assert (o_bank_row == m_bank_row);
    assert (o_bank_wdata == m_bank_wdata);
    assert (o_table_req == m_table_req);
    assert (o_table_write == m_table_write);
    assert (o_table_index == m_table_index);
    assert (o_table_wdata == m_table_wdata);
    assert (o_grant == m_grant);
    assert (o_ring_grant == m_ring_grant);
    assert (o_read_owner == m_read_owner);
    assert ((o_read_data & {128{|o_read_owner}}) == (m_read_data & {128{|m_read_owner}}));
    assert (u_orig_bank.sram_ce == u_mut_bank.sram_ce);
    assert (u_orig_bank.sram_write == u_mut_bank.sram_write);
    assert (u_orig_bank.sram_addr == u_mut_bank.sram_addr);
    assert (u_orig_cdc.request == u_mut_cdc.request);
    assert (u_orig_cdc.acknowledge == u_mut_cdc.acknowledge);
  end

  // The proof is not vacuous: a bank 0 ring read completes.
  always_comb begin
    cover (u_orig_cdc.core_state == 3'd3 && u_orig_cdc.held_addr[2:0] == 3'd0 && o_read_ring);
    cover (u_orig_cdc.core_state == 3'd1);
    cover (u_orig_cdc.core_state == 3'd2);
    cover (u_orig_cdc.core_state == 3'd3);
    cover (o_ring_grant);
  end

endmodule
