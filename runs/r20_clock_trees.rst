R20: tree-stage trials, and a build stopped by the global router
================================================================

A build stopped in repair
-------------------------

``make signoff THREADS=7`` in a clean clone of c1a1b58 (the R17 flow with
the frozen outline) stopped in the first global-route session, in the
second round of setup repair::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (300, 247) usage=65535 limit=3300

A usage of 65535 is a count that has wrapped below zero in the router's
incremental update. R19 ran the same session on eight threads without it. The
double-spacing rule now goes only on the clock nets above the leaves (the
long ones), which takes it off about nine tenths of the clock nets. Whether
that avoids the fault is known only from the next whole build.

Tree stage
----------

Every trial started from R19's placement (the same as main's) and ran the
tree stage on one thread. Arrivals are at SS in mode func with estimated
parasitics (M5 for clock wires), midway between the early and the late
arrival, from the script that the own checks use.

.. list-table::
   :header-rows: 1

   * - trial
     - clk_core min / mean / max
     - clk_core skew
     - clk_half skew
     - scan_clk skew (shift)
     - buffers
   * - tree builder, as in R19
     - 367 / 403 / 461
     - 94
     - 70
     - 94
     - 8,204
   * - tree builder, clusters of 30 in 40 um
     - 344 / 376 / 413
     - 69
     - 72
     - not run
     -
   * - the same, with a delay cell in front of every early leaf
     - 425 to 443 per leaf
     - 17
     - 17
     - not run
     - 3,766 delay cells
   * - clustered tree, four levels, no balance
     - 244 / 364 / 458
     - 213
     - 90
     - not run
     -
   * - clustered tree, balanced at spine, trunk and tap
     - 377 / 394 / 413
     - 36
     - 28
     - 68
     - 6,331 (150 delay cells)

The tree builder's H-tree branches in two at every buffer. Under the core
root it had seven levels, and it delays the free registers by two buffers to
match the FIFO slot gates. A delay cell in front of each early leaf closed
the spread but needed 3,766 cells, because every round raised the latest
leaf again.

The clustered tree groups sinks by halving the longer side of their box,
with the counts and spans of the specification, section Clock trees. Without
balance its spread came from the top: the four spines of clk_core sit 60 to
190 um from the root, and their subtrees arrived up to 200 ps apart, while
each trunk's own registers lay within 20 ps. Balancing the spine, trunk and
tap inputs against the latest of each level, with the target fixed at the
first round's latest so that it cannot creep, took 150 cells. The leaves are
left as built (at most 28 ps apart under one tap).

The insertion is still over target. On the slowest core path the root's
last delay cell drives the four spine nets (66 fF) and takes 115 ps to
reach the farthest spine, and the three roots are then delayed to clk_half's
mean, which is the latest because it starts a divider clock-to-output and a
mux after the root. Building clk_half without the spine level gave the same
mean (381.7 against 379.9 ps), because its root then drives five long trunk
nets.

A later trial on the same placement, after the design review, fed every
four-level tree from one BUFx24 at the centre of its top level, fed each
SRAM clock buffer from the trunk net instead of the tap net, and legalized
the tree cells before balancing. The SRAM clocks then came about 100 ps
early at SS (clk_core skew 100.6 ps, scan_clk 120.7 ps in shift) and the
insertion did not fall (410.5 ps for clk_core), so none of it was kept.

Not run
-------

No trial was routed. How the clustered trees hold up after routing is known
only from the next whole build.
