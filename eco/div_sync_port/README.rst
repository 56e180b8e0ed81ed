div_sync port register
======================

This ECO gives div_sync a port register on the core tree. Today div_sync is
sampled by the divider's own register, which hangs on the clk_core root
ahead of every tree, so its input budget counts from a register that is
about a core insertion earlier than the clk_core mean, and the sign-off
configuration carries a timing offset for it. With the ECO, div_sync is
taken first by ``div_sync_port`` on the core tree, where its budget counts
from, and then by ``div_sync_sampled`` on the root branch. The divider loads
two clk_core edges after the pulse instead of one.

It was planned as a functional ECO after release 1.2. No release applies
it.

Patches
-------

The patches apply to the tree of commit 4e837ac (release 1.2 and its
records), which ``base`` names. Release 1.3 changed the RTL and the flow
around them (the ring copy of the core reset, the start delay and the scan
swap in placement), so they do not apply to later commits, and they are
outside the build and CI. ``bash scripts/eco_copy.sh div_sync_port FOLDER``
copies the tree of the base commit into FOLDER and applies the patches that
``series`` lists, in order; tests/cases/eco_stale_context.patch is its bad
input.

==============  ===============================================================
patch           change
==============  ===============================================================
rtl.patch       the port register in rtl/wfm_clock_reset.sv
bench.patch     the testbench's reference divider two edges after the pulse;
                reset offsets that start at the frame's first byte
checks.patch    the clock phase test's first pulse runs four edges past the
                release; the clock check prints the lead of the div_sync pair
                and its verdicts fail without it; the timing offset leaves the
                sign-off configuration
flow.patch      the root-branch register list of placement and the stage
                report; the root balance rule of design review findings CR-1
                and CR-2
doc.patch       specification and interface specification: the pulse comes at
                least one edge before the last edge in reset, and the first
                core reset after test_mode carries a pulse
==============  ===============================================================

The review of the change is in the design review, section div_sync port
register (findings DS-1 to DS-6).

Still to build
--------------

* The patches must be made again against release 1.3 before any further
  build.
* The ECO script on the released routed database, with its own sign-off
  configuration under the same limits and a [frozen] table that names the
  cells and nets outside the change. The patches were built only as a full
  flow so far.
* Clean builds of the full flow with the patches (runs R32 and R33) stopped
  in global routing. The new placement leaves overflow in the bottom row of
  routing cells among the clock root cells, and the router detours the clock
  root nets around it, so setup at SS read -436.7 ps before repair in R33. A
  scratch trial that moved every cell of the bottom rows near the root north
  cleared the overflow; moving the root cells alone did not. The cause is
  not known (R32 record).
