R34: release 1.1
================

R34 is the release build of release 1.1: ``make signoff THREADS=7`` of
commit c0e1a79 in a clean clone with an empty build folder, then ``make
release THREADS=7`` on the same build, 03:12 to 06:05 (``make signoff`` 2 h 34 min,
the release bars 19 min). c0e1a79 changes the views stage against R31
(flow/views.tcl and flow/abstract_keepouts.py, the abstract's keep-outs) and
no stage before it, so R34 is a new run with R31's stage inputs up to the
final GDS. Two other builds ran on the machine beside it for most of the
time.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS wfm_tile: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``make release`` (``signoff run signoff/wfm_tile.toml --release``, its own
output folder build/release/signoff)::

    SIGNOFF PASS wfm_tile: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Against the first verdict it adds lock, which compares the limits and the
testbench with the locked copies, and record, which held the run's 19 main
figures to runs/signoff.csv (PASS, 19 of 19).

Every own check passed in the same run (``make signoff``, lines shortened)::

    PASS clock_skew: 62.0 ps worst (scan_clk, shift SS), limit 80 ps
    PASS crossing_spread: 49.9 ps worst (clk_core>clk_half, shift SS), limit 80 ps
    PASS insertion_delay: 334.8 ps worst (clk_core, func SS), limit 350 ps
    PASS slvt_share: 1.9 % (1064 of 56055 cells), limit 25 %
    PASS four_state_rtl, four_state_synth, four_state_final
    PASS scan_shift: 16 chains, 13055 of 13055 scan flops, up to 997 long
    PASS abstract: M1 to M7 and 6 Vt layers blocked over 220.428 x 169.56 um,
      M8 blocked in 31 bands beside 30 supply straps, M9 open with 22 supply
      straps, 1236 of 1236 signal pins as in the DEF
    PASS timing_model SS: -7.8 ps worst (ring_in_frame hold), 0 of 102 arcs over
    PASS timing_model FF: -3.1 ps worst (ring_in_data[7] hold), 0 of 102 arcs over
    PASS clock_phase: RTL and the final netlist, seeds 1 to 4

The scan shift check that walks each chain (8848a63) came after c0e1a79,
so R34's own checks ran the one that compares lengths alone. Run on R34's
build afterwards, the new one passes::

    PASS scan_shift: 16 chains, 13055 of 13055 scan flops, up to 997 long,
    heads, tails and clocks as reported, data intact over 1253 cycles

Repeatability
-------------

``make stage-hashes`` (0f4e736, run on both builds afterwards) hashes every
stage output of a build, a database by its DEF and route guides, a SPEF
without its date line and a GDS without its dates. R34 and R31 agree at all
37 outputs, from 1_synth.v to 6_final.gds, so R34's signed-off figures are
R31's to the last digit (README table) and runs/signoff.csv came out
unchanged. A third clean build of 4858d77,
started beside R34 and stopped after global routing, agreed with both up
to 6_1_grt.odb. The .odb files themselves differ from 6_1_1_slow.odb on,
with equal DEF and guides, which is why they are not hashed as files.

A different thread count gives a different layout. R30 (THREADS=8) and R31
(THREADS=7) have the same tree-stage inputs and agree up to 5_3_fast.odb.
The last repair pass of the tree stage then flips one FIFO register (S
against FS) in optimize_mirroring, and every later stage differs. So
``make signoff`` repeats exactly at a fixed thread count on this machine.

A clean build of 4858d77 at THREADS=7 elsewhere was reported with figures
up to 2 % off R31's (56,118 cells, setup +48.6 ps). It ran 3 h 11 min
against R31's 2 h 24 min. It could not be compared stage by stage, since
its outputs are not on this machine. Builds on this machine do not
reproduce it, so its cause lies outside the committed flow, in the host or
its tools (not tested).

Hand-off views
--------------

``make views`` wrote these into build/flow/views; ``make release`` lists
their sizes and SHA-256 in build/release/views.txt.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256, first 12
     - made by
   * - wfm_tile.gds
     - 117,821,678
     - 109e07d3c090
     - ``make finish`` (flow/stream.py), copied by ``make views``
   * - wfm_tile.lef
     - 208,555
     - a7630a533a0e
     - flow/views.tcl pass SS, flow/abstract_keepouts.py
   * - wfm_tile.v
     - 7,523,355
     - 47695fb7ee77
     - flow/finish.tcl, copied by ``make views``
   * - wfm_tile_FF.lib
     - 819,543
     - 58a6df27f3ae
     - flow/views.tcl pass FF, flow/timing_model.tcl
   * - wfm_tile_FF.spef
     - 118,748,756
     - 585ab3ac6dc9
     - flow/views.tcl pass FF, ``extract_parasitics``
   * - wfm_tile_FF_min.lib
     - 819,490
     - 27459f5487c9
     - flow/views.tcl pass FF, flow/timing_model.tcl
   * - wfm_tile_SS.lib
     - 822,807
     - 8fa8c6ac79da
     - flow/views.tcl pass SS, flow/timing_model.tcl
   * - wfm_tile_SS.spef
     - 118,748,756
     - 4a98584c4b26
     - flow/views.tcl pass SS, ``extract_parasitics``
   * - wfm_tile_SS_min.lib
     - 822,807
     - 0626ae5ae533
     - flow/views.tcl pass SS, flow/timing_model.tcl
   * - wfm_tile_func.sdc
     - 552,819
     - 93cd5f8337a9
     - flow/views.tcl pass SS, ``write_sdc``
   * - wfm_tile_shift.sdc
     - 540,065
     - 2f6644fa982f
     - flow/views.tcl pass shift, ``write_sdc``

The abstract's keep-outs are new: M1 to M7 and the Vt layers stay blocked,
M8 is blocked only between its 30 straps, and M9 carries no obstruction
(integration notes, section Keep-outs). The own abstract check passed on
them, as listed above.

Not checked
-----------

Nothing was changed between the two commands. The chip-level use of the
keep-outs (a grid on the straps, signals on M9 over the tile) was not
built or checked; the own check compares only the abstract with the tile's
own DEF.
