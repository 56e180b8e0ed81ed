// Divided clocks against clk_core after div_sync, probed at the divider.
`timescale 1ns/1ps
module wfm_clock_phase_tb;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic div_sync = 1'b0;
  logic test_mode = 1'b0;

  logic clk_half;
  logic clk_quarter;
  logic clk_ring_tree;
  logic core_reset;
  logic half_reset;
  logic quarter_reset;
  logic ring_reset;
  logic ring_reset_core;
  logic core_reset_ring;

  wfm_clock_reset dut (.*);

  always #0.5 clk_core = ~clk_core;
  always #5.13 clk_ring = ~clk_ring;

  // CHECKER
  // edge_count counts clk_core rising edges. sync_edge is the edge that sampled
  // the last div_sync honoured, so clk_half must rise on sync_edge+1+2k and
  // clk_quarter on sync_edge+1+4k.
  int edge_count = 0;
  int sync_edge = -1;
  int errors = 0;
  int checked = 0;
  logic half_before;
  logic quarter_before;
  logic half_rose;
  logic quarter_rose;

  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
    half_before <= clk_half;
    quarter_before <= clk_quarter;
  end

  // Sample just before the next edge, when the divider outputs have settled.
  always @(negedge clk_core) begin
    half_rose = clk_half & ~half_before;
    quarter_rose = clk_quarter & ~quarter_before;
    if (sync_edge >= 0 && !test_mode && edge_count > sync_edge + 2) begin
      checked++;
      if (half_rose !== (((edge_count - 1 - sync_edge - 1) % 2) == 0)) begin
        errors++;
        $display("FAIL edge %0d: clk_half rose=%b, expected a rise every second edge after edge %0d", edge_count - 1, half_rose, sync_edge + 1);
      end
      if (quarter_rose !== (((edge_count - 1 - sync_edge - 1) % 4) == 0)) begin
        errors++;
        $display("FAIL edge %0d: clk_quarter rose=%b, expected a rise every fourth edge after edge %0d", edge_count - 1, quarter_rose, sync_edge + 1);
      end
      if (quarter_rose && !half_rose) begin
        errors++;
        $display("FAIL edge %0d: clk_quarter rose without clk_half", edge_count - 1);
      end
    end
  end

  // STIMULUS
  // A pulse is driven after a negedge so that it is sampled on the next edge.
  task automatic pulse_div_sync(input bit honoured);
    @(negedge clk_core);
    div_sync = 1'b1;
    @(posedge clk_core);
    if (honoured)
      sync_edge = edge_count;
    @(negedge clk_core);
    div_sync = 1'b0;
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  int spacing;

  initial begin
    if (!$value$plusargs("spacing=%d", spacing))
      spacing = 900;

    // First sync in a long reset, as at power-up.
    wait_edges(20);
    pulse_div_sync(1);
    wait_edges(40);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    wait_edges(200);

    // Outside reset div_sync is ignored.
    pulse_div_sync(0);
    wait_edges(200);

    // This tile alone is reset and synced again, spacing edges after the first
    // pulse, while the other tiles keep the phase of the first pulse. The
    // checker keeps the first pulse's phase, so a spacing that is not a
    // multiple of four must fail.
    @(negedge clk_core);
    rst_core_n = 1'b0;
    while (edge_count < sync_edge + spacing - 1)
      @(posedge clk_core);
    @(negedge clk_core);
    div_sync = 1'b1;
    @(posedge clk_core);
    @(negedge clk_core);
    div_sync = 1'b0;
    wait_edges(20);
    rst_core_n = 1'b1;
    wait_edges(200);

    // Mode shift: both trees follow clk_core.
    test_mode = 1'b1;
    wait_edges(2);
    repeat (20) begin
      @(negedge clk_core);
      #0.1;
      if (clk_half !== 1'b0 || clk_quarter !== 1'b0 || clk_ring_tree !== 1'b0) begin
        errors++;
        $display("FAIL mode shift: bypassed clocks are not low with clk_core low");
      end
      @(posedge clk_core);
      #0.1;
      if (clk_half !== 1'b1 || clk_quarter !== 1'b1 || clk_ring_tree !== 1'b1) begin
        errors++;
        $display("FAIL mode shift: bypassed clocks are not high with clk_core high");
      end
    end

    if (checked < 600)
      errors++;
    $display("clock phase: %0d edges checked, %0d errors, second pulse %0d edges after the first", checked, errors, spacing);
    if (errors == 0)
      $display("CLOCK PHASE PASS");
    else
      $display("CLOCK PHASE FAIL");
    $finish;
  end

endmodule
