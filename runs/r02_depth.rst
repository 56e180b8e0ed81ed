R02 and R05: choosing the FIFO depth
====================================

Synthesis (``make synth DEPTH=N``) and placement (``make place DEPTH=N``) of
the full tile. Placed cells exclude taps, fill and decap.

.. list-table::
   :header-rows: 1

   * - D
     - synthesized cells
     - cell area at synthesis (um2)
     - registers
     - placed cells
     - placed WNS (ps)
   * - 4
     - 41,925
     - 6,094
     - 10,980
     - 42,273 (R04)
     - +142.6
   * - 5
     - 43,120
     - 6,452
     - 12,028
     - not placed
     -
   * - 6
     - 45,354
     - 6,905
     - 13,076
     - 45,863 (R05)
     - +99.6

Each step of depth adds 1,032 registers and about 1,200 synthesized cells.
D = 6 comes nearest to the planned 50,000 placed cells and is still about
4,000 short. The planned size is corrected in the specification to about
46,000 placed cells before the clock tree and hold repair; nothing is added to
reach 50,000.

The synthesized count includes about 4,700 buffers that ABC inserts. Yosys
merged equal request registers across the eight banks until register merging
was turned off in the synthesis script.
