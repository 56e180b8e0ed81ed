R01: refill margins and the urgent class
========================================

Command: ``python3 model/wfm_model.py table --spares``, ``mixed``, ``latency``
and ``sweep --seeds 200``, at commit 02a71da.

The model runs the fetch loop cycle by cycle. Under plain rotation the aligned
case gives the planned margins, but the mixed case of R-1 underflows at every
depth::

    mixed case: engines 0-6 repeat nine words, engine 7 plays a long segment
    policy          D  worst  engine  word  underflow beats  first underflow
    rotation        4     -3       7    17              117  engine 7 word 9 (nine-word wrap 1 at word 9)
    rotation        5     -3       7    25              115  engine 7 word 17 (nine-word wrap 2 at word 18)
    rotation        6     -3       7    33              113  engine 7 word 25 (nine-word wrap 3 at word 27)

Cause: after skipping the head word, engines 0 to 6 reach bank 1 early, and
that bank's rotation starts after engine 7, which is then granted last while it
is already a word behind.

Fix: an urgent class for engines that play with two or more free slots. The
same table then reads::

    urgent-playing  4      3       6    10                0  none
    urgent-playing  5      7       6    10                0  none
    urgent-playing  6     11       6    10                0  none

.. list-table::
   :header-rows: 1

   * - policy
     - aligned D = 4 / 5 / 6
     - mixed D = 4 / 5 / 6
     - sweep, underflowing runs
   * - plain rotation
     - 3 / 7 / 11
     - -3 / -3 / -3
     - 2 review cases, plus random seeds 715, 1406, 1748 of 3,000
   * - urgent, counted from the first played word
     - 3 / 7 / 11
     - 3 / 7 / 11
     - none in 6,000 seeds
   * - urgent, counted during prefill too
     - 3 / 7 / 11
     - 3 / 7 / 11
     - none, but seed 92 loses 2 cycles at D = 6

The last prefill word of a command taken on the strobe's edge is written 26,
29 and 32 cycles after the strobe, and the smallest start latency without
underflow is 10 clk_half cycles, against the 20 specified.

On the RTL, the testbench run ``+test=mixed`` passes, and fails with 16
underflow beats on channel 7 when the banks' urgent class is cut (a copy of
the RTL with ``eligible_urgent`` tied to zero, built by hand outside the
repository).

Not modelled: the ring, and clocks out of phase.
