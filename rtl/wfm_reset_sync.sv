// Reset synchronizer with asynchronous assertion and synchronous release. With
// DATA_STAGE set, its output passes one more register of the same clock, so
// that a reset read as data is asserted and released on clock edges only.
module wfm_reset_sync #(
  parameter bit DATA_STAGE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic first_qn;
  logic second_qn;

  // SYNCHRONIZER
  // The pin sets the first stage, whose QN is low in reset and goes high on the
  // first edge after release. The second stage is cleared by the pin, so its QN
  // is the active-high reset and falls one edge later.
  DFFASRHQNx1_ASAP7_75t_L u_first_stage (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second_stage (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (second_qn)
  );

  // TEST BYPASS
  logic reset_pin;

  assign reset_pin = test_mode ? ~rst_n : second_qn;

  // DATA STAGE
  if (DATA_STAGE) begin : g_data_stage
    logic data_reset;

    always_ff @(posedge clk)
      data_reset <= reset_pin;

    assign reset = data_reset;
  end else begin : g_pin_stage
    assign reset = reset_pin;
  end

endmodule
