// Proof stubs for the SRAM and the synchronizer. Their outputs are left
// undriven here; proof.sby connects them to free inputs of the harness,
// shared by both copies.
module wfm_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);
endmodule

module wfm_sync (
  input  logic clk,
  input  logic d,
  output logic q
);
endmodule
