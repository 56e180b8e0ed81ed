Release 1.0
===========

Release 1.0 of ``wfm_tile`` is the layout of run R22: ``make signoff`` of
commit 0aa27b4 in a clean clone, resumed with ``make signoff-run`` after
a41f5d6 (ECO swaps) and 3d22c0c (net names), which reran only the ECO stage
and the stages after it. The stages before the ECO have the same inputs in
both commits, so the database is the one that a clean build of 3d22c0c
gives. **It is not signed off**: the sign-off command gave ``SIGNOFF FAIL``,
and ``signoff run signoff/wfm_tile.toml --release`` on the same build gave
``SIGNOFF FAIL`` (failed: routing, ir, lvs, slack, clocks, electrical; ir
and clocks only on the stale pending rows of 3d22c0c).

Hand-off views
--------------

``make views`` writes every view into build/flow/views from the final
database (integration notes, section Hand-off views):

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - layout
     - wfm_tile.gds
     - ``make finish`` (flow/stream.py), copied by ``make views``
   * - abstract
     - wfm_tile.lef
     - flow/views.tcl, pass SS
   * - netlist
     - wfm_tile.v
     - flow/finish.tcl, without fill and taps
   * - parasitics
     - wfm_tile_SS.spef, wfm_tile_FF.spef
     - flow/views.tcl, passes SS and FF
   * - constraints
     - wfm_tile_func.sdc, wfm_tile_shift.sdc
     - flow/views.tcl, passes SS and shift
   * - timing models
     - wfm_tile_SS.lib, wfm_tile_FF.lib
     - flow/views.tcl, passes SS and FF, one corner a session

None of these files is kept in the repository. They are rebuilt from it by
``make signoff`` or, on an existing build, ``make views``.

Known limits
------------

These are the misses of R22, each with its row in signoff/pending:

- One short between VDD and a signal on M3 (lvs) and five other router
  markers.
- Setup at SS misses by 55.2 ps on one endpoint, the quarter divider's own
  next-state loop. Hold passes at every corner in both modes.
- 50 pins over the 320 ps slew limit at SS (worst 398.8 ps), and 9 scan_out
  ports without an output buffer.
- clk_core's insertion delay is 388.8 ps at SS against 350 ps.
- The Liberty models have no arcs for the ports on clk_half and
  clk_quarter, no derates, and one clock-to-output table for both the
  earliest and the latest output. The chip must time the tile flat.
- The abstract blocks every layer over the tile.
- SRAM timing comes from typical views only, with a derate.
