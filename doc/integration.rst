Integration notes
=================

The chip carries four ``wfm_tile`` instances. Each is a hard block of
220.428 x 169.560 um, built flat in the ASAP7 kit, with signals on M7 and below
and its supply pins on M8 and M9. Ports, protocols and reset behaviour are
defined in the interface specification. Release 1.3 is the layout of run
R38, a clean build of commit aecfbaf, which gave ``SIGNOFF PASS`` and
passed the release bars, with every clock target met (clk_core insertion
344.7 ps at SS) and a timing model within 10 ps on every sampled arc
(section Timing model). It is a new layout with a new synthesis: its
ports are those of release 1.2, and its views, scan order, clock arrivals
and hold buffers are new. Other figures below come
from the run that they name, R28 (flow files of commit 86db6d7) where none
is named.

Tiles on the chip
-----------------

The four tiles stand in one column, all in orientation R0, with the north
edge of each facing the south edge of the next. Every result_out pin lies at
the x of the result_in pin of the same bit, so the result bus runs straight
up the column. The command, ring, reset and test pins are on the west edge,
and the sample streams leave on the east edge. A mirrored tile would reverse the
result bus (MX) or move its band to the east end (MY), so neither is used.

* The abstract blocks every metal layer over the whole outline (see
  Keep-outs), so clk_core and div_sync, which enter at the centre of the
  south edge, need a channel between two tiles. The result-bus wires cross
  the same channel straight.
* The ring runs from tile to tile along the west edges. The ring master
  addresses a tile by hop count, 0 for the first tile after it (interface
  specification, section Ring).
* result_out is valid 1000 - 550 = 450 ps after the tile's mean clock
  arrival, and the next tile's result_in budget ends at 550 ps, so the wire
  and the clock offset between two tiles share 100 ps. On the ring
  10 - 4 - 4 = 2 ns are left for the wire between tiles.
* The constraints drive every input with BUFx2_ASAP7_75t_L and load every
  output with 5 fF. The chip times a weaker driver or a heavier load flat.

Pins
----

flow/floorplan.tcl spreads the pins of each group evenly over its span, and
they take the listed layers in turn. The macro band lies at y 43.2 to
127.2 um (R18). Each pin is 0.192 um deep and 0.032 um wide. The own abstract check
compares the abstract LEF with the final DEF in every build, and in R34 all
1,236 signal pins matched by layer and rectangle (section Keep-outs).

======  ================  ======  ====  =====  ==========================================
edge    span (um)         layers  pins  pitch  ports, in order
======  ================  ======  ====  =====  ==========================================
west    y 129.2 to 167.6  M4, M6  73    0.53   from the top cmd_valid[0], cmd_data[0] to
                                               [15], cmd_ready[0], engines 1 to 3 alike,
                                               cmd_start lowest
west    y 45.2 to 125.2   M6      55    1.45   from the top ring_in_data[0] to [7],
                                               ring_in_frame, ring_out_data[0] to [7],
                                               ring_out_frame, clk_ring, rst_core_n,
                                               rst_ring_n, test_mode, scan_en, scan_in[0]
                                               to [15], scan_out[0] to [15]
west    y 2.0 to 41.2     M4, M6  72    0.54   engines 4 to 7 as above, engine 4 at the top
east    y 2.0 to 167.6    M4, M6  520   0.318  from the top sample_valid[0], sample_data[0]
                                               to [63], channels 1 to 7 alike
south   x 2.0 to 51.3     M5, M7  257   0.192  from the west result_in_data[0] to [255],
                                               result_in_valid
north   x 2.0 to 51.3     M5, M7  257   0.192  result_out in the same order, at the same x
south   x 109.2 to 111.2  M5      2     1.0    clk_core (x 109.69 in R18), div_sync
                                               (x 110.70)
======  ================  ======  ====  =====  ==========================================

Pins snap to the nearest track. Because M5 and M7 tracks differ, neighbouring
result pins stand 0.14 and 0.244 um apart in turn (R18). An M6 pin that
falls in the row of an M6 supply strap pair (1.04 um in every 10.8 um) is
moved to the nearer side of that row, by at most 0.52 um (from R22 on; R18's
M6 pins lie on the even spread).

Clocks
------

clk_core enters at the centre of the south edge on M5, and clk_ring on the
west edge on M6, beside the band. The chip launches and captures the command
and stream ports on clocks in phase with the tile's clk_quarter and clk_half
(interface specification, section Clocks).

Every port budget counts from the mean arrival of its clock at the tile's
registers, and the resolved SDC of the views names the register whose clock
pin stands for that mean (``-reference_pin``). The chip balances its clock to
that arrival. The insertion delay to expect is taken from the insertion-delay
own check of the last whole run, which reports the latest clock sink,
measured from the tile's clock pin on the routed database:

===========  ======  =========  =========
clock        target  R38 at SS  R38 at FF
===========  ======  =========  =========
clk_core     350 ps  344.7 ps   230.2 ps
clk_half     420 ps  346.8 ps   223.8 ps
clk_quarter  420 ps  326.0 ps   213.9 ps
===========  ======  =========  =========

The mean arrivals that the port budgets count from are 325.7 ps (clk_core),
335.2 ps (clk_half), 316.0 ps (clk_quarter) and 281.4 ps (clk_ring) at SS,
and 210.2, 216.7, 209.7 and 199.7 ps at FF (R38, sign-off's clocks check).
The ECO stage swaps the clock root cells to SLVT, and the finish stage the
clock cells of the latest branches.

* div_sync is sampled on clk_core with 0.5 ns of input delay. It is pulsed in
  every tile at once while rst_core_n is low. A pulse on the first clk_core
  edge after rst_core_n rises still loads the divider and one on the second
  edge may, since the divider's reset has its own synchronizer. Later pulses
  are ignored. Without a pulse the divided clocks run at an arbitrary phase.
* Every div_sync pulse comes a multiple of four clk_core cycles after the
  first. A tile that is reset alone then takes the next pulse and keeps the
  phase of the tiles that kept running, which ignore it. Any other spacing
  moves the reset tile by one to three clk_core cycles (interface
  specification, section Clocks).
* In a simulation without delays a divided-clock register takes data from a
  clk_core register one cycle early (specification, section Clocks), so
  margins come from the reference model and not from chip simulation.

Resets
------

Both resets are active low, asserted asynchronously at the pin and released
through a two-stage synchronizer in each domain, so the chip needs no timed
release. They may be asserted and released in any order. Each minimum below
covers every synchronizer that the reset must reach. The first access after
each reset is given in the interface specification, section Resets.

==========  =======  ===============================  ==============================================
reset       minimum  clears                           alone
==========  =======  ===============================  ==============================================
rst_core_n  50 ns    clk_core, clk_half, clk_quarter  Every stream stops, and the engines, command
                                                      port and underflow flags are cleared. Banks
                                                      and descriptors keep their contents. A ring
                                                      frame for the tile returns with status 0x80,
                                                      and a write that the reset cut may or may not
                                                      have been made (a descriptor possibly in one
                                                      table only), so the master writes it again.
rst_ring_n  50 ns    clk_ring                         The ring node is cleared and its frames are
                                                      lost. Playback goes on.
==========  =======  ===============================  ==============================================

In mode shift the tester holds rst_core_n and rst_ring_n high for the whole
shift, because the synchronizers are bypassed there. Resets are applied with
scan_en low.

Scan
----

The tile has sixteen full-scan chains, each inside one functional clock
domain. In mode shift test_mode and scan_en are 1. test_mode switches the
bypass muxes, which feed clk_core to the divided and ring trees, and bypasses
the reset synchronizers. scan_en selects the scan path of every flop and
drives the test enable of the FIFO clock gates. The scan clock enters on
clk_core at 100 MHz, and clk_ring is held low. The tester keeps 4 ns of the
10 ns period outside the tile on every port, each way. In mode func both
enables are held at 0, and the scan ports keep a 0.5 ns budget against their
chain's clock.

========  ===========  =====================
chains    clock        flops per chain (R38)
========  ===========  =====================
0 to 10   clk_core     992 (chains 0 and 5), 991
11 to 13  clk_half     582, 581, 581
14        clk_quarter  160
15        clk_ring     184
========  ===========  =====================

From release 1.2 the chains are stitched twice: by position at placement
(build/flow/reports/4_scan_chains.rpt), and again in the order of the clock
trees at the tree stage (build/flow/reports/5_scan_chains.rpt), which is
the order of the routed netlist and of the views. A tester's patterns must
follow the second report. In R38 the scan shift check passed on all 16
chains and 12,991 flops over 1,248 shift cycles, with every chain's head,
tail and clock as the report gives. The reset synchronizer stages,
including the register that gives the ring side its copy of the core
reset, stay off the chains.

In shift, scan_en holds the SE pin of every FIFO clock gate at 1, and
OpenSTA then passes no rising edge through the gate, so 6,192 FIFO slot
registers are left without a clock in that mode. The flow and the
project's clock check therefore time shift with the 48 SE pins held at 0,
which keeps the same clock arcs (flow/shift_gates.tcl). The shift SDC of
the hand-off views does not carry that case, so a chip-level OpenSTA run in
shift should add it (set_case_analysis 0 on the SE pins of the ICGx4 cells)
to time the FIFO slots.

Supply and IR drop
------------------

The VDD and VSS pins are the block's M8 and M9 straps, in VDD and VSS pairs
over the whole core. flow/pdn.tcl rebuilds the pins from these two layers
alone.

=====  ==========  ==========  ==================  ==========  ===========
layer  direction   width (um)  pair spacing (um)   pitch (um)  R18 pitch
=====  ==========  ==========  ==================  ==========  ===========
M8     horizontal  1.6         1.0 (0.4 in R18)    10.8        21.6
M9     vertical    1.6         1.0 (0.4 in R18)    21.6        21.6
=====  ==========  ==========  ==================  ==========  ===========

The requirements (section Targets) give the tile 2.5 % static drop per rail
as its share of the chip's budget, and the chip's own drop to these pins adds
to it. R38 measured 1.25 % on VDD and 1.74 % on VSS (R18, on the older
grid, 3.09 % on VDD). The tile draws 80.36 mW at the typical corner over the
workload, 62.2 mW of it in the SRAMs (R38).

Keep-outs
---------

The tile uses M1 to M7 for cells and signals and keeps M8 and M9 for its
supply straps. Over the tile the chip may do the following, and nothing
else:

* M1 to M7 and the six Vt implant layers: nothing. No cell is placed over
  the tile and no wire crosses it on these layers.
* M8: only the chip's own M8 supply straps, and only where they lie exactly
  on the tile's M8 straps with the same net. The tile's M7 carries clock
  trunks and signal wires directly below, and its parasitics hold no
  coupling to wires above it, so the chip routes no signal on M8 over the
  tile.
* M9: the chip's M9 supply straps on the tile's M9 straps, with the same
  net, and chip signals in the channels between the strap pairs (17.4 um
  wide), at the kit's spacing from the straps. The tile's views hold no
  coupling from such wires to its M7 wires two layers below. A chip that
  needs it extracts those wires flat over the tile's DEF.

The straps, measured from the tile's origin in orientation R0 by the own
abstract check of R34:

=====  ===  ==========  ==========  ==========  ============  =====  ====================
layer  net  direction   width (um)  pitch (um)  first centre  count  extent (um)
=====  ===  ==========  ==========  ==========  ============  =====  ====================
M8     VSS  horizontal  1.6         10.8        y 6.77        15     x 0 to 220.428
M8     VDD  horizontal  1.6         10.8        y 9.37        15     x 0 to 220.428
M9     VSS  vertical    1.6         21.6        x 1.0         11     y 0.261 to 169.299
M9     VDD  vertical    1.6         21.6        x 3.6         11     y 0.261 to 169.299
=====  ===  ==========  ==========  ==========  ============  =====  ====================

To join them, the chip's M9 grid over a tile at (X, Y) has straps of 1.6 um
at a pitch of 21.6 um, VSS centred at X + 1.0 um and VDD at X + 3.6 um, and
lands on all 22 of them. Its M8 straps over the tile, if any, are 1.6 um
wide with VSS centred at Y + 6.77 um and VDD at Y + 9.37 um, at a pitch of
10.8 um. The tile is 169.56 um high, which is not a whole number of M8
pitches, so tiles in one column share an M8 grid only where their origins
lie a multiple of 10.8 um apart (172.8 um with a 3.24 um channel, for
example).

The abstract LEF matches this statement. ``write_abstract_lef
-bloat_occupied_layers`` blocks every layer that the tile uses over the
whole outline, and flow/abstract_keepouts.py then replaces the M8
obstruction by the 31 bands between the straps and removes the M9
obstruction. The straps are pins of VDD and VSS on both layers. The own
abstract check (scripts/check_abstract.py, ``make own-checks``) compares the
LEF with the final DEF: the obstructions by layer, the strap pins with the
DEF's supply wiring, no signal metal on M8 or M9, and every signal pin by
layer and rectangle. It fails on an M9 obstruction over the outline, as
release 1.0's abstract had, and on a strap moved by 0.2 um
(``make own-checks-negative``).

Hand-off views
--------------

``make views`` writes the views from the final database into
build/flow/views, with one OpenROAD run for each corner or mode
(flow/views.tcl).

=====================  ============================================  =====
file                   view                                          pass
=====================  ============================================  =====
wfm_tile.gds           layout, copied from 6_final.gds
wfm_tile.lef           abstract, section Keep-outs                   SS
wfm_tile.v             final netlist without fill and taps
wfm_tile_SS.spef       parasitics, ``extract_parasitics``            SS
wfm_tile_FF.spef       parasitics, ``extract_parasitics``            FF
wfm_tile_func.sdc      constraints of mode func, ``write_sdc``       SS
wfm_tile_shift.sdc     constraints of mode shift, ``write_sdc``      shift
wfm_tile_SS.lib        timing model, latest arcs                     SS
wfm_tile_SS_min.lib    timing model, earliest arcs                   SS
wfm_tile_FF.lib        timing model, latest arcs                     FF
wfm_tile_FF_min.lib    timing model, earliest arcs                   FF
=====================  ============================================  =====

Both SPEF files come from the kit's one set of extraction rules, and in the
views written from R18's database they differ only in their header. The SDC
files are written out resolved, in ps and fF, and keep the BUFx2 driving cell
and the 5 fF load. The shift SDC is written on the SS parasitics.

Timing model
~~~~~~~~~~~~

flow/timing_model.tcl writes the model in the views run of its corner. It
times the final netlist with that corner's parasitics and the func
constraints, derates included and the ports' BUFx2 left out, and writes what
it finds at every port. The max library holds the latest clock-to-output
arcs and the min library the earliest, and both hold the same setup and hold
constraints. The chip reads the pair at each corner:

.. code-block:: tcl

   read_liberty -corner SS -max wfm_tile_SS.lib
   read_liberty -corner SS -min wfm_tile_SS_min.lib
   set_timing_derate -early 1.0 -cell_delay [get_lib_cells */wfm_tile]
   set_timing_derate -late 1.0 -cell_delay [get_lib_cells */wfm_tile]

* The arcs already carry the tile's derates (5 % on cells and wires, 10 % on
  the SRAMs), so the chip exempts the tile from its own cell derate, as in
  the last two lines.
* At SS the earliest output comes 61 to 78 ps before the latest on the
  sampled ports. A chip that reads the max library alone times hold against
  the latest outputs.
* Outputs are tabled by the load on the pin (0.72 to 46.08 fF). Output pins
  have no capacitance of their own, since the tables hold the tile's wire up
  to the pin.
* Setup and hold are tabled by the data transition at the pin (5 to
  320 ps). Nearly every data input starts with a hold buffer (HB4xp67), and
  at SS a cmd_data setup moves by about 100 ps over the table.
* Every arc counts from an ideal edge at clk_core or clk_ring. The clock pins
  carry their earliest and latest insertion as clock tree paths. OpenSTA
  takes these out of the arcs when the clocks are ideal, so the chip times
  the tile with propagated clocks.
* rst_core_n and rst_ring_n have no arcs, because the tile bounds them by a
  path delay only, and test_mode and scan_en none, because mode func holds
  them.

OpenSTA (3.1.0, as in the installed OpenROAD) parses the Liberty
``generated_clock`` group of a cell and ignores it without a warning, and a
Liberty cell has no other way to define a clock inside it. The ports on
clk_half and clk_quarter (every cmd_* and sample_* port, and the scan ports
of chains 11 to 14) are therefore related to clk_core. Their arcs count from
the clk_core edge on which the divided clock rises and include the divider.
The timer then takes every clk_core edge as a launch or capture edge, so the
chip gives the ratio of its own clocks, which are in phase with the tile's,
as multicycle paths through the tile's pins:

===========================  ===============  ====================  ====================
tile pins                    chip clock       setup                 hold
===========================  ===============  ====================  ====================
cmd_valid, cmd_data,         as clk_quarter   ``4 -setup -end``     ``3 -hold -end``
cmd_start
cmd_ready                    as clk_quarter   ``4 -setup -start``   ``3 -hold -start``
sample_data, sample_valid    as clk_half      ``2 -setup -start``   ``1 -hold -start``
===========================  ===============  ====================  ====================

With these, a wrapper around the SS model with one flop on each side timed
the command inputs over 4 ns, cmd_ready over 4 ns and the streams over 2 ns,
and each hold on the launching edge.

Model check
~~~~~~~~~~~

``make own-timing-model`` reads each pair of libraries as the chip would, as
one ``wfm_tile`` instance in a wrapper with the BUFx2 on every input and
5 fF on every output. It compares the model with flat timing of the final
netlist, the views' SPEF and the func SDC at the same corner, for a sample of
ports on each interface. It compares the setup and hold requirement of every
input against its clock edge, and the latest and earliest output after the
launching clock edge. Every figure counts from the external launch at the
driver's input, so the port budgets drop out and both sides carry the same
BUFx2. The tolerance is 10 ps at both corners. These differences are not
faults of the model:

* The model counts from an ideal clock edge, while flat timing carries the
  BUFx2's slew into the first clock stage.
* The wrapper's BUFx2 drives each pin's capacitance as one lumped load,
  where flat timing drives the wire behind the pin.
* 5 fF lies between two table indices, where interpolation adds under 0.5 ps.

The clk_ring pin drives one BUFx12 beside it, as clk_core's pin does, so
the pin's capacitance in the model is 3.5 fF (1.7 fF for clk_core). On R29's
database every sampled arc is within 10 ps:

=====================  ======================  =======================
figure                 SS                      FF
=====================  ======================  =======================
worst difference       -8.0 ps, ring_in_frame  -3.1 ps, ring_in_frame
                       hold                    hold
other interfaces       within 4.8 ps           within 2.1 ps
sampled arcs missing   0                       0
=====================  ======================  =======================

The ring arcs still carry the largest difference. The model's ring clock
comes about 8 ps early at SS, because the model counts from an ideal edge at
the pin and the check's BUFx2 gives u_ring_root a 29 ps slew. That is
optimistic for ring_in hold and the latest ring_out at the chip, so a chip
that drives clk_ring with a slower edge than a BUFx2 gives should keep
10 ps of margin on the ring ports or time the ring flat from wfm_tile.v,
the SPEF of the corner and wfm_tile_func.sdc.

Up to R28 the pin's net was the whole 25.1 fF wire from the west edge to
the ring clock mux at the south centre, and a Liberty pin carries only a
capacitance. At SS the BUFx2 took 65.6 ps into that capacitance as one load,
against 90.9 ps into the wire in flat timing, and the ring arcs were up to
14.0 ps off at SS and 10.3 ps at FF (R28). Every other interface was then
within 4.8 ps at SS and 2.1 ps at FF.

R22's first views came from ``write_timing_model``. They had no arcs for the
ports on the divided clocks (64 sampled arcs missing at each corner), left
out the derates and gave one clock-to-output table for max and min, and
missed by +85.8 ps at SS (result_out_data[255] earliest) and +43.3 ps at FF.

What was not checked
--------------------

* The SRAM macros have typical views only. The flow uses them at every
  corner with a 0.90 early and 1.10 late cell derate, twice the derate of the
  standard cells (constraints/wfm_tile_common.tcl), so paths through the
  SRAMs are estimates.
* Only mode shift is constrained for test, so capture at the scan clock is
  not timed.
* The timing model check compares a sample of ports (one command bit per
  engine, both ends of every stream channel, every 64th result bit and each
  single-bit port), not every port, and drives every input with the BUFx2 of
  the constraints. Another driver was tried only on clk_ring, before it had
  its pin buffer.
* The multicycle paths for the divided-clock ports were tried on a small
  wrapper only, not in a chip run.
* The ring arcs of the timing model put the ring clock up to 8.0 ps early
  at SS against flat timing with a BUFx2 driver (R29), within the 10 ps
  tolerance but on the optimistic side for ring_in hold.
