R26: shift timing of the gated registers, the test legs and a second ECO round
=============================================================================

We built main in a clean clone (folder of its own, THREADS=8) in three steps,
each resumed by the stage stamps:

1. ``make build/flow/6_route.odb`` at 7616ccc ran synthesis to the clock
   trees. It was stopped in routing once the cause below was found.
2. The same target at 2659586 redid routing only. Its inputs (flow/route.tcl,
   flow/shift_gates.tcl and the scripts shared by every stage) are the same
   at ad248c7.
3. ``make signoff-run THREADS=8`` at ad248c7 ran the ECO stage, finishing,
   ``signoff run --record``, the views and the own checks.

No stage ahead of the ECO has an input that differs between 7616ccc, 2659586
and ad248c7. The tree stage's placement of the divider cells followed
memory addresses up to R28, so a clean build can give another tree from the
same placement (design review, finding CR-5).

Cause of R25's shift hold miss
------------------------------

In shift, scan_en holds the test enable of the 48 FIFO clock gates at 1, and
OpenSTA then passes no rising edge through an ICG. The flow's shift passes
therefore left the 6,192 FIFO slot registers without a clock and never saw
the slot to stream word paths, while sign-off times them. On R25's finished
database::

    shift FF hold as the flow reads it: 4.8 ps
    48 gate enables
    shift FF hold with the gate enables at 0: -1.7 ps

flow/shift_gates.tcl now holds those SE pins at 0 in every shift session of
routing and the ECO. Routing's shift pass at FF then saw the paths (hold
-16.6 ps before repair) and inserted 702 hold buffers on them.

ECO passes
----------

From build/flow/reports/6_eco_route_PASS.rpt::

    legs     spread 76.9 ps before; core 316.7 to 359.4, half 363.1 to 393.5,
             quarter 349.3 to 368.4, ring 319.1 to 338.2
             half on tap 3, quarter and ring on tap 4; 51.9 ps predicted
    hold     hold in func at FF before 0.9 ps, after 5.2 ps; 11 cells new
    hold_shift  5.2 ps before, no repair
    route    setup at SS 46.9 ps; 8 cells new; 1 router marker before, 43 nets
             routed again, 0 markers left
    second   hold at FF 5.2 ps on the first round's routes
    route2   setup at SS -4.9 ps before electrical repair, 46.9 ps after;
             11 cells new, 17 nets routed again, 0 markers left

Before route2, 17 pins were over the slew limit at SS on the first round's
routes (worst 531.3 ps at result_out_data[16]) and two over the capacitance
limit, on result-bus nets that the first round's electrical repair had
buffered. The first round's repair had seen one pin over (365.6 ps).

Result
------

``SIGNOFF FAIL wfm_tile (not signed off): 26 passed; failed: slack; open:
electrical``. Slack passed every item at every corner in both modes and
failed only on its pending row, which sign-off asks to remove. Electrical
failed on 11 pins at SS::

    _51191_/B1                       0.364626  (limit 0.32)
    wire21763/Y                      0.360169
    result_out_data[16]$_DFF_P_/D    0.350806
    wire21762/Y                      0.348045
    result_out_data[6]$_DFF_P_/D     0.330175

wire21763 is an HB1xp67, the weakest hold buffer, which the second round's
electrical repair chose to drive 75 um of result-bus wire with six loads
(19.3 fF of wire). The ECO frees the HB cells for its hold passes, and
repair_design took them as well. The next run keeps them out of electrical
repair and uses a 20 % slew margin (82da331).

.. list-table::
   :header-rows: 1

   * - figure
     - R25
     - R26
   * - setup WNS SS / TT / FF
     - +1.9 / +183.2 / +235.2 ps
     - +46.9 / +186.9 / +239.7 ps
   * - hold, func SS / TT / FF
     - +2.6 / +3.7 / +4.8 ps
     - +6.3 / +6.7 / +4.8 ps
   * - hold, shift SS / TT / FF
     - +2.6 / +0.9 / -1.7 ps
     - +6.3 / +6.7 / +4.8 ps
   * - pins over the slew limit at SS
     - 7 (393.5 ps)
     - 11 (364.6 ps)
   * - router markers
     - 0
     - 0
   * - cells, buffers, hold buffers
     - 56,153, 15,534, 8,457
     - 56,429, 15,810, 9,200
   * - cell area
     - 9,523.9 um2
     - 9,530.5 um2
   * - IR drop VDD / VSS
     - 1.32 / 1.75 %
     - 1.28 / 1.76 %
   * - power, TT workload
     - 80.6 mW
     - 80.5 mW
   * - own skew, scan_clk in shift at SS
     - 96.7 ps (fails)
     - 56.9 ps
   * - own crossing spread
     - 68.6 ps
     - 62.5 ps (clk_core to clk_half, func SS)
   * - own insertion, clk_core at SS
     - 368.9 ps (fails)
     - 359.4 ps (fails)
   * - own timing model, worst arc
     - -7.9 ps SS, -8.5 ps FF
     - -9.9 ps SS, -9.5 ps FF (ring_in_frame setup)

The other own checks (scan shift, four-state, clock phase on the RTL and the
final netlist, SLVT share of 1.8 %) passed, and so did sign-off's routing,
lvs, drc, ir, clocks, mutants (29 of 30, survivor 31) and gatesim.

The 702 hold buffers of routing's shift pass sit on the slot to stream word
paths, which the legs pass then relieved by moving the half leg 25 ps
earlier. Balancing the legs ahead of routing's hold passes would save most of
them, and is not done.
