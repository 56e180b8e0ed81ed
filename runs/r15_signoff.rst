R15 and R16: the first whole sign-off
=====================================

One build on eight threads in a clean clone of the repository:

1. ``make signoff`` at commit f6c9ed0 rebuilt everything from an empty
   build/flow through detailed routing, and stopped in the ECO stage (the ECO
   of R14's first trial, with a segmentation fault after open nets).
2. Commits 1e373fd and 6340f48 changed only the ECO and finishing stages.
   ``make signoff-run`` in the same clone, at 6340f48, kept every earlier
   stage by its content stamps, redid the ECO and finishing, and ran
   ``signoff run signoff/wfm_tile.toml --record`` and the own checks: R15.
3. Commit 24fd714 changed only the ECO's hold pass. Its outputs and the later
   stages were removed and ``make signoff-run`` ran again: R16.

Flow figures (the flow's own extraction, one corner a session)
---------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - point
     - cells (buffers)
     - setup SS
     - hold SS
     - hold FF
   * - after the trees and repair
     - 54,797 (13,769)
     - +8.1
     - +8.8
     - +3.3 (FF pass)
   * - global route, before repair
     - 54,797
     - -632.4
     - +2.8
     -
   * - global route, after two rounds
     - 55,400 (14,372)
     - +20.9
     - -3.6
     -
   * - routed and extracted
     - 55,400
     - +23.4
     - -9.5
     - -48.8

Global route: 872,854 um, no overflow. Detailed route, five iterations in
59 minutes: 23,271, 2,493, 1,691, 40, 20 and 20 markers; 20 left. The ECO's
slow pass found no setup miss, so it made no Vt swap; the fast pass reported
the hold misses at FF.

Clock arrivals at the registers after routing, SS (early arrivals scaled back
by the early derate), in ps: clk_core 343.1 to 465.3 (mean 377.9),
clk_half 352.2 to 405.2 (376.2), clk_quarter 367.5 to 378.7 (372.3),
clk_ring 309.8 to 326.1 (320.3).

R15: sign-off
-------------

``SIGNOFF FAIL``: 21 checks passed (lock, size, structure, design, bench,
equiv, coverage, crossings, rtl, placement, parasitics, corners, grid, power,
exceptions, constrained, sdc, macros, gatesim, mutants, goals); routing,
ir, drc, lvs, slack, clocks and electrical failed; frozen, antenna, rebuilt,
levels, faults and record had nothing to judge (record wrote its first row).

- slack: setup at SS -15.1 ps (9 endpoints, result_in_data to the result
  pipe); hold at FF -48.8 ps (139 endpoints, FIFO slot to head-word scan
  inputs), at TT -33.1 ps, at SS -8.0 ps; in mode shift, removal -86.5 ps at
  the reset synchronizers (12 of 14 endpoints) and hold -49.0 ps at FF
  (293 endpoints, ring write data).
- clocks: clock-pin slew 73.2 ps at TT against 60 (28 of 13,076 pins).
- electrical: 83 pins over the slew limit at SS, the worst the ring clock
  mux's select (578.8 ps against 320); 29 inputs meet logic without a port
  buffer.
- ir: 3.0 % drop on VDD against 2.5 %, at a core tree buffer.
- drc, lvs and routing: signoff noted that no wire had a patch; the ECO's
  hold pass had written its database after extraction, which drops them.
  Min-area markers on M2 (20,267) and V1 enclosure on M2 (16,447) follow
  from that; 19 database shapes were missing from the GDS.
- Own checks: clock skew 121.2 ps (clk_core, func, SS) against 80, insertion
  472.1 ps against 350 fail; crossing spread 71.8 ps, SLVT share 4.9 %, the
  four-state simulations and the scan shift through 16 chains and 13,058
  flops pass.

R16: after the ECO fix
----------------------

``SIGNOFF FAIL``: 23 checks passed, now with drc (on the deck's windows) and
lvs (metal and vias traced to the cells' pins; the kit has no device deck);
routing, ir, slack, clocks and electrical failed, with the same figures as
R15 for slack, clocks, electrical and ir. routing now lists only the 20
markers that the router left: end-of-line and spacing on M6 between VSS and
pins at the west edge (x = 0.249 um), two M3 spacings to VSS and one M4
spacing beside the south descriptor table. Own checks as in R15: clock skew
121.2 ps (101.0 ps at FF, both modes) and insertion 472.1 ps fail; crossing
spread 71.8 ps, SLVT share 4.9 %, four-state and scan shift pass.

Figures recorded in runs/signoff.csv: die 37,375.8 um2, cell area
9,724.45 um2, wire 731,128 um, power 85.7 mW, setup slack -0.015 ns, hold
slack -0.087 ns (removal in shift).

Report excerpt (signoff's last line)::

    SIGNOFF FAIL wfm_tile (not signed off): 23 passed; failed: routing, ir,
    slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The failed checks stand in signoff/pending with these figures; no run has
been made since they were listed.
