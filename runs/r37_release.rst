R36 and R37: the ring copy of the core reset and the start delay
=================================================================

Release 1.3 is run R38, a clean build of the stage inputs of these runs
(R38 record). This record keeps R36 and R37 as they were run.

Release 1.3 mends two faults of release 1.2's RTL (design review, section
Faults found after release 1.2):

* RF-1. The ring side of the crossing and the ring node read the core reset
  as data from a synchronizer output set straight from the pin. A reset
  that met one clk_ring edge could leave the request raised while the
  access was answered 0x80, and the core side then made a stale access
  after the reset. wfm_reset_sync gains a DATA_STAGE register, which the
  ring copy of the core reset uses (2e56603), and placement keeps that
  register off the scan chains (49e26b0).
* RF-2. In test mode a command taken on its strobe's edge started with the
  engine's previous delay. The FIFO's start timer now reads the delay from
  the command port's held command (2e56603).

Each has a test that fails on 4e837ac and passes after the mend:
tests/ring_reset_split, which CI runs with a bad input that takes the new
register out, and the ``dividers`` run of the testbench (2a68694).

Runs
----

R36 is ``make signoff THREADS=7`` of 2a68694 in a clean clone with an empty
build folder, 13:25 to 16:39. A clean build of 49e26b0, the RTL commit with
the same stage inputs, ran beside it from 13:11 and gave the same final
netlist (sha256 783e22fd...) and the same figures: ``make stage-hashes``
on both builds gave equal hashes for all 32 outputs from 1_synth.v to
6_eco.odb. Of R36's own final outputs only the netlist was compared (its
hash is printed by the clock phase check) before R37 replaced them.
R36 gave::

    SIGNOFF PASS wfm_tile: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

and every own check passed but one::

    FAIL insertion_delay: 356.2 ps worst (clk_core, func SS), limit 350 ps

R37 is R36's build folder brought to 5172d30, then ``make signoff-run
THREADS=7`` (16:43 to 17:44) and ``make release THREADS=7`` (to 18:11).
5172d30 changes only the finish stage's inputs (flow/clock_late.tcl,
flow/finish.tcl), so the stages up to the ECO database are R36's and were
not run again. The stamps showed ``finish.sha256: inputs changed`` and
nothing earlier. No clean build of 5172d30 as one run was made.

Cause of the insertion miss
---------------------------

The new RTL is a new synthesis, and the root balance places the divider
cells in name order (design review, CR-6), so the trees came out with
clk_core later than in R35 and clk_half earlier (latest sinks 356.2 and
346.8 ps, against 342.8 and 351.9 ps in R35). The 56 clk_core sinks over
350 ps hang below slot clock gates and taps whose branches carry the tree
stage's LVT balance buffers and LVT clock gates, below the spines that the
ECO stage already swaps to SLVT. The latest path::

    clk_core -> u_clock_root, u_clock_core_delay, clk_core_tree_delay_0 (SLVT)
      -> spine 0 with two balance buffers (SLVT)
      -> trunk 3 with two BUFx2 balance buffers (LVT)
      -> gate balance BUFx2 (LVT), slot gate ICGx4 (LVT)
      -> leaf BUFx12 (SLVT) -> g_channel[6].u_fifo.g_slot[3].data[43], 356.2 ps

Fix
---

flow/clock_late.tcl extracts the ECO database at SS and lists every LVT or
RVT buffer and clock gate between a spine and a register whose clock
arrives within 5 ps of its target. finish.tcl swaps them to their SLVT
twins, which keep the outline and pins, so no wire changes. On R36's
database it found 310 sinks and 22 cells (reports/6_clock_late.rpt)::

    latest clk_core 356.2 ps, target 350 ps
    latest clk_quarter 326.0 ps, target 420 ps
    latest clk_half 346.8 ps, target 420 ps
    310 sinks within 5.0 ps of their target, 22 clock cells to swap to SLVT

Before the change was committed, the same 22 swaps were made in a scratch
session on R36's final database and timed with sign-off's parasitics:
clk_core's latest sink 344.7 ps, setup at SS +12.0 ps (was +6.4), hold at FF
+1.5 ps in both modes (was +3.0), hold at SS +6.1 ps (was +15.5).

Verdicts of R37
---------------

``make signoff-run``::

    SIGNOFF PASS wfm_tile: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Every own check passed in the same run (lines shortened)::

    PASS clock_skew: 52.1 ps worst (scan_clk, shift SS), limit 80 ps
    PASS crossing_spread: 51.2 ps worst (clk_core>clk_half, shift SS), limit 80 ps
    PASS insertion_delay: 344.7 ps worst (clk_core, func SS), limit 350 ps
    PASS slvt_share: 2.1 % (1070 of 51540 cells), limit 25 %
    PASS four_state_rtl, four_state_synth, four_state_final
    PASS scan_shift: 16 chains, 12991 of 12991 scan flops, up to 992 long,
      heads, tails and clocks as reported, data intact over 1248 cycles
    PASS abstract: M1 to M7 and 6 Vt layers blocked, M8 blocked in 31 bands
      beside 30 supply straps, M9 open, 1236 of 1236 signal pins as in the DEF
    PASS timing_model SS: -7.8 ps worst (ring_in_data[7] hold), 0 of 102 arcs over
    PASS timing_model FF: -3.1 ps worst (ring_in_data[7] hold), 0 of 102 arcs over
    PASS clock_phase: RTL and the final netlist, seeds 1 to 4

``make release``::

    SIGNOFF PASS wfm_tile: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The record check held the run's 19 main figures to the runs/signoff.csv
that ``make signoff-run`` had just written from this build with
``--record``, and that file is committed with this record.
build/release/commit.txt names 5172d30 with runs/signoff.csv changed by that
write and nothing else. build/release/views.txt lists the eleven views, the
netlist with sha256 069af230... as the clock phase check read it.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - R35 (release 1.2)
     - R36
     - R37 (release 1.3)
     - target
   * - clk_core insertion, SS (own check)
     - 342.8 ps
     - 356.2 ps
     - 344.7 ps
     - 350 ps
   * - clk_half, clk_quarter insertion, SS
     - 351.9, 322.0 ps
     - 346.8, 326.0 ps
     - 346.8, 326.0 ps
     - 420 ps
   * - worst skew (own check)
     - 50.5 ps
     - 52.1 ps (scan_clk, shift SS)
     - 52.1 ps (scan_clk, shift SS); clk_core func SS 37.6 ps (R36: 49.1)
     - 80 ps
   * - crossing spread (own check)
     - 45.0 ps
     - 51.2 ps (shift SS)
     - 51.2 ps (shift SS)
     - 80 ps
   * - setup WNS func, SS / TT / FF
     - +31.3 / +204.0 / +250.9 ps
     - +6.4 / +192.6 / +242.3 ps
     - +12.0 / +195.7 / +243.4 ps
     - 0
   * - hold WNS, SS / TT / FF, func and shift
     - +23.2 / +14.9 / +2.9 ps
     - +15.5 / +11.1 / +3.0 ps
     - +6.1 / +4.7 / +1.5 ps
     - 0
   * - cells after routing, taps and fill aside (buffers, HB)
     - 49,803 (9,184, 2,432)
     - 51,540 (11,067, 4,328)
     - 51,540 (11,067, 4,328)
     - at most 51,000 for release 1.2
   * - scan flops, chains
     - 13,055, 16
     - 12,991, 16
     - 12,991, 16
     -
   * - SLVT share
     - 2.1 %
     - 2.0 %
     - 2.1 %
     - at most 25 %
   * - power, TT workload
     - 80.48 mW
     - 80.35 mW
     - 80.36 mW
     - below 80.5 mW for release 1.2
   * - IR drop VDD / VSS
     - 1.29 / 1.72 %
     - 1.25 / 1.74 %
     - 1.25 / 1.74 %
     - 2.5 %
   * - port skew, worst against its bar
     - 18.6 ps (clk_half, 100)
     - 20.6 ps (clk_half, 100)
     - 20.6 ps (clk_half, 100)
     - 50 to 500 ps

The scan flops are 64 fewer because the engines' start delay registers are
gone. The figures of R36 come from its first ``make signoff``; those of the
clean build of 49e26b0 are the same.

Hold buffers
------------

``make hold-buffer-split`` on R36's build (the finish swaps add none)::

    step                                   SI only  SI and func  stream word D  SRAM inputs  other D  other  total
    5_2_slow (cts_repair slow, SS)               2            0              0            0      383      0    385
    5_3_fast (cts_repair fast, FF)              30            0              8          299       91     11    439
    6_1_1_slow (route global, SS func)           0            0            906            0        0      0    906
    6_1_2_fast (route fast, FF func)            58           12           1925           42      100      2   2139
    6_1_3_shift (route shift_fast, FF shift)     1            0            320            0      131      0    452
    6_eco_hold_func (eco_route hold, FF func)    0            0              0            0        7      0      7
    total                                       91           12           3159          341      712     13   4328

The scan links are in tree order as in R35 (12,081 of 12,991 share a leaf),
and SI pins alone take 91 buffers. The increase is on the slot to stream
word crossing (CT-3): 3,159 buffers against 1,356 in R35. Its registers
launch on clk_core's slot gates and capture on clk_half, and with clk_core
now the later tree the hold window on that crossing is wider. This was
found after the run and was not mended: it needs the tree stage's balance
run again, which is a new layout.

What was not checked
--------------------

* A clean build of the release commit as one run (see Runs).
* The testbench still allows cmd_ready to return up to eight clk_quarter
  cycles after a stream ends, where the interface specification now gives
  2 or 4 ns after the clk_half edge of the last sample. The bound was not
  tightened, since the change to the testbench adds cases only.
* The placed-design check (scripts/check_floorplan.tcl) knows synchronizer
  stages by instance name, so it would not see the ring copy's register on
  a chain. Placement keeps it off by its D net.
