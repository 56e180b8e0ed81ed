=============
Release notes
=============

Release 1.3
===========

Release 1.3 of ``wfm_tile`` is the layout of run R38, a ``make signoff
THREADS=7`` of commit aecfbaf in a clean clone with an empty build folder,
followed by ``make release THREADS=7`` on the same build:

* ``make signoff``: ``SIGNOFF PASS wfm_tile: 28 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults, record``, every own check
  passed, and runs/signoff.csv was written again from this run, unchanged.
* ``make release``: ``SIGNOFF PASS wfm_tile: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults``, with the lock and the record
  check passing.

It mends two faults of release 1.2's RTL (design review, RF-1 and RF-2):

* The ring side of the crossing and the ring node read the core reset
  through one more clk_ring register. A core reset now reaches the ring
  side one clk_ring cycle later, from the second or third clk_ring edge
  after rst_core_n falls, and in test mode one clk_core cycle after the
  other domains. The 50 ns minimum of rst_core_n is unchanged (interface
  specification, Resets).
* In test mode a command taken on its strobe's edge starts with its own
  delay. Mode func is unchanged.

The interface specification also says more of what is seen at the ports
(refused frames, status 0x80, reset edges, the first served frame after a
release, cmd_ready after the last sample, div_sync at the release, the
result bus in test mode, the kept first word). No port changed.

For the chip:

* The layout is new, with a new synthesis, so every view is new and the
  scan chains have a new order and new lengths: 12,991 scan flops in 16
  chains (integration notes, section Scan). Test patterns must follow
  reports/5_scan_chains.rpt of the build.
* The mean clock arrivals that the port budgets count from are new
  (integration notes, section Clocks).
* div_sync is pulsed only once rst_core_n has fallen (interface
  specification, Clocks). The divider reads its own reset and div_sync
  together, and a reset asserted in the aperture of the edge after a pulse
  could load one divider bit and not the other. This holds for every
  release; it was found while mending RF-1.

Against release 1.2 it has 4,328 hold buffers instead of 2,432 and 51,540
cells instead of 49,803, over release 1.2's bar of 51,000, with power at
80.36 mW instead of 80.48 mW. The increase is on the slot to stream word
crossing (CT-3), since the new trees end with clk_core later than clk_half
(R38 record). Hold at FF is +1.5 ps.

The known limits of release 1.2 stand, with the timing model's ring clock
up to 7.8 ps early at SS. The div_sync ECO's patches apply to
release 1.2's tree (commit 4e837ac) and not to this release.

Release 1.2
===========

Release 1.2 of ``wfm_tile`` is the layout of run R35, a ``make signoff
THREADS=7`` of commit 44beea9 in a clean clone with an empty build folder,
followed by ``make release THREADS=7`` on the same build:

* ``make signoff``: ``SIGNOFF PASS wfm_tile: 28 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults, record``, every own check
  passed, and runs/signoff.csv was written again from this run.
* ``make release``: ``SIGNOFF PASS wfm_tile: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``, with the lock and the record check passing.

It changes area and power, not function. 44beea9 is release 1.1's commit
with the scan chains stitched again in the order of the clock trees at the
tree stage (flow/scan_reorder.tcl). The RTL, the testbench and the
constraints are those of release 1.1. Against release 1.1 it has 2,432
hold buffers instead of 8,770, 49,803 cells instead of 56,034, and
80.48 mW instead of 80.54 mW on the workload at TT (R35 record).

For the chip:

* The scan chains have a new order. Test patterns must follow
  reports/5_scan_chains.rpt of the build (integration notes, section Scan).
  The ports, the share of chains per clock and the chain lengths within a
  clock are unchanged.
* The views are those of release 1.1 in kind, made by the same generators,
  from R35's database.

The known limits of release 1.1 stand, with the timing model's ring clock
now up to 7.9 ps early at SS and 3.0 ps at FF. CT-3, CT-6 and CL-2, carried
into this release, are accepted here: the hold-buffer target was met
without them, and 1,356 hold buffers remain on the slot to stream word
crossing and 216 on SRAM inputs, inside the tile. The div_sync ECO
(eco/div_sync_port) is still to come.

Release 1.1 stays buildable from its commit c0e1a79 with the two commands
of its section.

Release 1.1
===========

Release 1.1 of ``wfm_tile`` is the layout of run R34, a ``make signoff
THREADS=7`` of commit c0e1a79 in a clean clone with an empty build folder,
followed by ``make release THREADS=7`` on the same build. It is the first
signed-off release:

* ``make signoff``: ``SIGNOFF PASS wfm_tile: 28 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults, record``, and every own check
  passed.
* ``make release`` (``signoff run --release``): ``SIGNOFF PASS wfm_tile: 29 passed;
  not applicable: frozen, antenna, rebuilt, levels, faults``, with the
  lock and the record check (19 figures against runs/signoff.csv)
  passing.

The stages up to the final GDS have R31's inputs, and R34 reproduced R31's
outputs exactly (R34 record). c0e1a79 changed the abstract's keep-outs,
so the abstract differs from the one that R31 wrote. The commits from
c0e1a79 to the record of R34 change documents, run records, checks and
tools, not stage inputs.

From a clean checkout of c0e1a79 the release is two commands::

    make signoff THREADS=7
    make release THREADS=7

The layout repeats exactly only at the same thread count (R34 record).

Hand-off views
--------------

``make views`` writes the views into build/flow/views from the final
database (integration notes, sections Hand-off views and Keep-outs), and
``make release`` lists their sizes and hashes in build/release/views.txt.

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
     - flow/views.tcl, pass SS, with flow/abstract_keepouts.py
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
     - wfm_tile_SS.lib, wfm_tile_SS_min.lib, wfm_tile_FF.lib,
       wfm_tile_FF_min.lib
     - flow/views.tcl and flow/timing_model.tcl, passes SS and FF, one
       corner a session, from the func SDC without the ports' driving cell

Known limits
------------

These are the design review findings accepted for release 1.1 (design
review, last column), with what each means for the chip:

* The chip places nothing over the tile, routes nothing on M1 to M8 over
  it, and joins the supply straps on their own tracks. Chip signals may
  cross on M9 between the strap pairs. The views hold no coupling from
  those wires (integration notes, section Keep-outs).
* The timing model's ring clock is up to 7.8 ps early at SS and 3.1 ps at
  FF against flat timing with a BUFx2 driver (CR-4). The late side is
  optimistic for ring_in hold and ring_out max at the chip, which allows
  for it or times the ring flat.
* SRAM timing comes from typical views with a derate, so paths through the
  macros are estimates.
* The shift SDC of the views does not hold the FIFO clock gates' SE pins at
  0; a chip-level OpenSTA run in shift adds it (integration notes, section
  Scan).
* Tile-internal, with no effect on the views: the tree stage balances the
  roots with LVT cells that the ECO swaps to SLVT (CT-1); no stage
  rebalances the trees after routing, and the legs pass does not time its
  choice after the edit (CT-7, CT-9, CL-1, CL-3 to CL-6, CL-9); the root
  balance can stop up to 17 ps apart and places the divider cells by name
  (CR-1, CR-2, CR-6); the 48 slot clock nets keep the default spacing
  (CT-10); the legs pass comment and 48 STA-1521 warnings in each shift
  session (CL-7, CL-8).

Carried into later jobs
-----------------------

* Release 1.2, hold-buffer recovery: the scan chains ordered after the
  clock trees (CT-5), the slot to stream word crossing (CT-3), the SRAM
  clocks (CT-6) and the legs pass ahead of the FF extraction (CL-2). The
  tile carries 8,770 HB hold buffers among 56,034 cells, 5,598 of them on
  SI pins alone.
* The div_sync ECO after release 1.2 (eco/div_sync_port): the port register
  on the core tree and its review findings DS-1 to DS-6, with the root
  balance rule of CR-1 and CR-2, CR-6 and CL-10.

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
