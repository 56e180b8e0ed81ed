wfm_tile specification
======================

``wfm_tile`` is the shared waveform memory tile of a 32-channel qubit control
ASIC. The chip carries four tiles, each of which stores the I/Q envelopes for
eight drive channels and plays them out at 1 GS/s per channel. The block is
built in the ASAP7 kit at 1.0 GHz and is implemented flat, as one level.

Eight playback engines fetch 128-bit words from eight word-interleaved SRAM
banks through per-bank arbiters and two read crossbars into per-channel
prefetch FIFOs. The FIFOs drain at 500 MHz as 64-bit, two-sample streams on
the east edge. Commands and the start strobe arrive on the west edge on
clk_quarter. A register ring node on clk_ring loads banks and descriptors. The
readout result bus passes through the tile from south to north in two
clk_core stages.

Ports, registers, frame format, latencies and reset behaviour as seen from
outside are given in the interface specification. This
document describes how the block is built.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - count
     - clock
     - contents
   * - clocks and resets
     - ``wfm_clock_reset``
     - 1
     - clk_core, clk_ring
     - divider, div_sync register, bypass muxes, reset synchronizers
   * - command port
     - ``wfm_cmd_port``
     - 1
     - clk_quarter
     - command registers, start strobe, cmd_ready
   * - playback engine
     - ``wfm_engine``
     - 8
     - clk_core
     - descriptor fetch, address and repeat counters, credits, head-word
       register, one request at a time
   * - descriptor table
     - ``wfm_desc_table``
     - 2
     - clk_core
     - fakeram_256x64, four engines and the ring
   * - bank
     - ``wfm_bank``
     - 8
     - clk_core
     - request registers, arbiter with granted-request mask, fakeram_256x128,
       read register
   * - crossbar
     - ``wfm_crossbar``
     - 2
     - clk_core
     - AND-OR collection for four FIFOs (north: 0 to 3, south: 4 to 7)
   * - prefetch FIFO
     - ``wfm_fifo``
     - 8
     - clk_core write, clk_half read
     - D word slots of 128 bits with a last flag, stream word register,
       64-bit output register, start timer
   * - ring node
     - ``wfm_ring_node``
     - 1
     - clk_ring
     - framing, hop count, frame buffer
   * - ring crossing
     - ``wfm_ring_cdc``
     - 1
     - clk_ring and clk_core
     - request and acknowledge handshake, held data, ring accesses to banks,
       tables and the status register
   * - result pipe
     - ``wfm_result_pipe``
     - 1
     - clk_core
     - two 257-bit stages
   * - wrappers
     - ``wfm_sram_256x128``, ``wfm_sram_256x64``, ``wfm_clock_gate``,
       ``wfm_clock_mux``, ``wfm_sync``, ``wfm_reset_sync``
     -
     -
     - the only modules that name kit cells or macros

The FIFO depth D is the parameter ``DEPTH`` of ``wfm_tile`` (4 to 6), set to
6 (see Size and area).

Addressing and descriptors
--------------------------

A word address w has 11 bits (2,048 words). It selects bank w[2:0] and row
w[10:3], so consecutive words lie in consecutive banks. A descriptor is one
64-bit word of a descriptor table.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 10:0
     - start
     - word address of the first word
   * - 22:11
     - length
     - words in the segment; bits 10:0 give the length and 0 there means
       2,048, so 2,048 is written as 0x800; bit 22 is ignored
   * - 38:23
     - repeats
     - times the segment is played; 0 means 65,536
   * - 63:39
     -
     - reserved, read as written

Word addresses wrap from 2,047 to 0 inside a segment.

Fetch pipeline
--------------

A register loaded at the end of cycle n is seen in cycle n+1. All cycles are
clk_core cycles.

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - what
   * - c
     - engine
     - request register (valid, word address, urgent) drives the broadcast
       to all eight banks
   * - c+1
     - bank
     - request register holds the engine's request if it is for this bank;
       arbitration; grant and row address reach the SRAM pins and are
       captured; the grant register is loaded
   * - c+2
     - bank
     - SRAM read; the grant is seen by the engine; the read register is
       loaded with the data and a one-hot owner
   * - c+3
     - crossbar
     - AND-OR collection into the FIFO slot, written at the end of c+3

The engine sees its grant in cycle c+2 and loads its next request at the end
of c+2, so a new request is seen by the banks from cycle c+4. Until then the
bank's request register still holds the granted request, so a bank masks an
engine that it granted in cycle c+1 during cycles c+2 and c+3. Each engine has
at most one request outstanding, so no FIFO takes two words in one cycle and
words reach each FIFO in request order. A granted fetch reaches its FIFO two
cycles after the grant, which leaves three of the five allowed cycles spare for
wire pipelining. No spare stage is used.

Arbitration
-----------

Each bank arbitrates in cycle c+1 over the eight engines' request registers
and the ring. A request is urgent when its engine is playing (its stream word
register has taken the segment's first word) and has two or more free FIFO
slots, counting the slot that the request will fill. The engine recomputes the
urgent bit in every cycle while the request waits, and the bank's request
register follows it. The bank
grants an urgent request first, then an ordinary one, and the ring only when
no engine asks. Inside each class the priority rotates, starting after the
engine granted last by this bank.

The urgent class closes the case where a long segment shares a bank with
engines that repeat a short one. Engines that play a repeated segment skip the
head word at every wrap, so they reach the next bank early and, under plain
rotation, can take it ahead of an engine that is already a word behind. The
reference model shows the loss at every depth without the urgent class, and
none with it (see Throughput and FIFO depth).

The ring is served last so that ring traffic never delays playback. A ring
access during playback waits for a free bank cycle.

Credits and the head word
-------------------------

Each engine counts the FIFO slots that it has claimed. It claims a slot when
it loads a request (or a head-word insertion) and learns of a freed slot from
the FIFO's read count, a clk_half register that it reads directly on
clk_core. A slot is freed when its word moves into the stream word register on
a clk_half edge, the engine can load a request for it at the end of that
clk_core cycle, and the banks see the request two clk_core cycles after the
edge.

The first word of a segment is written into the engine's 128-bit head-word
register as it arrives. On every repeat after the first, the engine inserts the
head word into its FIFO instead of fetching it. The insertion behaves as a
request granted in its own first cycle: it is written into the FIFO at the end
of cycle c+3, and the engine's next request follows at c+3. A one-word segment
is therefore fetched once, and the wrap of a repeated segment never asks one
bank twice in a row.

The engine marks the last word of the command with the FIFO's last flag. The
stream stops after that word's second beat.

Stream side
-----------

The read side of each FIFO runs on clk_half. The start strobe is registered in
the command port on clk_quarter, and each FIFO's start timer is loaded from
the strobe on the next clk_half edge. The timer takes the delay from the
command port's held command, which is loaded no later than the strobe, so a
command taken on the strobe's own edge starts with its own delay also in test
mode, where the three domains share clk_core. One clk_half cycle before the first
sample, the stream word register takes the first word. The output register
then takes bits 63:0 and, one clk_half cycle later, bits 127:64, on which edge
the stream word register takes the next word and frees its slot. When the
next word is not there in time the output is invalid for that cycle, the
stream resumes with the next word when it arrives, and the channel's
underflow flag is set.

Throughput and FIFO depth
-------------------------

Each engine needs one word every four clk_core cycles. Eight engines need two
words per cycle from eight banks. The worst case is all eight engines
starting the same segment on one strobe, so that each of their requests lands
on one bank in the same cycle and the last one waits seven cycles.

The reference model (model/wfm_model.py) runs the pipeline above cycle by
cycle with the rotating arbiter, credits, the request-register cycle, segment
wraps, the head-word register and the urgent class. Its worst margin between
a word's arrival in the FIFO and its first use gives the table below, from
``python3 model/wfm_model.py table --spares``, ``mixed`` and ``sweep``.

.. list-table::
   :header-rows: 1

   * - depth D
     - aligned, no spare stage
     - aligned, one spare stage
     - aligned, two spare stages
     - mixed lengths, urgent class
     - mixed lengths, plain rotation
   * - 4
     - 3
     - 2
     - 1
     - 3
     - -3
   * - 5
     - 7
     - 6
     - 5
     - 7
     - -3
   * - 6
     - 11
     - 10
     - 9
     - 11
     - -3

The margin of a word is h - w - 1 clk_core cycles, where w is the edge at the
end of the cycle in which the word is written into the FIFO and h is the
clk_half edge at which the stream word register takes it. Zero is just in
time. The mixed case is the one of R-1 in the design review (engines 0 to 6
repeat nine words, engine 7 plays a long segment, all from bank 0). Under plain
rotation it underflows at every depth, on the first wrap at D = 4 and just
before the second and third wraps at D = 5 and D = 6. A sweep over random
lengths from 1 to 33, long segments, start banks, repeats, start delays and
staggered strobes found no case worse than the aligned one under the urgent
class, and several underflows under plain rotation. Counting an engine that is
still prefilling as urgent lost two cycles in one random case, which is why the
urgent bit waits until the engine plays.

With all eight commands taken on the strobe's own edge, the last prefill word
is written 26, 29 and 32 clk_core cycles after the strobe at D = 4, 5 and 6.
The smallest start latency without underflow is 10 clk_half cycles, so the
latency of 20 leaves 10 clk_half cycles to spare.

Size and area
-------------

The plan put the tile at about 50,000 placed standard cells and let D choose
between 4 and 6 to come nearest. Synthesis and placement of the full tile
(runs R02 to R05) gave:

.. list-table::
   :header-rows: 1

   * - D
     - registers
     - synthesized cells
     - placed cells
   * - 4
     - 10,980
     - 41,925
     - 42,273
   * - 5
     - 12,028
     - 43,120
     - not placed
   * - 6
     - 13,076
     - 45,354
     - 45,863

Placed cells exclude taps, fill and decap, and include the scan flops, the
scan-enable tree and the repair buffers. D = 6 comes nearest and is still
about 4,000 short, so the planned size is corrected to about 46,000 placed
cells before the clock trees and hold repair. Nothing is added to reach the
old figure.

The sign-off limits give a cell count of 100,000. It is the ceiling of the
sign-off size check, which lets synthesis reach at most 1.5 times it, and it
is set at twice the plan's estimate because synthesis settings alone move the
count by about half. It is not the planned size. The last whole run placed
56,905 cells after routing (run R18).

At D = 6 the cell area at synthesis is 7,162 um2 and the macros take
12,640 um2. At 53 % utilization and 1.3:1 the die is 220.4 x 169.6 um
(37,376 um2), and the east column beside the last bank is 34.9 um wide, above
the 14 um tap floor.

RTL freeze
----------

The RTL is frozen at commit 147a3f7's sources (run R08). The outline is fixed
with it:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 220.428 x 169.560 um
   * - die area
     - 37,376 um2
   * - core
     - 220.428 x 169.020 um
   * - utilization at floorplan
     - 53.15 % (7,162 um2 of cells at synthesis and 12,640 um2 of macros)

From here on an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit and in the run records.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup uncertainty
     - contents
   * - clk_core
     - port clk_core
     - 1.0 ns
     - 30 ps
     - SRAMs, engines, banks, crossbars, FIFO write, result pipe, ring
       crossing core side
   * - clk_half
     - divider bit 0
     - 2.0 ns
     - 60 ps
     - FIFO read side, stream output registers
   * - clk_quarter
     - divider bit 1
     - 4.0 ns
     - 120 ps
     - command port
   * - clk_ring
     - port clk_ring
     - 10.0 ns
     - 300 ps
     - ring node, ring crossing ring side
   * - scan_clk
     - port clk_core in mode shift
     - 10.0 ns
     - 300 ps
     - every register

Hold uncertainty is 8 ps on every clock. The divider is a 2-bit down counter on
clk_core (11, 10, 01, 00). Its bit 0 is clk_half and its bit 1 is clk_quarter,
so both rise together when the counter wraps to 11. The generated clocks are
defined at the output of the bypass muxes behind the counter. Paths between
clk_core, clk_half and clk_quarter are synchronous and timed at the nearest
edges, with no multicycle path.

div_sync is registered on clk_core. While the divider's reset is asserted, a
high div_sync loads the counter with 11 on the next edge, so clk_half and
clk_quarter rise on the first clk_core edge after the edge that samples
div_sync, and on every fourth edge after it for clk_quarter. Outside reset
div_sync is ignored, because re-phasing a running divider can shorten a
clk_quarter period to 3 ns. The divider runs during reset, so the reset
synchronizers of the divided clocks keep working.

The divider has its own reset synchronizer and div_sync register, clocked from
the first root buffer with the counter. No timed path runs from the main tree
into the divider. The synchronizer holds the divider's reset for two clk_core
edges after rst_core_n rises, so a pulse sampled on the first of them still
loads the counter.

In a simulation without delays the divided clocks rise one delta step after
clk_core, because a register makes them. A clk_half or clk_quarter register
then takes data that a clk_core register launched on the same edge, one cycle
earlier than the timed hardware does. Every such path in the design is a
level or a count that is read again on later edges, so the outcome is the same
and only some timing shifts by one clk_core cycle in simulation (FIFO refill is
seen one cycle early, and cmd_ready can rise one clk_quarter cycle early).
Margins are therefore taken from the reference model, not from simulation.

Modes
-----

In mode ``func``, test_mode and scan_en are 0. In mode ``shift`` they are 1:
the bypass muxes feed clk_core straight to the clk_half, clk_quarter and
clk_ring trees, the reset synchronizers are bypassed so that the resets stay
controllable, and one scan clock shifts every chain.

Resets
------

rst_core_n resets the clk_core, clk_half and clk_quarter domains and rst_ring_n
the clk_ring domain. Both are active low, asserted asynchronously at the pin
and released through a two-stage synchronizer in each domain. Registers use
synchronous reset from the synchronizer of their own domain, because no ASAP7
scan flop has an asynchronous one. Each side of the ring crossing also sees the
other side's reset through a synchronizer. The ring side reads the core reset
as data (the 0x80 answer and the node's next state) and clears none of the
registers that it steers, so its synchronizer ends in one more clk_ring
register. That copy is asserted and released on clk_ring edges only, and every
register it steers sees one value. Data registers whose contents are
qualified by a reset valid bit have no reset.

Floorplan
---------

The ten macros form one band across the middle of the die. The descriptor
tables stand at the west end of the band, flush with the west edge, one above
the other, pins east. The banks form four facing pairs (MY, channel, R0),
pairs abutting back to back, so that each 7 um channel holds both banks'
request registers, arbiters, address and write-data fan-out, read registers
and hold buffers. The north strip holds engines 0 to 3 at its west end and
FIFOs 0 to 3 at its centre, and the south strip mirrors it for 4 to 7. Output
registers stand in an east column at least 14 um wide. The band needs
150.5 um of macros and five 7 um channels, so the die must be at least 200 um
wide.

Read data leaves each channel north and south over its own banks on M5 and
M7. In each strip it is collected by an AND-OR chain per FIFO running
east-west on M4 and M6. The pass-through corridor runs north-south over the
descriptor tables and the engines at the west end, on M5 and M7. Its first
stage stands at the south edge and its second at the north edge.

Clock trees
-----------

clk_core enters at the south centre and drives one root buffer. The divider
registers, the divider's reset synchronizer and the div_sync register hang on
it, so the divided clocks start one clock-to-output after the root, and the
core tree carries a matching buffer at its head. Every other load of a root
register, such as logic far across the core, hangs behind a buffer beside
the register, so that no long wire slows a divided clock. In
mode shift the bypass legs are taken after a delay that matches the divider,
and the clk_ring tree is delayed to the clk_core mean.

clk_ring enters on the west edge, against the north descriptor table, and
its one load is the ring clock mux at the south centre, beside the test
legs. The pin drives one BUFx12 (u_ring_root) in the first free column east
of it, and that buffer drives the wire to the mux. The pin then carries a
short wire and one cell input, as clk_core's pin does. A Liberty pin has only
a capacitance, so with the whole wire on the pin (25.1 fF) the timing
model's ring arcs differed from flat timing by 14.0 ps at SS for a BUFx2
driver (run R28, integration notes, section Timing model).

The tree stage sizes those legs on estimated wires, and on the routed
database they land elsewhere. In run R25 the ring sinks arrived at 306 to
326 ps at SS in shift and the half sinks at 369 to 403 ps, so scan_clk spread
over 96.7 ps. The ECO's first pass therefore measures every domain's earliest
and latest scan_clk sink on the extracted routes, together with the arrival
at each tap of the test delay chain. Each mux's test leg is then moved to a
tap, and the ring leg gets BUFx2 cells, so that all scan_clk sinks fall
within 60 ps with the least movement. The trees below the muxes do not
change. In func the mux selects stop clk_core at the test legs, so no
func sink sees them.

The root cells take their SLVT flavour in the ECO, on the routed database.
These are the cells between the clock ports and the spines (the root
buffers of both pins, the delay buffers, the divider registers and their
inverters, the muxes and their drive buffers, the test chain and the spine
balance cells; 27 in run R28, before the clk_ring pin had its buffer). The
spine, trunk, tap and leaf buffers below are SLVT from the tree stage on,
and the swap moves no wire. On R26's
routed database it took clk_core's insertion at SS from 359.4 to 339.2 ps,
clk_half's from 383.7 to 352.8 ps and the clk_core to clk_half spread from
62.5 to 44.3 ps. The root balance of the tree stage still runs with LVT
root cells, so the roots are balanced on cells that change afterwards.

The balance buffers that the tree stage adds below the spines and the slot
clock gates are LVT. The finish stage gives those on every branch whose
sinks arrive within 5 ps of their insertion target at SS their SLVT twin
(flow/clock_late.tcl), again with no wire moved. In run R38 it swapped 22
cells and took clk_core's latest sink from 356.2 to 344.7 ps.

Below its root every clock has the same four levels, built by the flow
rather than by the tree builder:

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - group
   * - leaf
     - BUFx12 (SLVT)
     - at most 24 sinks within 20 um
   * - tap
     - BUFx16f (SLVT)
     - at most 10 leaves within 60 um
   * - trunk
     - BUFx16f (SLVT)
     - at most 8 taps within 120 um
   * - spine
     - BUFx16f (SLVT)
     - at most 4 trunks

A group is formed by halving the longer side of its members' box until the
count and span fit, and its buffer stands at the members' centre (moved to
the nearest macro edge if that falls on a macro). The 48 FIFO slot clock
gates (ICGx4) stand beside the taps under the trunks, each over its own
leaves, so a gated register is also two cells below a trunk. Each SRAM clock
pin has a BUFx12 of its own, fed beside the nearest core leaf.

The spine and trunk wires differ in length, so the subtrees under one root
arrive up to 200 ps apart before balancing. Going down from the spines, every
buffer or gate whose registers are early on average against the latest of its
level gets BUFx2 delay cells at its input, so that cells rather than wire
make up the difference. The leaves are left as built. The roots of clk_core,
clk_half and clk_quarter then get BUFx12 delay cells until their mean arrivals
agree within 10 ps at SS. Each round delays the earliest root, or the two
earliest together, whichever gives the smaller spread, and stops when
neither shrinks it. No step may take a root more than 5 ps past the latest
mean of that round. The pair is needed where two roots are within a step of
each other. Once, with clk_core and clk_quarter 0.1 ps apart, neither step
alone shrank the spread and the balance stopped at 37.6 ps, and the pair
rule ends the same state at 15.5 ps. On the committed placement both rules
end at 10.7 ps. The cap is taken from each round's latest mean and applies
to predicted steps, so a root can still end up to about 10 ps past the
first round's latest, and the balance can stop up to 17 ps apart where no
whole step fits (design review, findings CR-1 and CR-2).

The tree stage runs on one thread, and its result repeats exactly. The
divider cells are placed in the order of their names. Up to run R28 they
were placed in the order of their Tcl handles, which follow memory
addresses, so two builds from one placement could differ (runs R16 and R18,
and three builds from R28's placement with 8.7, 8.9 and 8.8 um of
displacement).

The tree builder's H-tree branched in two at every buffer, with seven levels
under the core root, and gave 94 ps of skew inside clk_core at the tree
stage, against 36 ps with these trees (run R20).

Delay budget
~~~~~~~~~~~~

Delays in ps on the latest path of each clock at the tree stage, with
estimated parasitics (run R20, the tree of R22), clock pin included.

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core SS
     - clk_core FF
     - clk_half SS
     - clk_half FF
   * - pin and root buffer
     - 26
     - 16
     - 26
     - 16
   * - divider clock-to-output and mux, or the core's matching buffer
     - 22
     - 13
     - 100
     - 53
   * - root delays, or the mux's drive buffer
     - 50
     - 28
     - 28
     - 15
   * - root wire, spine balance and spine
     - 131
     - 98
     - 88
     - 71
   * - trunk with its balance
     - 50
     - 30
     - 46
     - 33
   * - tap with its balance
     - 61
     - 39
     - 54
     - 33
   * - leaf and register pin
     - 39
     - 28
     - 30
     - 21
   * - total
     - 378
     - 253
     - 373
     - 243

The root wire is the largest single term: the core root's last delay cell
drives the four spine nets (66 fF), and the farthest spine is 150 um from
it. clk_quarter and clk_ring have the same levels over 162 and 190 sinks and
land within 20 ps of these totals. The latest clk_core sink is an SRAM clock
pin at 412.8 ps (registers 407.6 ps), against the requirements' 350 ps at SS,
because the three roots are held to the mean of clk_half, which starts a
divider clock-to-output and a mux (about 150 ps) after the pin. Meeting the
target needs a faster clk_half root and a stronger spine feed, not more
balance (design review, findings CT-1 and CT-2).

Clock nets route on M5 to M7. The nets above the leaves take double spacing;
the leaves keep the default rule. So do the 48 slot clock nets behind the
FIFO clock gates, although they lie above their leaves (up to nine leaves
over 80 um). Their slew at the leaf inputs was 115.7 ps at SS on the
reviewed tree database, against the kit's 320 ps, and the routed clock pins
meet the slew target. They stay without the rule in release 1.1, whose
routed clock nets are the signed-off ones (design review, finding CT-10).

The plan asked for double width as well, but the kit's M5 to M7 width tables
allow only 1, 5, 9 and so on times the minimum width, so double width cannot
pass the router's rules. With double spacing on every clock net, a whole
build stopped in global-route repair on an edge whose usage had wrapped
below zero (GRT-0228, run R20).

The router keeps clock nets on M5 to M7 in a full global route, but an
incremental route that rips up many nets does not. In run R30 the one after
the first electrical repair put 92 um of the clk_core spine feed on M4, and
clk_core's insertion rose past its target. All nets are therefore routed
again after that repair, and after any later repair step whose incremental
route moves a clock net above the leaves below M5 (run R31).

Scan
----

Full scan, sixteen chains, each inside one functional clock domain, with
SDFHx1 flops swapped in by the flow. No chain ends on a synchronizer's first
stage. Macros are not scanned. The scan ports stand in the RTL, with scan_out
tied low until the flow stitches the chains, and each scan_out port is driven
by a buffer of its own beside its pin.

The chains are stitched at placement by position, and again at the tree
stage in the order of the clock trees: each domain spine by spine, trunk by
trunk, tap by tap and leaf by leaf, with the same share of chains per clock
and balanced lengths (flow/scan_reorder.tcl). A scan link then mostly joins
two registers on one leaf, so the skew and derates of the upper tree levels
do not act on it. This matters in func as much as in shift, because the hold
check on SI does not depend on SE. It took the hold buffers from 8,770 to
2,432 (runs R34 and R35).

The three registers on the clk_core root (the two divider registers and the
div_sync register) stay plain flops outside the chains. On a chain, the scan
path from a divider register into a late core-tree register took hold
buffers on the divider's own output, and the divider loop then missed setup
at SS by 55 ps (run R22). In mode shift test_mode bypasses the divider, so
these registers and their next-state gates are not covered by scan.

Unit interfaces
---------------

Signals ending in ``_reset`` are active-high synchronous resets from the
synchronizer of the unit's own clock. Request, grant and read signals are
registers at their source unless the table says otherwise. ``E`` is the
engine index (0 to 7), ``B`` the bank index.

wfm_clock_reset
~~~~~~~~~~~~~~~

.. code-block:: systemverilog

   input  clk_core, clk_ring, rst_core_n, rst_ring_n, div_sync, test_mode,
   output clk_half, clk_quarter,      // bypass mux outputs
   output clk_ring_tree,              // clk_ring, or clk_core in mode shift
   output core_reset,                 // clk_core domain
   output half_reset,                 // clk_half domain
   output quarter_reset,              // clk_quarter domain
   output ring_reset,                 // clk_ring domain
   output ring_reset_core,            // rst_ring_n seen on clk_core
   output core_reset_ring             // rst_core_n seen on clk_ring

wfm_cmd_port (clk_quarter)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: systemverilog

   input  [7:0]   cmd_valid, input [127:0] cmd_data, input cmd_start,
   output [7:0]   cmd_ready,
   output [127:0] cmd_word,           // held command of engine e at 16e+15:16e
   output [7:0]   cmd_toggle,         // flips when engine e's command is taken
   input  [7:0]   ack_toggle,         // clk_core: engine e has taken it
   input  [7:0]   engine_busy,        // clk_core
   output [7:0]   go                  // one clk_quarter cycle: start engine e

``go[e]`` is loaded on the edge that samples the strobe, for an engine that
has a command and has not started, or takes its command on that edge.

wfm_engine (clk_core), parameter DEPTH
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: systemverilog

   input  [7:0]   cmd_index,          // cmd_word[7:0] of the command port
   input          cmd_toggle,
   output         ack_toggle, output busy,
   output         desc_req,           // one-cycle pulse
   output [7:0]   desc_index,
   input          desc_valid,         // one-cycle pulse with the descriptor
   input  [63:0]  desc_data,
   output         req_valid, output [10:0] req_addr, output req_urgent,
   input          grant,              // OR of the banks' grant registers for E
   input          fill_valid,         // crossbar word for E in this cycle
   input  [127:0] fill_data,
   output         head_insert,        // FIFO writes head_word in this cycle
   output [127:0] head_word,
   output         fill_last,          // the word written in this cycle is the last
   input  [2:0]   freed_count,        // clk_half: slots freed, modulo 8
   input          stream_active,      // clk_half: the stream has started and not ended
   input          done_toggle         // clk_half: flips after the last word's second beat

wfm_bank (clk_core), parameter BANK
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: systemverilog

   input  [7:0]   req_valid, input [87:0] req_addr, input [7:0] req_urgent,
   output [7:0]   grant,              // loaded at the end of the grant cycle
   input          ring_req, input ring_write, input [7:0] ring_row,
   input  [127:0] ring_wdata,
   output         ring_grant,         // one-cycle pulse, as grant
   output [127:0] read_data,          // zero unless a read is owned
   output [7:0]   read_owner,         // one-hot engine
   output         read_ring           // read_data belongs to the ring

wfm_crossbar (combinational), parameter FIRST (0 or 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: systemverilog

   input  [1023:0] read_data,         // bank B at 128B+127:128B
   input  [63:0]   read_owner,        // bank B at 8B+7:8B
   output [3:0]    fill_valid,        // engines FIRST to FIRST+3
   output [511:0]  fill_data

wfm_fifo, parameters DEPTH and START_LATENCY
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: systemverilog

   input          clk_core, core_reset, clk_half, half_reset, scan_en,
   input          fill_valid, input [127:0] fill_data,
   input          head_insert, input [127:0] head_word, input fill_last,
   input          go,                 // clk_quarter
   input  [7:0]   start_delay,        // clk_quarter: cmd_word[15:8] of the command port
   output [63:0]  sample_data, output sample_valid,
   output [2:0]   freed_count, output stream_active, output done_toggle,
   output         underflow           // one clk_half cycle per missed beat

wfm_desc_table (clk_core), parameter FIRST (0 or 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: systemverilog

   input  [3:0]   desc_req, input [31:0] desc_index,
   output [3:0]   desc_valid,         // three cycles after the grant cycle at most
   output [63:0]  desc_data,
   input          ring_req, input ring_write, input [7:0] ring_index,
   input  [63:0]  ring_wdata,
   output         ring_done,          // one-cycle pulse: write made or read data valid
   output [63:0]  ring_rdata

wfm_ring_node (clk_ring)
~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: systemverilog

   input          clk, ring_reset, core_reset_ring,
   input  [7:0]   ring_in_data, input ring_in_frame,
   output [7:0]   ring_out_data, output ring_out_frame,
   output         access_req,         // level, held until access_ack
   output [7:0]   access_op, output [10:0] access_addr, output [127:0] access_wdata,
   input          access_ack,         // from wfm_ring_cdc, on clk_ring
   input  [127:0] access_rdata, input access_ok

wfm_ring_cdc
~~~~~~~~~~~~

.. code-block:: systemverilog

   // ring side
   input          clk_ring, ring_reset, core_reset_ring,
   input          access_req, input [7:0] access_op, input [10:0] access_addr,
   input  [127:0] access_wdata,
   output         access_ack, output [127:0] access_rdata, output access_ok,
   // core side
   input          clk_core, core_reset, ring_reset_core,
   output [7:0]   bank_req, output bank_write, output [7:0] bank_row,
   output [127:0] bank_wdata,
   input  [7:0]   bank_grant, input [1023:0] bank_read_data, input [7:0] bank_read_ring,
   output [1:0]   table_req, output table_write, output [7:0] table_index,
   output [63:0]  table_wdata,
   input  [1:0]   table_done, input [63:0] table_rdata,
   input  [7:0]   engine_busy, input [7:0] underflow   // underflow on clk_half

wfm_result_pipe (clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: systemverilog

   input          clk, core_reset,
   input  [255:0] in_data, input in_valid,
   output [255:0] out_data, output out_valid

Wrappers
~~~~~~~~

.. code-block:: systemverilog

   wfm_sram_256x128 (input clk, ce, write, input [7:0] addr,
                     input [127:0] wdata, output [127:0] rdata)
   wfm_sram_256x64  (input clk, ce, write, input [7:0] addr,
                     input [63:0] wdata, output [63:0] rdata)
   wfm_clock_gate   (input clk, enable, test_enable, output gated_clk)
   wfm_clock_mux    (input clk_func, clk_test, select, output clk_out)
   wfm_sync         (input clk, d, output q)                 // two stages
   wfm_reset_sync   (parameter DATA_STAGE; input clk, rst_n, test_mode, output reset)
