R18: one uninterrupted make signoff at 24e5ed6
==============================================

``make signoff THREADS=8`` ran in a clean clone of commit 24e5ed6, the commit
that recorded R16, with an empty HOME. It rebuilt everything from synthesis
to GDS in one run and reached its verdict after 150 minutes::

    SIGNOFF OPEN wfm_tile (not signed off): 23 passed; open: routing, ir,
    slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Every check that failed had its row in signoff/pending, so the verdict is
OPEN. The own checks failed, so the target exited with an error.

The build is not R16 again
--------------------------

Synthesis, floorplan, power grid and placement came out identical to R16's
(same netlist and databases, byte for byte). The clock tree stage did not:
from the same placement it gave 49,311 cells against 49,314, and the first
root balance step read clk_quarter at 329.5 ps against 322.1. Run twice more
on one thread from that placement, the stage gave two identical databases.
The tree stage therefore runs on one thread from the next commit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R16
     - R18
   * - cells after routing
     - 55,400
     - 56,905
   * - global route wire (um)
     - 872,854
     - 900,461
   * - detailed route markers
     - 20
     - 14
   * - setup SS (ps)
     - -15.1
     - -6.9 (3 endpoints, result_in_data)
   * - hold FF / TT / SS, func (ps)
     - -48.8 / -33.1 / -8.0
     - -62.3 / -26.6 / -1.9 (423 endpoints at FF)
   * - removal and hold in shift (ps)
     - -86.5 / -49.0
     - -105.3 / -74.9
   * - slew over 320 ps at SS
     - 83 pins
     - 62 pins, worst the half mux select (498.9 ps)
   * - clock-pin slew at TT (ps)
     - 73.2
     - 72.5
   * - port skew, clk_half (ps)
     - 29.3
     - 121.8 (49 of 526 port registers over 100)
   * - IR drop on VDD
     - 3.00 %
     - 3.09 %
   * - own check, clock skew (ps)
     - 121.2
     - 218.6 (scan_clk in shift at SS)
   * - own check, crossing spread (ps)
     - 71.8
     - 206.8 (clk_core to clk_half in shift at SS)
   * - own check, insertion (ps)
     - 472.1
     - 519.2 (clk_half at SS)

The clk_half tree is the difference: two of its leaf buffers
(``clkbuf_leaf_139`` and ``clkbuf_leaf_140`` of ``clk_half_driveed``) see
422 ps of input slew at TT, and the stream registers of FIFO 4 behind them
are clocked at 519 ps at SS. Scan shift, the SLVT share (4.7 %) and the
four-state simulations pass. The new port-skew miss on clk_half is not
listed in signoff/pending at 24e5ed6, yet the verdict stayed OPEN because
the clocks check as a whole was listed.

What followed
-------------

R18 shows that one build does not predict the next while the tree stage
varies, so the repair of R17 is judged on a whole build of its own (R19)
rather than against R16.
