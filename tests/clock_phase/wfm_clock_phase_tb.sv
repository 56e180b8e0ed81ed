// Divided clocks of the tile against clk_core after each div_sync, on the RTL or a netlist.
`timescale 1ns/1ps
`include "clock_phase_probes.svh"
module wfm_clock_phase_tb;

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

  // DIVIDED CLOCK ROOTS
  // The bypass mux outputs are probed. The cell models have no delay, so
  // every leaf of a tree switches with its root.
  wire half_root = `HALF_ROOT;
  wire quarter_root = `QUARTER_ROOT;
  wire ring_root = `RING_ROOT;

  // SETTINGS
  int     seed = 1;
  integer random_state;
  int     spacing = 0;               // re-sync edge minus first pulse edge, 0 for random
  real    edge_window = 0.1;         // ns from a clk_core edge to a divided clock rise
  int     errors = 0;
  int     reported = 0;

  // Bits from the middle of each draw, because the low bits of $random follow
  // a short cycle for small seeds.
  function automatic int random_below(input int limit);
    return ({$random(random_state)} >> 16) % limit;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (reported < 12)
      $display("FAIL %s", message);
    reported++;
  endtask

  // EDGES AND DIV_SYNC PULSES
  // edge_count numbers the clk_core rising edges at the port. A pulse is
  // placed at the last edge that samples div_sync high, because that sample
  // sets the phase. The neighbour tiles take only the first pulse and then
  // keep running, and the tile follows its latest pulse taken in reset.
  int  edge_count = 0;
  real edge_time = 0.0;
  int  first_pulse = -1;
  int  neighbour_sync = -1;
  int  tile_sync = -1;
  int  pulses = 0;
  bit  in_reset = 1'b1;
  bit  sampled = 1'b0;

  event counted;

  always @(posedge clk_core) begin
    edge_count++;
    edge_time = $realtime;
    if (sampled && !div_sync) begin
      pulses++;
      if (first_pulse < 0) begin
        first_pulse = edge_count - 1;
      end else if ((edge_count - 1 - first_pulse) % 4 != 0) begin
        fail($sformatf("div_sync pulse at edge %0d is %0d edges after the first one, not a multiple of four", edge_count - 1, edge_count - 1 - first_pulse));
      end
    end
    if (div_sync && in_reset) begin
      tile_sync = edge_count;
      if (first_pulse < 0)
        neighbour_sync = edge_count;
    end
    sampled = div_sync;
    -> counted;
  end

  // PHASE CHECK
  // Levels are read half a clk_core cycle after edge n, when every divider
  // output has settled. After the pulse at edge S both clocks are high from
  // edge S+1, clk_half is high after edges S+1+2k and clk_quarter after
  // S+1+4k and S+2+4k.
  int checked = 0;
  int neighbour_checked = 0;
  int moved = 0;
  int rises_timed = 0;
  real latest_rise = 0.0;
  int unknown_before_sync = 0;

  function automatic logic half_expected(input int edge_number, input int sync_edge);
    return ((edge_number - sync_edge - 1) % 2) == 0;
  endfunction

  function automatic logic quarter_expected(input int edge_number, input int sync_edge);
    return ((edge_number - sync_edge - 1) % 4) < 2;
  endfunction

  // Before the first pulse the phase is free, but the start state must have
  // replaced the unknown value.
  always @(negedge clk_core)
    if (tile_sync < 0 && ($isunknown(half_root) || $isunknown(quarter_root)))
      unknown_before_sync++;

  always @(negedge clk_core)
    if (!test_mode && tile_sync >= 0) begin
      if (edge_count > tile_sync) begin
        checked++;
        if (half_root !== half_expected(edge_count, tile_sync))
          fail($sformatf("edge %0d: clk_half is %b, the div_sync pulse at edge %0d makes it %b", edge_count, half_root, tile_sync, half_expected(edge_count, tile_sync)));
        if (quarter_root !== quarter_expected(edge_count, tile_sync))
          fail($sformatf("edge %0d: clk_quarter is %b, the div_sync pulse at edge %0d makes it %b", edge_count, quarter_root, tile_sync, quarter_expected(edge_count, tile_sync)));
      end
      if (edge_count > neighbour_sync) begin
        neighbour_checked++;
        if (half_root !== half_expected(edge_count, neighbour_sync) || quarter_root !== quarter_expected(edge_count, neighbour_sync)) begin
          moved++;
          fail($sformatf("edge %0d: clk_half %b and clk_quarter %b, the tiles that kept running since the pulse at edge %0d have %b and %b", edge_count, half_root, quarter_root, neighbour_sync, half_expected(edge_count, neighbour_sync), quarter_expected(edge_count, neighbour_sync)));
        end
      end
    end

  // A divided clock must rise within edge_window after the clk_core edge on
  // which the latest pulse puts its rise.
  task automatic time_rise(input string name, input int ratio);
    real delay;
    delay = $realtime - edge_time;
    if (test_mode || tile_sync < 0 || edge_count <= tile_sync)
      return;
    rises_timed++;
    if (delay > latest_rise)
      latest_rise = delay;
    if (delay > edge_window)
      fail($sformatf("%s rose %0.3f ns after clk_core edge %0d, more than %0.3f ns", name, delay, edge_count, edge_window));
    else if ((edge_count - tile_sync - 1) % ratio != 0)
      fail($sformatf("%s rose on clk_core edge %0d, which is %0d edges after the pulse at edge %0d", name, edge_count, edge_count - tile_sync, tile_sync));
  endtask

  always @(posedge half_root)
    time_rise("clk_half", 2);

  always @(posedge quarter_root)
    time_rise("clk_quarter", 4);

  // STIMULUS
  task automatic wait_edges(input int count);
    repeat (count) @(counted);
  endtask

  task automatic wait_for_edge(input int edge_number);
    while (edge_count < edge_number)
      @(counted);
  endtask

  // div_sync changes after a falling edge, so that it is sampled high on
  // exactly the clk_core edges from last - width + 1 to last.
  task automatic pulse_div_sync(input int last, input int width);
    wait_for_edge(last - width);
    @(negedge clk_core);
    div_sync = 1'b1;
    wait_for_edge(last);
    @(negedge clk_core);
    div_sync = 1'b0;
  endtask

  task automatic set_core_reset(input logic asserted);
    @(negedge clk_core);
    rst_core_n = ~asserted;
    in_reset = asserted;
  endtask

  int   start_half;
  int   start_quarter;
  int   start_sampled;
  logic probe_low_half;
  logic probe_low_quarter;
  int   first_edge;
  int   first_width;
  int   ignored_edge;
  int   resync_edge;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("spacing=%d", spacing));
    void'($value$plusargs("edge_window=%f", edge_window));
    random_state = seed;
    start_half = random_below(2);
    start_quarter = random_below(2);
    start_sampled = random_below(2);
    first_edge = 24 + random_below(8);
    first_width = 1 + random_below(3);
    ignored_edge = first_edge + 4 * (60 + random_below(8));
    if (spacing == 0)
      spacing = 4 * (120 + random_below(16));
    resync_edge = first_edge + spacing;
    if (spacing < 300) begin
      $display("CLOCK PHASE FAIL: seed %0d, spacing %0d is too short for the sequence, use 300 or more", seed, spacing);
      $finish;
    end

    // Random start state of the divider registers. Each register is first
    // set both ways to show that it drives its divided clock root.
    `SET_START_STATE(0, 0, 0)
    #0.01;
    probe_low_half = half_root;
    probe_low_quarter = quarter_root;
    `SET_START_STATE(1, 1, 0)
    #0.01;
    if (probe_low_half === half_root || $isunknown(half_root))
      fail($sformatf("the half register does not drive clk_half (%b both ways)", half_root));
    if (probe_low_quarter === quarter_root || $isunknown(quarter_root))
      fail($sformatf("the quarter register does not drive clk_quarter (%b both ways)", quarter_root));
    `SET_START_STATE(start_half, start_quarter, start_sampled)
    #0.01;
    $display("seed %0d: start clk_half %b clk_quarter %b, div_sync register output %0d, first pulse %0d wide at edge %0d, re-sync %0d edges later",
             seed, half_root, quarter_root, start_sampled, first_width, first_edge, spacing);
    @(negedge clk_core);
    `RELEASE_START_STATE

    // First sync in a long reset, as at power-up.
    pulse_div_sync(first_edge, first_width);
    wait_for_edge(first_edge + 40 + random_below(4));
    set_core_reset(1'b0);
    rst_ring_n = 1'b1;

    // Outside reset div_sync is ignored. The pulse is two edges wide, so a
    // divider that took it would hold clk_half high for one edge too many.
    pulse_div_sync(ignored_edge, 2);

    // This tile alone is reset and synced again while the other tiles keep
    // the phase of the first pulse. The reset lasts 60 edges, above the
    // 50 ns minimum.
    wait_for_edge(resync_edge - 30);
    set_core_reset(1'b1);
    pulse_div_sync(resync_edge, 1);
    wait_for_edge(resync_edge + 30);
    set_core_reset(1'b0);
    wait_edges(200);

    // Mode shift: the trees follow clk_core.
    test_mode = 1'b1;
    wait_edges(2);
    repeat (20) begin
      @(negedge clk_core);
      #0.1;
      if (half_root !== 1'b0 || quarter_root !== 1'b0 || ring_root !== 1'b0)
        fail("mode shift: bypassed clocks are not low with clk_core low");
      @(posedge clk_core);
      #0.1;
      if (half_root !== 1'b1 || quarter_root !== 1'b1 || ring_root !== 1'b1)
        fail("mode shift: bypassed clocks are not high with clk_core high");
    end

    if (unknown_before_sync > 0)
      fail($sformatf("divided clocks unknown on %0d edges before the first pulse", unknown_before_sync));
    if (pulses != 3)
      fail($sformatf("%0d div_sync pulses seen, 3 sent", pulses));
    if (checked < resync_edge || rises_timed < resync_edge / 2)
      fail($sformatf("only %0d edges and %0d rises checked", checked, rises_timed));
    if (moved > 0 && (tile_sync - neighbour_sync) % 4 != 0)
      $display("the tile is out of phase with the tiles that kept running on %0d of %0d edges, its latest pulse is %0d clk_core cycles off their grid",
               moved, neighbour_checked, (tile_sync - neighbour_sync) % 4);
    else if (moved > 0)
      $display("the tile is out of phase with the tiles that kept running on %0d of %0d edges", moved, neighbour_checked);
    if (errors == 0)
      $display("CLOCK PHASE PASS: seed %0d, %0d edges and %0d rises checked, latest rise %0.3f ns after its clk_core edge, re-sync %0d edges after the first pulse", seed, checked, rises_timed, latest_rise, spacing);
    else
      $display("CLOCK PHASE FAIL: seed %0d, %0d errors, re-sync %0d edges after the first pulse", seed, errors, spacing);
    $finish;
  end

endmodule
