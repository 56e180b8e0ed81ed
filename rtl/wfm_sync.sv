// Two-stage level synchronizer.
module wfm_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_qn;

  DFFHQNx1_ASAP7_75t_L u_first_stage (
    .CLK (clk),
    .D   (d),
    .QN  (first_qn)
  );

  // Two inverting stages give a non-inverted output
  DFFHQNx1_ASAP7_75t_L u_second_stage (
    .CLK (clk),
    .D   (first_qn),
    .QN  (q)
  );

endmodule
