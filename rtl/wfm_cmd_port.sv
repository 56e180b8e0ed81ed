// Command registers, start strobe and ready flags of the eight engines.
module wfm_cmd_port (
  input  logic         clk,
  input  logic         quarter_reset,
  input  logic [7:0]   cmd_valid,
  input  logic [127:0] cmd_data,
  input  logic         cmd_start,
  output logic [7:0]   cmd_ready,
  output logic [127:0] cmd_word,
  output logic [7:0]   cmd_toggle,
  input  logic [7:0]   ack_toggle,
  input  logic [7:0]   engine_busy,
  output logic [7:0]   go
);

  logic [7:0] take;
  logic [7:0] armed;              // command taken, engine not yet started
  logic [7:0] start;

  assign take = cmd_valid & cmd_ready;
  assign start = {8{cmd_start}};

  // HELD COMMANDS
  always_ff @(posedge clk)
    for (int e = 0; e < 8; e++)
      if (take[e])
        cmd_word[16*e +: 16] <= cmd_data[16*e +: 16];

  // HANDSHAKE AND START
  // cmd_ready is cleared on the edge that takes a command and stays low while
  // the toggle is unanswered or the engine is busy, so the engine must raise
  // busy no later than it returns the toggle.
  always_ff @(posedge clk)
    if (quarter_reset) begin
      cmd_toggle <= '0;
      armed <= '0;
      go <= '0;
      cmd_ready <= '0;
    end else begin
      cmd_toggle <= cmd_toggle ^ take;
      armed <= (armed | take) & ~start;
      go <= (armed | take) & start;
      cmd_ready <= ~take & ~(cmd_toggle ^ ack_toggle) & ~engine_busy;
    end

endmodule
