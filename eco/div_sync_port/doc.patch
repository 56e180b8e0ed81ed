--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -33,7 +33,7 @@
      - ``wfm_clock_reset``
      - 1
      - clk_core, clk_ring
-     - divider, div_sync register, bypass muxes, reset synchronizers
+     - divider, div_sync registers, bypass muxes, reset synchronizers
    * - command port
      - ``wfm_cmd_port``
      - 1
@@ -390,17 +390,35 @@
 clk_core, clk_half and clk_quarter are synchronous and timed at the nearest
 edges, with no multicycle path.
 
-div_sync is registered on clk_core. While rst_core_n is asserted, a high
-div_sync loads the counter with 11 on the next edge, so clk_half and
-clk_quarter rise on the first clk_core edge after the edge that samples
-div_sync, and on every fourth edge after it for clk_quarter. Outside reset
-div_sync is ignored, because re-phasing a running divider can shorten a
-clk_quarter period to 3 ns. The divider runs during reset, so the reset
-synchronizers of the divided clocks keep working.
+div_sync passes two registers on clk_core. The port register
+(``div_sync_port``) is an ordinary core-tree flop, so the div_sync input
+budget counts from the clk_core mean like that of every other clk_core port.
+The divider's own register (``div_sync_sampled``) follows it on the root
+branch. While rst_core_n is asserted, a high div_sync loads the counter with 11
+two edges after the edge that samples it, so clk_half and clk_quarter rise
+together on the second clk_core edge after that edge. Outside reset div_sync
+is ignored, because re-phasing a running divider can shorten a clk_quarter
+period to 3 ns. The divider runs during reset, so the reset synchronizers of
+the divided clocks keep working.
+
+The divider's reset synchronizer holds its reset up to the second edge after
+it sees the release, and that is the edge on which a pulse sampled on the
+last edge before the release loads the counter. The second register thus
+uses the cycle that the single register of the plan left spare. rst_core_n
+is asynchronous and only its maximum delay is constrained, so the edge at
+which the synchronizer sees the release can move by one. The interface
+specification therefore asks for the pulse at least one edge ahead of the
+last edge before the release, and says that a pulse on the last edge, or on
+the first edge after the release, may or may not load. Neither
+div_sync register has a reset, because a reset would hold them low during the
+core reset in which div_sync acts. An unknown value at power-up is cleared
+after two edges, well inside the minimum reset length.
 
 The divider has its own reset synchronizer and div_sync register, clocked from
-the first root buffer with the counter. No timed path runs from the main tree
-into the divider.
+the first root buffer with the counter. The only timed path from the main tree
+into the divider runs from ``div_sync_port`` to ``div_sync_sampled``. Its
+capture clock leads its launch clock by about one core insertion (300 ps), so
+its setup has a cycle less that lead and its hold gains it.
 
 In a simulation without delays the divided clocks rise one delta step after
 clk_core, because a register makes them. A clk_half or clk_quarter register
@@ -454,9 +472,11 @@
 -----------
 
 clk_core enters at the south centre and drives one root buffer. The divider
-registers, the divider's reset synchronizer and the div_sync register hang on
-it, so the divided clocks start one clock-to-output after the root, and the
-core tree carries a matching buffer at its head. Every other load of a root
+registers, the divider's reset synchronizer and its div_sync register
+(``div_sync_sampled``) hang on it, so the divided clocks start one
+clock-to-output after the root, and the core tree carries a matching buffer at
+its head. The div_sync port register (``div_sync_port``) stays on the core
+tree, so no data port is captured on the root branch. Every other load of a root
 register, such as logic far across the core, hangs behind a buffer beside
 the register, so that no long wire slows a divided clock. In
 mode shift the bypass legs are taken after a delay that matches the divider,
@@ -529,16 +549,25 @@
 make up the difference. The leaves are left as built. The roots of clk_core,
 clk_half and clk_quarter then get BUFx12 delay cells until their mean arrivals
 agree within 10 ps at SS. Each round delays the earliest root, or the two
-earliest together, whichever gives the smaller spread, and stops when
-neither shrinks it. No step may take a root more than 5 ps past the latest
-mean of that round. The pair is needed where two roots are within a step of
-each other. Once, with clk_core and clk_quarter 0.1 ps apart, neither step
-alone shrank the spread and the balance stopped at 37.6 ps, and the pair
-rule ends the same state at 15.5 ps. On the committed placement both rules
-end at 10.7 ps. The cap is taken from each round's latest mean and applies
-to predicted steps, so a root can still end up to about 10 ps past the
-first round's latest, and the balance can stop up to 17 ps apart where no
-whole step fits (design review, findings CR-1 and CR-2).
+earliest together where that gives a spread more than 5 ps smaller, since
+every step on clk_core adds to the insertion delay with the tightest
+target. A move is made only while it shrinks the spread by 5 ps or more, so
+the balance can stop just under one step apart. The latest root of the first
+round is never delayed, and no step may take another root more than 5 ps
+past that root's predicted mean, so it sets the insertion (design review,
+findings CR-1 and CR-2). A replay of the loop over 40,401 start states with
+exact 22 ps steps ends at most 21.5 ps apart (old rule 19.5 ps) and never
+later on clk_core than the old rule, which ends 22 ps later on clk_core in
+1,275 of them. With cells of 20 to 24 ps, and clk_half moved as well, it
+ends at most 23.5 ps apart, and a root can pass the cap by up to 3.8 ps. The pair is needed where two roots
+are within a step of each other. Once, with clk_core and clk_quarter 0.1 ps
+apart, neither step alone shrank the spread and the balance stopped at
+37.6 ps, and the pair rule ends the same state at 15.5 ps. On the placement
+of run R31 the balance ends at 10.7 ps. On that of the div_sync port
+register the earlier rule, which took the cap from each round's latest and
+preferred the pair for any smaller spread, delayed clk_core by a second step
+past clk_half and clk_quarter by a third, and ended 5.6 ps apart with every
+root 22 ps later than needed.
 
 The tree stage runs on one thread, and its result repeats exactly. The
 divider cells are placed in the order of their names. Up to run R28 they
@@ -655,12 +684,14 @@
 check on SI does not depend on SE. It took the hold buffers from 8,770 to
 2,432 (runs R34 and R35).
 
-The three registers on the clk_core root (the two divider registers and the
-div_sync register) stay plain flops outside the chains. On a chain, the scan
+The three registers on the clk_core root (the two divider registers and
+``div_sync_sampled``) stay plain flops outside the chains. On a chain, the scan
 path from a divider register into a late core-tree register took hold
 buffers on the divider's own output, and the divider loop then missed setup
 at SS by 55 ps (run R22). In mode shift test_mode bypasses the divider, so
 these registers and their next-state gates are not covered by scan.
+``div_sync_port`` is on the core tree and is scanned like any other clk_core
+register.
 
 Unit interfaces
 ---------------
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -203,11 +203,14 @@
 The tile's clk_half and clk_quarter rise on clk_core edges fixed by div_sync:
 
 * div_sync is sampled on a clk_core edge S while rst_core_n is low;
-* clk_half and clk_quarter rise together on edge S+1;
-* clk_half then rises on S+1+2k and clk_quarter on S+1+4k.
+* clk_half and clk_quarter rise together on edge S+2;
+* clk_half then rises on S+2+2k and clk_quarter on S+2+4k.
 
-A div_sync held high for several clk_core cycles during reset loads the
-counter on each of them, so the last one sets the phase.
+Edge S must come at least one clk_core edge ahead of the last edge before
+rst_core_n rises. rst_core_n is asynchronous, so a pulse on that last edge,
+or on the first edge after the release, may or may not load the divider. A
+div_sync held high for several clk_core cycles during reset loads the
+counter for each of them, so the last one sets the phase.
 
 All div_sync pulses that the chip sends must be a multiple of four clk_core
 cycles apart. A tile that is reset alone and takes a later pulse then keeps its
@@ -493,3 +496,8 @@
 synchronizers are bypassed in that mode, so a reset edge would reach their
 asynchronous pins straight from the port, and shift therefore times no reset
 path. Resets are applied with ``scan_en`` low.
+
+The div_sync port register is on a scan chain, so after a shift it and the
+divider's div_sync register hold scan data for up to two clk_core edges, and
+a core reset that starts within them can load the divider. After any use of test_mode, the first core reset must therefore
+carry a div_sync pulse to set the phase again.
