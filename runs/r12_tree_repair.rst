R12: clock trees with one corner a session
==========================================

``flow/cts.tcl`` and ``flow/cts_repair.tcl`` of commit 3ac27e0, eight threads,
on the placed database of R11 (build/dev1). Slow-corner figures use
placement parasitics with clock wires estimated on M5.

What R11 left, read again
-------------------------

The hold misses that R11 repaired were sorted by endpoint on its tree database
(``5_1_tree.odb``), with one corner loaded a session:

.. list-table::
   :header-rows: 1

   * - endpoints missing hold
     - SS
     - FF
   * - scan inputs inside the engines and FIFOs (clk_core)
     - 1,634, worst -68 ps
     - 2,243, worst -55 ps
   * - FIFO storage to stream register (clk_core to clk_half)
     - 1,115, worst -159 ps
     - not listed, under -105 ps
   * - result pipe
     - 256, worst -92 ps
     - 256, worst -69 ps
   * - all
     - 3,245, worst -314 ps
     - 4,229, worst -190 ps

Three causes stood out in the paths:

- The divider registers and the div_sync register drove scan inputs and
  logic 100 um and more away (the clk_half divider register's QN reached a
  scan input at x = 18.9 um and a gate at x = 18.8 um, from x = 105 um). Its
  clock-to-output was 92 ps at FF, and the scan paths from the root branch
  missed hold by up to 190 ps.
- The core delay cell was a BUFx2 driving the 18.6 fF wire to the first core
  tree buffer (120 ps slew, 66 ps).
- With both corners in one session, the timer gives the divided clocks the
  slow latency up to the divider at the fast corner too, so R11 repaired
  fast-corner hold that a one-corner analysis does not have. The 655 ps late
  latency that R11 read through the bypass mux is that effect: with one
  corner loaded, clk_half's source latency was 128 to 152 ps at SS.

Changes and result
------------------

Root-register loads behind a buffer (7 loads moved), a BUFx12 core delay,
SLVT tree buffers, ``-balance_levels``, and repair in three sessions: design,
setup and hold at SS; hold at FF; setup at SS.

.. list-table::
   :header-rows: 1

   * - point
     - cells (buffers)
     - setup SS
     - hold SS
     - hold FF
   * - trees built, before repair
     - 49,315 (8,287)
     - (constraints of the placed design)
     -
     -
   * - after the SS pass (2,379 hold buffers)
     - 51,714 (10,686)
     - -0.7
     - -3.8
     -
   * - after the FF pass (3,082 hold buffers)
     - 54,796 (13,768)
     -
     -
     - +3.4
   * - after the last SS pass
     - 54,791 (13,763)
     - +8.1
     - +8.7
     -

WNS in ps. R11 ended its trees at 58,264 cells with 17,052 buffers.

Register arrivals at SS after the trees (early arrivals scaled back by the
early derate), in ps:

======== ======= ======= ======= =======
clock    min     mean    max     spread
======== ======= ======= ======= =======
clk_core 356.3   396.4   474.1   117.7
clk_half 362.5   386.9   423.5   61.1
quarter  387.1   392.0   396.6   9.6
clk_ring 357.8   369.8   378.2   20.3
======== ======= ======= ======= =======

After repair, the 6,192 registers behind clock gates arrived at 356 to 413 ps
(mean 389) and the 4,781 others at a mean of 395 ps with a tail to 461 ps, so
gated and free branches are now level and the clk_core spread is the free
tree's tail.

The root balance of this commit delayed every early root at once with a
22 ps step against a 10 ps tolerance. It settled in this run after three
steps, but in a clean rebuild it chased to 490 ps over 17 rounds; commit
710f041 replaced it with one step at a time on the earliest root, taken only
while it shrinks the spread.
