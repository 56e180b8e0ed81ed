R19: the R17 flow through global route
======================================

``make signoff THREADS=8`` started in a clean clone of commit a21c069, the
first commit with all of R17's repairs. It was stopped in the second
iteration of detailed routing, so it has no sign-off verdict. An earlier start at
50ffbb0 was stopped after 33 minutes of global route: its global route
session read the constraints only after routing, so the router found no
clock net (2,215 in R16) and routed the trees as signals. a21c069 reads them
first (2,249 clock nets found).

Global route
------------

Global route needed five rounds of extra iterations and 41 minutes to reach
zero overflow (868,976 um), against 10 minutes in R16 and 3 in R18. To see
whether the new placement was to blame, both tree databases were routed
again with three congestion iterations and overflow allowed: R19's left 74
overflowing edges (69 on M6, near the macro band's north and south edges
at x = 120 to 165 um) and R18's left 78 (77 on M6). The placements are
equally congested, and the difference lies in how the router converged.

Repair passes
-------------

Each pass ran in its own session, as R17 tried them on R16's routes:

.. list-table::
   :header-rows: 1

   * - pass
     - before (ps)
     - after (ps)
     - cells changed
   * - global: electrical (test_mode free, 20 % slew margin)
     - setup SS -594.3
     - setup -445.0, hold -81.0
     - 597 buffers in 349 nets
   * - global: setup and hold at SS, two rounds
     - -445.0 / -81.0
     - -162.6 / +10.0
     - 58 buffers, 200 resized, 258 hold buffers
   * - fast: hold at FF
     - -82.4
     - +5.1
     - 2,662 hold buffers
   * - shift_fast: hold in shift at FF
     - -40.5
     - +10.0
     - 139 hold buffers
   * - shift_slow: hold in shift at SS
     - +27.9
     - no repair
     -
   * - slow_final: setup at SS
     - -159.7
     - +1.6 (hold +9.8)
     - 7 buffers, 61 resized
   * - fast_final: hold at FF
     - -42.4
     - +9.3
     - 31 hold buffers

The -445 ps after electrical repair came from one net with a long detour: a
BUFx5 in FIFO 3's write path read 697 ps on the global route's parasitics.
Setup repair took it to -162.6 in two rounds and slow_final closed it. The
database handed to detailed routing had 58,042 cells (17,055 buffers) and
9,874.0 um2 of cell area, and met setup at SS and hold at SS and FF, in both
modes, on the global route's parasitics. SS setup after the last FF pass was
not read.

Detailed route
--------------

The first router iteration took 22.5 minutes and left 25,479 markers
(23,271 in R16), most of them on M2 and M3 (3,720 and 2,645 to recheck,
2,655 and 988 shorts). The build was stopped early in the second iteration,
because it could not have reached sign-off in the time that was left.

Not run
-------

The rest of detailed routing, the ECO stage, sign-off and the own checks did
not run on this build, so no figure of R17's repairs is confirmed by sign-off. The next
whole build also carries the tree stage on one thread (from 4a6116f), so its
tree will differ from R19's.
