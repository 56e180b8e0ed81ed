R23: a faster clock tree, stopped at global route
=================================================

Commit 80d6871, from the placement of 483134d (the same synthesis,
floorplan and placement as R24), in a clean clone with ``THREADS=8``. The
build was stopped after the first repair step of global routing, and the
tree was taken back out of main (48e4aee).

Change
------

The tree of 80d6871 attacks CT-1 and CT-2 of the design review:

- the two divider registers hang on the clk_core pin net and become SLVT,
  with SLVT inverters, bypass muxes, root buffers and clock gates;
- the drive buffer behind each mux goes, and each mux and the core head
  drive one BUFx16f feed buffer per spine, placed beside the driver;
- the balance cells are chosen from the taps up, each against the latest
  cell under the same parent.

Tree stage
----------

At the tree stage (SS, placement parasitics with the clock wire RC of M5) it
met every figure. The figures below come from the scratch trials on this
placement that led to the commit; the build itself gave the same tree
(``5_cts_final.rpt``: clk_core 280.5 to 321.1 ps, 40.6 ps spread).

.. list-table::
   :header-rows: 1

   * - figure, tree stage
     - tree of 483134d
     - tree of 80d6871
   * - insertion at SS, clk_core / clk_half / clk_quarter
     - 388.2 / 407.8 / 382.2 ps
     - 328.6 / 325.9 / 309.7 ps
   * - worst skew
     - 83.1 ps (scan_clk, shift, SS)
     - 52.6 ps
   * - worst crossing spread
     - 57.1 ps
     - 47.1 ps
   * - hold buffers at the tree stage, SS + FF
     - 4,358
     - 3,026

Global route
------------

On the global routes the core tree fell apart::

    6_1_grt_before_repair   clk_core  SS  284.6  320.4  403.1  spread 118.6
                            clk_half  SS  287.8  350.9  390.6  spread 102.9
    6_1_slow_design         clk_core  SS  284.6  320.7  403.2  spread 118.6
                            clk_half  SS  285.2  302.9  327.1  spread  41.9

The latest clk_core sink was bank 6's SRAM clock pin at 430.9 ps. The feed
buffer of the far spine drives a point-to-point net of 60.8 fF from the
root at the south centre, and that wire took 193.4 ps at SS::

    u_clock_core_delay/Y (BUFx12 SL)                      63.5
    clkbuf_feed_clk_core_tree_0/Y (BUFx16f)   60.8 fF     87.9
    clkbuf_spine_clk_core_tree_3/Y (BUFx16f)             281.3
    ...
    g_bank[6].u_bank.u_sram.u_macro/clk                  430.9

Electrical repair put buffers on clk_half's long feed and brought its
spread back to 41.9 ps, but left clk_core's. With 118.6 ps of spread no
repair of the data paths could give a usable build, so the run was stopped
and the tree of 483134d restored. The design review's advice for CT-2 was
to repeat the root and drive wires about every 100 um; the feed buffers
alone were not enough. Why the tree stage estimated that wire so much
faster than the global route did was not settled in this run.

Trials on the global routes
---------------------------

The pin box of the far feed is 208.5 um, which the tree stage reads as
35.8 fF and 4.2 kOhm on M5. The global router gave that net 69 guide boxes
instead of 16, about 376 um on M5, M6 and M7 (58.5 fF, 5.9 kOhm), 1.8 times
the pin box, and an unrepeated wire's delay grows with the square of its
length. A second global route of the same tree kept that net near its
estimate but stretched a clk_half spine net from 42.9 to 52.4 fF instead, so
which long clock net the router detours changes from run to run.

Three variants were then judged from the same placement, each at the tree
stage and on one global route of its tree database (pin access, global
route, global-route parasitics, no repair; scripts/clock_arrivals.tcl in
mode func), with scratch copies of the scripts. None of them is in the flow.

.. list-table::
   :header-rows: 1

   * - tree, global routes
     - clk_core insertion / skew, SS
     - clk_half insertion / skew, SS
     - crossing spread SS / FF
     - hold buffers after the tree-stage repair
   * - 80d6871
     - 330.6 / 47.7 ps
     - 375.7 / 82.5 ps
     - 91.6 / 62.9 ps
     - 656
   * - feeds repeated every 80 um
     - 351.7 / 71.4 ps
     - 352.0 / 53.7 ps
     - 50.5 / 45.8 ps
     - 671
   * - feeds repeated every 80 um, no spine level
     - 333.8 / 45.9 ps
     - 340.0 / 37.7 ps
     - 51.0 / 26.7 ps
     - 1,562

The 80 um spacing keeps a 1.8 times detour of one segment near 20 ps at SS.
With repeated feeds the router detoured a tap net instead (11.6 to 29.2 fF),
which put clk_core 1.7 ps over its limit. Without the spine level each trunk
has its own repeated feed from the root, and all figures were met on that
one route, but the hold buffers of the tree-stage repair more than doubled,
for a reason not found. Each variant had one global route only, mode shift
was not judged and no repair rounds, detailed routing or sign-off were run,
so none of them is proven.
