R06: mutants and better tests
=============================

``signoff run signoff/wfm_tile.toml --only design,bench,mutants,coverage``.

The first run of the testbench caught 24 of 30 mutants in the general draw,
below the bar of 26::

    fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 2 set aside)

Survivors and the tests that answer them:

.. list-table::
   :header-rows: 1

   * - survivor
     - answer
   * - ``wfm_result_pipe``: the north valid register loses its reset
     - result bus held valid into a core reset; valid must be low from the
       first clk_core edge of the reset
   * - ``wfm_fifo``: ``sample_data`` loses its reset
     - output checked from the first clk_half edge of a mid-stream reset
   * - ``wfm_engine``: bit 1 of the segment start stuck at 0 on the repeat
     - segment starts that are not multiples of four
   * - ``wfm_engine``: urgent bit stuck at 0 in the cycle a request is loaded
     - survives; the bit is refreshed one cycle later, and no aligned or mixed
       case found by the model turns that cycle into an underflow
   * - ``wfm_clock_mux``: test_mode stuck at 0 on the quarter mux
     - survives; the functional bench runs mode func only
   * - ``wfm_sync``: clock inverted on a second synchronizer stage
     - survives; an asynchronous crossing has no cycle-exact outcome to check

After the testbench changes, the CI run of commit 022bea9 passed the mutants
check (27 of 30 in the general draw, 20 of 20 in control logic, with the last
three survivors above) and the coverage check (100 % of lines, 97.4 % of
branches).
