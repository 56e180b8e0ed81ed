R22: make signoff with the clustered clock trees
=================================================

``make signoff THREADS=8`` in a clean clone of 0aa27b4, with an empty HOME.
Synthesis to detailed routing ran in 83 minutes. Two faults then stopped the
build, and each was fixed on main and the build resumed with
``make signoff-run`` in the same folder, which redid only the stages whose
inputs had changed:

- The ECO stage stopped in its apply step: the swap sequence had traded two
  hold buffers (HB4xp67_R) for BUFx4_SL, whose pins differ. a41f5d6 undoes
  such swaps in the timing session. Only the ECO stage and those after it
  ran again.
- Seven sign-off checks could not read the final netlist, because each SRAM
  clock buffer and its net had one name. 3d22c0c renames such nets in the
  finish stage. Only the finish stage and those after it ran again.

The stages before the ECO have the same inputs in both commits. The tree
stage's placement of the divider cells followed memory addresses up to R28,
so a clean build of 3d22c0c can give another tree from the same placement
(design review, finding CR-5). The verdict::

    SIGNOFF FAIL wfm_tile (not signed off): 22 passed; failed: ir, lvs,
    clocks; open: routing, slack, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

ir and clocks failed only because their pending rows from R18 had nothing
left to cover: both now pass (static drop 1.25 % on VDD and 1.82 % on VSS,
clock-pin slew 27.7 ps at TT, the largest port skew 30.8 ps). lvs failed on
one short that the router left. The rows are corrected in signoff/pending.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R18
     - R22
   * - cells after routing, taps and fill aside
     - 56,905
     - 55,218 (14,599 buffers)
   * - cell area (um2)
     - 9,884.3
     - 9,420.6
   * - hold buffers inserted
     - not counted
     - 7,823 (4,001 after the trees, 3,822 on the global routes)
   * - global route
     - 3 minutes
     - 5 minutes, no overflow, 828,378 um
   * - detailed route markers (five iterations)
     - 14
     - 6 (19,115, 2,542, 1,640, 16, 6)
   * - setup SS (ps)
     - -6.9 (3 endpoints)
     - -55.2 (1 endpoint)
   * - hold FF / TT / SS, func (ps)
     - -62.3 / -26.6 / -1.9
     - +1.6 / +7.9 / +9.4
   * - hold in shift, FF (ps); removal in shift
     - -74.9; -105.3
     - +0.4; not timed (resets held)
   * - slew over 320 ps at SS
     - 62 pins
     - 50 pins, worst 398.8 ps
   * - clock-pin slew at TT (ps)
     - 72.5
     - 27.7
   * - port skew, clk_half (ps)
     - 121.8
     - 15.4
   * - static IR drop VDD / VSS
     - 3.09 %
     - 1.25 % / 1.82 %
   * - own check: skew (ps)
     - 218.6
     - 59.1 (scan_clk in shift, SS)
   * - own check: crossing spread (ps)
     - 206.8
     - 42.0 (clk_core to clk_half, func SS)
   * - own check: insertion, SS (ps)
     - 425.6 clk_core, 519.2 clk_half
     - 388.8 clk_core, 384.7 clk_half, 375.5 clk_quarter
   * - power, TT workload (mW)
     - 85.8
     - 80.6

The own checks also gave: SLVT share 1.9 %, four-state on the RTL, the
synthesized and the final netlist, scan shift through 16 chains and 13,058
flops, and the clock phase simulation on the RTL and on the final netlist,
all passing. The timing model check failed at both corners (+85.8 ps at SS,
+43.3 at FF, 64 arcs missing), as on R18's views.

Misses
------

- Setup at SS on one endpoint: the quarter divider register's next-state
  loop runs through five HB4xp67 hold buffers (115 ps each), then the
  register's isolation buffer and the next-state gates, which sit far from
  the root. Hold repair put the buffers on the register's output for the scan
  path from it into a late core-tree flop; the functional loop shares that
  net (design review CT-8)::

      u_clock_reset.u_quarter_mux.clk_func$_SDFF_PP1_/QN   105.3
      hold20479 ... hold13136 (6 cells)                  702.5
      ..._isolation/Y                                    746.5
      _75004_/Y (XNOR2x2)                                891.8
      _75005_/Y (OR2x2)                                 1032.9
      slack                                              -55.2

  The fix is to keep the root-branch registers out of the scan chains and
  to place the divider's whole next-state cone beside the root.
- Slew at SS on 50 pins: bank read-data registers (SDFHx1, 13 to 16 fF of
  wire) drive the FIFO input gates in the east column, 40 um away.
- Routing: 6 markers, among them a short between VDD and a signal on M3 at
  189.4, 91.8 um, which also fails lvs, and the known M4 spacing where the
  descriptor tables abut.
- Insertion: 388.8 ps for clk_core at SS against 350.

Trial: rerouting the marker nets
--------------------------------

On a copy of R22's ECO database, the wires of the four signal nets in the
M3 markers (net10218, net12090, net12165, net12208) were destroyed and
detailed routing was run again on eight threads. The first attempt stopped
on a pin without an access point on a net that had not been touched (DRT-1231,
the SE pin of g_channel[6].u_fifo.stream_word[91]); with that pin's net also
rerouted, five iterations took 11 minutes and left one marker, the M4
spacing where the descriptor tables abut (157, 11, 4, 1, 1 markers). The
short that fails lvs was gone. No timing, extraction or sign-off was run on
that database, and the step is not yet a stage of the flow.

Not run
-------

The release run is recorded in runs/README.rst. The tree-stage figures of
the specification's delay budget come from R20's trial, whose tree is
identical to R22's.
