R09: first clock trees and global route
=======================================

``make route FLOW_DIR=build/flow THREADS=8`` on the sources of commit 10466bc with the
clock-tree, routing and finishing stages under development, D = 6. Figures
from the stage reports (``5_cts.rpt``, ``6_1_grt_before_repair.rpt``), which
load both corners in one session, and from ``make own-checks`` on a copy of
the clock-tree database with one corner a session and estimated parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - cells (buffers)
     - setup SS WNS / TNS (ps)
     - hold SS / FF WNS (ps)
     - clk_core insertion SS mean / max (ps)
     - clk_core spread SS (ps)
   * - after clock trees
     - 58,264 (17,052)
     - -4.4 / -10.1
     - +1.5 / -18.7
     - 422.7 / 467.0
     - 80.0
   * - at global route, before repair
     - 58,264 (17,052)
     - -442.8 / -53,338
     - -77.3 / -90.4
     - 426.8 / 519.6
     - 137.6

Own checks on the clock-tree database, one corner a session:

.. list-table::
   :header-rows: 1

   * - check
     - worst figure
     - limit
   * - skew inside a clock
     - 107.6 ps (scan_clk, shift, SS); 80.2 ps (clk_core, func, SS)
     - 80 ps
   * - launch and capture spread, clk_core, clk_half, clk_quarter
     - 80.7 ps (clk_core to clk_half, shift, SS); 64.3 ps in func
     - 80 ps
   * - insertion delay, SS
     - 475.0 / 486.0 / 438.1 ps (clk_core / clk_half / clk_quarter)
     - 350 / 420 / 420 ps
   * - SLVT share
     - 0.4 % (252 of 58,266)
     - 25 %

The trees come out about 120 ps over the insertion limit at SS, and the spread
of clk_core grows from 80 to 138 ps once global-route parasitics replace the
estimate, which takes setup from -4 ps to -443 ps. The hold repair added most
of the 17,052 buffers. These misses stand in signoff/pending.

The stage report of the clock-tree step loads both corners in one session,
which mixes the divided clocks' latencies: clk_half reads 410.7 ps at SS there
against 486.0 ps with SS alone.
