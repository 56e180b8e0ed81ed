Integration notes
=================

These notes are for the chip team that places four ``wfm_tile`` instances.
The ports, protocols and reset rules themselves are in the interface
specification.

Clocks
------

* clk_core comes from the chip PLL at 1.0 GHz and enters at the centre of the
  south edge. The tile makes clk_half and clk_quarter itself. The chip's own
  clk_quarter and clk_half registers that talk to the command and stream ports
  must be in phase with the tile's, which div_sync sets.
* Pulse div_sync on clk_core while rst_core_n is low, in every tile at once.
  Any later pulse must come a multiple of four clk_core cycles after the first,
  so that a tile reset alone and synchronized again keeps the phase of the
  tiles that kept running. Without a pulse the divided clocks run at an
  arbitrary phase.
* clk_ring is asynchronous to clk_core. The ring crossing inside the tile
  handles it.
* In mode shift (test_mode and scan_en high) clk_core is the only clock, at
  100 MHz, and feeds every register of the tile.

Resets
------

* rst_core_n and rst_ring_n are asynchronous, active low, and each must be held
  for at least 50 ns. They may be used alone or together, in any order.
* Bank and descriptor contents survive both resets. A core reset stops every
  stream at once, with sample_valid low from the first clk_half edge of the
  reset.

Ring
----

* The ring runs at 100 MHz, eight bits wide, with ring_in_frame high on every
  byte. A frame is 21 bytes. Keep one frame on the ring at a time: send the
  next frame only after the previous one has come back to the master.
* Tiles are addressed by hop count: 0 for the first tile after the master,
  1 for the next, and so on.
* Load banks and descriptors while the engines are idle. A ring access during
  playback is served only in bank cycles that no engine uses, so it cannot
  cause an underflow, but it can wait for a long time.
* A status byte of 0x80 means the tile's core side was in reset and nothing
  was done. Send the frame again after the reset.

Commands and streams
--------------------

* A command is taken on a clk_quarter edge with cmd_valid and cmd_ready high.
  cmd_ready stays low until the command's stream has ended.
* One cmd_start pulse starts every engine that holds a command. The first
  sample of each engine leaves 20 clk_half cycles after the strobe plus the
  engine's own delay, so channels can be deskewed in steps of 2 ns.
* The stream ports have no backpressure. A channel with sample_valid low in the
  middle of a segment has underflowed, which the status register records. The
  design keeps every channel free of underflow with all eight engines on one
  bank.

Result bus
----------

The result bus crosses the tile from south to north in exactly two clk_core
cycles, with 550 ps of budget at each end against the tile's mean clock
arrival. The south and north pins lie in one band over the west end of the
die, at the same x, so tiles can be stacked.

Floorplan and power
-------------------

* Supply straps and pins are on M8 and M9. Signals use M1 to M7 only, so the
  chip can route over the tile on M8 and above between the supply straps.
* For IR analysis each bank macro is taken at 4 mW and each descriptor macro
  at 1 mW. The static drop limit is 2.5 % per rail; the chip's own drop adds to
  the tile's.

Hand-off views
--------------

The tile is delivered as GDS, an abstract LEF, the final netlist, one SDC for
each mode (func and shift), SPEF, and a Liberty timing model for the three
synchronous clocks at SS and FF, each model written in a session with one
corner loaded. The views are built by ``make views`` from the routed database
into build/flow/views:

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - wfm_tile.gds
     - layout
   * - wfm_tile.lef
     - abstract, supply pins on M8 and M9
   * - wfm_tile.v
     - final netlist, fill and taps left out
   * - wfm_tile_SS.spef, wfm_tile_FF.spef
     - extracted parasitics
   * - wfm_tile_SS.lib, wfm_tile_FF.lib
     - timing model, arcs related to clk_core and clk_ring
   * - wfm_tile_func.sdc, wfm_tile_shift.sdc
     - constraints of each mode, written out resolved (ps and fF)

The timing models are written without the input ports' driving cell, so the
chip's own drivers are counted once. The SDC files keep the BUFx2 driving
cell on every input, as the tile was built with it.
