R29: a clean build with the clk_ring pin buffer
===============================================

R29 is the first uninterrupted ``make signoff THREADS=8`` of one commit
(62ff286), from a clean clone with an empty build folder. It took 2 h 30 min.
62ff286 adds a BUFx12 (u_ring_root) beside the clk_ring pin, lets the root
balance delay two roots at once, and places the divider cells in the order
of their names (specification, section Clock trees). Synthesis and placement
came out byte for byte as in R28.

Result
------

``SIGNOFF FAIL wfm_tile (not signed off): 27 passed; failed: electrical``.
The own timing model check now passes, and the own insertion check fails.

.. list-table::
   :header-rows: 1

   * - figure
     - R28
     - R29
   * - setup WNS SS / TT / FF
     - +47.4 / +198.6 / +245.8 ps
     - +40.6 / +198.1 / +244.1 ps
   * - hold, both modes, SS / TT / FF
     - +17.2 / +10.1 / +5.1 ps
     - +15.3 / +9.1 / +5.0 ps
   * - slew, pins over 320 ps at SS
     - 0 (worst 276.1 ps)
     - 6 (worst 322.3 ps)
   * - own timing model, worst arc
     - -14.0 ps SS, -10.3 ps FF (fails)
     - -8.0 ps SS, -3.1 ps FF
   * - own insertion at SS, clk_core / clk_half / clk_quarter
     - 339.1 / 353.4 / 312.3 ps
     - 356.0 (fails) / 353.9 / 327.6 ps
   * - own skew, worst
     - 57.4 ps (scan_clk, shift SS)
     - 62.4 ps (clk_core func SS, scan_clk shift SS)
   * - own crossing spread, worst
     - 46.3 ps
     - 44.5 ps (clk_half to clk_core, func SS)
   * - cells, HB hold buffers
     - 56,476, 9,193
     - 55,120, 7,866
   * - IR drop VDD / VSS, power
     - 1.28 / 1.76 %, 80.5 mW
     - 1.29 / 1.74 %, 80.5 mW

Timing model
------------

With the pin buffer the clk_ring pin carries 4.3 fF in place of 25.1 fF of
wire, and the ring arcs agree with flat timing within 8.0 ps::

    ring hold at SS: -8.0 ps off on ring_in_frame (model 165.1 ps, flat 173.1 ps), 3 arcs within 10 ps
    PASS timing_model SS: -8.0 ps worst (ring_in_frame hold), tolerance 10 ps, 0 of 102 arcs over, 0 missing
    PASS timing_model FF: -3.1 ps worst (ring_in_frame hold), tolerance 10 ps, 0 of 102 arcs over, 0 missing

The sign of the ring error turned. The model's ring clock is now a few ps
early, because the BUFx2's slew into u_ring_root is counted from an ideal
edge (design review, finding CR-4). The same buffer added by hand to R28's
ECO database, routed and measured with the views of that database, gave
-7.9 ps at SS and -3.1 ps at FF.

Insertion delay
---------------

The latest clk_core sink is the same FIFO slot register as in R28, at the end
of the same cells, but the feed from the root's last delay buffer to the
four spines is slower::

    clk_core_tree_delay_0/Y   75.0 ps (R28)   80.8 ps (R29)
    clkbuf_spine_..._3/A     128.3 ps        145.7 ps, slew 160.9 against 195.2 ps
    latest sink              339.1 ps        356.0 ps

Name order put the ring mux at x = 111.2 um, beside the core's first delay
buffer (111.7 um), where R28 had it at 105.2 um. The clk_ring wire came down
to it on M5, on the track by which the spine feed left the root in R28, and
the feed went 101 um round on M4 near the south edge: 391.6 um of wire
against 360.8 um, on a layer the clock rule does not name. 3fcf9f2 places the
ring mux 9 um west of the root.

Slew
----

Synthesis maps every constant to one TIELO and one TIEHI. The TIELO drives
the first stage of all seven reset synchronizers: six in the north-west
corner and the divider's at the root, 230 um away, where the tree stage
moves it. The net read 321.9 to 322.3 ps at the six far pins at SS
(328.8 ps at FF). The ECO's repair_design leaves a tie net alone, and
R28's route of the same net stayed under 276.1 ps. 6f71634 gives every tie
load a cell of its own in the tree stage.

Not checked
-----------

The ECO's legs pass could not bring scan_clk within its 60 ps goal, because
clk_core's own sinks spread over 62.4 ps with the slow spine feed. TT hold
and the ring's own arcs at TT were not looked at beyond sign-off's figures.
