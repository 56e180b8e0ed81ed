R35: release 1.2, scan chains in tree order
===========================================

R35 is the release build of release 1.2: ``make signoff THREADS=7`` of
commit 44beea9 in a clean clone with an empty build folder, then ``make
release THREADS=7`` on the same build, 03:51 to 06:42 (``make signoff`` 2 h
32 min, the release bars 19 min). 44beea9 is release 1.1's commit c0e1a79
with one change of the tree stage: the scan chains are stitched again in
tree order (flow/scan_reorder.tcl), and the scan shift check reads the new
chain report. No RTL, testbench or constraint changed.

Cause
-----

The chains were stitched at placement, before the trees existed, and the
trees then grouped the sinks without regard to them (design review, CT-5).
On R31's databases (``make hold-buffer-split``, identical in R34) 5,598 of
the 8,770 HB hold buffers protect SI pins alone, and only 3,995 of 13,055
chain links share a leaf. 5,592 of those 5,598 were inserted by func passes
(3,034 by the tree repair at FF, 2,183 by global routing's repair at FF),
not by shift passes, because the hold check of SDFHx1 on SI does not depend
on SE. So the chains must be in tree order before the tree repair.

Fix
---

At the end of the tree stage, flow/scan_reorder.tcl traces the sixteen
placed chains and stitches each clock domain again spine by spine, trunk by
trunk, tap by tap and leaf by leaf (the clock gates count as taps of the
slot registers), nearest first. It keeps the share of chains per clock (11,
3, 1 and 1), balanced lengths, the scan ports and their buffers and the SE
wiring, and stops on a fork, a loop, a chain that mixes clocks or a
synchronizer on a chain. It writes reports/5_scan_chains.rpt from the
stitched netlist, which the scan shift check reads on the routed netlist::

    scan reorder: shared    before   after
    scan reorder: leaf        3995   12138
    scan reorder: tap         2061     789
    scan reorder: trunk       3082      93
    scan reorder: spine       3247      15
    scan reorder: root         654       4
    scan reorder: register links 52907.4 um before, 43735.3 um after
    scan reorder: port links to the scan_in buffers and scan_out pins 2010.0 um before, 5625.3 um after

On R31's tree database, with the tree repair's estimated parasitics at FF,
the SI pins failing hold before any repair fell from 1,264 (worst -28.5 ps)
to 5 (-5.8 ps) in func and from 1,266 to 4 in shift, and the tree repair
inserted 891 hold buffers instead of 4,301. These figures come from
scratch sessions on R31's database before the change was committed.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS wfm_tile: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``make release``::

    SIGNOFF PASS wfm_tile: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The record check held the run's 19 main figures to the runs/signoff.csv
that ``make signoff`` had just written from this build with ``--record``,
and that file is committed with this record. build/release/commit.txt
names 44beea9 with runs/signoff.csv changed by that write and nothing else.

Every own check passed in the same run (lines shortened)::

    PASS clock_skew: 50.5 ps worst (clk_core, func SS), limit 80 ps
    PASS crossing_spread: 45.0 ps worst (clk_core>clk_half, func SS), limit 80 ps
    PASS insertion_delay: 342.8 ps worst (clk_core, func SS), limit 350 ps
    PASS slvt_share: 2.1 % (1062 of 49824 cells), limit 25 %
    PASS four_state_rtl, four_state_synth, four_state_final
    PASS scan_shift: 16 chains, 13055 of 13055 scan flops, up to 997 long
    PASS abstract: M1 to M7 and 6 Vt layers blocked, M8 blocked in 31 bands
      beside 30 supply straps, M9 open, 1236 of 1236 signal pins as in the DEF
    PASS timing_model SS: -7.9 ps worst (ring_in_frame hold), 0 of 102 arcs over
    PASS timing_model FF: -3.0 ps worst (ring_in_data[0] hold), 0 of 102 arcs over
    PASS clock_phase: RTL and the final netlist, seeds 1 to 4

The scan shift check of this build compared chain lengths alone. The check
that also walks each chain (8848a63, on main beside this change) passed on
R35's build afterwards, against 5_scan_chains.rpt::

    PASS scan_shift: 16 chains, 13055 of 13055 scan flops, up to 997 long,
    heads, tails and clocks as reported, data intact over 1253 cycles

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - R34 (release 1.1)
     - R35 (release 1.2)
     - target
   * - HB hold buffers
     - 8,770
     - 2,432
     - at most 3,500
   * - cells after routing, taps and fill aside (buffers)
     - 56,034 (15,415)
     - 49,803 (9,184)
     - at most 51,000
   * - cell area, signoff
     - 9,490.5 um2
     - 8,856.4 um2
     -
   * - power, TT workload
     - 80.54 mW
     - 80.48 mW
     - below 80.5 mW
   * - setup WNS func, SS / TT / FF
     - +42.0 / +206.0 / +252.8 ps
     - +31.3 / +204.0 / +250.9 ps
     - 0
   * - hold WNS func, SS / TT / FF
     - +17.9 / +9.8 / +3.9 ps
     - +23.2 / +14.9 / +2.9 ps
     - 0
   * - hold WNS shift, SS / TT / FF
     - +17.9 / +9.8 / +3.9 ps
     - +23.5 / +14.9 / +2.9 ps
     - 0
   * - SI pins failing hold at FF before repair, func / shift (tree stage)
     - 1,264 / 1,266
     - 5 / 4
     -
   * - insertion at SS, clk_core (own check)
     - 334.8 ps
     - 342.8 ps
     - 350 ps
   * - worst skew; worst crossing spread (own checks)
     - 62.0 ps (scan_clk, shift SS); 49.9 ps
     - 50.5 ps (clk_core, func SS); 45.0 ps
     - 80 ps each
   * - IR drop VDD / VSS
     - 1.29 / 1.76 %
     - 1.29 / 1.72 %
     - 2.5 %
   * - wire length
     - 698,602 um
     - 693,604 um
     -

The tree-stage row for R34 is R31's tree database, which R34 reproduced;
for R35 it is the same database after the reorder. Every other figure is
from each run's own sign-off report and own checks. The worst hold at FF is
now +2.9 ps, on a bank request register into its SRAM's address (R34:
+3.9 ps into the write enable). Setup at SS fell by 10.7 ps, to a bank read
path into the SRAM address. The chain ends now lie inside the tree
regions, farther from the scan ports: the worst output setup at SS in func
is scan_out[8] at +77.7 ps (R34: scan_out[1] at +238.0 ps), and the worst
hold at SS is a scan_in port into its first SI pin at +23.2 ps.

The hold buffers by the step that inserted them and the endpoints they
protect (``make hold-buffer-split``), first on R31's databases, which R34
reproduced, then on R35's. A cell counts under SI only when every endpoint
that it reaches, through buffers and logic, is an SI pin.

.. list-table:: R31 and R34: hold buffers by inserting step and endpoint
   :header-rows: 1

   * - step
     - SI only
     - SI and functional
     - stream word D
     - SRAM inputs
     - other register D
     - other
     - total
   * - 5_2_slow (cts_repair slow, SS)
     - 343
     - 0
     - 0
     - 0
     - 392
     - 0
     - 735
   * - 5_3_fast (cts_repair fast, FF)
     - 3,034
     - 104
     - 135
     - 137
     - 34
     - 122
     - 3,566
   * - 6_1_1_slow (route global, SS func)
     - 15
     - 0
     - 27
     - 0
     - 0
     - 0
     - 42
   * - 6_1_2_fast (route fast, FF func)
     - 2,183
     - 204
     - 1,651
     - 73
     - 78
     - 5
     - 4,194
   * - 6_1_3_shift (route shift_fast, FF shift)
     - 6
     - 0
     - 3
     - 0
     - 104
     - 0
     - 113
   * - 6_1_grt (route fast_final, FF func)
     - 1
     - 0
     - 0
     - 1
     - 0
     - 0
     - 2
   * - 6_eco_hold_func (eco_route hold, FF func)
     - 14
     - 0
     - 44
     - 0
     - 1
     - 1
     - 60
   * - 6_eco_hold (eco_route hold_shift, FF shift)
     - 0
     - 0
     - 44
     - 0
     - 1
     - 0
     - 45
   * - 6_eco2_hold_func (eco_route hold2, FF func)
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 2
   * - 6_eco2_hold (eco_route hold_shift2, FF shift)
     - 0
     - 0
     - 10
     - 0
     - 1
     - 0
     - 11
   * - total
     - 5,598
     - 308
     - 1,914
     - 211
     - 611
     - 128
     - 8,770

R35:

.. list-table:: R35: hold buffers by inserting step and endpoint
   :header-rows: 1

   * - step
     - SI only
     - SI and functional
     - stream word D
     - SRAM inputs
     - other register D
     - other
     - total
   * - 5_2_slow (cts_repair slow, SS)
     - 0
     - 0
     - 0
     - 0
     - 392
     - 4
     - 396
   * - 5_3_fast (cts_repair fast, FF)
     - 23
     - 1
     - 156
     - 146
     - 45
     - 124
     - 495
   * - 6_1_2_fast (route fast, FF func)
     - 60
     - 5
     - 1,123
     - 70
     - 101
     - 7
     - 1,366
   * - 6_1_3_shift (route shift_fast, FF shift)
     - 1
     - 0
     - 0
     - 0
     - 94
     - 0
     - 95
   * - 6_eco_hold_func (eco_route hold, FF func)
     - 0
     - 0
     - 77
     - 0
     - 1
     - 1
     - 79
   * - 6_eco_hold (eco_route hold_shift, FF shift)
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
     - 1
   * - total
     - 84
     - 6
     - 1,356
     - 216
     - 634
     - 136
     - 2,432

84 HB cells still protect SI pins alone, 39 of them on links that part at
a trunk and 8 at a spine. The stream word pins of the slot to stream word
crossing (CT-3) now hold most of the rest (1,356), with 216 on SRAM inputs
(CT-6). The target was met without changing either, so both stay as
accepted findings (design review).

Hand-off views
--------------

``make views`` wrote these into build/flow/views, by the generators of
release 1.1 (R34 record); ``make release`` listed them in
build/release/views.txt. The abstract is byte for byte that of R34, since
the layers above M7 did not change.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256, first 12
   * - wfm_tile.gds
     - 117,692,162
     - 0200cd635bff
   * - wfm_tile.lef
     - 208,555
     - a7630a533a0e
   * - wfm_tile.v
     - 7,017,599
     - e966f4b4e7f9
   * - wfm_tile_FF.lib
     - 819,583
     - 11b18bb28988
   * - wfm_tile_FF.spef
     - 118,056,781
     - 2464250de3c5
   * - wfm_tile_FF_min.lib
     - 819,543
     - 1e33199e913d
   * - wfm_tile_SS.lib
     - 823,000
     - 593668c3c4f5
   * - wfm_tile_SS.spef
     - 118,056,781
     - a8727d75e333
   * - wfm_tile_SS_min.lib
     - 822,996
     - b0301c4ea436
   * - wfm_tile_func.sdc
     - 549,390
     - 4f5ba03656bb
   * - wfm_tile_shift.sdc
     - 537,605
     - 1ea6ebd75da7

Not checked
-----------

Power fell by only 0.06 mW, because the SRAMs draw most of it and the bench
workload toggles few scan links; the target of below 80.5 mW is met by that
margin alone. The chain order was judged at the tree stage and in this run,
not at a separate global route. The placed-design check of CI still reads
the placement's chains (4_scan_chains.rpt); the routed order is judged by
the scan shift check, which walks every chain, and by the reorder script,
which stops on a chain that breaks the rules above.
