R13: global route on the R12 trees
==================================

``flow/route.tcl`` with incremental repair (commit 1182761 without its hold
repair line), four threads each, from the R12 clock-tree database. Three
layer adjustments were tried, each for a reason read in the previous one.

.. list-table::
   :header-rows: 1

   * - variant
     - adjustments
     - wire (um)
     - setup SS
     - hold SS
   * - a
     - M2 0.5, M3 to M7 0.25
     - 902,199
     - -513.0
     - -120.3
   * - b
     - M2 0.55, M3 0.45, M4 0.3, M5 to M7 0.25
     - 946,850
     - -1,278.5
     - -298.9
   * - c
     - M2 0.4, M3 to M7 0.15
     - 846,331
     - -899.7
     - -189.5

WNS in ps before repair, on global-route parasitics. Usage in a: M2 52 %,
M3 49 %, M4 36 %, M5 34 %, M6 25 %, M7 8.6 %, no overflow after 19 extra
iterations. Variant b was tried because M6 and M7 were little used while
long nets ran on M2 and M3; it lengthened the detours instead. Variant c
was tried the other way and put more long nets on the thin layers. Variant a
stays.

Repair on variant a, incremental:

============================= ========= ========= =================
point                         setup SS  hold SS   cells (buffers)
============================= ========= ========= =================
before repair                 -513.0    -120.3    54,791 (13,763)
after round 1                 -238.6    -128.6
after round 2                 +5.4      -188.4    55,504 (14,476)
============================= ========= ========= =================

The first round's repair_design found 360 slew misses and put 602 buffers on
them; most of the setup miss was those slews. R11's full re-route after repair
had ended at -555 ps.

Where the time goes
-------------------

- Global-route wire on signal nets is 1.14 times their half-perimeter
  (682,423 against 599,398 um); 99 signal nets and 4 clock nets are more
  than twice their half-perimeter plus 20 um.
- Three clock nets carry detours of 170 to 245 um, climbing M5 to the north
  edge and back over M6: the macros block M1 to M4, so M6 is the only
  horizontal layer across the band. Those leaves arrive at 614 to 665 ps
  against a mean of about 405, which is the -188 ps hold above and the
  255 ps clk_core spread at global route.
- The worst setup path before repair ran from bank 0's read register
  (x = 43 um) to collection gates in the east column (x = 199, y = 75 um)
  and back to FIFO 7 in the south strip (x = 100, y = 5 um): the placer has
  put part of FIFO 7's collection chain in the east column instead of the
  south strip that the plan gives it.

Detailed route, first iteration, on variant a after repair (six threads):
23,223 markers after 23 minutes (M2: eolKeepOut 5,172, Recheck 3,181, Short
2,430), 11.5 GB at peak. The second iteration ran at the same pace (17,109
at 30 %), so routing was bounded to five iterations (commit f6c9ed0).
