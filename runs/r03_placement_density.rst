R03 and R04: placement density and the south collection hot spot
=================================================================

At D = 4 with a global placement target density of 0.6 (R03), the south
crossbar's collection logic packed into one spot below banks 3 to 6. Global
routing estimated 554 cells over 80 % usage there, with placed WNS +156 ps.

Cells fill little more than a third of the free core, so the density was
lowered to 0.5 (R04). The hot spot spread: 107 cells over 80 %, 0 overflow,
19.0 % total usage with M3 the highest at 32.5 %, and WNS +142.6 ps at
placement parasitics (+114.2 ps with global-route parasitics).

The worst path then ran through the ring crossing's read-data select
(``ring_index[2]`` to ``access_rdata[46]``, 804 ps), followed by bank
``read_owner`` through the crossbar into an engine's ``head_word``.

Open: the FIFOs and crossbar logic do not follow the planned north and south
strips, since no fence holds them. Timing and congestion are met without one.
