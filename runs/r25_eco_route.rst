R25: R24's layout through the ECO reroute and sign-off
======================================================

R24's routed database (commit 483134d, clean clone, THREADS=8) was taken
through the ECO stage and sign-off in the same folder:

1. ``make signoff-run THREADS=8`` at 921157c ran the ECO passes: the Vt swap
   passes, the FF extraction and hold report, hold repair at FF in func and
   in shift, and the route pass (electrical repair at SS, reroute of the
   changed and marker nets). In 921157c the route pass ran the router a
   second time in the same session on the nets of the markers left, which
   changed nothing (240 markers after both rounds). The run was stopped
   there.
2. The markers pass of 4102bcb was then run alone on that database
   (``ECO_ROUTE_PASS=markers``), the ECO stamp was renewed by hand with
   ``make build/flow/stamps/eco.sha256`` and 6_eco.odb touched, and
   ``make signoff-run THREADS=8`` at 4102bcb did finishing, sign-off, the
   views and the own checks.

The database is therefore not exactly the one that a clean build of
4102bcb gives: its route pass carries one more router round in the same
session, which left the same 240 markers. Every stage ahead of the ECO
stage has the same inputs in 483134d and 4102bcb.

ECO passes
----------

From the pass reports (reports/6_eco_route_PASS.rpt)::

    hold        hold in func at FF before -2.3 ps, after 5.0 ps; 235 cells new
    hold_shift  hold in shift at FF before 2.6 ps, after 5.2 ps; 10 cells new
    route       setup in func at SS after electrical repair 1.9 ps; 5 cells new
                3 router markers before, 501 nets to route again
                no access point on the SE pins of g_channel[4].u_fifo.g_slot[4].data[103]
                and g_channel[3].u_fifo.g_slot[3].data[89]: their nets routed again
                240 router markers after (403 after the first iteration)
    markers     240 router markers before, 124 nets to route again
                router: 352, 14, 1, 1, 0 markers after its iterations (10.6 minutes)
                0 router markers left, 0 signal nets without wires

The Vt swap pass found setup met at SS (+1.9 ps) and made no swap. The hold
passes time one mode each, since a session that read the shift constraints
after a hold repair in func stopped with a crash in the timer. No hold
repair runs at SS or TT: the FF repair with its 5 ps margin is relied on for
them.

Result
------

``SIGNOFF FAIL wfm_tile (not signed off): 26 passed; failed: slack,
electrical``. The pending list held no row for either, since the ECO was
expected to repair both; the rows now stand with R25's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - R24 (ECO of Vt swaps only)
     - R25
   * - router markers
     - 3
     - 0 (routing passes)
   * - lvs
     - passes
     - passes
   * - setup WNS SS / TT / FF
     - +1.9 ps at SS
     - +1.9 / +183.2 / +235.2 ps
   * - hold, func
     - FF -2.3 ps (14 endpoints)
     - passes: SS +2.6, TT +3.7, FF +4.8 ps
   * - hold, shift
     - SS -6.7, TT -7.3, FF -9.1 ps (162 endpoints)
     - SS +2.6, TT +0.9, FF -1.7 ps (50 endpoints, 44.8 ps in all)
   * - pins over the slew limit at SS
     - 1 (364.8 ps)
     - 7 (393.5 ps)
   * - cells, buffers
     - 55,905
     - 56,153, 15,534 buffers (8,457 hold buffers)
   * - cell area
     - 9,498.7 um2
     - 9,523.9 um2
   * - IR drop VDD / VSS
     - passes
     - 1.32 % / 1.75 %
   * - clock-pin slew at TT, worst port skew
     - pass
     - 30.5 ps; 19.6 ps (clk_half), 51.7 ps (scan_clk, bar 500)
   * - mutants
     - 28 of 30 (bench of 483134d)
     - 29 of 30, survivor 31
   * - power, TT workload
     - 80.6 mW
     - 80.6 mW

The shift hold misses at FF are the FIFO slot to stream word crossing again
(design review CT-3)::

    hold/shift/FF: -0.001703 ns, g_channel[0].u_fifo.g_slot[1].data[58]$_DFF_P_/QN
      to g_channel[0].u_fifo.stream_word[58]$_DFFE_PP_/D; 50 of 27424 endpoints miss

The hold passes judged these paths on the parasitics of the routed database
before the ECO, with estimated wires for the nets they changed, and read
+5.2 ps in shift at FF. Routing the 501 changed nets and the 124 marker
nets then moved them by up to 7 ps. The slew misses sit on nets that the
electrical repair made::

    _47694_/B1                       0.393463  (limit 0.32)
    place11168/A                     0.393460
    wire21490/Y                      0.391010
    result_out_data[31]$_DFF_P_/D    0.387203
    wire21487/Y                      0.378749
    result_out_data[10]$_DFF_P_/D    0.327466
    wire21489/Y                      0.320526

R24 had one slew miss at result_out_data[23]. The repair put long-wire
buffers (wire21487 to wire21490) on those result-bus nets, judged on
estimated wires, and their routed wires came out slower. Both misses call
for one more round of the same kind on the rerouted database (extraction,
repair, reroute, markers), or repair margins that allow for the reroute;
neither was run.

Mutant 31 (``ring_reading`` stuck at 1 in bank 0) survives. A property
check of bank 0 and the ring crossing against the same pair with the fault
(SymbiYosys, abc pdr, run on scratch copies of the RTL outside the
repository) proved every signal that leaves the pair, the SRAM pins and the
synchronizer inputs equal from a zero start under any inputs, so no bench at
the ports can kill it. Sign-off set mutants 12 and 15 aside by rule.
