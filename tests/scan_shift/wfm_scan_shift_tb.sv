// Shift through every scan chain of the tile netlist.
`timescale 1ns/1ps
module wfm_scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int MIN_OVERLAP = 64;        // cycles of data compared at the found length

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_ring_n = 1'b1;
  logic         div_sync = 1'b0;
  logic [7:0]   cmd_valid = '0;
  logic [127:0] cmd_data = '0;
  logic         cmd_start = 1'b0;
  logic [255:0] result_in_data = '0;
  logic         result_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;

  logic [7:0]   cmd_ready;
  logic [511:0] sample_data;
  logic [7:0]   sample_valid;
  logic [255:0] result_out_data;
  logic         result_out_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [15:0]  scan_out;

  wfm_tile dut (.*);

  // SCAN CLOCK
  // clk_core carries the 100 MHz scan clock in shift. clk_ring is held low.
  always #5 clk_core = ~clk_core;

  // PATTERN
  // Every chain takes its own random bits from the first edge on. The cells
  // start unknown, so scan_out of a chain of n registers is unknown until edge
  // n and from then on repeats scan_in of n edges earlier, inverted once per
  // register because SDFHx1 has only QN.
  int cycles = 2048;
  int seed = 1;
  logic [CHAINS-1:0] shifted_in [MAX_CYCLES];
  logic [CHAINS-1:0] shifted_out [MAX_CYCLES];

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    if (cycles > MAX_CYCLES || cycles <= MIN_OVERLAP) begin
      $display("SCAN SHIFT FAIL: +cycles=%0d is outside %0d to %0d", cycles, MIN_OVERLAP + 1, MAX_CYCLES);
      $finish;
    end
    void'($urandom(seed));
    for (int t = 0; t < cycles; t++)
      shifted_in[t] = CHAINS'($urandom);
  end

  initial begin
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk_core);
      shifted_out[t] = scan_out;
      scan_in = shifted_in[t];
    end
    @(negedge clk_core);
    judge();
    $finish;
  end

  // JUDGE
  // A chain of n registers gives scan_out[t] = scan_in[t-n] ^ n[0] for every t
  // from n on. The smallest n that holds over the whole record is the length.
  function automatic bit holds(input int chain, input int length, input bit inverted);
    for (int t = length; t < cycles; t++)
      if (shifted_out[t][chain] !== (shifted_in[t - length][chain] ^ inverted))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic judge();
    int failures = 0;
    int total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found = -1;
      bit inverted = 1'b0;
      for (int length = 1; length <= cycles - MIN_OVERLAP && found < 0; length++) begin
        if (holds(chain, length, length[0])) begin
          found = length;
        end else if (holds(chain, length, ~length[0])) begin
          found = length;
          inverted = 1'b1;
        end
      end
      if (found < 0) begin
        failures++;
        $display("chain %0d: scan_out never repeats scan_in within %0d cycles", chain, cycles - MIN_OVERLAP);
      end else if (inverted) begin
        failures++;
        $display("chain %0d: length %0d, data inverted against the register count", chain, found);
      end else begin
        total += found;
        $display("chain %0d: length %0d", chain, found);
      end
    end
    if (failures)
      $display("SCAN SHIFT FAIL: %0d of %0d chains broken", failures, CHAINS);
    else
      $display("SCAN SHIFT PASS: %0d chains, %0d registers, %0d cycles shifted", CHAINS, total, cycles);
  endtask

endmodule
