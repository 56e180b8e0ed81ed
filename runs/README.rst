Runs
====

One row per run that reached a stage or decided something. R02 to R05 ran on
the working tree that was committed as 9883560, with the RTL of that commit
except its depth default. Figures are at SS
0.63 V 100 C with OCV and uncertainty unless a column says otherwise. Placement
timing uses ideal clocks and placement parasitics. A record of each deciding
run follows the table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - placed cells
     - cell area (um2)
   * - R01 model
     - 02a71da
     - reference model
     -
     -
     -
     -
     -
     -
     -
   * - R02 synthesis D = 4, 5, 6
     - 9883560
     - synthesis
     -
     -
     -
     -
     -
     - 41,925 / 43,120 / 45,354 synthesized
     - 6,094 / 6,452 / 6,905
   * - R03 placement D = 4, density 0.6
     - 9883560
     - placement
     - +156
     - 0
     - not run
     - 554 cells over 80 %
     -
     - about 42,000
     -
   * - R04 placement D = 4, density 0.5
     - 9883560
     - placement
     - +142.6
     - 0
     - not run
     - 0 (107 cells over 80 %)
     -
     - 42,273
     - 7,424
   * - R05 placement D = 6
     - 9883560
     - placement
     - +99.6
     - 0
     - not run
     - not measured
     -
     - 45,863
     - 8,436
   * - R06 function checks
     - 9883560
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     -
   * - R07 CI flow check
     - 022bea9
     - placement
     -
     -
     -
     -
     -
     -
     -
   * - R08 CI
     - 147a3f7
     - placement, function checks
     - +99.6
     - 0
     - not run
     - not measured
     -
     - 45,863
     - 8,436
   * - R09 clock trees, global route
     - 10466bc
     - global route
     - -442.8 before repair
     - -53,338
     - -77.3 SS, -90.4 FF
     - 0
     -
     - 58,264 (17,052 buffers)
     - 9,956
   * - R10 crossings, placement
     - 10466bc
     - placement
     - +104.5
     - 0
     - not run
     - not measured
     -
     - 45,862
     - 8,436
   * - R11 clock trees, route
     - 10466bc
     - detailed route, stopped
     - -555.1 at global route
     - -118,324
     - +7.8 SS, -6.7 FF
     - 0
     - about 18,800, not converged
     - 60,647 (19,435 buffers)
     - 10,230

   * - R12 clock trees, one corner a session
     - 3ac27e0
     - clock trees
     - +8.1
     - 0
     - +8.7 SS, +3.4 FF
     -
     -
     - 54,791 (13,763 buffers)
     - 9,637
   * - R13 global route, three adjustments
     - 1182761
     - global route
     - +5.4 after repair (-513.0 before)
     - 0
     - -188.4 SS
     - 0
     -
     - 55,504 (14,476 buffers)
     - 9,749
   * - R14 ECO trials
     - 1e373fd
     - ECO on a routed database
     - +1.8 after two Vt swaps (-35.2 before)
     - 0
     - -123.9 FF
     - 0
     - 2,653 (two iterations)
     - 55,504
     - 9,749
   * - R15 make signoff, first verdict
     - f6c9ed0 to 6340f48
     - sign-off
     - -15.1 (signoff)
     - -46.8
     - -48.8 FF, -86.5 removal in shift
     - 0
     - DRC and LVS fail on dropped patches
     - 55,400 (14,372 buffers)
     - 9,724.5
   * - R16 make signoff-run after the ECO fix
     - 24fd714
     - sign-off
     - -15.1 (signoff)
     - -46.8
     - -48.8 FF, -86.5 removal in shift
     - 0
     - DRC and LVS pass; 20 router markers
     - 55,400 (14,372 buffers)
     - 9,724.5
   * - R18 make signoff, uninterrupted
     - 24e5ed6
     - sign-off
     - -6.9 (signoff)
     - -10.4
     - -62.3 FF, -105.3 removal in shift
     - 0
     - DRC and LVS pass; 14 router markers
     - 56,905
     - 9,884.3
   * - R19 make signoff, stopped in detailed routing
     - a21c069
     - detailed route, first iteration
     - +1.6 (global route)
     - 0
     - +9.3 FF, +10.0 FF in shift (global route)
     - 0
     - 25,479 router markers after the first iteration
     - 58,042 (17,055 buffers)
     - 9,874.0
   * - R20 make signoff, stopped in global-route repair; tree-stage trials
     - c1a1b58; trials on the working tree of e0047d7
     - global route (stopped by GRT-0228); tree stage
     -
     -
     -
     -
     -
     - clustered trees: 46,950 at the tree stage (6,331 buffers)
     - 8,558.5 at the tree stage
   * - R21 testbench and mutants
     - 257c05a
     - bench, mutants, coverage
     -
     -
     -
     -
     -
     - mutants 27 of 30
     -
   * - R22 make signoff, resumed twice (release 1.0)
     - 0aa27b4, then a41f5d6 and 3d22c0c from the ECO stage
     - sign-off, SIGNOFF FAIL (lvs short; ir and clocks on stale rows)
     - -55.2 (signoff, 1 endpoint)
     - -55.2
     - +1.6 FF, +0.4 FF in shift
     - 0
     - DRC passes, LVS fails on one short; 6 router markers
     - 55,218 (14,599 buffers)
     - 9,420.6
   * - R22 release run
     - 3d22c0c, R22's build
     - ``signoff run signoff/wfm_tile.toml --release``: SIGNOFF FAIL
     - -55.2
     -
     - +0.4 FF in shift
     - 0
     - 6 router markers, lvs short
     -
     -
   * - R23 faster clock tree, stopped at global route
     - 80d6871 from the placement of 483134d
     - first global-route repair, stopped (clk_core spread 118.6 ps)
     - -49.5 (global routes)
     - -288.4
     - -53.7 SS
     - 0
     -
     - 50,299 at that step
     - 8,920.3
   * - R24 flow of 483134d and sign-off, Vt-swap ECO
     - 483134d, clean clone
     - sign-off, SIGNOFF FAIL (lvs on its stale row; routing, slack, electrical open)
     - +1.9
     - 0
     - -2.3 FF, -9.1 FF in shift
     - 0
     - DRC and LVS pass; 3 router markers
     - 55,905
     - 9,498.7
   * - R25 R24's routes through the ECO reroute and sign-off
     - 921157c and 4102bcb from R24's routed database, one pass by hand
     - sign-off, SIGNOFF FAIL (slack, electrical)
     - +1.9
     - 0
     - +4.8 FF, -1.7 FF in shift
     - 0
     - DRC, LVS and routing pass; 0 markers
     - 56,153 (15,534 buffers)
     - 9,523.9
   * - R26 shift-timed gates, test legs, second ECO round
     - clean clone; 7616ccc to the trees, 2659586 routing, ad248c7 ECO on
     - sign-off, SIGNOFF FAIL (slack on its stale row; electrical open)
     - +46.9
     - 0
     - +4.8 FF in both modes
     - 0
     - DRC, LVS and routing pass; 0 markers
     - 56,429 (15,810 buffers)
     - 9,530.5
   * - R27 electrical repair without hold buffers
     - R26's routes, 82da331 from the ECO on
     - sign-off, SIGNOFF PASS (own insertion fails)
     - +47.4
     - 0
     - +4.8 FF in both modes
     - 0
     - DRC, LVS and routing pass; 0 markers
     - 56,478 (15,859 buffers)
     - 9,534.7
   * - R28 clock root cells in SLVT
     - R26's routes, 86db6d7 from the ECO on
     - sign-off, SIGNOFF PASS (own timing model fails on the ring arcs)
     - +47.4
     - 0
     - +5.1 FF in both modes
     - 0
     - DRC, LVS and routing pass; 0 markers
     - 56,476 (15,857 buffers)
     - 9,534.5
   * - R29 clean build
     - 62ff286, uninterrupted
     - sign-off, SIGNOFF FAIL (electrical, one tie net; own insertion fails)
     - +40.6
     - 0
     - +5.0 FF in both modes
     - 0
     - DRC, LVS and routing pass; 0 markers
     - 55,120 (14,501 buffers)
     - 9,396.3
   * - R30 clean build
     - 6f71634, uninterrupted
     - sign-off, SIGNOFF PASS (own insertion fails by 1.6 ps)
     - +22.1
     - 0
     - +4.4 FF in both modes
     - 0
     - DRC, LVS and routing pass; 0 markers
     - 55,501 (14,882 buffers)
     - 9,440.8
   * - R31 clean build, clock layers kept
     - b6aaed5, uninterrupted
     - sign-off, SIGNOFF PASS, every own check passes
     - +42.0
     - 0
     - +3.9 FF in both modes
     - 0
     - DRC, LVS and routing pass; 0 markers
     - 56,034 (15,415 buffers)
     - 9,489.6
   * - R32 div_sync port register
     - 4e1fc7e (eco/div_sync_port without the root balance rule; not on main), clean clone
     - global route, stopped by GRT-0116 in the first repair round
     - -108.5 after electrical repair
     - -1,235.0
     - -23.9
     - 0 after 11 extra iterations
     - -
     - -
     - -
   * - R33 div_sync port register, new root balance
     - 5ee3869 (eco/div_sync_port; not on main), clean clone
     - global route, stopped by hand in the pass
     - -436.7 before repair
     - -80,453.7
     - -28.6
     - 0 after 10 extra iterations
     - -
     - -
     - -
   * - R34 release 1.1
     - c0e1a79, clean clone, then ``make release``
     - sign-off and release bars, SIGNOFF PASS both; every own check passes
     - +42.0
     - 0
     - +3.9 FF in both modes
     - 0
     - DRC, LVS and routing pass; 0 markers
     - 56,034 (15,415 buffers)
     - 9,489.6
   * - R35 release 1.2, scan chains in tree order
     - 44beea9, clean clone, then ``make release``
     - sign-off and release bars, SIGNOFF PASS both; every own check passes
     - +31.3
     - 0
     - +2.9 FF in both modes
     - 0
     - DRC, LVS and routing pass; 0 markers
     - 49,803 (9,184 buffers, 2,432 HB)
     - 8,855.5
   * - R36 release 1.3 candidate, RTL mends of the ring reset and the start delay
     - 2a68694, clean clone (and 49e26b0 beside it, the same final netlist)
     - sign-off, SIGNOFF PASS; own insertion check fails, clk_core 356.2 ps
     - +6.4
     - 0
     - +3.0 FF in both modes
     - 0
     - DRC, LVS and routing pass; 0 markers
     - 51,540 (11,067 buffers, 4,328 HB)
     - 9,020.9
   * - R37 late clock branches in SLVT, on R36's build
     - 5172d30 on R36's build, from the finish stage, then ``make release``
     - sign-off and release bars, SIGNOFF PASS both; every own check passes
     - +12.0
     - 0
     - +1.5 FF in both modes
     - 0
     - DRC, LVS and routing pass; 0 markers
     - 51,540 (11,067 buffers, 4,328 HB)
     - 9,020.9
   * - R38 release 1.3, clean build of the release commit
     - aecfbaf, clean clone, then ``make release``
     - sign-off and release bars, SIGNOFF PASS both; every own check passes; R37's final netlist
     - +12.0
     - 0
     - +1.5 FF in both modes
     - 0
     - DRC, LVS and routing pass; 0 markers
     - 51,540 (11,067 buffers, 4,328 HB)
     - 9,020.9

R34's release run (``make release``, on the build of ``make signoff``)
added the lock and the record check to the verdict, and the record held
all 19 figures to R31's runs/signoff.csv, which R34 had written again
unchanged::

    SIGNOFF PASS wfm_tile: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The release run of R22 read the pending list of 3d22c0c, so ir and clocks
failed there on their stale rows as in R22 itself; with --release every
open item fails too::

    SIGNOFF FAIL wfm_tile (not signed off): 23 passed; failed: routing, ir,
    lvs, slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults

Each record is the file of its run's number in this folder. R08 repeated R05's placement
exactly from a clean build, with 12 of 12 bench runs passing, 100 % line and
97.4 % branch coverage, and 27 of 30 and 20 of 20 mutants caught.
