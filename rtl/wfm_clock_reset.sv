// Clock divider, test bypass muxes and reset synchronizers.
module wfm_clock_reset (
  input  logic clk_core,
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_ring_n,
  input  logic div_sync,
  input  logic test_mode,
  output logic clk_half,
  output logic clk_quarter,
  output logic clk_ring_tree,
  output logic core_reset,
  output logic half_reset,
  output logic quarter_reset,
  output logic ring_reset,
  output logic ring_reset_core,
  output logic core_reset_ring
);

  logic       divider_reset;
  logic       div_sync_sampled;
  logic [1:0] divider;            // bit 0 is clk_half, bit 1 is clk_quarter

  // DIVIDER
  wfm_reset_sync u_divider_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .reset     (divider_reset)
  );

  always_ff @(posedge clk_core)
    div_sync_sampled <= div_sync;

  // The counter has no reset and keeps running through a core reset, so that a
  // reset alone never moves the phase of the divided clocks. Only div_sync seen
  // during reset reloads it.
  always_ff @(posedge clk_core)
    if (divider_reset && div_sync_sampled)
      divider <= 2'b11;
    else
      divider <= divider - 2'd1;

  // TEST BYPASS
  wfm_clock_mux u_half_mux (
    .clk_func (divider[0]),
    .clk_test (clk_core),
    .select   (test_mode),
    .clk_out  (clk_half)
  );

  wfm_clock_mux u_quarter_mux (
    .clk_func (divider[1]),
    .clk_test (clk_core),
    .select   (test_mode),
    .clk_out  (clk_quarter)
  );

  wfm_clock_mux u_ring_mux (
    .clk_func (clk_ring),
    .clk_test (clk_core),
    .select   (test_mode),
    .clk_out  (clk_ring_tree)
  );

  // DOMAIN RESETS
  wfm_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  wfm_reset_sync u_half_reset_sync (
    .clk       (clk_half),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .reset     (half_reset)
  );

  wfm_reset_sync u_quarter_reset_sync (
    .clk       (clk_quarter),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .reset     (quarter_reset)
  );

  wfm_reset_sync u_ring_reset_sync (
    .clk       (clk_ring_tree),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  // RESETS ACROSS THE RING CROSSING
  wfm_reset_sync u_ring_reset_core_sync (
    .clk       (clk_core),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .reset     (ring_reset_core)
  );

  // The ring side reads the core reset as data (the 0x80 answer and the
  // node's next state) and clears none of the registers it steers, so its
  // synchronizer ends in a register stage: every register it steers then sees
  // one value, which changes on clk_ring edges only.
  wfm_reset_sync #(
    .DATA_STAGE (1'b1)
  ) u_core_reset_ring_sync (
    .clk       (clk_ring_tree),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset_ring)
  );

endmodule
