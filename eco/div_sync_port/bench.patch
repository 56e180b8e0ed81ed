--- a/tb/wfm_tile_tb.sv
+++ b/tb/wfm_tile_tb.sv
@@ -19,6 +19,9 @@
   localparam int READY_RETURN_QUARTERS = 8;
   localparam int RESET_READY_QUARTERS = 5;
 
+  // clk_core edges from the edge that samples div_sync in reset to the first rise of clk_half and clk_quarter
+  localparam int SYNC_LATENCY = 2;
+
   // Outputs of the first reset, from an unknown state, are judged this many edges after power-up, which covers
   // a two-stage synchronizer. Later resets are asserted asynchronously inside the tile, so every output launched
   // after the falling edge of the reset pin is judged.
@@ -249,11 +252,11 @@
   // CLOCK PHASES
 
   function automatic bit half_edge(input longint edge_index);
-    return phase_known && edge_index > sync_edge && ((edge_index - sync_edge - 1) % 2 == 0);
+    return phase_known && edge_index >= sync_edge + SYNC_LATENCY && ((edge_index - sync_edge - SYNC_LATENCY) % 2 == 0);
   endfunction
 
   function automatic bit quarter_edge(input longint edge_index);
-    return phase_known && edge_index > sync_edge && ((edge_index - sync_edge - 1) % 4 == 0);
+    return phase_known && edge_index >= sync_edge + SYNC_LATENCY && ((edge_index - sync_edge - SYNC_LATENCY) % 4 == 0);
   endfunction
 
   function automatic longint next_quarter_edge(input longint edge_index);
@@ -820,7 +823,7 @@
 
   // Outputs on clk_half and clk_quarter may change only on the edges of the reference divider.
   task automatic monitor_edges();
-    if (phase_known && core_edge > sync_edge + 1) begin
+    if (phase_known && core_edge > sync_edge + SYNC_LATENCY) begin
       if ((sample_valid !== last_sample_valid || sample_data !== last_sample_data) && !half_edge(core_edge))
         fail($sformatf("sample outputs changed on clk_core edge %0d, which is not a clk_half edge", core_edge));
       if (cmd_ready !== last_cmd_ready && !quarter_edge(core_edge))
@@ -1531,7 +1534,8 @@
       wait_core(random_range(20, 300));
       data = random_word();
       ring_lenient = 1'b1;
-      write_with_reset(word, data, round % 3, real'(random_range(-200, 100)));
+      // The reset comes at the first byte of the frame at the earliest, 199 ns before the last byte is sampled.
+      write_with_reset(word, data, round % 3, real'(random_range(-199, 100)));
       settle_write(word, data, round % 3 == 0);
       ring_lenient = 1'b0;
       play(8'hFF, commands, 1);
@@ -1633,11 +1637,16 @@
   // Starts a write frame and runs the reset given by kind so that it is asserted offset_ns after the clk_ring
   // edge that samples the last byte (kind 0: core, 1: ring, 2: both).
   task automatic write_with_reset(input int word, input logic [127:0] data, input int kind, input real offset_ns);
+    real after_first_byte = ring_period / 2.0 + ring_period * (FRAME_LENGTH - 1) + offset_ns - 6.0;
+    if (after_first_byte < 0.0) begin
+      fail($sformatf("reset offset %0.1f ns falls before the first byte of the frame", offset_ns));
+      after_first_byte = 0.0;
+    end
     fork
       ring_send(access_frame(OP_WRITE_WORD, word, data), FRAME_LENGTH, 1'b0, kind != 0);
       begin
         wait (ring_in_frame === 1'b1);
-        #(ring_period / 2.0 + ring_period * (FRAME_LENGTH - 1) + offset_ns - 6.0);
+        #(after_first_byte);
         case (kind)
           0: core_reset(50.0, random_range(0, 1) == 1);
           1: ring_reset(50.0);
