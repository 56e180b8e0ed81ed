R30: a clean build that signs off
=================================

R30 is an uninterrupted ``make signoff THREADS=8`` of 6f71634 from a clean
clone with an empty build folder, 15:34 to 18:30 (2 h 56 min) on the same machine as R29,
part of it beside R29's last stages. 6f71634 adds two fixes to R29's commit:
the ring mux stands 9 um west of the clock root (3fcf9f2), and the tree
stage gives every tie load a tie cell of its own (6f71634). Synthesis and
placement are byte for byte those of R28 and R29.

Result
------

``SIGNOFF PASS wfm_tile: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``.

.. list-table::
   :header-rows: 1

   * - figure
     - R29
     - R30
   * - setup WNS SS / TT / FF
     - +40.6 / +198.1 / +244.1 ps
     - +22.1 / +197.4 / +244.1 ps
   * - hold, both modes, SS / TT / FF
     - +15.3 / +9.1 / +5.0 ps
     - +12.0 / +9.2 / +4.4 ps (shift SS +12.6)
   * - slew, pins over 320 ps at SS
     - 6 (worst 322.3 ps)
     - 0 (worst 265.8 ps)
   * - clock-pin slew at TT, clk_half port skew at SS
     - 30.9 ps, 18.5 ps
     - 32.3 ps, 18.7 ps
   * - IR drop VDD / VSS, power
     - 1.29 / 1.74 %, 80.5 mW
     - 1.28 / 1.74 %, 80.5 mW
   * - cells, HB hold buffers
     - 55,120, 7,866
     - 55,501, 8,113
   * - own timing model, worst arc
     - -8.0 ps SS, -3.1 ps FF
     - -8.1 ps SS, -3.2 ps FF
   * - own insertion at SS, clk_core / clk_half / clk_quarter
     - 356.0 (fails) / 353.9 / 327.6 ps
     - 351.6 (fails) / 355.8 / 323.8 ps
   * - own skew, worst
     - 62.4 ps (clk_core func SS)
     - 60.2 ps (scan_clk shift SS); clk_core 55.1 ps func SS
   * - own crossing spread, worst
     - 44.5 ps
     - 45.0 ps (clk_half to clk_core, shift SS)

Every own check passes except insertion: scan shift, four-state, clock
phase on the RTL and the netlist, SLVT share (1.9 %) and the timing model.
The project's clock check first stopped in this run with no figure: its
pattern for the root-branch registers also matched three tie cells that the
tree stage names after their loads (8 found against 5 registers). It failed
as a check that cannot measure must, and ee84ada counts registers only. Its
three figures above come from ``make own-clock-skew own-crossing-spread
own-insertion-delay`` at ee84ada on R30's database, after the run; no other
input of the run changed.

Tie cells
---------

The seven reset synchronizers now each have a TIELOx1 beside their first
stage, and electrical passes with 0 pins over at every corner in both
modes. The worst slew is a bank read-data register input at 265.8 ps.

Spine feed
----------

With the ring mux west of the root, the west branch of the feed from the
core root's last delay buffer to the four spines went back to M5 and M6 as
in R28. The east branch did not: it runs 61 um on M4 near the south edge,
385.9 um of wire against 360.8 um in R28. Global routing gave the net 54 M4
guides (R28: 5, at the pins), although clock nets are given M5 to M7
(``set_routing_layers -clock``). The latest clk_core sink, the g_bank[7] SRAM clock pin,
lands at 351.6 ps at SS, 1.6 ps over the target (R28 339.1, R29 356.0). The
next step is to keep the root nets on their layers, by routing them ahead of
the signal nets or by a net-level layer range, rather than moving cells
until the router happens to choose M6.

Not checked
-----------

The route pass of the ECO's first round stopped once on a pin without an
access point (DRT-1231) and routed the net again, as the pass is written to
do; 81 markers were left for the markers pass, which cleared them. The
scan_clk legs were chosen at 58.8 ps predicted, under the 60 ps goal.
