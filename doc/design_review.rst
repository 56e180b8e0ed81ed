Design review
=============

The plan was reviewed before any design work by readers who had no part in
it. They worked concrete cases through the plan and recomputed its budgets.
Each finding below was fixed in the plan before the RTL was written, and no
requirement was eased. A second reading of the plan against the requirements
added R-1 and R-2. The last column names the testbench run (``+test=NAME``),
model command or flow run that covers the case.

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
       design; not run yet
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
       R09, where skew in mode shift (107.6 ps) and insertion delay still miss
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
