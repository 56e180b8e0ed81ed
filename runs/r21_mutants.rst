R21: a test-mode run for the surviving mutants
==============================================

``signoff run signoff/wfm_tile.toml --only design,bench,mutants,coverage -j 2``,
before and after the testbench change, in a clean clone.

Today's draw left four survivors, not the three of R06: the urgent bit on load
(``wfm_engine``), test_mode stuck at 0 on the quarter mux (``wfm_clock_mux``),
the inverted clock on a second synchronizer stage (``wfm_sync``), and
``ring_reading`` stuck at 1 in bank 0 (``wfm_bank``).

The ``dividers`` run of the testbench now ends with a test-mode phase. Both
resets are held for 50 ns, test_mode goes high with scan_en low, and over 70
clk_core edges the bench checks that each domain runs at the core rate:

- clk_quarter: a one-cycle ``cmd_valid`` on four edges in a row, each
  ``cmd_ready[e]`` falling on exactly that edge;
- clk_half: a one-cycle strobe and each channel's first beat exactly
  20 + delay clk_core edges later, four beats with the right data;
- clk_ring: a 5-byte frame for another node, back one cycle later with its hop
  count reduced by one.

The bench then returns to func under reset with a div_sync pulse on the grid.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants, all
     - 26 of 30 (86.7 %)
     - 27 of 30 (90 %)
   * - mutants, control
     - 20 of 20
     - 20 of 20
   * - coverage
     - lines 100 %, branches 97.4 %
     - lines 100 %, branches 98.0 %
   * - simulated time, 12 runs
     - 609 us
     - 611 us

Hand-made copies of the RTL with test_mode stuck at 0 on the quarter, half
and ring muxes each fail the new phase (first message for the quarter mux:
``BENCH FAIL test mode: channel 1 cmd_ready 1 on edge 7, expected 0``).

Still surviving
---------------

- ``wfm_sync``, second stage on the inverted clock: the only effect at the
  ports is a ring response one clk_ring cycle earlier, and the interface
  specification states no ring response latency for a port check to hold it
  to. An assertion bound into the synchronizer fires on the same fault in a
  plain simulation, but sign-off's design check refuses a bench that reaches
  inside the design, and the mutants run on a flattened netlist.
- ``wfm_engine``, urgent bit stuck at 0 on load: a copy of the reference model
  with the same fault keeps at least 11 cycles of margin in 13 listed cases
  and 300 random seeds at D = 6, so no port-level case turns it into an
  underflow.
- ``wfm_bank``, ``ring_reading`` stuck at 1 in bank 0: ring reads of a bank 0
  word during playback still passed; no test for it has been found yet.
