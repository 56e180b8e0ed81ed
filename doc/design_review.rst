Design review
=============

The plan was reviewed before any design work by readers who had no part in
it. They worked concrete cases through the plan and recomputed its budgets.
Each finding below was fixed in the plan before the RTL was written, and no
requirement was eased. A second reading of the plan against the requirements
added R-1 and R-2. The last column names the testbench run (``+test=NAME``),
model command or flow run that covers the case.

Every finding that was still open at release 1.1 has a decision in its last
column: fixed, with the run that shows it; carried into a named later job;
or accepted for release 1.1, with the reason and what it means for the
chip. The accepted ones are the known limits of the release note. The two
later jobs are release 1.2 (hold-buffer recovery: scan chains ordered after
the clock trees) and the div_sync ECO after it (eco/div_sync_port). R34 is
the release run of release 1.1, and R35 that of release 1.2, where the
decisions on CT-3, CT-5, CT-6 and CL-2 were taken again.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - Eight engines play a one-word segment with many repeats. Each repeat
       fetched the word again, so one bank was asked for two words per cycle
       and every FIFO underflowed at any depth.
     - The engine keeps the first word of its segment in a head-word register
       and inserts it on every repeat after the first. A one-word segment is
       fetched once.
     - ``+test=lengths`` (lengths 1 and 2 with repeats, eight engines, one
       bank); ``model/wfm_model.py sweep``
   * - DR-2
     - serious
     - A segment of length 1 modulo 8 with repeats, all engines aligned.
       At each wrap every engine asked the first bank twice in a row and lost
       four cycles, one cycle short at D = 4.
     - The head-word register removes the back-to-back request, and the
       planning model includes the wrap.
     - ``+test=lengths`` (lengths 9 and 17); model sweep
   * - DR-3
     - serious
     - The margin table left out the request-register cycle, and a 64-bit
       stream stage could not free a slot at the first beat, so D = 4
       underflowed by one cycle.
     - Margins recomputed with the request register, the wrap and the head
       word. The 128-bit stream word register frees the slot when the word
       enters it.
     - ``model/wfm_model.py table``; ``+test=workload`` reports
       ``underflows`` 0
   * - DR-4
     - serious
     - One engine alone on a bank. The bank register still held the granted
       request in the cycle after the grant, so the bank granted the same word
       again and the FIFO took it twice for one credit.
     - A bank masks an engine it has just granted for the two cycles until the
       engine's next request reaches the bank.
     - ``+test=single_fetch`` (one and two engines, each word exactly once in
       the stream)
   * - DR-5
     - serious
     - Commands for all engines in clk_quarter cycle k and the strobe in
       k+1 to k+5. Engines still prefilling missed the strobe and played out
       of step.
     - An engine is armed from the moment it takes a command, and its first
       sample leaves a fixed number of clk_half cycles after the strobe plus
       its own delay. The latency covers the worst prefill.
     - ``+test=strobe`` (strobe in the commands' cycle and each of the next
       eight)
   * - DR-6
     - serious
     - A 2-bit up counter raised clk_quarter on an edge where clk_half falls,
       so every clk_quarter to clk_half path was timed 1 ns optimistic.
     - The divider counts down (11, 10, 01, 00), so both divided clocks rise
       together at the wrap.
     - ``+test=dividers``; the clock phase simulation
   * - DR-7
     - serious
     - result_out timed from the clk_core pin left 420 ps, and a second stage
       clocked at 350 ps of insertion missed setup by about 40 to 50 ps.
     - Every port budget counts from the mean clock arrival at the registers,
       and the output stage stands at its pins, clocked near the mean.
     - sign-off timing (port budgets and clocks) at SS and FF on the routed
       design; fixed, passes in R34
   * - DR-8
     - moderate
     - A core reset alone during a ring bank load. The ring side held frame 1
       with no acknowledge, frame 2 overwrote its data, and frame 1 was
       written after the reset: a transfer taken during reset.
     - Each side of the ring crossing sees the other's reset through a
       synchronizer. While the core side is in reset the ring node answers
       frames addressed to it with a failed status and clears its side of the
       crossing.
     - ``+test=core_reset``, ``+test=ring_reset``, ``+test=min_resets``
   * - DR-9
     - moderate
     - The kit's SRAM models OR each write into an array that starts unknown,
       so a first load left unknown bits and a reload gave old OR new.
     - The project's own plain-write models of both macros are the named
       macro models.
     - ``+test=reload`` (reload a word with a new pattern, read it back and
       play it)
   * - DR-10
     - moderate
     - The divider registers hung on the first root buffer while the reset
       synchronizer that loaded them sat on the main tree, and in mode shift
       the bypass legs skipped the divider delay, about 100 ps early.
     - The divider has its own reset synchronizer and div_sync register on the
       root branch, the skew scripts leave the divider registers out with a
       written reason, the bypass legs are taken from a point that matches the
       divider delay, and the clk_ring tree is built to the clk_core
       insertion.
     - skew, crossing-spread and insertion scripts at SS and FF in both modes
       (``make own-checks``); first figures on the clock-tree database in run
       R09, where skew in mode shift (107.6 ps) and insertion delay still
       miss; fixed, all three pass in R34
   * - DR-11
     - moderate
     - On a 206 um die, 9 um channels left under 14 um for the east column,
       which breaks the tap rule beside a macro.
     - Channels are 7 um, the east column at least 14 um, and the floorplan
       script checks a die width of at least 200 um beside the utilization.
     - placed-design check in CI, seen to fail on a narrowed die
   * - R-1
     - serious
     - Engines 0 to 6 repeat a nine-word segment and engine 7 plays a long one,
       all from bank 0 on one strobe. At each wrap engines 0 to 6 skip the
       head word, reach bank 1 first and, under plain rotation, take it
       ahead of engine 7, which is already a word behind. Engine 7 underflows
       at every depth, on a later wrap for a deeper FIFO.
     - Requests carry an urgent bit while the engine plays with two or more
       free slots. Banks serve urgent requests first, rotating inside each
       class.
     - ``+test=mixed``; ``model/wfm_model.py case`` on the mixed case under
       both policies
   * - R-2
     - moderate
     - The chip resets one tile alone and pulses the shared div_sync again a
       number of cycles after the first pulse that is not a multiple of four.
       The reset tile reloads its divider and its divided clocks move against
       the other three tiles, which ignore the pulse.
     - The interface specification requires every div_sync pulse to be a
       multiple of four clk_core cycles after the first. A tile that follows
       a later pulse then keeps the common phase.
     - ``+test=dividers`` (second pulse with only this tile in reset, against
       a reference divider that kept running; the bench asserts its own pulse
       spacing); the clock phase simulation, which fails when the second pulse
       is 901 cycles after the first

Clock trees
-----------

The tree builder was replaced by clustered trees of four levels per clock,
with clock gates beside the taps, balance by delay cells at SS and balanced
roots (specification, section Clock trees). The change was reviewed in the
same way as the plan, on flow/cts.tcl, flow/cts_repair.tcl, the constraints,
scripts/clock_arrivals.tcl, the specification and a tree-stage database
(5_1_tree.odb) of the committed flow, with estimated parasitics. On that
database we ran scripts/clock_arrivals.tcl in modes func and shift at SS and
FF, hold and setup reports in both modes at both corners, the slew and fanout
of every clock net at TT and SS, a legalization of the new cells in memory,
and the arrivals again with the resistance and capacitance of clock wire
raised by 20 %. Nothing was routed or extracted. Figures were measured on
that database unless they are marked as estimates. Gated and free branches
came out level (clk_core means of 393.1 and 394.1 ps at SS, 253.6 and
254.7 ps at FF), and no register or SRAM clock pin has more than 26 ps of slew
at TT, so neither appears below.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix proposed
     - covered by
   * - CT-1
     - serious
     - Insertion delay at SS in mode func. The own check reads 412.8 ps for
       clk_core (the g_bank[6] SRAM clock pin, registers at most 407.6 ps)
       against 350, and 417.6 ps for clk_quarter against 420. The three roots
       are held to the mean of clk_half (379.9 ps), which starts about 150 ps
       after the pin (root buffer, divider clock-to-output, inverter, mux and
       drive buffer). As long as the roots are held together, the latest
       clk_core sink cannot come below about 400 ps, whatever the core tree
       does. The root wire is the largest term (88 to 131 ps on the latest
       paths). The specification's budget (378 ps, "missed by about 30 ps")
       cites the tree of a run R22 that has no record and lies about 30 ps
       under this database. With 20 % more clock wire (estimate of routing)
       clk_core reads 458.3 ps, clk_half 440.8 and clk_quarter 446.1, so all
       three miss.
     - Shorten what every clock passes after the divider. Give each spine its
       own strong SLVT driver at the root in place of one BUFx12 for four
       spines, put a repeater on root wires longer than about 100 um, and drop
       the single-fanout spine and trunk of clk_quarter and clk_ring. That
       takes about 40 to 60 ps of wire off the clk_half path (estimate), and
       the core follows through the root balance. Correct the budget from a
       recorded run.
     - own check insertion-delay at SS in mode func (``make own-checks``);
       fails on this database. Passes in run R28 (clk_core 339.1 ps) once the
       ECO swaps the 27 root cells to SLVT; the shorter root wires proposed
       here are not built. Accepted for release 1.1: the target is met after
       the ECO's swap (R34), and the chip sees only the routed arrivals in
       the views. The tree stage still balances with LVT cells that the ECO
       swaps, which costs tree-stage insertion margin, not chip timing
   * - CT-2
     - serious
     - Slew on the long root nets at SS. The last delay cell of the core root
       (BUFx12, LVT) drives all four spine inputs over 265 um (half
       perimeter) and gives 269 ps at the farthest spine. The clk_ring port
       net runs about 210 um without a buffer from the west pin to the ring
       mux, which the tree stage moves beside the clk_core root, and gives
       305 ps at the mux. The kit allows 320 ps. With 20 % more clock wire
       they read 370 and 394 ps (estimate). The drive nets of clk_half,
       clk_quarter and clk_ring (181 to 221 um) read 158 to 181 ps. R18 had
       62 pins over 320 ps at SS.
     - Drive each spine wire from its own cell at the root, as in CT-1, and
       repeat the root and drive wires about every 100 um. Buffer the clk_ring
       net at its pin and along its way to the ring mux.
     - sign-off slew, capacitance and fanout at SS on the routed database;
       fixed, with a buffer at the clk_ring pin (62ff286) and no pin over
       320 ps in R34
   * - CT-3
     - serious
     - Hold from a FIFO slot register (clk_core, behind its gate) to the
       stream word register (clk_half) at FF in mode func. The data path is
       64 ps (31.5 ps clock to output and three gates). The two clock paths
       share only the root buffer, so the 5 % derates cost about 25 ps, and
       the worst path has -0.8 ps of slack at a spread close to the 22.6 ps
       that the own crossing check reads. 708 clk_core to clk_half endpoints lie
       within 20 ps of a hold miss and 1,019 within 30 ps. With 20 % more
       clock wire 116 fail (worst -12.5 ps). The crossing target allows
       80 ps, and at that spread about 1,100 endpoints would miss by up to
       about 55 ps, some 2,000 hold buffers of 30 ps in the FIFO area
       (estimate). R18 failed hold at FF by 62.3 ps on 423 endpoints, mostly
       on this path.
     - Build the clk_half leaves of each FIFO to a target about 30 ps ahead of
       the slot leaves of the same FIFO, which setup allows (275 ps of slack
       at SS on this path), or balance this crossing sink by sink in the
       direction that protects hold. Budget the remaining hold buffers in the
       FIFO area at placement.
     - sign-off hold at FF in modes func and shift. The own crossing check
       judges only the size of the spread, not its direction, so it cannot
       show this. Hold passes in R34. Carried into release 1.2, where 1,914
       hold buffers protected only stream word pins (R31's databases).
       Accepted for release 1.2: its hold-buffer target was met without
       this change, and 1,356 hold buffers protect stream word pins in R35.
       They cost area inside the tile only. In release 1.3 (R38), whose
       trees end with clk_core later than clk_half, they are 3,159 and take
       the cells over release 1.2's bar; the change is still not made
   * - CT-4
     - moderate
     - Mode shift at SS. The test-leg loop compares the divider output, taken
       at the mux output, with the test leg, taken at the mux input, and
       allows 15 ps for the mux, whose B1 to Y arc is 22 ps. The clk_half and
       clk_quarter sinks therefore arrive 12.0 and 13.6 ps later in shift than
       in func. The ring loop replaces the A1 to Y arc by the B1 to Y arc
       without a correction, but A1 sees the 305 ps slew of CT-2, and its arc
       is 43 ps against 22. The ring tree lands about 25 ps before the
       clk_core mean in shift. scan_clk skew is 68.4 ps at SS (the worst
       clock in func has 36.3), from a ring register at 362.9 ps to a
       clk_quarter register at 431.3 ps, which leaves 11.6 ps for routing. At
       FF the late test leg raises the clk_core to clk_half spread to 31.8 ps
       (22.6 in func), and 224 stream word pins fail hold in shift against 5
       in func.
     - Balance both legs in a session that reads the shift constraints, and
       compare the scan_clk mean of each domain with the clk_core mean,
       instead of adding fixed offsets to func arrivals.
     - own check clock-skew in mode shift at SS and FF; sign-off hold in mode
       shift at FF. Fixed by the ECO's legs pass, which balances both legs in
       a session that reads the shift constraints (flow/eco_legs.tcl); both
       checks pass in R34
   * - CT-5
     - moderate
     - Scan shift hold at FF. The chains are stitched at placement, and the
       trees group the sinks afterwards without regard to them. Of 13,058
       chain links only 4,148 share a leaf, and 3,782 share nothing below a
       spine, where the derates act on most of the tree. In mode shift at FF,
       1,315 SI pins fail hold at the tree stage (8.1 ns in all), 1,179 of
       them on links that part above the trunk. R18 failed shift hold at FF
       by 74.9 ps on 894 endpoints.
     - Reorder each chain after the trees, leaf by leaf and then tap by tap
       inside its domain, and write the chain report again from the reordered
       netlist, so that the scan shift simulation and the placed-design check
       read the new order.
     - sign-off hold in mode shift at FF; scan shift simulation on the
       reordered chains. Hold passes in R34 with hold buffers. In R31, 5,598
       hold buffers protect SI pins alone, and all but 6 of them were
       inserted in func passes, because the scan flop's SI hold check does
       not depend on SE. Fixed in release 1.2: the chains are stitched again
       in tree order at the tree stage (flow/scan_reorder.tcl), and in R35
       84 hold buffers protect SI pins alone, 2,432 in all
   * - CT-6
     - moderate
     - SRAM hold at FF. Each SRAM clock buffer hangs on the tap net beside the
       nearest leaf, so the SRAM clock pins are the latest clk_core sinks
       (g_bank[6] at 412.8 ps at SS). Against the registers that launch into
       each macro the SRAM clock is late, by 17.6 ps on average for g_bank[7]
       at FF and by up to 32.7 ps for g_bank[6] at SS. At FF 266 SRAM input
       pins fail hold at the tree stage, the worst by 24.4 ps (g_bank[1]
       wd_in[62]), on top of the 50 ps library hold that the plan already
       names as its largest hold risk.
     - Clock each macro early on purpose, about 25 ps before the mean of its
       launch registers, by feeding its buffer from the tap's input net or by
       an early target in the tap balance. Setup allows it, with 210 ps of
       slack into the SRAM pins and 508 ps out of them at SS.
     - sign-off hold at FF in mode func, passes in R34; nothing places the
       SRAM clock against its channel. Carried into release 1.2, and
       accepted there: 216 hold buffers protect SRAM inputs in R35, and the
       hold-buffer target was met without this change
   * - CT-7
     - moderate
     - The balance is judged once, at SS, on estimated wire. Delay cells stand
       in for wire, so the spine means lie 5.6 ps apart at SS and 11.9 ps at
       FF, in reverse order (the spine with most delay cells is the latest at
       SS and the earliest at FF), and the trunk means spread 13.9 ps at SS
       and 16.8 ps at FF. clk_core skew is 36.3 ps at SS and 38.1 ps at FF.
       With 20 % more clock wire it reads 51.0 and 53.1 ps (estimate), and no
       stage rebalances the trees after routing. R16 saw hold move by up to
       50 ps at FF between the tree's estimate and the routed clock nets.
     - Repeat the level-by-level balance on the global-route parasitics in
       the route stage, adding cells only, and judge each step at SS and at
       FF.
     - own clock checks (skew, crossing spread, insertion) on the routed
       database with sign-off's parasitics. Accepted for release 1.1: no
       stage rebalances after routing, and the routed skew and spread pass
       the own checks in R34. The chip sees the routed arrivals in the views
   * - CT-8
     - moderate
     - The three scan flops of the root branch (div_sync_sampled and the two
       divider registers) are stitched into clk_core chains. Two take SI from
       desc_data[52] and access_rdata[33], and their outputs feed, through
       the isolation buffers, the SI of u_result_pipe.south_data[144],
       desc_data[57] and access_rdata[54]. They are clocked at 26 ps and these
       neighbours at about 400 ps, so in mode shift hold fails by 282.2 ps at
       SS and 185.3 ps at FF. The specification says that no timed path runs
       from the main tree into the divider, and scripts/clock_arrivals.tcl
       leaves these registers out because their outputs are clocks, which
       they are not in shift. The shift skew figure so leaves out three real
       shift pairs about 370 ps apart.
     - Keep the five root-branch registers out of the chains, as the
       synchronizer first stages are. The exclusion in the skew script then
       holds in both modes.
     - sign-off hold in mode shift at SS and FF; the own skew check cannot
       show it. Fixed in 483134d: the clock-root registers stay out of the
       chains, so the exclusion holds in both modes; shift hold passes in
       R34
   * - CT-9
     - minor
     - The new cells are placed without legalization and balanced where they
       stand. 16 tree cells overlap a macro, and taps 26, 27 and 31 of
       clk_core cover two abutting banks, because a centre moved out of one
       bank lands in the halo of its neighbour, and the cell's origin rather
       than its outline is moved to the edge. The clk_quarter spine and trunk
       stand at x = -1.0 um, outside the die beside the west-edge descriptor
       table. check_placement fails on the tree database (64 overlaps, 1,132
       cells off the site grid), and detailed placement then moves tree cells
       by up to 19.3 um after their delay cells were chosen. Here the effect
       was small (clk_quarter skew 20.9 to 22.5 ps).
     - Move a centre off every macro box in a loop, with the cell's outline,
       and clip it to the core. Legalize the new cells before the parasitics
       are estimated and the balance is judged.
     - check_placement after repair (legality only); nothing compares the
       balance before and after legalization. Accepted for release 1.1: the
       routed skew and insertion pass the own checks in R34, so the
       legalization moves are inside the targets
   * - CT-10
     - minor
     - The 48 slot clock nets behind the ICGx4 gates lie above the leaves (up
       to 9 leaves over 80 um, 115.7 ps of slew at the leaf inputs at SS, the
       most of any net below the roots), but flow/cts_repair.tcl skips nets
       driven by a clock gate when it sets double spacing, against the
       specification.
     - Give these nets the rule, or state the exception and its reason in the
       specification.
     - Accepted for release 1.1, and the exception is stated in the
       specification (section Clock trees). Clock-pin slew passes in R34
   * - CT-11
     - minor
     - The root cells are placed in the order that ``lsort -unique`` gives
       their object handles, whose text is the memory address with its low
       byte first. The order does not follow the names, so two builds can
       place the divider registers, muxes and inverters differently if memory
       is laid out differently. Two sessions gave the same order here.
     - Sort the root cells by name.
     - fixed in 62ff286: the divider cells are placed by name (finding CR-5)

Shift-mode test legs
--------------------

The routed rebalancing of the clock muxes' test legs (flow/eco_legs.tcl,
specification, section Clock trees), the timing of clock-gated registers in
shift (flow/shift_gates.tcl) and the second ECO round were reviewed in the
same way, by a reader who had no part in them. The review read the scripts
against the clock targets and ran the legs pass on a copy of R25's
6_eco_setup.odb, scripts/clock_arrivals.tcl on the databases before and after
it, and hold, setup and arrival reports in both modes. The changed nets were
not routed, so its figures after the change rest on parasitics extracted
before it. On that database scan_clk spread in shift fell from 96.7 to
67.0 ps at SS and from 60.0 to 41.4 ps at FF, the worst crossing spread in
shift from 68.7 to 43.3 ps at SS, and shift hold at FF before repair rose
from -9.08 ps (161 endpoints) to +1.63 ps. Func timing and the func arrivals
at the three mux outputs came out the same on both databases.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix proposed
     - status
   * - CL-1
     - should fix
     - The pass predicts each domain's move from the tap arrivals timed
       before the edit, which leaves out the load that the moved pins add to
       a tap. On R25's database the quarter leg moved 3.7 ps without being
       moved, the pass's own timing after the edit read 63.5 ps against its
       goal of 60, and a new session 67.0 ps. The pass did not warn.
     - Time the best few choices after applying each and keep the best, and
       report or stop when the timed spread misses the goal.
     - accepted for release 1.1: the routed legs are judged by the own skew
       check in shift at SS and FF, which passes in R34
   * - CL-2
     - should fix
     - The first round's hold passes read parasitics extracted before the
       legs pass. They name the moved mux pins on their old nets (STA-1651)
       and have no parasitics for the new ring nets, so the first round's
       shift figures rest on the second round.
     - Run the legs pass, and route its few nets, ahead of the FF
       extraction.
     - carried into release 1.2 and accepted there: the second round
       repairs on extracted routes, shift hold passes in R35, and the ECO's
       shift passes inserted one hold buffer
   * - CL-3
     - should fix
     - No flow step measures the legs once they are routed.
     - Report the scan_clk spread at SS and FF in the second round's
       extraction pass.
     - accepted for release 1.1: the project's clock check on the routed
       database stands in, and passes in R34
   * - CL-4
     - note
     - The least movement under a goal of 60 ps lands just under it, which
       leaves 20 ps for the prediction error (up to 7.6 ps) and extraction.
       The choice is judged at SS only.
     - Keep 60 ps once CL-1 times the choice, or use 50 ps. Log FF as well.
     - accepted for release 1.1 with CL-1
   * - CL-5
     - note
     - Only the ring leg can take added cells, so the half and quarter legs
       can move earlier but never later.
     - Allow added cells on every leg.
     - accepted for release 1.1: the moves that the legs needed were within
       reach, and the routed spread passes in R34
   * - CL-6
     - note
     - The domain cones hold the same 13,081 sinks as the project's clock
       check, and leave out the same five root-branch registers. Nothing
       checks that the cones cover every timed clock pin.
     - Compare the counts and stop on a difference.
     - accepted for release 1.1: both use one rule for the root-branch
       registers, and a sink missing from the cones would show as a skew
       miss in the own check
   * - CL-7
     - note
     - The specification said the test legs carry no clock in func. clk_core
       does run through the chain and the added cells, and the mux selects
       stop it.
     - Reword.
     - specification reworded. The comment in flow/eco_legs.tcl is accepted
       as it is for release 1.1, whose ECO stage inputs stay those of the
       signed-off runs, and is corrected at the next change to that script
   * - CL-8
     - note
     - Holding the gates' SE at 0 is sound in OpenSTA. With SE from
       scan_en, 6,192 clock pins get no scan_clk edge, and holding ENA at 1
       loses the same pins. The 48 ENA checks are timed either way (worst
       hold +65.9 ps at FF). The shift SDC of the hand-off views does not
       carry the case, and each shift session logs 48 STA-1521 warnings.
     - Say so in the integration notes. Suppress the warning.
     - integration notes, section Scan. The 48 warnings are accepted for
       release 1.1: they are log lines only
   * - CL-9
     - note
     - The added ring nets lack the double-spacing rule of the other clock
       nets, and the pass reroutes chain nets whose loads did not change.
     - Give the new nets the rule, and reroute only the changed nets.
     - accepted for release 1.1: routing and DRC pass on the routed ring leg
       in R34, and its timing is judged with the rest
   * - CL-10
     - note
     - Forced choices on copies removed four chain cells and legalized eight
       added cells within 0.5 um without fault. A second run on its own
       output stops with an error, and so would a Vt swap of a chain cell.
     - Accept any BUFx2 flavour in the chain.
     - carried into the div_sync ECO, whose script runs on the released
       routed database; in a full build the pass runs once
   * - CL-11
     - note
     - The flow scripts have no test on a bad input. The project's skew
       check, which judges the result, has one.
     - None.
     - closed

Clock roots
-----------

The buffer at the clk_ring pin, the root balance by pairs and the placement
of the divider cells by name (commit 62ff286, specification, section Clock
trees) were reviewed in the same way, by a reader who had no part in them.
The review compared the tree stage and the repaired trees of R28 with those
of 62ff286 built from the same placement (byte for byte the tree stage of
run R29). On all four databases it ran scripts/clock_arrivals.tcl in modes
func and shift at SS and FF, setup and hold reports, and probes of the
clk_ring nets. It ran the root walk of flow/eco_apply.tcl with the SLVT swap
in memory, a legalization of the buffer at another pin position, and both
root balance rules replayed on the logged means and on 40,401 made-up start
states. The timing model's ring error was estimated without a model, by the
BUFx2 driving the pin net as one load against the real net, a method that
gave +13.4 and +10.0 ps on R28's final database where the own check read
14.0 and 10.3 ps. Nothing was routed or extracted for the review, and TT
was not run.

Found sound: the pin net falls from 35.3 to 4.3 fF and the slew at the ring
mux input from 290.5 to 154.8 ps at SS; both ring nets carry the double
spacing rule; the ECO's root walk swaps u_ring_root to SLVT (28 root cells);
clk_ring's func mean moves 39.3 ps earlier at SS, which has no target, and
its shift mean by 1.6 ps, so the legs pass starts from the same ring leg.
The worst func crossing spread after the tree repair falls from 45.6 to
39.4 ps, and setup at SS from the tree stage rises from +60.7 to +65.4 ps.
The balance always ends, and no list of handles is sorted or used as a key
anywhere else in the flow scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix proposed
     - status
   * - CR-1
     - should fix
     - The 5 ps cap of the root balance is taken from each round's latest
       mean and applies to predicted steps. A moved root can become the
       latest and the next step can pass it. With exact 22 ps steps from
       clk_core 362.75, clk_half 380.0 and clk_quarter 345.75 ps, the
       balance ends at 384.75, 380.0 and 389.75 ps (668 of 40,401 start
       states, up to 9.9 ps past clk_half). With 26 ps steps from 372, 380
       and 363 ps, clk_half itself is delayed. clk_core had 10.9 ps of
       insertion margin in R28. The committed placement does not reach this.
     - Take the cap from the first round's latest, never delay that root,
       and take a cell out again when its measured mean is over the cap.
     - accepted for release 1.1, whose placement does not reach the case:
       its balance ends at clk_core 365.4, clk_half 376.0 and clk_quarter
       367.5 ps at the tree stage. Carried into the div_sync ECO, whose new
       placement does reach it (section div_sync port register).
       eco/div_sync_port/flow.patch takes the cap from the first round's
       latest, which is never delayed, and takes the pair only where it
       predicts a spread more than 5 ps smaller. On the ECO's placement the
       old rule ended with clk_core 382.7, clk_half 380.7 and clk_quarter
       386.3 ps, and the new one with 360.7, 380.7 and 364.3 ps. The cap is
       still tested on predicted steps, so with cells of 20 to 24 ps a root
       can end up to 8.8 ps past the first round's latest, and a cell over
       the cap is not taken out again
   * - CR-2
     - note
     - No whole step fits where the earliest root is 11 to 17 ps under the
       latest, so the balance can stop above its own goal of 10 ps or half
       a step. From 363.5, 380.0 and 350.0 ps it stops at 16.5 ps, where the
       old rule reaches 13.5 ps. Over the start states it ends above 15 ps
       in 7,242 (old rule 4,468), but never above 20 ps, where the old
       rule's stalls reach 60 ps in 1,054.
     - Give the last step a smaller cell of about 10 ps, or state the
       17 ps bound.
     - bound stated in the specification. Accepted for release 1.1, whose
       balance ends 10.6 ps apart at the tree stage. Carried into the div_sync ECO: with its
       rule a move must shrink the spread by 5 ps, so the balance can stop
       just under a step apart (21.5 ps at most over 40,401 replayed start
       states with exact 22 ps steps, 23.5 ps with cells of 20 to 24 ps).
       The smaller cell is not planned
   * - CR-3
     - note
     - The commit credits the pair rule with taking the balance from 37.6 to
       10.7 ps. These are two effects. The pair rule ends the stalled state
       at 15.5 to 15.7 ps, and the 10.7 ps comes from the name order, under
       which both rules end at 10.7 ps.
     - Word it as two effects.
     - specification reworded
   * - CR-4
     - note
     - The buffer removes the lumped-load error, and a smaller error of the
       other sign is estimated: the model's ring clock 4.4 ps (earliest) to
       7.3 ps (latest) early at SS, 1.5 and 2.7 ps at FF, from the BUFx2's
       29 ps slew into u_ring_root, which the model counts from an ideal
       edge. The pin net (4.3 fF, mostly 17.8 um of wire over the north
       descriptor table) is over three times clk_core's. The late side is
       optimistic for ring_in hold and ring_out max at the chip.
     - Run the own check on a routed database before the pending row goes.
       Should the ring come within a few ps of 10, table the clock arcs over
       input transition or move clk_ring off the tables.
     - own check on R29's routed database: -8.0 ps at SS and -3.1 ps at
       FF, within 10 ps; the late side stays optimistic (integration notes,
       section Timing model). Accepted for release 1.1: the own check passes
       in R34, and the chip allows for the optimistic late side on ring_in
       hold and ring_out max, or times the ring flat
   * - CR-5
     - note
     - Up to R28 the divider cells were placed in handle order. Three tree
       builds from R28's placement differed, and in one of them clk_core and
       clk_quarter tied and the old balance stalled at 37.6 ps. The README
       and the R28 record called R28's database what a clean build of
       86db6d7 gives. The header comment of flow/cts.tcl still gives eight
       threads as the cause of R18's different trees.
     - Say that R28's tree is one of several that 86db6d7 could build, and
       give one cause in the script and the specification.
     - README, run records and the comment in flow/cts.tcl reworded
   * - CR-6
     - note
     - Name order is repeatable but not designed. The slots follow names
       that synthesis assigns, so the clk_half mux stood 10.6 um from its
       divider register in R28 and stands 1.2 um from it now, which moved
       clk_half's first mean by 4.4 ps. A new synthesis can rename them.
     - Place each divider register, its inverter, mux and gates in fixed
       slots found by connection.
     - accepted for release 1.1, whose netlist is fixed. Carried into the
       div_sync ECO, whose new synthesis can rename the slots. Release 1.3's
       new synthesis moved the balance: clk_core's latest sink went to
       356.2 ps before the finish stage's swaps and clk_half's to 346.8 ps
       (R38 record). The fixed slots are not made

div_sync port register
----------------------

The port register that div_sync would pass on the core tree ahead of the
divider's own register (eco/div_sync_port, with its changes to the
specification and the interface specification, sections Clocks) was
reviewed in the same way, by a reader who had no part in it. The change is
not in release 1.1; it is carried into the div_sync ECO after release 1.2,
and each finding below goes with it. The review read the RTL, the constraints of both
modes, the placement and tree scripts, the clock check and the stage
report, the testbench and the clock phase test. It ran the clock phase test
on the RTL (seeds 1 to 4), on a synthesized netlist, and on two altered
copies of the RTL, one without the port register and one with a third
register, and both altered copies failed on every seed. It ran the
four-state simulation with and without div_sync. Nothing was placed, built,
routed or signed off for the review, so its timing figures are estimates
from recorded runs.

Found sound: the div_sync input budget (1000 - 500 - 30 = 470 ps) now ends
on a core-tree register. The new path from the port register to the
divider's register has a capture clock about 290 ps ahead of its launch at
SS, which leaves about 560 ps of setup and adds about 190 ps of hold at FF.
The divider's register stays off the scan chains, so no chain launches from
the root branch. The register counts of the tree stage and the root-branch
exclusions of the stage report and the clock check agree with the RTL.
Neither register needs a reset.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix proposed
     - status
   * - DS-1
     - should fix
     - A pulse on the last clk_core edge before rst_core_n rises loads the
       divider two edges later only if its reset synchronizer sees the
       release on the next edge and no sooner. The plan's single register
       loaded one edge earlier and left that edge spare. rst_core_n has only
       a maximum delay, so nothing bounds the earlier case.
     - Ask the chip for the pulse one edge earlier, or delay the divider's
       reset by one more root-branch register.
     - carried into the div_sync ECO; eco/div_sync_port/doc.patch adds the
       rule to the interface specification, section Clocks: the pulse comes
       at least one edge ahead of the last edge before the release, and a
       pulse on that edge or the first edge after it may or may not load
   * - DS-2
     - must fix before release
     - The status of the README predates the change, and no build past
       placement had been made of it. With the timing offset gone, sign-off
       holds the port register to the port skew bar, which was not
       measured.
     - Build and sign off the change, with a run record.
     - carried into the div_sync ECO: the full-flow builds R32 and R33
       stopped in global routing (R32 record), and the ECO's own sign-off
       run is still to be made
   * - DS-3
     - note
     - The clock check and the stage report leave the divider's div_sync
       register out of clk_core, as before, but it now captures a timed
       path from the core tree about 290 ps after its own clock. The plan's
       reason for the exclusion, that no timed path joins the root branch
       to the main tree, no longer holds for it.
     - Record it as an accepted exception, since timing judges the path,
       and have the clock check print the lead of this pair.
     - carried into the div_sync ECO: the exception is recorded here, and
       eco/div_sync_port/checks.patch has scripts/clock_arrivals.tcl print
       the pair's lead for each mode and corner, with verdicts that list it
       and fail on a report without it
   * - DS-4
     - note
     - After a shift the port register and the divider's register hold
       scan data for up to two clk_core edges. A core reset that starts
       within them can load the divider from a stale bit.
     - State the rule for the phase after a scan test.
     - carried into the div_sync ECO; eco/div_sync_port/doc.patch adds the
       rule to the interface specification, section Resets: the first core
       reset after any use of test_mode carries a div_sync pulse
   * - DS-5
     - note
     - No test sends a pulse on the first edge after rst_core_n rises,
       which must be ignored, so a change to the divider's reset would go
       unseen.
     - Add such a pulse to the clock phase test.
     - carried into the div_sync ECO; in eco/div_sync_port/checks.patch the
       first sync pulse of the clock phase test goes on for four edges after
       the release. With the divider's reset one edge longer that test
       fails, and the test before the change passed
   * - DS-6
     - note
     - The clk_core scan register count in a comment of flow/place.tcl is
       one short, and the specification had an unwrapped paragraph and said
       that no port is captured on the root branch, where rst_core_n's
       divider synchronizer sits.
     - Correct the text.
     - carried into the div_sync ECO: eco/div_sync_port/doc.patch corrects
       the specification; the comment in flow/place.tcl is still to be
       corrected in flow.patch

Faults found after release 1.2
------------------------------

Two faults of release 1.2's RTL were found after its sign-off, each with a
case worked clock by clock in simulation. Both are fixed in release 1.3,
which is a new layout. The fix of RF-1 adds a register to the reset
structure, so its hazards were worked through as for the plan. The ring side
now acts on a core reset one clk_ring edge later than before, from the
second or third edge after rst_core_n falls, and its request has fallen
within 30 ns of the pin. The core side leaves reset 50 ns or more after the
pin, so the stated minimum still covers it. The new register samples a
signal asserted straight from the pin, so it is kept off the scan chains
with the other synchronizer stages. In test mode it is not bypassed, and the
ring side sees the core reset one clk_core cycle after the other domains
(interface specification, section Clocks).

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RF-1
     - serious
     - The ring side read the core reset as data (the 0x80 answer, the
       request, the node's next state) from a synchronizer output set
       straight from the pin, and cleared none of the registers it steered.
       With the reset 0.2 ns ahead of the clk_ring edge that raises a
       request, the request could rise while the access was answered 0x80.
       The core side then started a stale access from the node's frame
       register after the reset, and the next write was answered 0x01
       without being made.
     - The ring copy of the core reset passes one more clk_ring register
       (wfm_reset_sync, DATA_STAGE), so every register it steers sees one
       value. No other reset of another domain is read as data. The
       divider's own reset and div_sync, read together on clk_core, are a
       case of the same kind inside one domain, left as it is; the
       interface specification (Clocks) asks for div_sync only once
       rst_core_n has fallen
     - tests/ring_reset_split in CI, and its case without the register,
       which must fail; R38
   * - RF-2
     - serious
     - In test mode a command taken on the strobe's own edge started with
       its engine's previous start delay, and the first command after
       power-up with an unknown one. The FIFO's timer loaded the delay from
       an engine register loaded one clk_core edge after the take, which is
       the timer's own first edge when every domain runs on clk_core.
     - The timer reads the delay from the command port's held command,
       loaded on the take edge with go. No other divided-clock register
       relies on a clk_core register loaded one edge after a divided-clock
       event.
     - ``+test=dividers`` (engines 1 and 6, the first commands after
       power-up and changed delays); R38
