R31: the spine feed back on the clock layers
============================================

R31 is an uninterrupted ``make signoff THREADS=7`` of b6aaed5 from a clean
clone with an empty build folder, 19:43 to 22:07 (2 h 24 min), beside R32 and R33 on the
same machine. b6aaed5 changes one stage input against R30, flow/route.tcl.
Synthesis and placement are those of R30, and the tree stage and its
repair give the same report as R30's.

Cause
-----

In R30 the latest clk_core sink, the g_bank[7] SRAM clock pin, missed the
350 ps insertion target by 1.6 ps, because 61 um of the spine feed
(clk_core_tree_delayed_0) ran on M4. A scratch replay of R30's global route
pass on R30's tree database showed where. The first global route kept the
feed on M5 and M6, with 8.5 um of guides below M5, all of them pin via
stacks. The incremental route that follows the first electrical repair
rerouted 20,158 nets (the repair changed 98) and left 97.5 um of the feed's
guides below M5, 91.8 um of them on M4. The same route moved two clk_core
trunk nets, a clk_core tap and a clk_half tap below M5 as well. Clock nets
are given M5 to M7 by ``set_routing_layers -clock``, and an incremental
route that rips up that many nets does not keep to it.

Fix
---

After the first electrical repair all nets are routed again by a full
global route, which keeps the clock layers. Every later repair step lists
the clock nets without a register load that have a guide longer than two
routing cells below M5, and routes all nets again if its incremental route
added one. In R31 that fallback ran once, after the first setup and hold
round of the slow corner::

    route: the incremental route of slow_1 put 8 clock nets below M5
    (clknet_trunk_clk_core_tree_8, clknet_trunk_clk_core_tree_11,
    clknet_tap_clk_half_driveed_0_15, clk_core_tree_delayed_0, ...);
    all nets are routed again

At the end of global routing the feed has its pin via stacks alone below M5
(5 guides each on M1 to M4). The FIFO slot clock nets, from a clock gate to
its leaf buffers, take M4 in every full route too, and were left so. The
full route after the electrical repair writes about a thousand EST-0026
warnings (missing route to pin) while it clears the old routes. The stage
report that follows reads the new routes, and its figures match the
scratch replay.

Result
------

``SIGNOFF PASS wfm_tile: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``.

.. list-table::
   :header-rows: 1

   * - figure
     - R30
     - R31
   * - setup WNS SS / TT / FF
     - +22.1 / +197.4 / +244.1 ps
     - +42.0 / +206.0 / +252.8 ps
   * - hold, both modes, SS / TT / FF
     - +12.0 / +9.2 / +4.4 ps
     - +17.9 / +9.8 / +3.9 ps
   * - slew, pins over 320 ps at SS
     - 0 (worst 265.8 ps)
     - 0 (worst 255.1 ps)
   * - clock-pin slew at TT, clk_half port skew at SS
     - 32.3 ps, 18.7 ps
     - 34.1 ps, 19.2 ps
   * - IR drop VDD / VSS, power
     - 1.28 / 1.74 %, 80.5 mW
     - 1.29 / 1.76 %, 80.5 mW
   * - cells, HB hold buffers
     - 55,501, 8,113
     - 56,034, 8,770
   * - own insertion at SS, clk_core / clk_half / clk_quarter
     - 351.6 (fails) / 355.8 / 323.8 ps
     - 334.8 / 351.3 / 318.3 ps
   * - own skew, worst
     - 60.2 ps (scan_clk shift SS); clk_core 55.1 ps func SS
     - 62.0 ps (scan_clk shift SS); clk_core 43.0 ps func SS
   * - own crossing spread, worst
     - 45.0 ps (clk_half to clk_core, shift SS)
     - 49.9 ps (clk_core to clk_half, shift SS)
   * - own timing model, worst arc
     - -8.1 ps SS, -3.2 ps FF
     - -7.8 ps SS, -3.1 ps FF

Every own check passes, run by ``make signoff`` itself: insertion, skew
and crossing spread, scan shift (16 chains, 13,055 flops), four-state on
the RTL, the synthesized and the final netlist, clock phase on the RTL and
the final netlist, SLVT share (1.9 %) and the timing model. The latest
clk_core sink is now a FIFO slot register at 334.8 ps, and the g_bank[7]
SRAM clock pin is no longer the latest. The tile has 657 more HB hold
buffers than R30 (8,770). The hold pass at FF on the global routes inserted
4,194 against R30's 3,507, after routes that all nets took twice in the
pass before it; the ECO inserted fewer (118 against 183).
Worst hold is +3.9 ps at FF, on a bank request register into its SRAM's
write enable.

Not checked
-----------

Why an incremental route of many nets leaves the clock layer range was not
found; the router's sources are not on this machine. The fallback rests on
the guides that the router writes, and a clock net that it moves below M5
by less than two routing cells is not seen.
