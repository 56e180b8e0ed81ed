--- a/scripts/clock_arrivals.tcl
+++ b/scripts/clock_arrivals.tcl
@@ -135,10 +135,14 @@
 # ROOT BRANCH
 # The divider registers are clocked from the first root buffer, ahead of the
 # matching delay of the core tree, and their outputs are clocks, so they are
-# left out of every figure. The div_sync register and the divider's reset
-# synchronizer share that branch and feed only the divider, so no timed path
-# joins them to the main tree, and they are left out with it. Each divider
-# register is found as the register behind the functional leg of its mux.
+# left out of every figure. The divider's div_sync register and reset
+# synchronizer share that branch and feed only the divider, and they are left
+# out with it. One timed path joins the branch to the main tree, from the
+# div_sync port register on the core tree into the div_sync register. Its
+# capture clock leads its launch clock by about one core insertion, so its
+# setup loses that lead from the cycle and its hold gains it. Timing judges
+# that path, not these figures. Each divider register is found as the
+# register behind the functional leg of its mux.
 set root_branch {}
 foreach mux {u_clock_reset.u_half_mux.u_mux u_clock_reset.u_quarter_mux.u_mux} {
   set inst [$block findInst $mux]
@@ -309,6 +313,31 @@
   }
 }
 
+# DIV_SYNC PAIR
+# The one timed path into the root branch is left out of the figures above,
+# so its lead is printed for the record.
+set port_pin ""
+set sampled_pin ""
+foreach pin [all_registers -clock_pins] {
+  set inst [get_full_name [$pin instance]]
+  if {[string match u_clock_reset.div_sync_port* $inst]} {
+    set port_pin $pin
+  } elseif {[string match u_clock_reset.div_sync_sampled* $inst]} {
+    set sampled_pin $pin
+  }
+}
+if {$port_pin eq "" || $sampled_pin eq ""} {
+  error "the div_sync port or divider register was not found"
+}
+set clock [expr {$mode eq "shift" ? "scan_clk" : "clk_core"}]
+set launch [clock_arrival $port_pin $clock]
+set capture [clock_arrival $sampled_pin $clock]
+if {$launch eq "" || $capture eq ""} {
+  error "$clock has no propagated arrival at the div_sync registers"
+}
+puts $report [format "lead %s %s div_sync %.1f %.1f %.1f %s %s" $mode $corner [expr {$launch - $capture}] \
+  $launch $capture [get_full_name $port_pin] [get_full_name $sampled_pin]]
+
 puts $report "end $mode $corner [dict size $sinks] sinks, [llength $root_branch] root branch registers left out"
 close $report
 file rename -force $report_file.new $report_file
--- a/scripts/clock_verdict.py
+++ b/scripts/clock_verdict.py
@@ -17,6 +17,7 @@
 FIGURE = re.compile(r"^(skew|insertion|crossing) (\w+) (\w+) (\S+) ([\d.]+) ([\d.]+) (\d+) (.+)$")
 NONE = re.compile(r"^crossing (\w+) (\w+) (\S+) none$")
 END = re.compile(r"^end (\w+) (\w+) ")
+LEAD = re.compile(r"^lead (\w+) (\w+) (\w+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (\S+) (\S+)$")
 
 
 def main():
@@ -27,6 +28,7 @@
     name = NAMES[args.check]
 
     problems = []
+    notes = []
     figures = []
     for path in args.reports:
         if not path.is_file():
@@ -38,9 +40,18 @@
             continue
         mode, corner = END.match(lines[-1]).groups()
         seen = set()
+        leads = 0
         for line in lines[:-1]:
             figure = FIGURE.match(line)
             empty = NONE.match(line)
+            lead = LEAD.match(line)
+            if lead:
+                line_mode, line_corner, item, value = lead.groups()[:4]
+                leads += 1
+                notes.append(f"{item} pair in {mode} at {corner}: capture {value} ps ahead of launch, left to timing")
+                if (line_mode, line_corner) != (mode, corner):
+                    problems.append(f"{path}: line for {line_mode} {line_corner} in the report of {mode} {corner}")
+                continue
             if figure:
                 kind, line_mode, line_corner, item, value, limit, count, pins = figure.groups()
                 if kind != args.check:
@@ -56,6 +67,8 @@
             if (line_mode, line_corner) != (mode, corner):
                 problems.append(f"{path}: line for {line_mode} {line_corner} in the report of {mode} {corner}")
             seen.add(item)
+        if leads != 1:
+            problems.append(f"{path}: {leads} div_sync lead lines, 1 expected")
         for item in EXPECTED[(args.check, mode)]:
             if item not in seen:
                 problems.append(f"{path}: no {args.check} figure for {item}")
@@ -71,6 +84,8 @@
         summary = f"{value:.1f} ps worst ({item}, {mode} {corner}), limit {limit:.0f} ps, over {len(figures)} figures"
     else:
         summary = "nothing measured"
+    if notes:
+        print("\n".join(notes))
     if problems:
         print("\n".join(problems))
         print(f"FAIL {name}: {summary}")
--- a/signoff/wfm_tile.toml
+++ b/signoff/wfm_tile.toml
@@ -48,15 +48,6 @@
 input_ns = [0.0, 0.5]
 output_ns = [0.0, 0.5]
 
-# REGISTERS CLOCKED APART
-# The div_sync sampling register restarts the clock divider, so the clock
-# trees put it on the root branch beside the divider registers (specification,
-# section Clock trees), about a core insertion ahead of the clk_core mean that
-# the div_sync input budget counts from.
-[[timing.offset]]
-name = ["u_clock_reset.div_sync_sampled*"]
-reason = "div_sync sampling register on the clock root beside the divider it restarts, ahead of the core tree by design"
-
 # CROSSINGS
 [[crossing]]
 scheme = "synchroniser"
--- a/tests/clock_phase/run.sh
+++ b/tests/clock_phase/run.sh
@@ -42,7 +42,7 @@
         echo '`define HALF_ROOT dut.u_clock_reset.u_half_mux.u_mux.Y'
         echo '`define QUARTER_ROOT dut.u_clock_reset.u_quarter_mux.u_mux.Y'
         echo '`define RING_ROOT dut.u_clock_reset.u_ring_mux.u_mux.Y'
-        echo '`define SET_START_STATE(half, quarter, sampled) begin dut.u_clock_reset.divider[0] = half; dut.u_clock_reset.divider[1] = quarter; dut.u_clock_reset.div_sync_sampled = sampled; end'
+        echo '`define SET_START_STATE(half, quarter, sampled, port) begin dut.u_clock_reset.divider[0] = half; dut.u_clock_reset.divider[1] = quarter; dut.u_clock_reset.div_sync_sampled = sampled; dut.u_clock_reset.div_sync_port = port; end'
         echo '`define RELEASE_START_STATE'
     } > "$probes"
 else
@@ -52,7 +52,7 @@
 
     # Divider registers are the flops of u_clock_reset outside the reset
     # synchronizers. Synthesis names the counter bits after the mux input
-    # that each one drives.
+    # that each one drives. The two div_sync registers keep their names.
     registers=$(grep -oE '^\s*[A-Za-z0-9]+_ASAP7_75t_S?[LR]\s+\\u_clock_reset\.[^ ]+' "$design" |
         awk '$1 ~ /^(S?DFF|SDF|ASYNC_DFF)/ && $2 !~ /_reset_sync\./ {print $1, $2}')
     find_register() {
@@ -68,7 +68,8 @@
     }
     half=$(find_register half 'half_mux|divider[[]0') || { echo "$half"; exit 1; }
     quarter=$(find_register quarter 'quarter_mux|divider[[]1') || { echo "$quarter"; exit 1; }
-    sampled=$(find_register div_sync 'div_sync') || { echo "$sampled"; exit 1; }
+    sampled=$(find_register div_sync_sampled 'div_sync_sampled') || { echo "$sampled"; exit 1; }
+    port=$(find_register div_sync_port 'div_sync_port') || { echo "$port"; exit 1; }
     for mux in half quarter ring; do
         grep -qE "^\s*AO22[A-Za-z0-9]*_ASAP7_75t_S?[LR]\s+\\\\u_clock_reset\.u_${mux}_mux\.u_mux\s" "$design" ||
             fail "no mux cell u_clock_reset.u_${mux}_mux.u_mux in $design"
@@ -77,8 +78,8 @@
         echo '`define HALF_ROOT dut.\u_clock_reset.u_half_mux.u_mux .Y'
         echo '`define QUARTER_ROOT dut.\u_clock_reset.u_quarter_mux.u_mux .Y'
         echo '`define RING_ROOT dut.\u_clock_reset.u_ring_mux.u_mux .Y'
-        echo "\`define SET_START_STATE(half, quarter, sampled) begin force $half = half; force $quarter = quarter; force $sampled = sampled; end"
-        echo "\`define RELEASE_START_STATE begin release $half; release $quarter; release $sampled; end"
+        echo "\`define SET_START_STATE(half, quarter, sampled, port) begin force $half = half; force $quarter = quarter; force $sampled = sampled; force $port = port; end"
+        echo "\`define RELEASE_START_STATE begin release $half; release $quarter; release $sampled; release $port; end"
     } > "$probes"
 fi
 
--- a/tests/clock_phase/wfm_clock_phase_tb.sv
+++ b/tests/clock_phase/wfm_clock_phase_tb.sv
@@ -99,9 +99,11 @@
 
   // PHASE CHECK
   // Levels are read half a clk_core cycle after edge n, when every divider
-  // output has settled. After the pulse at edge S both clocks are high from
-  // edge S+1, clk_half is high after edges S+1+2k and clk_quarter after
-  // S+1+4k and S+2+4k.
+  // output has settled. div_sync passes two registers before the divider, so
+  // after the pulse at edge S both clocks are high from edge S+2, clk_half is
+  // high after edges S+2+2k and clk_quarter after S+2+4k and S+3+4k.
+  localparam int SYNC_LATENCY = 2;
+
   int checked = 0;
   int neighbour_checked = 0;
   int moved = 0;
@@ -110,11 +112,11 @@
   int unknown_before_sync = 0;
 
   function automatic logic half_expected(input int edge_number, input int sync_edge);
-    return ((edge_number - sync_edge - 1) % 2) == 0;
+    return ((edge_number - sync_edge - SYNC_LATENCY) % 2) == 0;
   endfunction
 
   function automatic logic quarter_expected(input int edge_number, input int sync_edge);
-    return ((edge_number - sync_edge - 1) % 4) < 2;
+    return ((edge_number - sync_edge - SYNC_LATENCY) % 4) < 2;
   endfunction
 
   // Before the first pulse the phase is free, but the start state must have
@@ -125,14 +127,14 @@
 
   always @(negedge clk_core)
     if (!test_mode && tile_sync >= 0) begin
-      if (edge_count > tile_sync) begin
+      if (edge_count >= tile_sync + SYNC_LATENCY) begin
         checked++;
         if (half_root !== half_expected(edge_count, tile_sync))
           fail($sformatf("edge %0d: clk_half is %b, the div_sync pulse at edge %0d makes it %b", edge_count, half_root, tile_sync, half_expected(edge_count, tile_sync)));
         if (quarter_root !== quarter_expected(edge_count, tile_sync))
           fail($sformatf("edge %0d: clk_quarter is %b, the div_sync pulse at edge %0d makes it %b", edge_count, quarter_root, tile_sync, quarter_expected(edge_count, tile_sync)));
       end
-      if (edge_count > neighbour_sync) begin
+      if (edge_count >= neighbour_sync + SYNC_LATENCY) begin
         neighbour_checked++;
         if (half_root !== half_expected(edge_count, neighbour_sync) || quarter_root !== quarter_expected(edge_count, neighbour_sync)) begin
           moved++;
@@ -146,14 +148,14 @@
   task automatic time_rise(input string name, input int ratio);
     real delay;
     delay = $realtime - edge_time;
-    if (test_mode || tile_sync < 0 || edge_count <= tile_sync)
+    if (test_mode || tile_sync < 0 || edge_count < tile_sync + SYNC_LATENCY)
       return;
     rises_timed++;
     if (delay > latest_rise)
       latest_rise = delay;
     if (delay > edge_window)
       fail($sformatf("%s rose %0.3f ns after clk_core edge %0d, more than %0.3f ns", name, delay, edge_count, edge_window));
-    else if ((edge_count - tile_sync - 1) % ratio != 0)
+    else if ((edge_count - tile_sync - SYNC_LATENCY) % ratio != 0)
       fail($sformatf("%s rose on clk_core edge %0d, which is %0d edges after the pulse at edge %0d", name, edge_count, edge_count - tile_sync, tile_sync));
   endtask
 
@@ -193,6 +195,7 @@
   int   start_half;
   int   start_quarter;
   int   start_sampled;
+  int   start_port;
   logic probe_low_half;
   logic probe_low_quarter;
   int   first_edge;
@@ -208,7 +211,8 @@
     start_half = random_below(2);
     start_quarter = random_below(2);
     start_sampled = random_below(2);
-    first_edge = 24 + random_below(8);
+    start_port = random_below(2);
+    first_edge = 56 + random_below(8);
     first_width = 1 + random_below(3);
     ignored_edge = first_edge + 4 * (60 + random_below(8));
     if (spacing == 0)
@@ -221,28 +225,41 @@
 
     // Random start state of the divider registers. Each register is first
     // set both ways to show that it drives its divided clock root.
-    `SET_START_STATE(0, 0, 0)
+    `SET_START_STATE(0, 0, 0, 0)
     #0.01;
     probe_low_half = half_root;
     probe_low_quarter = quarter_root;
-    `SET_START_STATE(1, 1, 0)
+    `SET_START_STATE(1, 1, 0, 0)
     #0.01;
     if (probe_low_half === half_root || $isunknown(half_root))
       fail($sformatf("the half register does not drive clk_half (%b both ways)", half_root));
     if (probe_low_quarter === quarter_root || $isunknown(quarter_root))
       fail($sformatf("the quarter register does not drive clk_quarter (%b both ways)", quarter_root));
-    `SET_START_STATE(start_half, start_quarter, start_sampled)
+    `SET_START_STATE(start_half, start_quarter, start_sampled, start_port)
     #0.01;
-    $display("seed %0d: start clk_half %b clk_quarter %b, div_sync register output %0d, first pulse %0d wide at edge %0d, re-sync %0d edges later",
-             seed, half_root, quarter_root, start_sampled, first_width, first_edge, spacing);
+    $display("seed %0d: start clk_half %b clk_quarter %b, div_sync register outputs %0d (port) and %0d (divider), first pulse %0d wide at edge %0d, re-sync %0d edges later",
+             seed, half_root, quarter_root, start_port, start_sampled, first_width, first_edge, spacing);
     @(negedge clk_core);
     `RELEASE_START_STATE
 
-    // First sync in a long reset, as at power-up.
-    pulse_div_sync(first_edge, first_width);
-    wait_for_edge(first_edge + 40 + random_below(4));
-    set_core_reset(1'b0);
+    // First sync at the end of a reset of at least 56 edges, as at power-up.
+    // Both resets are released half a cycle after edge S, the last edge in
+    // reset that samples div_sync high. Without wire delays that edge still
+    // sets the phase, one edge later than the interface asks of the chip.
+    // The pulse goes on for four edges after the release, which the divider
+    // must ignore. A divider reset that ended one edge later would take the
+    // first of them and move the phase by one edge.
+    wait_for_edge(first_edge - first_width);
+    @(negedge clk_core);
+    div_sync = 1'b1;
+    wait_for_edge(first_edge);
+    @(negedge clk_core);
+    rst_core_n = 1'b1;
+    in_reset = 1'b0;
     rst_ring_n = 1'b1;
+    wait_for_edge(first_edge + 4);
+    @(negedge clk_core);
+    div_sync = 1'b0;
 
     // Outside reset div_sync is ignored. The pulse is two edges wide, so a
     // divider that took it would hold clk_half high for one edge too many.
