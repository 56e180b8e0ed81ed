R38: release 1.3, a clean build of aecfbaf
==========================================

R38 is the release run of release 1.3: ``make signoff THREADS=7`` of commit
aecfbaf in a clean clone with an empty build folder and an empty HOME,
followed by ``make release THREADS=7`` on the same build. aecfbaf holds the
RTL mends RF-1 and RF-2 (design review, section Faults found after release
1.2), the scan swap of the ring copy's data-stage register, and the late
clock branch swaps of the finish stage (flow/clock_late.tcl). The commits
after 2a68694 up to aecfbaf change the finish stage (flow/clock_late.tcl,
flow/finish.tcl and its inputs in mk/backend.mk), documents and run records
only.

Times
-----

``make signoff`` ran from 19:07 to 22:44 (3 h 37 min), ``make release``
after it to 23:12. Stage outputs, by the time each was written:

==================  =====
output              time
==================  =====
1_synth.v           19:08
4_place.odb         19:17
5_cts.odb           19:36
6_1_grt.odb         20:19
6_route.odb         20:59
6_eco.odb           21:48
6_final.odb, .v     21:50
6_final.gds         21:54
==================  =====

After the GDS came the sign-off command (about 25 minutes by its own
timings), the views, the own checks and the pictures.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS wfm_tile: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Every own check passed in the same run (lines shortened)::

    PASS clock_skew: 52.1 ps worst (scan_clk, shift SS), limit 80 ps
    PASS crossing_spread: 51.2 ps worst (clk_core>clk_half, shift SS), limit 80 ps
    PASS insertion_delay: 344.7 ps worst (clk_core, func SS), limit 350 ps
    PASS slvt_share: 2.1 % (1070 of 51540 cells), limit 25 %
    PASS four_state_rtl, four_state_synth, four_state_final:
      600 samples after reset, no unknown control output
    PASS scan_shift: 16 chains, 12991 of 12991 scan flops, up to 992 long,
      heads, tails and clocks as reported, data intact over 1248 cycles
    PASS abstract: M1 to M7 and 6 Vt layers blocked, M8 blocked in 31 bands
      beside 30 supply straps, M9 open with 22 supply straps, 1236 of 1236
      signal pins as in the DEF
    PASS timing_model SS: -7.8 ps worst (ring_in_data[7] hold), 0 of 102 arcs over
    PASS timing_model FF: -3.1 ps worst (ring_in_data[7] hold), 0 of 102 arcs over
    PASS clock_phase: RTL, seeds 1 2 3 4, 2904 clk_core edges checked
    PASS clock_phase: netlist build/flow/6_final.v (sha256 069af230...),
      seeds 1 2 3 4, divided clocks rise at most 0.020 ns after clk_core

``make release``::

    PASS  lock         3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS wfm_tile: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The record check held the run's 19 main figures to runs/signoff.csv, which
``make signoff`` had written again from this build with ``--record`` and
left unchanged. build/release/commit.txt names aecfbaf with no tracked file
changed. build/release/views.txt lists the eleven views; the netlist
wfm_tile.v has sha256 069af230..., the GDS c8f0e704....

Late clock branches
-------------------

reports/6_clock_late.rpt of the finish stage::

    latest clk_core 356.2 ps, target 350 ps
    latest clk_quarter 326.0 ps, target 420 ps
    latest clk_half 346.8 ps, target 420 ps
    310 sinks within 5.0 ps of their target, 22 clock cells to swap to SLVT

The 22 swaps took clk_core's latest sink from 356.2 ps (on the ECO
database, before the swaps) to 344.7 ps (insertion own check, on the final
database with sign-off's parasitics).

Same layout as R37
------------------

R38's final netlist has the sha256 that R37's clock phase check and
release views list read (069af230...), the two pictures that ``make
signoff`` writes are byte for byte those committed from R37, and
``signoff run --record`` wrote runs/signoff.csv again with no change. Every
sign-off figure below equals R37's. R37 was R36's clean build of 2a68694
(the same stage inputs up to the ECO database) resumed at the finish stage
on 5172d30; R38 is the first clean build of the release's finish stage as
one run.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - R38 (release 1.3)
     - target
   * - setup WNS func, SS / TT / FF
     - +12.0 / +195.7 / +243.4 ps
     - 0
   * - hold WNS, SS / TT / FF, func and shift
     - +6.1 / +4.7 / +1.5 ps
     - 0
   * - worst hold path at FF
     - g_bank[0].u_bank.ring_wdata[8] to the wd_in[8] pin of bank 2's SRAM
     -
   * - clk_core / clk_half / clk_quarter insertion, SS (own check)
     - 344.7 / 346.8 / 326.0 ps
     - 350 / 420 / 420 ps
   * - mean clock arrivals, SS: clk_core, clk_half, clk_quarter, clk_ring
     - 325.7, 335.2, 316.0, 281.4 ps
     -
   * - worst skew, crossing spread (own check)
     - 52.1 ps, 51.2 ps
     - 80 ps
   * - clock-pin slew, TT
     - 27.8 ps
     - 60 ps
   * - slew, SS
     - 0 pins over 320 ps, worst 264.1 ps
     - 320 ps
   * - cells after routing, taps and fill aside (buffers, HB)
     - 51,540 (11,067, 4,328)
     - at most 51,000 for release 1.2
   * - cell area
     - 9,020.9 um2
     -
   * - SLVT share
     - 2.1 %
     - at most 25 %
   * - power, TT workload (SRAMs)
     - 80.36 mW (62.20 mW)
     - below 80.5 mW for release 1.2
   * - IR drop VDD / VSS
     - 1.25 / 1.74 %
     - 2.5 %
   * - wire length, router markers, DRC
     - 682,935 um, 0, 0
     -
   * - bench, coverage, mutants
     - 8.0 GS/s and 0 underflows; 100 % lines, 98.0 % branches; 29 of 30
     -

Hold buffers
------------

``make hold-buffer-split`` on R38's build (columns shortened)::

    step                                   SI only  SI and func  stream word D  SRAM inputs  other D  other  total
    5_2_slow (cts_repair slow, SS)               2            0              0            0      383      0    385
    5_3_fast (cts_repair fast, FF)              30            0              8          299       91     11    439
    6_1_1_slow (route global, SS func)           0            0            906            0        0      0    906
    6_1_2_fast (route fast, FF func)            58           12           1925           42      100      2   2139
    6_1_3_shift (route shift_fast, FF shift)     1            0            320            0      131      0    452
    6_eco_hold_func (eco_route hold, FF func)    0            0              0            0        7      0      7
    total                                       91           12           3159          341      712     13   4328

12,081 of the 12,991 scan links share a leaf, and SI pins alone take 91
hold buffers.

Of the 4,328, 3,159 protect stream word D pins on the slot to stream word
crossing (CT-3): its registers launch on clk_core's slot gates and capture
on clk_half, and the trees of this synthesis end with clk_core later than
clk_half (design review, CR-6). Mending it needs the tree stage's balance
run again, which is a new layout; it is not done in this release.

What was not checked
--------------------

* The testbench allows cmd_ready to return up to eight clk_quarter cycles
  after a stream ends, where the interface specification gives 2 or 4 ns
  after the clk_half edge of the last sample.
* The placed-design check (scripts/check_floorplan.tcl) knows synchronizer
  stages by instance name, so it would not see the ring copy's register on
  a chain. Placement keeps it off by its D net.
* ``make stage-hashes`` of R36's build could not be compared, since that
  build folder no longer exists; R38 was compared with R37 by its final
  netlist, pictures and figures only.
