R24: sign-off of 483134d
========================

``make clean-flow`` and ``make build/flow/6_route.odb THREADS=8`` of commit
483134d in a clean clone, then ``make signoff-run THREADS=8`` in the same
folder, which ran the ECO stage of that commit (Vt swaps only), finishing,
``signoff run --record``, the views and the own checks. Synthesis to detailed
routing took about 85 minutes.

Changes against R22
-------------------

- The three clock-root registers stay plain flops outside the scan chains
  (specification, section Scan).
- Each scan_out port has its own buffer.
- The south descriptor table stands 0.432 um lower, so the tables no longer
  abut.
- Electrical repair runs again in the last SS pass of global-route repair.

Result
------

``SIGNOFF FAIL wfm_tile (not signed off): 24 passed; failed: lvs; open:
routing, slack, electrical``. lvs failed only because its pending row of
R22 had nothing left to hold: the short is gone. The other three were open
on R22's rows.

.. list-table::
   :header-rows: 1

   * - figure
     - R22
     - R24
   * - setup WNS at SS
     - -55.2 ps (divider loop)
     - +1.9 ps
   * - hold, worst
     - passes
     - func FF -2.3 ps (14 endpoints); shift SS -6.7, TT -7.3, FF -9.1 ps (162 endpoints)
   * - pins over the slew limit at SS
     - 50, worst 398.8 ps; 9 scan_out ports unbuffered
     - 1, result_out_data[23] D at 364.8 ps
   * - router markers
     - 6, one short (lvs)
     - 3, M3 spacing against the rails, no short
   * - cells, cell area
     - 55,218, 9,420.6 um2
     - 55,905, 9,498.7 um2
   * - own skew
     - 59.1 ps
     - 96.7 ps (scan_clk, shift SS), fails
   * - own crossing spread
     - 42.0 ps
     - 68.7 ps (clk_core to clk_half, shift SS)
   * - own insertion at SS
     - 388.8 ps
     - 368.9 ps (clk_core)
   * - own timing model
     - +85.8 ps SS
     - +84.1 ps SS, +41.9 FF (the old views)

Every hold miss runs from a FIFO slot register (clk_core, behind its gate)
to a stream word register (clk_half), the crossing of design review CT-3::

    hold/shift/FF: -0.009085 ns, g_channel[0].u_fifo.g_slot[2].data[57]$_DFF_P_/QN
      to g_channel[0].u_fifo.stream_word[57]$_DFFE_PP_/D; 162 of 27424 endpoints miss

The markers are the router's own, left after five iterations::

    rules/Metal_Spacing/M3: VDD and _00253_ at 49.077 31.884 um, VDD and _27070_
      at 135.538 135.540 um, VSS and net12159 at 200.153 127.694 um

The M4 marker where the descriptor tables abutted is gone, and so is the
divider loop's setup miss. With the root registers plain flops the
divided clocks start earlier, and clk_core insertion fell by 20 ps. The
shift skew of scan_clk rose to 96.7 ps between access_wdata[33] and
sample_data[334]; the own check on the tree-stage database of this
placement already read 83.1 ps, so the rise comes from the trees on this
placement, not from routing. Its cause was not found.

The mutants ran on the testbench of 483134d (survivors 14 and 20); the
bench of 2aa8dc6 was not yet in.

ECO with rerouting, first try
-----------------------------

The routed database of R24 then went through the ECO stage of 48e4aee
(hold repair at FF in both modes, electrical repair at SS, reroute of the
changed and marker nets). Hold repair added 235 buffers in func and 10 in
shift, electrical repair 5, and 501 nets lost their wires. The detailed
router stopped twice on pins without access points (DRT-1231, SE pins of two
FIFO slot registers), took their nets in and ran again, and ended with 240
markers: 403 after the first iteration, 240 from the fourth to the tenth.
The markers (127 shorts, 69 end-of-line keep-outs, most on M2 and M3) lay
between rerouted nets and nets that had kept their wires, which the router
does not move. That build was stopped before sign-off; its successor is
R25.
