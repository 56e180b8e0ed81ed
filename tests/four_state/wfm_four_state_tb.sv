// Control outputs of the tile checked for unknown values after reset.
`timescale 1ns/1ps
module wfm_four_state_tb;

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         div_sync = 1'b0;
  logic [7:0]   cmd_valid = '0;
  logic [127:0] cmd_data = '0;
  logic         cmd_start = 1'b0;
  logic [255:0] result_in_data = '0;
  logic         result_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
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

  always #0.5 clk_core = ~clk_core;
  always #5.13 clk_ring = ~clk_ring;

  // SETTINGS
  // Both resets last 60 ns, above the 50 ns minimum of the interface
  // specification. div_sync is sampled by the 20th clk_core edge, inside the
  // reset, unless +without_div_sync is given.
  int reset_ns = 60;
  int observe_ns = 600;
  bit with_div_sync = 1'b1;

  initial begin
    void'($value$plusargs("reset_ns=%d", reset_ns));
    void'($value$plusargs("observe_ns=%d", observe_ns));
    if ($test$plusargs("without_div_sync"))
      with_div_sync = 1'b0;
  end

  // STIMULUS
  initial begin
    repeat (19) @(posedge clk_core);
    if (with_div_sync) begin
      @(negedge clk_core);
      div_sync = 1'b1;
      @(negedge clk_core);
      div_sync = 1'b0;
    end
  end

  initial begin
    #(reset_ns);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
  end

  // CHECKER
  // From the release of both reset pins on, every control output is sampled
  // half a clk_core cycle after each edge.
  int samples = 0;
  int unknown = 0;
  bit checking = 1'b0;

  initial begin
    #(reset_ns);
    checking = 1'b1;
  end

  task automatic sample(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10)
        $display("unknown %s = %b at %0.1f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk_core)
    if (checking) begin
      samples++;
      sample("cmd_ready", cmd_ready);
      sample("sample_valid", sample_valid);
      sample("result_out_valid", {7'b0, result_out_valid});
      sample("ring_out_frame", {7'b0, ring_out_frame});
    end

  initial begin
    #(reset_ns + observe_ns);
    if (samples == 0 || unknown > 0)
      $display("FOUR STATE FAIL: %0d unknown control outputs in %0d samples after reset", unknown, samples);
    else
      $display("FOUR STATE PASS: %0d samples after reset, no unknown control output", samples);
    $finish;
  end

endmodule
