R32 and R33: the div_sync port register, stopped in global routing
===================================================================

R32 and R33 were clean ``make signoff THREADS=7`` builds of the div_sync
port register, the change that eco/div_sync_port now holds as patches, run
beside R31 on the same machine on top of R31's sources. The change adds the
div_sync port register on the core tree and removes the timing offset of
the sign-off configuration. R32 (4e1fc7e) built it without the new root
balance rule, R33 (5ee3869) with it (design review, findings CR-1 and
CR-2). Neither commit is on main. Both stopped in the global route pass, so
neither reached sign-off.

Root balance
------------

The new RTL gives a new synthesis and placement, and on that placement the
old balance delayed clk_core a second time, past clk_half, and clk_quarter
a third time, past clk_core::

    root balance 2: clk_core 382.7 clk_half 380.7 clk_quarter 364.3
    root balance 3: clk_core 382.7 clk_half 380.7 clk_quarter 386.3
    root balance: spread 5.6 ps, no step fits under the latest root

With the cap taken from the first round's latest root and one step
preferred unless the pair gains more than 5 ps, the same placement stops at
clk_core 360.7, clk_half 380.7 and clk_quarter 364.3 ps. On R31's placement
the new rule ends at the same three means as the old one (365.4, 376.0 and
367.5 ps), by a tree-stage run of flow/cts.tcl with eco/div_sync_port/flow.patch on R31's
4_place.odb.

.. list-table::
   :header-rows: 1

   * - after the tree repair, SS
     - R32 (old balance)
     - R33 (new balance)
   * - clk_core mean / max
     - 383.8 / 400.7 ps
     - 361.4 / 378.3 ps
   * - clk_half mean / max
     - 380.6 / 402.4 ps
     - 380.2 / 402.0 ps
   * - clk_quarter mean
     - 382.5 ps
     - 359.0 ps
   * - setup, hold
     - +51.4, +2.8 ps
     - +51.4, +5.4 ps

Global route
------------

On this placement the first global route needed 10 or 11 extra iterations
(R31: 6) and detoured clock root nets. In R33 clk_ring's mean rose from
351.9 ps after the tree repair to 404.0 ps, and clk_half's maximum from
402.0 to 446.2 ps, and setup read -436.7 ps (TNS -80,453.7 ps) before any
repair. A scratch global route of R33's tree gives the clk_ring root net
234.3 um of guides against 189.2 um in R31, 55 M5 guides in a staircase
along y = 5 um, and the ring tree's first net 280.4 um against 180.7 um.
R32 went on to its first repair round, where the incremental route ended
with congestion (GRT-0116) and the pass stopped. R33 was stopped by hand
at the same pass.

The overflow that outlives the extra iterations sits in the bottom row of
gcells at x = 86 to 107 um, among the clock root cells, where a clock net
shows a usage of 200 against a capacity of 16 or 17::

    srcs: net:clk_ring_tree_driveed_0
    comment: capacity:16 usage:200 overflow:184
    bbox = (92.3400, 0.5700) - (92.9100, 1.1400) on Layer -

R31's placement shows the same kind of entry at iterations 2 and 3, on a
test-leg net, and clears it by iteration 4. On R33's placement two such
gcells remain at iteration 10, and the router meets them by detouring the
clock root nets.

A scratch trial on R33's tree database moved the 337 cells in the bottom
11 rows between x = 80 and 125 um, the clock root cells among them, 4.3 um
north, legalized them and routed again. The router then needed 5 extra
iterations, no overflow was left in the bottom rows after the third, and
the clock roots came back to R31's lengths (clk_ring root 196.6 um of
guides). On those routes, before any repair:

.. list-table::
   :header-rows: 1

   * - first global route, SS
     - R33
     - root cells moved north
   * - setup WNS / TNS
     - -436.7 / -80,453.7 ps
     - +24.1 / 0 ps
   * - hold WNS
     - -28.6 ps
     - -8.3 ps
   * - clk_core mean / max
     - 363.3 / 379.6 ps
     - 363.4 / 390.4 ps
   * - clk_half mean / max
     - 416.0 / 446.2 ps
     - 396.0 / 415.0 ps
   * - clk_ring mean
     - 404.0 ps
     - 353.2 ps

The trees were not balanced again after the move, which explains part of
clk_core's later maximum.

A second trial built the trees again from R33's placement with only the
root cells (root buffers, divider cells and clock muxes) placed 5.4 um
north of the edge instead of 1.0 um. That did not help: the router again
needed 10 extra iterations, a clk_core trunk net now showed the usage of
200 at the same place (x = 92 um, bottom row), and the first routes read
-218.6 ps of setup with clk_half's maximum at 439.1 ps. So the root cells
are not the cause. What the first trial moved besides them, cells in the
bottom rows between x = 80 and 125 um, and what gives a clock net that
usage there, was not found. That is the next step, judged on the first
global route before a whole build.

Not checked
-----------

Neither build reached detailed routing, so the port skew of div_sync,
timing of the path from the port register to the divider's register, and
the clock checks on a routed database were not measured. The clock phase
test passes on the RTL and on a synthesized netlist.
