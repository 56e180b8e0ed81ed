// Read crossbar collecting the bank read registers for four FIFOs.
module wfm_crossbar #(
  parameter int FIRST = 0
) (
  input  logic [1023:0] read_data,
  // Each bank's owner byte covers all eight engines, and this half uses four.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]   read_owner,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]    fill_valid,
  output logic [511:0]  fill_data
);

  always_comb begin
    fill_valid = '0;
    fill_data = '0;
    for (int fifo = 0; fifo < 4; fifo++) begin
      for (int bank = 0; bank < 8; bank++) begin
        fill_valid[fifo] = fill_valid[fifo] | read_owner[8*bank + FIRST + fifo];
        fill_data[128*fifo +: 128] = fill_data[128*fifo +: 128] | (read_data[128*bank +: 128] & {128{read_owner[8*bank + FIRST + fifo]}});
      end
    end
  end

endmodule
