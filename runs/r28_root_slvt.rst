R28: the clock root cells in SLVT
=================================

R28 is R27 with one more ECO change (86db6d7), run in the same way: R26's
folder up to detailed routing copied with its stamps, the clone moved to
86db6d7, and ``make signoff-run THREADS=8``. Synthesis to the clock trees
ran at 7616ccc and routing at 2659586, and no input of those stages differs
at 86db6d7. The tree stage of those commits placed the divider cells in an
order that followed memory addresses, so a clean ``make signoff`` of
86db6d7 could build a different tree from the same placement. In a build of
the next commit's tree stage with that order, whose added clk_ring buffer
does not touch the three synchronous roots, clk_core and clk_quarter tied
and the root balance stopped at 37.6 ps (design review, finding CR-5).
R28's database is one of the trees that 86db6d7 can build.
R27 and R28 ran side by side at eight threads each.

Cause and fix
-------------

In R26 and R27 clk_core reached 359 ps at SS against 350. The levels below
the spines are SLVT from the tree stage on, but the 27 cells above them (root
and delay buffers, the divider registers and inverters, the muxes and their
drive buffers, the test chain and the spine balance cells) were LVT. Swapped
to SLVT in memory on R26's routed database, with its sign-off parasitics,
the project's clock check read clk_core 339.2 ps, clk_half 352.8 ps and the
clk_core to clk_half spread 44.3 ps, against 359.4, 383.7 and 62.5 ps. The
swap keeps every outline, pin and wire, so flow/eco_apply.tcl makes it on
the routed database ahead of the hold passes, and logs the cells in
reports/6_eco_root_swaps.rpt::

    eco apply: 27 clock root cells swapped to SLVT
    eco hold: worst hold slack at FF 3.0 ps after the stage     (0.9 in R27)
    legs     spread 76.5 ps before, half on tap 3; 55.7 ps predicted

Result
------

``SIGNOFF PASS wfm_tile: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``.

.. list-table::
   :header-rows: 1

   * - figure
     - R27
     - R28
   * - setup WNS SS / TT / FF
     - +47.4 / +186.6 / +239.8 ps
     - +47.4 / +198.6 / +245.8 ps
   * - hold, both modes, SS / TT / FF
     - +6.4 / +6.8 / +4.8 ps
     - +17.2 / +10.1 / +5.1 ps
   * - own insertion at SS, clk_core / clk_half / clk_quarter
     - 359.2 (fails) / 384.2 / 346.6 ps
     - 339.1 / 353.4 / 312.3 ps
   * - own skew, worst
     - 57.5 ps (scan_clk, shift SS)
     - 57.4 ps (scan_clk, shift SS)
   * - own crossing spread, worst
     - 63.1 ps (clk_core to clk_half, func SS)
     - 46.3 ps (clk_quarter to clk_half, func SS)
   * - own timing model, worst arc
     - -9.9 ps SS, -9.5 ps FF
     - -14.0 ps SS, -10.3 ps FF (fails)
   * - cells, hold buffers
     - 56,478, 9,195
     - 56,476, 9,193
   * - SLVT share
     - 1.8 %
     - 1.9 %
   * - clock-pin slew at TT, worst port skew
     - 32.5 ps; 33.7 ps (scan_clk)
     - 32.5 ps; 29.9 ps (scan_clk)
   * - IR drop VDD / VSS, power
     - 1.28 / 1.76 %, 80.5 mW
     - 1.28 / 1.76 %, 80.5 mW

The own timing model check now fails on the six clk_ring port arcs at SS
and three at FF::

    ring setup at SS: -14.0 ps off on ring_in_frame (model 460.3 ps, flat 474.3 ps), 3 of 3 arcs over 10 ps
    ring min at SS: +13.4 ps off on ring_out_frame (model 412.1 ps, flat 398.7 ps), 3 of 3 arcs over 10 ps
    ring setup at FF: -10.3 ps off on ring_in_frame (model 249.3 ps, flat 259.6 ps), 3 of 3 arcs over 10 ps

Both errors put the model's ring clock about 14 ps later than flat timing.
The model's clock tree arcs are scalars measured from an ideal edge at the
port, while the check drives clk_ring from a BUFx2 over the port's wire to
the ring mux. The difference was already 10 ps in R27, and the SLVT ring mux
added about 4 ps. The arcs of the three synchronous clocks stay within
10 ps. Two remedies are open: keep the ring mux and drive buffer in LVT,
since clk_ring's insertion has no target, or write the clock tree arcs as
tables over input transition. Neither was run.
