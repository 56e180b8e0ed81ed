// Two-stage pipeline for the result bus that crosses the tile.
module wfm_result_pipe (
  input  logic         clk,
  input  logic         core_reset,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  output logic [255:0] out_data,
  output logic         out_valid
);

  logic [255:0] south_data;       // first stage, at the south edge
  logic         south_valid;
  logic [255:0] north_data;       // second stage, at the north edge
  logic         north_valid;

  // DATA
  always_ff @(posedge clk) begin
    south_data <= in_data;
    north_data <= south_data;
  end

  // VALID
  always_ff @(posedge clk)
    if (core_reset) begin
      south_valid <= 1'b0;
      north_valid <= 1'b0;
    end else begin
      south_valid <= in_valid;
      north_valid <= south_valid;
    end

  assign out_data = north_data;
  assign out_valid = north_valid;

endmodule
