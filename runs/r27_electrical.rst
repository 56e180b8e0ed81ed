R27: electrical repair without hold buffers
===========================================

R26's folder up to detailed routing was copied with its stamps, the clone
was moved to 82da331, and ``make signoff-run THREADS=8`` redid the ECO stage
(its inputs had changed), finishing, sign-off, the views and the own checks.
The stages ahead of the ECO have the same inputs in ad248c7 and 82da331.

The only change against R26 is in the ECO's route passes: the HB cells are
kept out of repair_design, and its slew margin is 20 % rather than 10 %. The
first round's electrical repair then added 60 cells (8 in R26) and its routes
needed nothing more from the second round::

    route    setup in func at SS after electrical repair 46.9 ps; 60 cells new
             1 router marker before, 137 nets routed again, 0 markers left
    route2   setup in func at SS after electrical repair 47.4 ps; 1 cell new
             4 nets routed again, 0 markers left

Result
------

``SIGNOFF PASS wfm_tile: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. The worst slew at SS is 276.1 ps (the
divider reset synchronizer's RESETN, against 320), and the worst load
19.0 fF against 23.0.

.. list-table::
   :header-rows: 1

   * - figure
     - R26
     - R27
   * - pins over the slew limit at SS
     - 11 (364.6 ps)
     - 0 (worst 276.1 ps)
   * - setup WNS SS / TT / FF
     - +46.9 / +186.9 / +239.7 ps
     - +47.4 / +186.6 / +239.8 ps
   * - hold, both modes, SS / TT / FF
     - +6.3 / +6.7 / +4.8 ps
     - +6.4 / +6.8 / +4.8 ps
   * - cells, buffers, hold buffers
     - 56,429, 15,810, 9,200
     - 56,478, 15,859, 9,195
   * - own insertion, clk_core at SS
     - 359.4 ps (fails)
     - 359.2 ps (fails)
   * - own skew, scan_clk in shift at SS
     - 56.9 ps
     - 57.5 ps
   * - own crossing spread
     - 62.5 ps
     - 63.1 ps
   * - own timing model, worst arc
     - -9.9 ps SS
     - -9.9 ps SS (ring_in_frame setup)

The other own checks passed. The insertion miss is the one that R28 takes
up.
