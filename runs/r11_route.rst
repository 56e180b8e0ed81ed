R11: clock trees, global route and the first detailed route
===========================================================

``make cts`` and ``make route`` into build/flow with eight threads, on the
sources of commit 10466bc and the back-end scripts committed after it. Stage
reports load both corners in one session (see R09 for what that mixes).

.. list-table::
   :header-rows: 1

   * - point
     - cells (buffers)
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - after clock trees
     - 58,264 (17,052)
     - -4.4 / -10
     - +1.5 / 0
     - +208 / 0
     - -18.7 / -497
   * - global route, before repair
     - 58,264 (17,052)
     - -443 / -53,338
     - -77 / -5,001
     - -162 / -7,311
     - -90 / -13,269
   * - after repair and a second global route
     - 60,647 (19,435)
     - -555 / -118,324
     - +7.8 / 0
     - -237 / -35,059
     - -6.7 / -21

WNS and TNS in ps. Global route had no overflow on either pass (909k and
879k um of wire).

Detailed routing::

    [INFO DRT-0199]   Number of violations = 38796.     (double width on clock nets)
    [INFO DRT-0199]   Number of violations = 25391.     (double spacing only)

With double width, 10,030 markers were Rect Only on M5: the kit's M5 to M7
width tables allow only 1, 5, 9 and so on times the minimum width, so the
double-width clock rule cannot pass. With double spacing only, most markers
are on M2 and M3 (eolKeepOut 5,499, shorts 3,204). The second iteration was
falling through about 18,800 markers when the run was stopped as not
converging within the session. No routed database, GDS or sign-off verdict
came out of it.

Causes found and the next steps:

- The worst setup path after the trees ends at the div_sync register, which
  the plan hangs on the root branch about 400 ps ahead of the clk_core mean
  that its 500 ps input budget counts from. The plan's clock structure and the
  port budget disagree here. A register on the main tree ahead of the root
  register would resolve it, at one more cycle of div_sync latency; it is an
  RTL change after freeze and stands in signoff/pending.
- Repair at global route reached +5 ps setup and -25.6 ps hold before the
  incremental update stopped with GRT-0228 on the double-width clock rule. The
  full re-route that replaced it found 500 um detours of about 1 ns.
- About 19,000 buffers, most for hold, fill the channels at 61 % utilization.
  Many fix fast-corner misses that appear only when both corners share a
  session. Next: hold repair judged one corner at a time, a lower placement
  density, heavier global-route adjustments on M2 and M3, and a decision at
  global route before detailed routing starts.
- In the timer the divided clocks' late latency runs through the false leg of
  the bypass mux (655 ps late against 297 ps early at the clk_quarter mux
  output). A combinational generated clock on the mux output as master, as the
  tool notes describe, belongs in the constraints.
- clk_core insertion is 423 ps at SS against 350, about 13 buffers deep.
