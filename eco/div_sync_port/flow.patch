--- a/flow/cts.tcl
+++ b/flow/cts.tcl
@@ -43,7 +43,9 @@
 # The pin at the south centre drives one root buffer. Its net clocks the
 # divider, the divider's reset synchronizer and div_sync register, the test
 # legs of the three clock muxes through a delay that stands for the divider's
-# clock-to-output, and the delay at the head of the core tree.
+# clock-to-output, and the delay at the head of the core tree. The div_sync
+# port register (div_sync_port) is not matched here and stays on the core
+# tree, where the div_sync input budget counts from.
 set clock_port [$block findBTerm clk_core]
 set port_net [$clock_port getNet]
 set pin_box [$clock_port getBBox]
@@ -165,7 +167,9 @@
 # DIVIDER PLACEMENT
 # The divider registers, the bypass muxes and the gates in front of the
 # registers move beside the root buffer, so that the divided trees start
-# right at the pin.
+# right at the pin. The div_sync port register, which drives the divider's
+# div_sync register, is a core-tree scan flop already stitched into a chain,
+# so it stays where placement put it.
 set divider_cells {}
 foreach iterm [concat $divider_pins $test_pins] {
   lappend divider_cells [$iterm getInst]
@@ -173,7 +177,7 @@
 foreach iterm $divider_pins {
   set d_net [[[$iterm getInst] findITerm D] getNet]
   foreach driver [$d_net getITerms] {
-    if {[$driver isOutputSignal]} {
+    if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isSequential]} {
       lappend divider_cells [$driver getInst]
     }
   }
@@ -728,32 +732,44 @@
     dict set steps $clock [expr {[dict get $means $clock] - $before}]
   }
   # A round delays the earliest root, or the two earliest together, by one
-  # step each, at the size that the last step on that root had. Of these two
-  # moves the one with the smaller predicted spread of the three means is
-  # taken, and only while it shrinks the spread, so the roots cannot chase
-  # each other. A move that would take a root more than half the tolerance
-  # past the latest is not made, so the latest root sets the insertion. The
-  # pair is needed where the two earliest roots are within a step of each
-  # other: delaying either alone leaves the other as early as before.
+  # step each, at the size that the last step on that root had. The pair is
+  # taken only if its predicted spread of the three means is smaller by more
+  # than half the tolerance, because every step on clk_core adds to its
+  # insertion delay, whose target is the tightest. The pair is needed where
+  # the two earliest roots are within a step of each other: delaying either
+  # alone leaves the other as early as before. A move is made only while it
+  # shrinks the spread by half the tolerance, so the roots cannot chase each
+  # other. The latest root of the first round is never delayed, and no move
+  # may take a root more than half the tolerance past its mean, so that root
+  # sets the insertion.
   set order [lsort -real -stride 2 -index 1 $means]
-  set latest [lindex $order end]
-  set spread [expr {$latest - [lindex $order 1]}]
+  if {$round == 0} {
+    set first_latest [lindex $order end-1]
+    set cap [expr {[lindex $order end] + $balance_tolerance / 2.0}]
+  }
+  set spread [expr {[lindex $order end] - [lindex $order 1]}]
+  set movable {}
+  foreach {clock mean} $order {
+    if {$clock ne $first_latest} {
+      lappend movable $clock $mean
+    }
+  }
   set best {}
-  for {set count 1} {$count < [dict size $means]} {incr count} {
+  for {set count 1} {$count <= 2} {incr count} {
     set moved $means
     set fits 1
-    foreach {clock mean} [lrange $order 0 [expr {2 * $count - 1}]] {
+    foreach {clock mean} [lrange $movable 0 [expr {2 * $count - 1}]] {
       dict set moved $clock [expr {$mean + [dict get $steps $clock]}]
-      if {[dict get $moved $clock] > $latest + $balance_tolerance / 2.0} {
+      if {[dict get $moved $clock] > $cap} {
         set fits 0
       }
     }
     set predicted [expr {[tcl::mathfunc::max {*}[dict values $moved]] - [tcl::mathfunc::min {*}[dict values $moved]]}]
-    if {$fits && ($best eq {} || $predicted < [lindex $best 0])} {
-      set best [list $predicted [dict keys [lrange $order 0 [expr {2 * $count - 1}]]]]
+    if {$fits && ($best eq {} || $predicted < [lindex $best 0] - $balance_tolerance / 2.0)} {
+      set best [list $predicted [dict keys [lrange $movable 0 [expr {2 * $count - 1}]]]]
     }
   }
-  if {$spread <= $balance_tolerance || $best eq {} || [lindex $best 0] >= $spread - 0.5} {
+  if {$spread <= $balance_tolerance || $best eq {} || [lindex $best 0] > $spread - $balance_tolerance / 2.0} {
     puts [format "root balance: spread %.1f ps, %s" $spread \
       [expr {$best eq {} ? "no step fits under the latest root" : [format "the best step would give %.1f ps" [lindex $best 0]]}]]
     break
--- a/flow/place.tcl
+++ b/flow/place.tcl
@@ -11,12 +11,19 @@
 # Every register outside the synchronizers and the clock root becomes SDFHx1,
 # which has the pins of DFFHQNx1 plus SE and SI. The synchronizer stages stay
 # plain flops, so no chain can pass through or end on one. So do the
-# registers of the clock root (the two divider registers and the div_sync
-# register), which hang on the clk_core root ahead of every tree: on a chain,
-# their scan path into a late core-tree register took hold buffers on the
-# divider's own output, and the divider's next-state loop then missed setup
-# at SS by 55 ps (run R22). In mode shift test_mode bypasses the divider, so
-# these three registers and their next-state gates are not tested by scan.
+# registers of the clock root (the two divider registers and the divider's
+# div_sync register), which hang on the clk_core root ahead of every tree: on
+# a chain, their scan path into a late core-tree register took hold buffers on
+# the divider's own output, and the divider's next-state loop then missed
+# setup at SS by 55 ps (run R22). In mode shift test_mode bypasses the
+# divider, so these three registers and their next-state gates are not tested
+# by scan. The div_sync port register ahead of them is on the core tree and
+# is scanned.
+set root_patterns {
+  u_clock_reset.div_sync_sampled*
+  u_clock_reset.u_half_mux.clk_func*
+  u_clock_reset.u_quarter_mux.clk_func*
+}
 set scan_master [$db findMaster $scan_register_cell]
 set scan_flops {}
 set root_registers {}
@@ -24,7 +31,13 @@
   if {[[$inst getMaster] getName] ne $register_cell || [string match *_sync.* [$inst getName]]} {
     continue
   }
-  if {[string match u_clock_reset.* [$inst getName]]} {
+  set root 0
+  foreach pattern $root_patterns {
+    if {[string match $pattern [$inst getName]]} {
+      set root 1
+    }
+  }
+  if {$root} {
     lappend root_registers [$inst getName]
     continue
   }
@@ -144,7 +157,7 @@
 # The share of chains is fixed, so that the constraints can time each chain's
 # scan ports against its own clock in mode func: chains 0 to 10 are on
 # clk_core, 11 to 13 on clk_half, 14 on clk_quarter and 15 on clk_ring. It
-# follows the scan register counts (10,970, 1,744, 160 and 184 at D = 6).
+# follows the scan register counts (10,968, 1,744, 160 and 184 at D = 6).
 set chains_of [dict create clk_core 11 clk_half 3 clk_quarter 1 clk_ring 1]
 if {[tcl::mathop::+ {*}[dict values $chains_of]] != $chain_count} {
   error "scan: the chain shares do not add up to $chain_count"
--- a/flow/report.tcl
+++ b/flow/report.tcl
@@ -43,7 +43,7 @@
     set times {}
     foreach pin [sta::all_registers -clock_pins] {
       set name [sta::get_full_name $pin]
-      if {$clock eq "clk_core" && [regexp {^u_clock_reset\.(div_sync|u_divider|u_half_mux|u_quarter_mux)} $name]} {
+      if {$clock eq "clk_core" && [regexp {^u_clock_reset\.(div_sync_sampled|u_divider|u_half_mux|u_quarter_mux)} $name]} {
         continue
       }
       dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise min] {
